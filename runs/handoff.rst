=======================================
Hand-off constraints for the integrator
=======================================

The project's constraints count each port budget from the mean clock
arrival at the registers through a procedure that the sign-off command
ships, which an integrator does not have. The hand-off constraints name
instead a register clock pin with ``-reference_pin``. The runs below were
made by hand on the layout of 164b111, with the check that ``make handoff``
now runs: both sets of constraints timed in one session, the worst setup
and hold slack of every port group compared within 0.1 ps.

First attempt: one pin for both corners
=======================================

The pin was the register whose larger distance from the mean at SS and at
FF was least, as the procedure picks it with both corners loaded. Its
arrival lay 0.03 ps from that of the project's own pick at FF, yet the
engine failed at FF::

    core_clk: hand-off reference u_stash.g_entry[19].value[9]$_SDFF_PP0_/CLK, -0.03 ps after the project's u_issue.issue_slot[1]$_DFF_P_/CLK
    FAIL   core_clk inputs          hold        12.45      11.86    -0.58    -0.03
    FAIL   core_clk inputs          setup      320.78     320.25    -0.53     0.03
    FAIL   core_clk outputs         hold        41.46      40.94    -0.53     0.03
    FAIL   core_clk outputs         setup      360.58     352.52    -8.06    -0.03

The slack moves with the clock path that the reference register shares
with each launching register, through clock reconvergence pessimism
removal, and not with the reference's arrival alone. An earlier version
with the SS pick for both corners put the top's ``core_clk`` reference
7.9 ps before the mean at FF.

Adopted: one file a mode and corner
===================================

Sign-off times one corner a session, so each hand-off file takes the pin
that the procedure picks at its own corner. All eight files (two levels,
two modes, SS and FF) then agreed to 0.00 ps in every port group, on the
layout of 164b111 and again in the release run from a clean checkout of
1a5e4b4 (run record Release 1.0)::

    PASS   core_clk outputs         setup      130.59     130.59     0.00
    PASS ilm_top func hand-off constraints time every port group as the project's, within 0.1 ps

``make handoff-selftest`` shows the check failing on a budget 1 ps longer,
on the latest register as the reference, and on constraints that still
source the procedure, and the manifest failing on an incomplete folder.

Corner order of the timing views
================================

The Liberty views are written in one session a corner (``flow/views.tcl``),
because with several corners loaded the fast view takes the slow corner's
clock-to-output, which hides hold misses at the top. ``make view-corners``
now holds every committed view to that order: each clock-to-output and
clock-tree arc must be faster at FF than at TT and at TT than at SS. On the
views committed at 0073837::

    PASS views/ilm_engine: 308 arcs in corner order, FF at 0.50 to 0.64 of SS
    PASS views/ilm_engine_hash: 308 arcs in corner order, FF at 0.50 to 0.64 of SS
    PASS views/ilm_top: 2144 arcs in corner order, FF at 0.48 to 0.65 of SS
    PASS views/ilm_top_hash: 2144 arcs in corner order, FF at 0.48 to 0.65 of SS

The engine's ``ready`` output, for example, leaves 325.1 ps after the clock
at SS and 164.7 ps at FF (first table entry). ``make view-corners-selftest``
gives the check an FF view that is a copy of the SS view and sees it fail
on all 308 arcs.
