===========
Release 1.2
===========

The release run of 1.2 was ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout of commit 55aa65e, placed beside the locked limits so that
the lock check compares them, with an empty build folder and an empty
``HOME`` (8 threads, 178 minutes). It rebuilt both levels of release 1.1
from the RTL, applied the ECO's patches to a copy, ran the ECO stage and
built the ECO'd engine and the top with it, ran the sign-off command on the
four configurations with the release bars, and then every check of the
project's own. Later commits change the documents, this record, the
manifest and the IR maps, which come from this run, and take out of the
ECO's checks the second run of the bump-plan check on the same top DEF
(2427bc6), which the frozen checks keep.

The rebuilt layouts equal those of the recorded runs from which the
README's figures come: the final DEFs of both frozen levels and of the
ECO'd engine, the ECO'd engine's netlist and LEF, and the top's merged GDS
have the same checksums, and every figure of the two ECO reports is equal
except the simulator's run time.

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict under the release bars
     - Checks
   * - ``ilm_engine_hash`` (release 1.2)
     - SIGNOFF PASS
     - 31 passed, lock, record, frozen and rebuilt among them
   * - ``ilm_top_hash`` (release 1.2)
     - SIGNOFF FAIL on the frozen check alone
     - 31 passed, the goals among them (sustained rate 1000, setup
       +53.7 ps); frozen could not run ("frozen.start is the final layout
       itself"), open as a tool row
   * - ``ilm_engine`` (release 1.1)
     - SIGNOFF PASS
     - 30 passed
   * - ``ilm_top`` (release 1.1)
     - SIGNOFF FAIL on goals alone
     - 30 passed; the sustained-rate goal (999.8) open as before

From the run's output::

    SIGNOFF PASS ilm_engine: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF FAIL ilm_top (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, faults
    SIGNOFF PASS ilm_engine_hash: 31 passed; not applicable: antenna, levels, faults
    ERROR frozen       0 of 1 items passed, 52 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL ilm_top_hash (not signed off): 31 passed; failed: frozen; not applicable: antenna, faults

The release bars fail every open item, so both tops fail under them, each
on its one row of ``signoff/pending``, and ``make signoff`` ends with an
error for those reasons alone. The ECO's top therefore misses the issue's
bar of PASS or OPEN on the rate row alone: its open item is the frozen
check's reach, not the rate.

Project checks
==============

Every check of the project's own passed in the same run, for release 1.1
and again with the ECO'd engine::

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

The equivalence proof of the patched engine's netlist with the patched RTL
passed, the floorplan check passed on the ECO'd engine, the cell counts
gave 91,159 placed cells for the block, and the eight hand-off constraint
checks of release 1.2's views passed with every port group at 0.00 ps. The
hand-off manifest of this run is committed as ``doc/handoff_manifest.csv``,
and the IR maps under ``doc/`` are this run's.

README against the run
======================

The record check compared the run's main figures with ``runs/signoff.csv``
and passed on all four configurations. The flat, IR, scan and cell-count
figures of the project's checks equal the README's, so no figure in the
README was corrected.
