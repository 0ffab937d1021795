===============
First synthesis
===============

Both levels were synthesized from the trial RTL (sum of ``rtl/*.sv``
86604c822b49) with the slow-corner LVT and RVT libraries and the functional
constraints. The top was built with the four engines as black boxes. Cells
were counted by unit in a second run that keeps every module
(``make units``), which differs from the flat netlist by under 1%.

Cells by unit
=============

.. list-table:: ilm_engine
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Flops
   * - ilm_engine_stash (16 entries)
     - 1
     - 1,841
     - 1,040
   * - ilm_engine (pipeline registers)
     - 1
     - 1,752
     - 355
   * - ilm_bucket_way
     - 4
     - 1,545
     - 260
   * - ilm_engine_issue
     - 1
     - 430
     - 196
   * - ilm_engine_resolve
     - 1
     - 332
     - 173
   * - ilm_engine_select
     - 1
     - 267
     - 65
   * - ilm_engine_staging
     - 1
     - 223
     - 205
   * - ilm_clock_gate
     - 20
     - 39
     - 0
   * - ilm_bucket_sram (memories)
     - 8
     - 8
     - 0
   * - total
     -
     - 6,437
     - 2,294

.. list-table:: ilm_top, without the engines
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Flops
   * - ilm_slot
     - 4
     - 24,744
     - 9,664
   * - ilm_egress
     - 4
     - 5,766
     - 3,192
   * - ilm_top
     - 1
     - 2,797
     - 1
   * - ilm_ingress
     - 4
     - 1,772
     - 876
   * - ilm_reg_core
     - 1
     - 1,239
     - 242
   * - ilm_clock_gate
     - 292
     - 587
     - 0
   * - ilm_reg_front
     - 1
     - 476
     - 152
   * - ilm_nexthop
     - 1
     - 352
     - 85
   * - ilm_nexthop_bank (memories)
     - 8
     - 160
     - 0
   * - ilm_alloc
     - 1
     - 89
     - 19
   * - ilm_sync, ilm_reset_sync
     - 5
     - 15
     - 10
   * - total
     -
     - 37,997
     - 14,241

The engine comes to about 6,400 cells before scan, hold and repair
buffers, against the plan's 21,000 placed, so four engines and the top give
about 63,700 cells against the plan's 104,000. The slots take 24,700 cells,
more than the plan's 10,000 for slots, allocator and egress together, and
the top is 37,700 cells against its planned 20,000 (the size check allows
48,000). Both figures were taken while the RTL was still being written.

Worst paths
===========

Synthesis times with ideal clocks and wires by fan-out, before any repair.

.. list-table::
   :header-rows: 1

   * - Level
     - Start
     - End
     - Slack (ps)
   * - ilm_engine
     - ``u_issue.issue_labels[0]``
     - ``u_stash.chosen[13]``
     - -65
   * - ilm_engine
     - ``e2_context[3]``
     - ``g_way[2].u_way.entry[0]``
     - -5
   * - ilm_top
     - ``g_pipe[1].u_slot.pop[5]``
     - ``g_pipe[1].u_slot.third_row[5][1]``
     - -72
   * - ilm_top
     - ``u_core_reset.stage2``
     - ``res1_valid``
     - estimate only

In the engine, the stash compare of the issued key ends in a one-hot choice
of the hit entry within the same cycle. In the top, the slot's pending list
is updated from its pop vector in one cycle. The estimate of the layout also
names the path from the synchronized core reset through its whole fan-out
to ``res1_valid``, which gates the result valid with the reset. The first
placed top gives the synchronized reset 819 ps to reach the engines' ``rst_n``
pins.

A first synthesis of the top with every module kept found the register
crossing as its latest path, because the constraints name the crossing
registers by their flat names and the kept hierarchy joins them by ``/``.
The netlist is therefore built flat, and only the count by unit keeps the
modules.

Not run
=======

Hold was not timed, since synthesis times setup only. The testbench did not
build in Verilator yet, so the bench check is listed as pending.
