===================================
ILM lookup block integration notes
===================================

The ILM lookup block sits between the packet parser and the rewrite stage
and serves the four packet pipelines of the router ASIC. It is delivered as
one hardened top level, ``ilm_top``, that contains four placements of the
engine partition ``ilm_engine``. The ports, registers, ordering rules and
resets are specified in the ILM lookup block interface, and the floorplan,
clocking and power grid in the ILM lookup block plan. These notes give what
chip integration needs on top of those.

Views
=====

Every view is built by make from the repository. The chip needs only the
top's views, since the engines are inside it. The engine's views are built
from its routed database and are what the top reads.

.. list-table::
   :header-rows: 1

   * - View
     - Engine (``make engine-final``)
     - Top (``make top-final``)
   * - GDS
     - ``final.gds``, the cells merged into the routed engine, with the
       SRAMs left as abstracts
     - ``final.gds``, with the engine's GDS placed four times (see the
       runs table, Runs)
   * - LEF
     - ``ilm_engine.lef``, an abstract with the signal pins and the M6
       supply pin areas, mirrorable about x and y
     - ``ilm_top.lef``, an abstract with the signal pins and the M9 bump
       landing shapes as its supply pins (``make top-views``)
   * - Liberty
     - ``ilm_engine_SS.lib``, ``ilm_engine_TT.lib`` and
       ``ilm_engine_FF.lib``, each written in a session of its own from the
       routed database and its SPEF
     - ``ilm_top_SS.lib``, ``ilm_top_TT.lib`` and ``ilm_top_FF.lib``, each
       written in a session of its own from the routed top and its SPEF,
       with the engines by their own views
   * - Netlist
     - ``final.v`` of the routed engine
     - ``final.v`` of the routed top, the engine as a module (see the
       runs table, Runs)
   * - SPEF
     - ``final.spef`` of the routed engine
     - ``final.spef`` of the top, read with each engine's own SPEF for flat
       timing (see the runs table, Runs)
   * - SDC
     - ``constraints/ilm_engine.func.sdc`` and ``.shift.sdc``
     - ``constraints/ilm_top.func.sdc`` and ``.shift.sdc``
   * - Bump and grid plan
     - M6 pin areas under the top's M7 straps
     - ``doc/bump_plan.csv`` (each bump's net, centre and landing), and
       the straps and vias in the ILM lookup block power grid
   * - IR maps
     - Static drop from sign-off, 0.46% of 0.6%
     - ``doc/ir_VDD_peak.png`` and the three other maps, at the
       workload's peak power and at 1.25 times that (ILM lookup block power
       grid, Maps)

The engine's timing model is written without the driving cells of its
constraints, because the top drives the engine pins from its own cells.
Timing and power figures that rest on the SRAMs' typical-only views are
estimates.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Pin
     - The chip provides
   * - ``core_clk``
     - The pipelines' clock from the chip's clock spine, entering at the
       block's southwest corner
   * - ``reg_clk``
     - The register bus clock, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - An active-low reset, asynchronous to both clocks
   * - ``reg_rst_n``
     - An active-low reset of the register domain, asynchronous to both
       clocks
   * - ``scan_en``, ``test_mode``
     - 0 in functional mode, 1 during scan shift, when both clocks run at the
       shift period

The block's insertion delay from its clock pin to its registers is given in
its Liberty view and is held within the specification's limit, so that it
balances with the pipelines' own trees. The chip's tree should reach the
block's clock pin earlier than the registers of the parser and the rewrite
stage by that delay. Each reset is synchronized
inside the block, so the chip needs no reset synchronizer of its own. The
resets may be asserted in either order and released in either order, each
for at least the minimum length in the interface specification.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length at the pin
     - Takes effect after the pin
     - Ends
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - 3 or 4 ``core_clk`` cycles
     - After the table clear, about 260 cycles, when every ``descN_ready``
       rises and register accesses are acknowledged again
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - 2 or 3 ``reg_clk`` cycles
     - At release, and the front end takes a new access once a core access
       cut short by the reset has finished

Port timing
===========

The neighbours are expected to meet the budgets below at the SS corner. Each
external delay counts from the mean clock arrival at the registers of the
whole block, the engines' included, which is the reference that the chip's
clock is balanced to. The top's tree places the mean of each engine's
registers at the mean of the top's own, so the top's sign-off against the
engine views and the flat analysis of the block take the same reference
within a few ps (469.8 ps for all registers and 468.9 ps for the top's at SS,
run record Closure of the flat timing, hold and scan enable).

.. list-table::
   :header-rows: 1

   * - Ports
     - Neighbour
     - Time used outside the block
   * - ``descN_*``
     - Parser, adjacent on the west edge
     - 380 ps
   * - ``resN_*``
     - Rewrite stage, farther off on the east edge
     - 470 ps
   * - ``reg_*``
     - Register bus master on the south edge
     - 1.8 ns, input and output

