==================================================
Closure of the flat timing, hold and scan enable
==================================================

Three faults stood between the last release run (``make signoff`` at
71eca47) and a clean set of the project's own checks: flat setup at SS
missed by 3.1 ps on ``res3_ready``, the top carried 10,014 hold buffers
and the engine 1,763, and ``scan_en`` was timed in no mode. The fixes below
were built at commit aea2be9 (``make engine-final top-final``, 8 threads),
and every "after" figure comes from that layout. ``make signoff`` was
started on it at e74abbd and the engine's part had given SIGNOFF PASS when
this record was written; the top's whole sign-off had not finished, so its
figures here come from ``signoff run --only slack,electrical,clocks`` on
the same layout.

Clock means of the two levels
=============================

The port budgets count from the mean clock arrival of all registers. Flat,
that mean includes the engines' 11,260 registers, which arrived 22 ps after
the top's 14,532. The top's tree stage had aimed the midrange of the engine
view's shortest and longest tree path (154.4 ps) at the midrange of its own
registers, but the engine's registers lie near the longest path, with a
mean of 178.3 ps. The engine's slow view run now writes that mean, and the
top aims it at the mean of its own registers.

.. list-table:: Mean late arrival at SS, flat analysis (``make hierarchy``)
   :header-rows: 1

   * - Registers
     - 71eca47
     - aea2be9
   * - Top
     - 479.8 ps
     - 468.9 ps
   * - Engines 0 to 3
     - 506.0, 499.0, 502.1, 501.9 ps
     - 466.4, 471.7, 461.4, 484.1 ps
   * - All
     - 489.6 ps
     - 469.8 ps
   * - Flat setup, SS func
     - -3.1 ps
     - +23.5 ps
   * - Flat hold, SS and FF func
     - +38.4 and +17.2 ps
     - +26.9 and +6.2 ps

Engine 3 still arrives 15 ps after the top, because one BUFx4f step is about
20 ps. Both shift-mode runs passed as well (setup +3,809.9 ps at SS, hold as
in func).

Hold repair
===========

``make hold-classes`` follows each hold buffer's chain of buffers and
inverters to the pins it ends on. Most buffers padded scan shift paths,
where the next flop's SI pin is right behind the previous flop's output, at
a margin of 20 ps that dated from a run in which sign-off read hold 6.5 ps
worse than the flow. The final stage now reads the routed SPEF once for
each scene, and the 71eca47 layout then read hold in the flow within 0.1 ps
(top) and 3.1 ps (engine) of its sign-off. The margin is now 3 ps in the top
and 6 ps in the engine, and the engine also gets a routed repair round.

.. list-table:: Hold buffers by the pins their chains end on
   :header-rows: 1

   * - Class
     - Top, 71eca47
     - Top, aea2be9
     - Engine, 71eca47
     - Engine, aea2be9
   * - SRAM inputs
     - 304
     - 285
     - 24
     - 37
   * - Engine inputs
     - 7
     - 0
     - n/a
     - n/a
   * - Scan shift
     - 8,377
     - 2,298
     - 1,365
     - 549
   * - Crossings
     - 0
     - 0
     - 0
     - 0
   * - Others
     - 1,326
     - 981
     - 374
     - 325
   * - All
     - 10,014
     - 3,564
     - 1,763
     - 911
   * - Their cell area
     - 771.8 um2
     - 281.7 um2
     - 141.2 um2
     - 72.9 um2
   * - Their power, TT, default activity
     - 3.25 mW
     - 1.34 mW
     - 0.35 mW
     - 0.17 mW

.. list-table:: Slack before and after, ps
   :header-rows: 1

   * - Figure
     - 71eca47
     - aea2be9
   * - Top setup, SS, sign-off
     - +9.8
     - +29.2
   * - Top hold, FF, sign-off
     - +17.3
     - +6.0
   * - Engine setup, SS, sign-off
     - +173.3
     - +133.6
   * - Engine hold, FF, sign-off
     - +15.1
     - +9.6
   * - Engine power, TT workload, sign-off
     - 31.7 mW
     - 31.8 mW

Scan enable
===========

