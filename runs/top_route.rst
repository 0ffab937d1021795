==========================
Top level to GDS
==========================

The top was taken from the floorplan to a routed, filled database and GDS
for the first time. Both levels were rebuilt from the committed RTL, with
the slot check armed after the first reset. Slacks
are at SS for setup and FF for hold, in ps, from the router's extraction
unless marked as placed estimates.

Slots at the east end of the band
=================================

With the slots fenced into the east column, west of and below the SRAM
stacks, the column held 4,712 um2 of cells in 7,760 um2 of regions, and
global routing overflowed by 91,385 tracks, all in the column. The slots
and the next-hop stage's own registers now stand in a region of two boxes:
the last 100 um of the band before the east column, and the column below
the SRAM stacks (10,400 um2 for 4,719 um2, 45%).

A first try gave the slots the whole band east of the engine stages
(15,084 um2). The slot logic then spread over 280 um, and the placed
estimate fell to -1,899 ps, with the next-hop read data reaching the egress
through ten repeaters (-646 ps) and the register core pushed west of the
band (-658 ps at the handshake crossing). Holding the register core beside
the register front end instead moved the table bus to the engines out of
reach (-627 ps). The register core was therefore left without a region, as
the plan has it, and the compact slot region kept.

Scan ports by the chain ends
============================

Each engine chain now has its ports on the outer edge beside that engine's
scan pins, on M7 between two supply straps, since the top has only M7 over
an engine. The top's own chains get their ports at stitching, on the north
or south edge nearest each chain's ends. Port buffering had put the buffers
of these ports beside the engines and repair strung repeaters round them
(``scan_out[7]`` at -1,899 ps placed). Such a port now keeps one buffer, in
front of the engine's pin, and the long wire runs over the engine.

.. list-table:: Scan ports, placed estimate
   :header-rows: 1

   * - Port
     - Before
     - After
   * - ``scan_out[7]`` (engine 3)
     - -845 ps, 6 repeaters, output buffer at 96.6 fF
     - +211 ps, one buffer beside the pin
   * - ``scan_in[7]`` (engine 3)
     - repeaters round the engine
     - +277 ps

Clock tree
==========

Every placement region is a fence, so the tree's buffers could stand only
outside the regions, far from the registers inside them. That explains the
earlier tree of 328 to 812 ps, with 499 ps slews at some registers. The
regions are now removed before the tree is built, and the cells stay where
they were placed.

The builder's own tree from the port then reached the top's registers at
528 to 554 ps (placed estimate, late view, SS). A hand-placed trunk of five
BUFx16f at 90 um steps along the west column and the band came to 204 ps at
the hub and put the registers at 530 to 620 ps, so the builder's tree was
kept. It aims each engine's latest register, from the view's
``max_clock_tree_path``, at the top's registers, which left the engines'
registers up to 60 ps early. Two or three BUFx4f now stand in front of each
engine's clock pin, until the middle of the engine's arrivals (pin plus the
mean of the view's shortest and longest tree path, 154 ps) meets the middle
of the top's.

.. list-table:: core_clk at SS, late view
   :header-rows: 1

   * - Figure
     - Earlier plain tree
     - Regions removed
     - With engine pin buffers, routed
   * - Top registers (ps)
     - 328 to 812
     - 528 to 554 (placed)
     - 477 to 540 with the engines
   * - Engine clock pins (ps)
     - 304 to 314
     - 332 to 344 (placed)
     - 392 to 400 (placed)
   * - Skew across the hierarchy (ps)
     - about 550
     - about 90 (placed)
     - 63.2 (limit 100)
   * - Insertion across the hierarchy (ps)
     - 812 plus the engines
     - 554 (placed)
     - 540.2 (limit 595)
   * - Hold buffers
     - 13,134
     - 10,343
     - 9,596
   * - Setup after the tree (placed)
     - not recorded
     - -166.7
     - -36.0

At FF the registers of both levels lie between 295 and 338 ps, a skew of
43 ps. Figures across the hierarchy come from the flat run of both routed
netlists (``make hierarchy``).

Routing
=======

The first routed top left 2,946 router violations after four rounds, and
extraction refused the layout for its 632 faults. Two causes stood out
in the router's violation report:

.. code-block:: text

   Short  M6  1,300   (about 1,040 of them against u_engine0 to u_engine3)
   Outside Die  M9  22

The engine's abstract closed every layer over the whole block, 23 nm past
its edge. The top's vias onto the engine's M5 pins at the band edge landed
their M6 inside that obstruction. The abstract now keeps the engine's own
shapes within 1 um of its edge and closes the rest. The M9 straps ran 9 nm
past the die and are now cut at its edge. The second route left six
violations, M4 spacing at the lowest pin of each next-hop SRAM that abutted
the SRAM below it:

.. code-block:: text

   Metal Spacing  net:_15051_ inst:u_nexthop.g_bank\[2\].u_bank.u_sram
   bbox = (496.9760, 188.8320) - (497.0000, 188.8800) on Layer M4

The SRAMs of a stack now stand 1.008 um apart, and the route is clean.
Global routing had no overflow on real capacity. The tightest place, at
(480, 113) um, is where the slots' band box meets the west SRAM stack (134%
of what detailed routing can fill, 1.0% of the die over 100%).

