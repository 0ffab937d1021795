=====================================
Top placement and the RTL it called for
=====================================

The first placement of the top, with the engine's placed views, ideal
clocks, 5% OCV, the 10% derate on the memories, 30 ps of setup uncertainty
and scan flops in, missed the clock at the slow corner by 592 ps. The
engine placed with +41 ps on the same settings. The worst top paths were
all in the RTL's structure rather than in the floorplan:

- the next-hop write data passed the clear sweep and register-port mux
  straight into the SRAM inputs (-592 ps);
- every result valid and descriptor ready was gated by the one synchronized
  reset flop at the southwest corner, 550 um from the east pins (-288 to
  -371 ps), and the engines' reset arrived at 819 ps against an input
  budget of 400 ps;
- the table bus reached the engines at 411 to 754 ps, and the engine
  results fed about 640 ps of slot logic before a register;
- the egress completion flags (-401 ps).

The RTL was changed at each cause: a register stage of the core reset per
region, with each port closed by its region's flop; registered next-hop
write fields beside each bank; a stage module beside each engine for its
table bus and reset; a result register at the slot inputs, which adds one
cycle to the latency (11 to 12, limit 13); and completion flags moved into
the allocator with credits sent from flops.

.. list-table:: Placed top at SS, ideal clocks
   :header-rows: 1

   * - Endpoint group
     - Before (ps)
     - After (ps)
   * - next-hop SRAM write data
     - -592
     - +170
   * - next-hop SRAM address, enable, write
     - -231, -189, -126
     - +206, +241, +307
   * - result valid, ports 0 to 3
     - -288, -355, -350, -371
     - -85, +37, +6, +81
   * - descriptor ready, ports 0 to 3
     - -145, -57, -64, -36
     - +92, +231, +255, +210
   * - engine reset arrival (budget 400)
     - 471 to 819
     - 182
   * - engine table bus arrival (budget 400)
     - 411 to 754
     - 161 to 182
   * - engine outputs into the top
     - -40
     - +19
   * - allocator and slot loop (pop, row, miss)
     - -212, -181, -210
     - -255, -223, -236
   * - total negative slack
     - -70,370
     - -43,808

The allocator's loop, from the credit flops through the wavefront and the
shared-read pick to the bank select, then became the worst functional path
at about -250 ps, and it moved by up to 150 ps between placements. It is
the next RTL change. The scan input and output ports at the southwest
corner, 300 to 550 um from the chains, gave the worst path overall after
stitching (-484 ps); they are a pin placement matter. Figures after the
change come from one placement of the working RTL in a separate build
folder, not from the Makefile's main build.
