=============
Release 1.2.1
=============

Release 1.2.1 signs off the design of release 1.2 as it is. It takes the
``[frozen]`` table out of the top's ECO configuration, whose own layout
the ECO does not change, with its pending row (design review table, row
41), and lets ``make signoff`` give the release bars to the released
configurations only. Nothing in ``rtl/``, ``tb/``, ``eco/way_hash/``,
``flow/`` or ``constraints/`` changed (``git diff 3434ff3 45713a5`` names
only ``Makefile``, ``signoff/ilm_top_hash.toml`` and ``signoff/pending``).

Record run
==========

``signoff run signoff/ilm_top_hash.toml --record -j 8`` at 45713a5 on the
layouts of release 1.2 as built in the project's build folder (the ECO
top's DEF, GDS, netlist and SPEF and the ECO'd engine's DEF, GDS and LEF
have the checksums of the same files in the release 1.2 run's build
folder, compared file by file), 4,050 s::

    N/A   frozen       the configuration freezes nothing
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ilm_top_hash: 30 passed; not applicable: frozen, antenna, faults, record

The 19 figures that it wrote equal those already in ``runs/signoff.csv``
from release 1.2's record run, so the file has no change to commit.

How make signoff takes the bars
===============================

``make signoff`` runs the four configurations one at a time, the engine
first. ``SIGNOFF_FLAGS`` go whole to the released configurations, listed
as ``RELEASED`` in the Makefile (``ilm_engine_hash`` and ``ilm_top_hash``),
so that ``SIGNOFF_FLAGS=--release`` gives them the release bars, under
which nothing may be open. Release 1.1's configurations (``BASE``:
``ilm_engine`` and ``ilm_top``) run with the same flags less
``--release``, so that an item listed in ``signoff/pending`` gives OPEN
(exit 0) and any other failure FAIL. Each run's output goes to
``build/verdicts/NAME.log`` with a first line that names the flags, and the
four verdict lines are printed again at the end. The target fails on a
non-zero exit of any configuration under the bars it ran with (FAIL or
ERROR) and on any failing project check, and so not on the listed rate row
of release 1.1's top. This was tried before the run with a stand-in
command that printed a given verdict and exit status for each
configuration (not committed): an OPEN of ``ilm_top`` left the target
passing, a FAIL of ``ilm_top_hash`` and a missing verdict line of
``ilm_engine_hash`` each failed it, and ``--release`` reached only the two
released configurations.

Release run
===========

The release run of 1.2.1 was ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout of 45713a5, placed beside the locked limits so that the
lock check compares them, with an empty build folder under
``/var/cache`` and an empty ``HOME`` (8 threads, 190 minutes, exit 0). It
rebuilt both levels of release 1.1 from the RTL, applied the ECO's patches
to a copy, ran the ECO stage, built the ECO'd engine and the top with it,
ran the sign-off command on the four configurations, the two released
ones with the release bars, and then every check of the project's own.
Later commits change only the documents, this record and the hand-off
manifest, which is this run's.

The layouts are those of release 1.2 byte for byte: the final DEFs of both
frozen levels, the ECO'd engine's DEF, GDS, netlist, SPEF and LEF, and the
ECO top's DEF, GDS, netlist, SPEF and LEF have the same SHA-256 as the same
files of the release 1.2 run's build folder (compared file by file), and
25 of the 29 files of the hand-off manifest have the checksums of release
1.2's committed manifest. The other four are the IR maps, which the
hand-off copies from ``doc/``, and which release 1.2 committed after its
manifest; the IR reports of the two runs differ only in the run that they
name (worst drop at 1.25 times peak 9.86 mV, 1.41%, on VDD and 8.06 mV,
1.15%, on VSS in both).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Bars
     - Verdict
     - Checks
   * - ``ilm_engine_hash`` (released)
     - release
     - SIGNOFF PASS
     - 31 passed, lock, record, frozen and rebuilt among them
   * - ``ilm_top_hash`` (released)
     - release
     - SIGNOFF PASS
     - 31 passed, lock, record, rebuilt and the goals among them
       (sustained rate 1000 on seed 12, setup +53.7 ps at SS); frozen not
       applicable, as the configuration has none
   * - ``ilm_engine`` (release 1.1)
     - ordinary
     - SIGNOFF PASS
     - 30 passed
   * - ``ilm_top`` (release 1.1)
     - ordinary
     - SIGNOFF OPEN on the listed rate row
     - 30 passed; the sustained-rate goal (999.8) open