Repair on the routed layout
===========================

After the second route, setup missed by 96 ps at the next-hop SRAM inputs,
whose paths carry the hold buffers for the memories' 50 ps hold, and hold
missed by 15 ps at the engines' scan inputs, on nets that the flow had
marked as not to be touched. Only the long port wire over the engine is now
marked, and repair on the routed and extracted layout follows the route. A
first sign-off run also found 83 scan enable pins over the 320 ps slew
limit, which no repair had seen because both modes hold ``scan_en``
constant. One more round of the routed repair therefore runs with the enable
free and without hold repair, and a last one with the constraints as they
are wins back the 43 ps of functional slack that it spent.

.. list-table:: Top after the route
   :header-rows: 1

   * - Figure
     - Route only
     - Routed repair
     - Enable free, then last round
   * - Setup slack, SS (ps)
     - -95.8
     - -0.6
     - -0.6 (flat +3.7)
   * - Hold slack, FF (ps)
     - -15.3
     - +18.0
     - +18.0 (flat +17.5)
   * - TNS, SS (ps)
     - -677
     - -0.6
     - -0.6
   * - Scan enable pins over 320 ps
     - 83
     - 83
     - 0
   * - Router violations
     - 6
     - 0
     - 0

Engine bottom row
=================

The engine's early sign-off on this RTL failed static IR on VSS:

.. code-block:: text

   ir drop/VSS fail 0.80771 % (at most 0.6), 5.65 mV at input1948 (47.115, 0)

The bottom row's VSS rail lies on the die edge under the engine's signal
pins, where the grid has no via to M5 between x = 28 and 104 um, and the
input buffers stood in that row. The row is now kept free of logic until
fill, and the engine passes IR.

.. list-table:: Both levels, final databases
   :header-rows: 1

   * - Figure
     - ilm_engine
     - ilm_top
   * - Setup slack, SS (ps)
     - +173
     - -0.6 (flat, both levels: +3.7)
   * - Hold slack, FF (ps)
     - +15.1
     - +18.0 (flat: +17.5)
   * - TNS, SS (ps)
     - 0
     - -0.6
   * - Router violations
     - 0
     - 0
   * - Cell area without taps and fill (um2)
     - 1,880
     - 10,869
   * - Utilization, cells and macros over the core
     - 55.3%
     - 73.7%
   * - SLVT share, both levels with four engines
     - 5.7%
     -

Open points
===========

The top misses setup by 0.6 ps in the router's final extraction, on the
next-hop read data into the egress, and meets it by 3.7 ps in the flat run
of both levels. The core reset's input path is bounded by
``set_max_delay 943 -ignore_clock_latency``, but its input delay counts from
the mean clock arrival, so the tree's latency comes off the bound (-36 ps
after the tree, met after the route). The routed repair with the enable
free is a workaround for constraints that time the enable in no mode.
