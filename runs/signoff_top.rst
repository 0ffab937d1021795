==============
Top sign-off
==============

First run
=========

The whole sign-off command was first run on the top's first routed
database (``signoff run signoff/ilm_top.toml -j 8``). It was stopped after
44 minutes, once the layout had been rebuilt with the fixes below, with
drc, ir, clocks and levels not yet reported. What it had found:

.. code-block:: text

   FAIL  lvs          1 of 3 items passed, 631 s
     fail gds/cells: 4 cells differ between the GDS and the database: u_engine1 (ilm_engine)
     is not at its place in the GDS, u_engine3 (ilm_engine) is not at its place in the GDS, ...
   FAIL  electrical   11 of 13 items passed, 1973 s
     fail slew/func/SS: 83 pins over; worst g_pipe[0].u_slot.g_slot[4].tag[5]$_DFF_P_/SE
     0.3591 ns (at most 0.32)
   FAIL  slack        33 of 36 items passed, 1979 s
     fail setup/func/SS: -0.087755 ns (at least 0), u_nexthop.g_bank[2].port_q$_DFF_P_/QN to
     u_nexthop.g_bank[2].u_bank.u_sram/addr_in[3]; 14 of 30952 endpoints miss
     fail hold/func/SS: -0.001012 ns (at least 0), scan_in[5] to u_engine2/scan_in[1]

Every other check that had reported passed: lock, size, structure, design,
coverage, bench, equiv, placement, crossings, rtl, gatesim, mutants, grid,
power, corners and macros.

Causes and fixes
================

- The GDS merge placed the two mirrored engines (FS) by their origin, so
  they stood below the die. The merge now places every hardened block again
  from the DEF, with its LEF outline at the DEF location, and writes no
  timestamps, so that an unchanged layout streams to the same file.
- Both modes hold ``scan_en`` constant, so no repair saw the slew on the
  enable's tree. After the routed repair, one more round runs with the
  enable free and without hold repair.
- The paths into the next-hop SRAMs carry the hold buffers for the
  memories' 50 ps hold. Repair on the routed and extracted layout now closes
  them.
- The hold miss at the engines' scan inputs lay on nets that the flow had
  marked as not to be touched. Only the long port wire over the engine is
  marked now, and the short net into the engine takes hold buffers.
