===========
Release 1.0
===========

Release 1.0 is commit 1a5e4b4. The release run was ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of that commit, placed
beside the locked limits so that the lock check compares them, with an
empty build folder and an empty ``HOME`` (8 threads, 96 minutes). It
rebuilt both levels from the RTL, ran the sign-off command on each level
with the release bars, and then every check of the project's own, the
hand-off included. Later commits change only this record, the manifest and
the documents.

The rebuilt databases equal those of the recorded run at 164b111, from
which the README's figures come: the final databases and the top's DEF of
both builds have the same checksums.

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
a failure on the sustained-rate goal, the one row of ``signoff/pending``.
Without the release bars the same run judges that item open. The recorded
run at 164b111 gave SIGNOFF PASS for the engine and SIGNOFF OPEN for the
top, with 28 checks passed at each level.

Project checks
==============

Every check of the project's own passed in the same run::

    PASS setup_slack_ps 23.5 >=0          (flat, SS func; +3,809.9 in shift)
    PASS hold_slack_ps 26.9 >=0           (flat, SS; +6.2 at FF)
    PASS insertion_ps 499.5 <=595.0       (317.0 at FF)
    PASS skew_ps 62.6 <=100.0             (41.5 at FF)
    PASS slvt_share_pct 7.8 <=25.0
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
    PASS scan shift: 13 chains, longest 2150 flops, 6476 shift cycles

The eight hand-off constraint checks (two levels, two modes, two corners)
all passed with every port group at 0.00 ps. ``make handoff`` therefore
built every view from the clean checkout, and its manifest is committed as
``doc/handoff_manifest.csv``. Every file in it has the checksum of the same
file built at 164b111, the GDS included.

README against the run
======================

The record check of the sign-off command compared the run's main figures
with ``runs/signoff.csv`` of the run at 164b111 and passed at both levels
(20 and 21 items). Beyond that, every one of the 98 engine figures and 106
top figures of the two reports is equal, except the simulator's run time.
The flat figures, IR figures and scan figures of the project's checks are
equal to those in the README. No figure in the README differed from the
release run, so none was corrected.