The shift constraints of both levels now leave ``scan_en`` free, with
``test_mode`` still holding the clock gates open, and every layout stage
loads the shift mode's scenes beside the functional ones, so the ordinary
repairs see the enable's slew and hold. The engine's views are written with
``scan_en`` free, so that the top times it into the engines. The routed
repair round that freed the enable by hand is gone. In the engine a
shift-mode hold miss of -44.4 ps from ``scan_en`` to ``tbl_done``'s SE pin,
which no earlier run had timed, was repaired. Both levels' slack and
electrical checks passed in both modes.

The top's clocks check took 46 minutes (2,736 s) in that partial run, with
the engine's partial run beside it. The cause was not examined.

Resets in shift mode
====================

The top's part of ``make signoff`` at e74abbd failed its crossings check
(6 of 7 items). With ``scan_en`` free, the raw resets into the first stages
of their synchronizers are timed in shift mode as well, and the sign-off
configuration listed that reset crossing for ``func`` alone. A second reset
entry for ``shift`` was added, and ``signoff run --only crossings`` on the
same layout then passed::

    PASS  crossings    8 of 8 items passed, 184 s

Open points
===========

- The next-hop SRAMs are clocked from 25 ps ahead of the top's mean to
  24 ps after it, where the plan meant them to be one buffer ahead. Their
  input class is now the second largest at 285 buffers.
- The global-route repair of the top inserts about 13,500 buffers on nets
  into or over the blocks, which the router wants with sharper edges. They
  are most of the difference between the top's synthesized and placed
  counts and were not examined further.
- The top's whole sign-off on this layout had not finished when this was
  written. Its checks reported by then, other than crossings, had passed.
  It was completed by the run below.

Whole sign-off on the new layout
================================

``make signoff SIGNOFF_FLAGS=--record`` at 164b111, run in a clean clone
whose build folder was the layout rebuilt from that commit (8 threads, 92
minutes in all). The layout is the one described above: the top's rebuilt
floorplan and tree databases came out identical, and the flat figures,
hold buffer counts and slacks equal those of aea2be9. The lock check had
nothing to compare in that clone (no locked copy beside it) and is N/A in
both reports; it passes in CI. Excerpts from the two reports::

    PASS  slack        36 of 36 items passed, 81 s
    PASS  mutants      2 of 2 items passed, 574 s
    SIGNOFF PASS ilm_engine: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

    PASS  drc          3 of 3 items passed, 3428 s
    PASS  clocks       16 of 16 items passed, 3568 s
    PASS  ir           2 of 2 items passed, 4128 s
    PASS  routing      6 of 6 items passed, 4626 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail bench_levels_per_kcycle: 999.8 (at least 1000) [open: ...]
    SIGNOFF OPEN ilm_top (not signed off): 28 passed; open: goals; not applicable: lock, frozen, antenna, faults, record

The project's checks in the same run all passed: flat timing in both modes
and at both corners, the four-state reset check, the IR check from bump to
cell pin, the bump plan and the scan-shift simulation of both final
netlists. The grid-table and hand-off checks were added after 164b111 and
were run on the same layout afterwards (``make grid-plan-check handoff
handoff-selftest``), all passing.

.. list-table:: Main figures, whole sign-off at 164b111
   :header-rows: 1

   * - Figure
     - Engine
     - Top
   * - Setup slack, SS
     - +133.6 ps
     - +29.2 ps
   * - Hold slack, FF
     - +9.6 ps
     - +6.0 ps
   * - Clock latency and skew (sign-off's own figures)
     - 157.1 ps and 24.1 ps
     - 446.5 ps and 60.9 ps
   * - Static IR at peak
     - 0.42%
     - 1.16%
   * - Power, TT, sustained workload
     - 31.76 mW
     - 175.85 mW, the engines included
   * - Placed cells
     - 10,357
     - 66,381
   * - Mutants caught (all and control)
     - 29 of 30 and 20 of 20
     - 28 of 30 and 17 of 20

The top's checks run side by side, and the last ones ended 3,428 s (DRC),
3,568 s (clocks), 4,128 s (IR) and 4,626 s (routing) after the run's start.
Which of them holds the run up was not examined.