The verdict lines as ``make signoff`` printed them at its end::

    Verdicts of make signoff:
    == ilm_engine: release 1.1 with flags ''
    SIGNOFF PASS ilm_engine: 30 passed; not applicable: frozen, antenna, levels, faults
    == ilm_top: release 1.1 with flags ''
    SIGNOFF OPEN ilm_top (not signed off): 30 passed; open: goals; not applicable: frozen, antenna, faults
    == ilm_engine_hash: released with flags '--release'
    SIGNOFF PASS ilm_engine_hash: 31 passed; not applicable: antenna, levels, faults
    == ilm_top_hash: released with flags '--release'
    SIGNOFF PASS ilm_top_hash: 31 passed; not applicable: frozen, antenna, faults
    make signoff: PASS
    exit 0 after 190 minutes

and from the top's runs::

    OPEN  goals        3 of 4 items passed, 0 s                  (ilm_top)
            fail bench_levels_per_kcycle: 999.8 (at least 1000) [open: 999.8 results per 1000 cycles ...]
    N/A   frozen       the configuration freezes nothing         (ilm_top_hash)
    PASS  routing      6 of 6 items passed, 4455 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s

Both levels of the released design give SIGNOFF PASS under the release
bars, so release 1.2.1 is signed off. The sustained rate stays a weakness
of the design next to that verdict: the goal passes on the sign-off's
workload (seed 12, 1000.0), and 15 of seeds 12 to 43 give 999.8 with the
same bench (run record Sustained rate at the top, Seed spread in the
testbench), since the next-hop allocator is release 1.1's. The README, the
integration notes and the release notes list it with its cause and the
four attempts.

Project checks
--------------

Every check of the project's own passed in the same run, for release 1.1
and again with the ECO'd engine, each self-test failing on its bad input::

    PASS setup_slack_ps 32.5 >=0          (flat with the ECO'd engine, SS func; +4,417.5 in shift)
    PASS hold_slack_ps 24.7 >=0           (SS; +6.7 at FF)
    PASS insertion_ps 516.5 <=595.0       (329.4 at FF)
    PASS skew_ps 62.4 <=100.0             (46.7 at FF)
    PASS slvt_share_pct 4.8 <=25.0
    PASS build/eco/ilm_top/final.def equals the frozen top's   (and final.v, final.spef)
    PASS the kept-top check failed on a moved component
    PASS composite drop within 3.00% of the supply at 1.25 times peak on every rail
    PASS doc/grid_engine.csv matches the ECO'd layout
    PASS way-hash masks (release-1.2): 0 failed
    PASS the hash rules failed on the release 1.1 hash
    PASS four-state reset check of ilm_top       (patched sources)
    PASS four-state reset check of ilm_engine    (patched sources)
    PASS scan shift: 2 chains, longest 1408 flops, 4248 shift cycles
    PASS scan shift: 13 chains, longest 2150 flops, 6476 shift cycles
    PASS 29 files in build/handoff/manifest.csv
    PASS views/ilm_top_hash: 2144 arcs in corner order, FF at 0.48 to 0.65 of SS

The eight hand-off constraint checks passed, the cell counts gave 91,159
placed cells for the block, and the flat, IR, scan and cell-count figures
equal the README's, so no figure in the README was corrected. The record
check compared the run's main figures with ``runs/signoff.csv`` and passed
on all four configurations.