Every descriptor and result port is registered at the block's edge, and the
ready outputs come from flip-flops. The neighbours can therefore register
their own side without any combinational path through the block.

A single-level lookup without a bank conflict takes 13 cycles from the edge
that accepts its descriptor to the edge at which its result is first offered,
the specification's bound, and each further level adds the five-cycle engine
loop. The bench's measured figures are in the runs table (Runs).
A lookup behind bank conflicts has no bound on its latency, and results may
leave in any order.

Register port and table loads
=============================

The register port is a four-phase request and acknowledge on ``reg_clk``.
The master sets ``reg_we``, ``reg_addr`` and ``reg_wdata``, raises
``reg_req`` and holds them until ``reg_ack`` rises. It then lowers
``reg_req`` and waits for ``reg_ack`` to fall before the next access. The
master must allow for the acknowledge bound of the interface specification,
and for the table clear after a core reset, during which no access is
acknowledged.

Tables are loaded as follows after a core reset:

#. Start the first access at any time after the reset. It is acknowledged
   once the table clear has ended.
#. Read the configuration register for the stash depth and the slot count
   (0x1818 in this design, 24 of each).
#. Write the next-hop entries that the buckets will name.
#. Write each bucket as four writes to its entries 0 to 3, entry 3 last. The
   write to entry 3 commits the whole bucket. Use target 4 to write the same
   bucket into all four engines.
#. Write the stash entries.

A bucket or stash write takes effect between two lookup levels, so lookups
can run during a load. A lookup in flight across a write can see the old
table at one level and the new one at the next. To replace a bucket, write
all four of its entries again. If an acknowledge is lost to a register-domain
reset, the access can be repeated, and a bucket fill is best started again
from entry 0.

A next-hop entry can be rewritten in place while lookups run, and lookups
then waiting for it may return the old or the new entry. To give an index a
new meaning, software must follow this sequence:

#. Remove the index from every bucket and stash entry that names it, in
   every engine.
#. Write the drain register (any data).
#. Read the drain register until bit 0 is 1, so that every lookup that was in
   the block at the drain write has read its next hop.
#. Write the new next-hop entry.

Power and bumps
===============

Supply enters only through the flip-chip bumps above the block, at a 50 um
pitch with VDD and VSS alternating over the whole outline. The block has no
supply pins on its edges. The top's supply pins are the bump landing shapes
on M9, and M8 and M9 carry power only. The block's 66 bumps lie on a lattice
of 50 um at x = 24.86 um and y = 12.43 um modulo 50 um from its origin, with
VDD where the sum of column and row is even. The chip's bump array must be
that same lattice over the block, so that the pitch holds across the
block's edges, and the chip routes no signal across the block, which uses
M1 to M7 for its own signals.

The static drop inside the block, from bump to cell pin, is signed off
within the specification's limit at 1.25 times the peak workload power. Drop
in the package, ahead of the bumps, is the chip's. Each engine draws 26.8 mW
at its sign-off (estimate, typical-only SRAM views), and the block's power at
the peak workload comes from the top's static IR run (see the runs table,
Runs).

What the block expects of its neighbours
========================================

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Expectation
   * - Parser
     - Holds ``descN_data`` and ``descN_valid`` stable until the transfer.
       Sends only fields in the interface's descriptor layout and keeps its
       own copy of anything the block does not return.
   * - Rewrite stage
     - Takes results in any order and matches them by tag. The traffic
       class, TTL and the stack entries below the popped labels are not
       returned, so it keeps them from the parser by tag. It may hold
       ``resN_ready`` low for any time, which stops that pipeline's
       descriptor port and leaves the other pipelines running.
   * - Register bus master
     - Follows the four-phase handshake, loads the tables after every core
       reset and uses the drain sequence before it reuses a next-hop index.
   * - Chip clock and reset
     - Delivers ``core_clk`` at the southwest corner as above, and asserts a
       core reset whenever the tables must be cleared.
   * - Floorplan of the chip
     - Places the block's outline with its west, east and south edges facing
       the parser, the rewrite stage and the register bus, and keeps the
       block's area free of chip-level routing and placement.

Scan
====

The block has 13 scan chains on ``scan_in`` and ``scan_out``, with one clock
domain in each. Chains 0 to 7 run through the engines, two each, and each
also holds a segment of the top's ``core_clk`` flops after the engine's
part. Chains 8 to 11 hold the rest of the top's ``core_clk`` flops and
chain 12 its ``reg_clk`` flops. The lengths are in the ILM lookup block plan
(Scan). The chip's test controller drives ``scan_en`` and ``test_mode`` at 1
and shifts both clocks at 10 ns. ``scan_en`` is timed in the shift mode at that period, with
an external delay of at most 40% of it counted like the other ports, and the
engine's Liberty view carries its arcs. In functional mode both pins must
be held at 0.
