===========
Release 1.1
===========

Release 1.1 is commit 79ffdba. The release run was ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of that commit, placed
beside the locked limits so that the lock check compares them, with an
empty build folder and an empty ``HOME`` (8 threads, 101 minutes). It
rebuilt both levels from the RTL, ran the sign-off command on each level
with the release bars, and then every check of the project's own, the
hand-off and the cell classes included. Later commits change only this
record, the manifest and the documents.

The rebuilt databases equal those of the recorded run at 8834b9f, from
which the README's figures come: the final databases and the final DEFs of
both levels have the same checksums, and so do the reports of the hold and
added-cell classes.

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict under the release bars
     - Checks
   * - ``ilm_engine``
     - SIGNOFF PASS
     - 30 passed, lock and record among them; not applicable: frozen,
       antenna, levels, faults
   * - ``ilm_top``
     - SIGNOFF FAIL on goals alone
     - 30 passed, lock and record among them; failed: goals
       (``bench_levels_per_kcycle`` 999.8, at least 1000); not
       applicable: frozen, antenna, faults

From the run's output::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ilm_engine: 30 passed; not applicable: frozen, antenna, levels, faults
    FAIL  goals        3 of 4 items passed, 0 s
            fail bench_levels_per_kcycle: 999.8 (at least 1000) [open: ...]
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL ilm_top (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, faults

The release bars fail every open item, so the top's verdict under them is
a failure on the sustained-rate goal, the one row of ``signoff/pending``,
and ``make signoff`` ends with an error for that reason alone. Without the
release bars the recorded run at 8834b9f judged that item open and gave
SIGNOFF PASS for the engine and SIGNOFF OPEN for the top, with 29 checks
passed at each level. These verdicts are no worse than release 1.0's.

Project checks
==============

Every check of the project's own passed in the same run::

    PASS setup_slack_ps 32.7 >=0          (flat, SS func; +4,415.3 in shift)
    PASS hold_slack_ps 24.7 >=0           (flat, SS; +6.7 at FF)
    PASS insertion_ps 516.5 <=595.0       (329.4 at FF)
    PASS skew_ps 62.4 <=100.0             (46.7 at FF)
    PASS slvt_share_pct 4.6 <=25.0
    PASS four-state reset check of ilm_top
    PASS four-state reset check of ilm_engine
    PASS composite drop within 3.00% of the supply at 1.25 times peak on every rail
    PASS doc/bump_plan.csv matches the final layout
    PASS doc/grid_engine.csv matches the final layout
    PASS doc/grid_top.csv matches the final layout
    PASS ilm_top func hand-off constraints time every port group as the project's, within 0.1 ps
    PASS 29 files in build/handoff/manifest.csv
    PASS the hand-off check failed on the changed budget, the other reference register and
         the sourced procedures, and the manifest on an incomplete hand-off
    hold buffers: 296                     (engine; 1,567 in the top)
    PASS scan shift: 2 chains, longest 1408 flops, 4248 shift cycles
    PASS scan shift: 13 chains, longest 2150 flops, 6476 shift cycles

The eight hand-off constraint checks (two levels, two modes, two corners)
all passed with every port group at 0.00 ps. ``make handoff`` therefore
built every view from the clean checkout, and its manifest is committed as
``doc/handoff_manifest.csv``. Apart from its header, it equals the manifest
of the run at 8834b9f.

README against the run
======================

The record check of the sign-off command compared the run's main figures
with ``runs/signoff.csv`` of the run at 8834b9f and passed at both levels
(20 and 21 items). Beyond that, every one of the 98 engine figures and 106
top figures of the two reports is equal, except the simulator's run time
(``rtl_simulation_s``). The flat figures, IR figures and scan figures of
the project's checks are equal to those in the README. No figure in the
README differed from the release run, so none was corrected.