- Six router violations at the abutment of stacked next-hop SRAMs (M4
  spacing at each upper SRAM's lowest pin) were removed by standing the
  SRAMs of a stack 1.008 um apart.

Second run
==========

The second whole run, on the rebuilt top (``--record``), was still going
after 32 minutes, with drc, ir, clocks, levels and record not yet reported.
Every check reported so far passed except one item:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 1691 s
     fail setup/func/SS: -0.016799 ns (at least 0), core_rst_n to
     u_core_reset.stage1$_DFF_P_/D; 1 of 30952 endpoints miss

That path is the core reset's input, whose ``set_max_delay 943
-ignore_clock_latency`` bound loses the tree's mean latency through the
input delay's reference (see the run record Top level to GDS, Open points).
Passed: lock, size, design, structure, bench, coverage, equiv, crossings,
rtl, placement, gatesim, lvs, grid, mutants, electrical, parasitics, corners,
power and macros.

Third run
=========

The third whole run (``signoff run signoff/ilm_top.toml -j 8 --record``,
64 minutes) was made on the top rebuilt with the raw reset's new bound, the
scan chains balanced across the levels, scan ports kept off the corners and
the 11 by 6 bump array. The reset path now passes setup. Four checks failed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 413 s
     fail macros: 1 of 1352 macro inputs differ from the synthesised netlist: u_engine1/scan_in[0]
   FAIL  rtl          5 of 6 items passed, 966 s
     fail macros: 1 of 1352 macro inputs differ from the RTL: u_engine1/scan_in[0]
   FAIL  slack        36 of 37 items passed, 1880 s
     fail pending/setup/func/SS: nothing fails under the pending row ilm_top:slack:setup/func/SS: remove the row
   FAIL  drc          3 of 4 items passed, 3271 s
     fail rule/M9.W.5: 22 of 'Max. width of M9 : 2000nm' at (428.86, 137.43) in ilm_top,
     (528.86, 137.43) in ilm_top, (470.86, 137.43) in ilm_top and 19 more; stock blocks have none
   OPEN  goals        2 of 3 items passed
     fail bench_levels_per_kcycle: 999.8 (at least 1000) [open]

Fixes:

- Two scan segments of the top stood in front of an engine's scan input,
  so that input no longer came from the top's port as in the RTL. Every
  segment now follows its engine (run record Scan chains across the levels).
- The reset's pending row was removed.
- The 6 um M9 straps under the bump columns broke the rules' maximum M9
  width of 2 um. Each net now has three 1.8 um strips under each bump
  column, 3.2 um apart. The grid generator dropped a strip of one
  ``add_pdn_stripe`` call that stood 1.2 um from another call's, with no
  message, and kept them at 3.2 um.

Every other check passed, among them lvs, routing, gatesim, crossings,
clocks and levels. The main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +9.7 ps
   * - Hold slack, func, FF
     - +16.9 ps
   * - Clock latency (mean core_clk arrival, SS) and skew
     - 454 ps and 60.7 ps
   * - Static drop at workload power (limit, the top's share)
     - 1.51% (1.8%), 10.6 mV at 0.7 V
   * - Power at the sustained workload, TT (estimate)
     - 176.3 mW, of which 151.1 mW in the macros (four engines at 31.75 mW)
   * - Cells, all levels placed
     - 71,180
   * - Utilization of the top, cells and macros over the die
     - 74.0%
   * - Mutants caught, all and control
     - 28 of 30 and 17 of 20

Release run
===========

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
71eca47 (about 95 minutes on 8 threads): both levels rebuilt to GDS and
their views, the sign-off command on each, then the project's own checks.

.. code-block:: text

   SIGNOFF PASS ilm_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   OPEN  goals        2 of 3 items passed
   SIGNOFF OPEN ilm_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   hierarchy check slow func: FAIL (1)
   FAIL setup_slack_ps -3.1 >=0
   PASS composite drop within 3.00% of the supply at 1.25 times peak on every rail
   FAIL doc/bump_plan.csv differs from the final layout
   PASS scan shift: 13 chains, longest 2150 flops, 6476 shift cycles

The top's drc, equiv and rtl checks pass with the split M9 strips and the
segments after the engines. Two of the project's own checks failed:

- Flat setup at SS, func, is -3.1 ps from ``res3_ready`` to
  ``g_pipe[3].u_egress.filled[3]``. The flat analysis counts the port's
  input delay from the mean arrival of all 25,792 core_clk registers of both
  levels (a reference pin in ``u_engine2`` at 509 ps), where the top's
  sign-off, which reads the engines by their views, takes the mean of the
  top's registers and gives +9.8 ps. The miss stands in ``signoff/pending``.
  No ECO was run for it.
- The committed bump table still held the 6 um landings. It was regenerated
  from this run's final DEF, and the check then compares equal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine
     - Top
   * - Setup slack, func, SS
     - +173.3 ps
     - +9.8 ps (flat -3.1 ps)
   * - Hold slack, FF
     - +15.1 ps
     - +17.3 ps (flat +17.2 ps)
   * - Clock latency and skew, SS
     - 176 ps and 17.1 ps
     - 460 ps and 52.8 ps (flat insertion 514.6 ps, skew 64.2 ps)
   * - Static drop at workload power (share)
     - 0.44% (0.6%)
     - 1.19% (1.8%)
   * - Bump to cell pin at 1.25 times peak (limit 3%)
     - 1.49% VDD, 1.27% VSS
     -
   * - Power at the sustained workload, TT (estimate)
     - 31.7 mW
     - 175.8 mW
   * - Placed cells
     - 11,025
     - 71,180 over all levels
   * - Utilization
     - 55.6%
     - 74.0% (cells and macros over the die)
   * - DRC and router markers
     - 0 and 0
     - 0 and 0
