=======================
ILM lookup block plan
=======================

The ILM lookup block resolves the MPLS incoming label stacks of the four
packet pipelines of the router ASIC. Each pipeline has its own lookup engine,
a hardened partition that is placed four times. The top level adds the
descriptor ingress, the shared next-hop table with its allocator, the result
egress and the register port. The block is built in ASAP7 and signed off at
the SS corner (0.63 V, 100 C) with 5% OCV, with hold also checked at FF.

This plan gives the structure of the block, its floorplan, clocking and power
grid, and derives the main sizes and margins. Everything that can be seen at
the ports and registers is specified in the ILM lookup block interface, which
this plan does not repeat. Figures that rest on cell estimates or on the
typical-only SRAM views are marked as estimates. A figure that a run must
still give is marked pending, with the run that gives it.

Levels and names
================

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - Top
     - ``ilm_top``
     - one
     - Ingress skids, the four engines, slots, allocator, next-hop banks,
       egress buffers, register port
   * - Partition
     - ``ilm_engine``
     - ``u_engine0`` to ``u_engine3``
     - Issue, hash, way banks, stash, select, resolve, table access and
       reset sweep

Engine n serves pipeline n. The engines are written out as four instances of
one partition, with one abstract, one set of timing views and one GDS. The
SRAMs are kit macros behind wrappers.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Size (um)
   * - Bucket SRAM, two per way
     - ``fakeram_256x128``
     - 8 an engine, 32 in all
     - 16.72 x 84.00
   * - Next-hop bank
     - ``fakeram_256x64``
     - 8 in the top
     - 16.72 x 42.00

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Origin
   * - ``core_clk``
     - 943 ps
     - 10 ns
     - South edge at the southwest corner, where the chip's clock spine
       meets the block
   * - ``reg_clk``
     - 4.0 ns
     - 10 ns
     - South edge beside the register port, asynchronous to ``core_clk``

The functional mode (``func``) and the scan shift mode (``shift``) are
constrained separately. ``scan_en`` and ``test_mode`` are set to 0 by case
analysis in ``func`` and to 1 in ``shift``. Every clock has an uncertainty
of 30 ps for setup and 8 ps for hold in both modes. The two clocks are
asynchronous in both modes. Paths between them pass only through the register
crossing and are bounded by a maximum delay instead of being timed as
synchronous paths.

Clock gates are ICG cells behind a wrapper, with ``test_mode`` on their test
enable so that every gated register shifts in scan. They gate the stash
entries, the bucket staging register, the ingress skids, the slots and the
egress buffers. LVT is the main threshold flavour, and SLVT is limited to
25% of the cells.

Resets
======

``core_rst_n`` and ``reg_rst_n`` are active low and asynchronous at the pins.
Each is synchronized into its own domain by two flip-flops, for assertion as
well as release, so every register of a domain enters and leaves reset on the
same edge. The ASAP7 scan flops have no asynchronous reset, so every register
other than the synchronizer stages has a synchronous reset. The engines get
the top's synchronized core reset on ``rst_n`` and time it as data.

A reset held for four cycles of its clock at the pin stays asserted at the
synchronizer output for at least three edges, since only the first sampling
edge can be lost to metastability. A register behind a clock gate needs two
of them, one for the gate to open and one to load its reset value, because
the enable of each such gate includes the synchronized reset. This gives one
edge of margin on the minimum lengths that the interface specification
states.

Every port that takes transfers is closed by the same synchronized reset flop
that resets the logic behind it. The ready outputs and the result valid
outputs are therefore low in every cycle in which that logic is in reset,
including the first.

After a core reset each engine writes zero to all 256 rows of its eight
bucket SRAMs, and the top does the same for its eight next-hop banks, one row
a cycle in every SRAM at once. An engine raises ``ready`` when its sweep has
ended. The top opens the descriptor ports and the register acknowledge once
all four engines and its own sweep are done.

A register-domain reset clears only the register front end. The crossing uses
a four-phase level handshake, so either side recovers from a reset of the
other alone. The held address, write data and read data have no reset. They
are loaded only while the handshake is idle and captured on the synchronized
request or acknowledge level, so a reset of either domain cannot change them
inside a capture window. After its own reset the front end starts a new
access only once the core side's busy level has crossed and is seen low.

Engine pipeline
===============

The engine resolves one label level a cycle. The key of a level is the
20-bit label with the 10-bit context. Each of the four ways hashes the key to
one of 256 buckets, held at the same row of two SRAMs (entries 0 and 1 in the
first, entries 2 and 3 in the second). One read of all eight SRAMs gives the
1,024 bits of four buckets, and all sixteen keys are compared in parallel
with the stash.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - E0 issue
     - Takes a recirculated level first, then a pending table access, then a
       new descriptor
   * - E1 hash
     - Computes the four way rows and registers them into the SRAMs, and
       compares the key with every stash entry
   * - E2 read
     - Reads the SRAMs, and each way compares its four keys beside its
       macros
   * - E3 select
     - Chooses the winning entry by way, entry and stash priority, and
       registers it
   * - E4 resolve
     - Applies pop, swap or forward, and sends a popped level above the
       bottom of the stack back to E0 with the context from the entry

A level goes from E0 back to E0 in five cycles, one inside the limit of six.
The spare stage is kept for a register at the SRAM outputs, should the read
and compare not fit one cycle after placement. Each level carries a level
count, and a fourth pop above the bottom of the stack ends the lookup, so a
lookup holds a loop position for at most four passes.

Table accesses from the register port take an issue slot. Because new
descriptors yield to a waiting access, every loop position has emptied within
three further passes, so an access waits at most 15 cycles for its slot.
Bucket writes fill a staging register of 256 bits with a mask tagged by way
and bucket, and a full mask commits in one SRAM cycle on the write to entry
3. A broadcast write is staged and committed in each engine on its own. Table
read data returns on the engine's result bus, which is never stalled.

The stash holds ``STASH_DEPTH`` entries in flip-flops. It is the sizing
parameter of the block (see Cell budget).

Engine partition ports
======================

``ilm_engine`` has the parameters ``STASH_DEPTH`` (8 to 24) and
``SLOT_BITS`` (5). It is instantiated with neither overridden. All inputs and
outputs are synchronous to ``core_clk``, and every output comes from a
flip-flop except ``req_ready``, which is the AND of two flip-flops.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Main clock
   * - ``rst_n``
     - in
     - 1
     - The top's synchronized core reset, active low, used as a synchronous reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - Scan chains; outputs tied low in the RTL
   * - ``ready``
     - out
     - 1
     - High once the bucket clear after reset has ended
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1
     - New descriptor; taken at an edge where both are high
   * - ``req_slot``
     - in
     - SLOT_BITS
     - Slot number of the top, returned with the result
   * - ``req_labels``
     - in
     - 80
     - Labels of stack entries 0 to 3, entry 0 in [19:0]
   * - ``req_bottom``
     - in
     - 4
     - S bits of stack entries 0 to 3
   * - ``req_context``
     - in
     - 10
     - Label-space context of level 0
   * - ``tbl_valid``
     - in
     - 1
     - Table access, a one-cycle pulse; the next one only after ``tbl_done``
       or a read result
   * - ``tbl_write``
     - in
     - 1
     - 1 for a write
   * - ``tbl_stash``
     - in
     - 1
     - 1 for a stash entry, 0 for a bucket entry
   * - ``tbl_way``, ``tbl_bucket``
     - in
     - 2, 8
     - Way and bucket of a bucket entry
   * - ``tbl_entry``
     - in
     - 5
     - Entry in the bucket (0 to 3) or in the stash
   * - ``tbl_wdata``
     - in
     - 64
     - Write data
   * - ``tbl_done``
     - out
     - 1
     - One-cycle pulse when a write has been issued
   * - ``res_valid``
     - out
     - 1
     - One-cycle pulse with a lookup result or table read data; never stalled
   * - ``res_read``
     - out
     - 1
     - 1 when ``res_data`` holds table read data
   * - ``res_slot``
     - out
     - SLOT_BITS
     - Slot number of a lookup result
   * - ``res_data``
     - out
     - 64
     - Table read data, or for a lookup: next-hop index [10:0], outgoing
       label [30:11], action [32:31], labels popped [35:33], status [37:36]

Engine port budgets
===================

The engine's port budgets count from the mean arrival of ``core_clk`` at the
registers, because the top's registers at the far end of every engine port
are balanced to the same arrival. Of the 913 ps that remain of the period
after the setup uncertainty, each side of the boundary gets a share that
follows its wire length.

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay (max)
     - Left inside the engine
     - Reason
   * - ``rst_n``, ``req_*`` (inputs), ``tbl_*`` (inputs)
     - 350 ps
     - 563 ps
     - The drivers are the ingress registers and the register core side,
       placed beside the engine's band edge, so the top needs little more
       than clock-to-output and a short wire. The engine keeps the longer
       share for the issue multiplexer and the fan-out of the reset.
   * - ``ready``, ``req_ready``, ``tbl_done``, ``res_*``
     - 450 ps
     - 463 ps
     - The results of engines 0 and 1 cross the band to the slots in the east
       column, about 330 um. Every engine output except ``req_ready`` comes
       straight from a flip-flop.
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 40% of the period
     - 60% of the period
     - ``scan_en`` and ``test_mode`` are constant in functional mode, and the
       scan data matters only at the shift period.

Every minimum external delay is 0, since the registers on both sides share
the balanced clock. The budgets are estimates until the top's first placed
timing (pending, top global placement, see runs/).

Next-hop stage
==============

The 2,048 next-hop entries are 64-bit words in eight 256x64 SRAMs, with bank
b holding the indices whose three low bits are b. Each pipeline has a pool of
slots. A slot is taken when the top hands a descriptor to the engine, holds
the tag, follows the lookup through every recirculation and receives the
engine's result. It then waits in its pipeline's list for the result's bank,
or in a separate list when the result needs no bank read (a miss or a stack
deeper than four). The slot is freed when its result is written into the
egress buffer. The top hands a descriptor to an engine only when a slot is
free, so nothing behind the engine ever stalls and no result can be lost.

Every cycle a four-by-eight wavefront allocator with rotating priority
matches pipelines to banks, at most one bank for each pipeline and one
pipeline for each bank. A matched bank reads the row of the oldest slot
waiting there for that pipeline. The same read also completes every
unmatched pipeline whose oldest slot at that bank waits for the same index,
so one next hop shared by all traffic still gives every pipeline one result
a cycle. A result without a bank read takes its pipeline's completion in a
cycle without a grant, and after a short wait it takes precedence, so that
neither kind can hold off the other for long.

A pipeline is granted, or joins a shared read, only while its egress buffer
has a credit. A credit is taken at the grant and returned when the result
leaves the buffer. The grant registers the bank address, the SRAM is read in
the second cycle after the grant and the result is written into the buffer in
the third. With the result port ready, a credit therefore comes back five
cycles after it was taken, so five entries sustain one result a cycle. The
buffer has six entries, one more than that loop, and the result port register
follows it.

A slot is held from hand-off to the egress write for at least nine cycles,
and its return to the west ingress takes two more. A pipeline at full rate
therefore has about eleven slots in transit, and only the rest can wait at
the allocator to ride out bank conflicts. With random indices a pipeline
finds all of its waiting banks taken now and then and loses that cycle for
good, because it completes at most one result a cycle. The slot count is set
from the cycle model of the next-hop stage (model/nexthop_cycles.py) with
uniform random indices and the return delay included. It is 32 slots a
pipeline (pending, cycle model sweep, see runs/slots.rst).

A next-hop write from the register port closes its bank to new grants for one
cycle and takes the bank in the next, which no read can then hold. It is
performed within two cycles whatever the slots are waiting for. For the drain
register every slot has a mark bit. A write to the drain register marks every
busy slot, a slot's mark clears when it is freed, and the register reads 1 when
no mark is left.

Register port
=============

The register front end runs on ``reg_clk`` at the south end of the east
column. When the handshake is idle it loads the address, write enable and
write data from the pins into its held registers, then raises a request
level. The request crosses into ``core_clk`` through a two-flop synchronizer.
The core side, in the band, decodes the address and sends the access to one
engine or all four over the table bus, to the next-hop bank, or to its own
configuration and drain registers. It loads the read data into its held
register and raises the acknowledge level, which crosses back through a
two-flop synchronizer. The front end captures the read data, raises
``reg_ack`` and completes the four-phase handshake with the master.

.. list-table:: Acknowledge time of a bucket access (estimate)
   :header-rows: 1

   * - Step
     - Time
   * - Front end load and request
     - 1 ``reg_clk`` cycle
   * - Request synchronizer and decode
     - 5 ``core_clk`` cycles
   * - Wait for an issue slot
     - 15 ``core_clk`` cycles at most
   * - Engine access and return on the result bus
     - 6 ``core_clk`` cycles
   * - Acknowledge synchronizer and ``reg_ack``
     - 4 ``reg_clk`` cycles
   * - Total
     - about 11 ``reg_clk`` cycles

The core cycles (26, or 24.5 ns) amount to just over six ``reg_clk``
cycles.
The total leaves about five cycles of margin against the acknowledge bound of
the interface specification. Next-hop and local accesses are shorter.

Floorplan
=========

The outline is a 2:1 rectangle. Descriptors enter on the west edge, results
leave on the east edge and the register port is on the south edge. The four
engines form a 2x2 array between a west column and an east column of the
top, with a top-level band between the two engine rows.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West column
     - Descriptor pins, ingress skids of pipelines 0 and 1, clock entry and
       reset synchronizers at the southwest corner
   * - Band
     - Ingress registers of pipelines 2 and 3 and the register core side.
       It carries the requests of engines 2 and 3, the results of engines 0
       and 1, the tags, the table bus and the clock trunk.
   * - East column
     - The eight next-hop SRAMs, slots, allocator, egress buffers and result
       pins, with the register front end at its south end
   * - Engines
     - ``u_engine0`` northwest, ``u_engine1`` southwest, ``u_engine2``
       northeast, ``u_engine3`` southeast

Engine outline
--------------

Each engine keeps its eight SRAMs in one row along its outer edge. The two
SRAMs of a way face each other across a channel that holds that way's
compare logic, because the macros have all their pins on one side edge on
M4. The first SRAM of each way is therefore mirrored (MY) and the second is
in R0. The logic strip and every pin face the band.

The width follows from the SRAM row. Eight macros of 16.72 um and four
compare channels of at least 18 um (14 um of rows, which get taps, plus a
2 um halo on each side) need 205.8 um. Rounded up to a multiple of the top's
12 um M7 supply period, so that every placement meets the top's straps at
the same points, this gives 216 um, and each compare channel is then 20.56 um
wide.

The height follows from 54% utilization, counted as standard cells and
macros over the core area. The eight SRAMs take 11,236 um2 and the cells an
estimated 2,900 um2, counted with their scan flops. The engine then needs
26,180 um2, or 121.2 um of height at 216 um (estimate, pending first
floorplan, see runs/). The SRAMs take 84 um of it and leave about 37 um for
the logic strip.

Band
----

The top cannot cross an engine east-west, because M7 is vertical and M8 and
M9 carry power, so every east-west wire of the top runs in the band. Its
busiest point is the gap between the engine columns.

.. list-table:: Band wires at the gap between the engine columns (estimate)
   :header-rows: 1

   * - Group
     - Wires
   * - Requests of engines 2 and 3
     - 202
   * - Results of engines 0 and 1
     - 142
   * - Table bus to engines 0 and 1
     - 85
   * - Tags and slot numbers of the four pipelines
     - 84
   * - Resets, ready and scan of engines 2 and 3
     - 16
   * - Total
     - about 530

The band's cell rows use M2 for their own pins and rails, so the crossing
wires are counted against M4 and M6 alone. These give 20.8 and 15.6 tracks
per um of height, 27.3 after the router's layer adjustment of 0.25. At 60%
use that is 16.4 wires per um, and 530 wires need a band of 32.3 um. The band
is 33 um high (estimate, pending first top floorplan, see runs/). Counted
over M2, M4 and M6 together the same wires use about a third of the adjusted
tracks. The band holds real top logic, so it is not a plain channel.

Top outline
-----------

Two engine rows and the band give a height of about 276 um, so the 2:1
outline is about 552 x 276 um (estimate). The outline is fixed at RTL freeze
from the first placed figures (pending, RTL freeze).

The plain channel between the engine columns is 12 um. The east engines must
stand on the same phase of the 12 um M7 supply period as the west engines,
so the channel is either 0 or 12 um, the specification's limit. It is 12 um,
which leaves room for the top's taps and repeaters between the engine
columns.
The two engine columns and the channel take 444 um, and the remaining 108 um
is shared by the east column (about 60 um, two SRAM widths, the allocator
channel and halos) and the west column (about 48 um).

Macro placement
---------------

Macros are placed by query on their master names, at fixed positions, with
a 2 um halo.

.. list-table::
   :header-rows: 1

   * - Macro
     - Placement
     - Orientation
   * - Bucket SRAMs
     - One row flush with the engine's outer edge, way w in columns 2w and
       2w+1 from the west
     - First of a way MY, second R0, inside the engine
   * - Engines
     - 2x2 array on the 12 um supply period, outer edges on the outline
     - ``u_engine0`` and ``u_engine2`` R0, ``u_engine1`` and ``u_engine3``
       MX
   * - Next-hop SRAMs
     - Two stacks of four in the east column, pin edges facing a channel
       that holds the bank address registers and the read-data fan-out to
       the egress buffers
     - West stack MY, east stack R0

Pins by edge
------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - West
     - ``desc0`` to ``desc3``, with pipelines 0 and 1 facing their engines
       and 2 and 3 at the band
     - M4, M6
   * - East
     - ``res0`` to ``res3``
     - M4, M6
   * - South
     - ``core_clk`` and ``core_rst_n`` at the west end, the scan and test
       ports next to them, and the register port with ``reg_clk`` and
       ``reg_rst_n`` at the east end under the register front end
     - M5, M7
   * - North
     - none
     -

The engine has every pin on its band edge (south in R0) on M5. Requests and
table accesses lie to the west of the centre, the clock and controls in the
middle and the results to the east.

Clock structure
===============

The clock enters at the southwest corner and runs as a buffered trunk north
through the west column and east along the band to its centre. There it
splits into balanced branches to the four engine clock pins, each at the
middle of an engine's band edge, and to the west and east columns. Each
engine's own tree is balanced to the latency that its timing views give the
top. The SRAM clock pins hang one buffer level above the flops on their
branch, which eases hold at the SRAM inputs and gives the read path more
time.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget
   * - Top trunk and branch, port to engine clock pin
     - 300 ps
   * - Engine tree, clock pin to register
     - 250 ps
   * - Insertion delay
     - 550 ps, limit 595 ps
   * - Skew across the hierarchy
     - limit 100 ps

The budget leaves 45 ps of insertion delay in reserve. Insertion delay and
skew are measured on the flat routed design at SS and FF in both modes
(pending, clock tree, see runs/). ``reg_clk`` has a small tree of its own in
the east column.

Power grid
==========

Supply comes only from flip-chip bumps at a 50 um pitch over the whole
outline, alternating VDD and VSS, which gives about eleven by five bumps on
the outline above.

.. list-table::
   :header-rows: 1

   * - Layer
     - Top
     - Engine
   * - M9, M8
     - Power only, from the bump landing shapes on M9
     - not used
   * - M7
     - One VDD and one VSS strap every 12 um, crossing each engine at 3 um
       and 9 um of every period from its west edge, down to the engines' M6
       pins and the top's M5 and M6
     - not used
   * - M6
     - Straps in the top's own areas
     - Straps every 5.4 um, with the supply pins only under the top's M7
       straps
   * - M5
     - Straps in the top's own areas and over the next-hop SRAMs
     - Straps every 5.4 um, also over the SRAMs to reach their M4 supply
       bars
   * - M1, M2
     - Rails
     - Rails

The top's supply pins are its bump landing shapes, so sign-off feeds the top
grid there. The engine's supply pins are only the M6 areas under the top's
M7 straps, at the same positions in all four placements. Sign-off then feeds
each engine where current really enters it, and the drop along M6 between
two M7 vias falls within the engine's own share.

IR-drop shares
--------------

The specification's limit is 3% static drop per rail at 1.25 times the peak
workload power, from bump to cell pin. Drop is linear in current, so the
limit at the workload's own power is 3% / 1.25 = 2.4%. This is shared between
the levels, since their drops add.

.. list-table::
   :header-rows: 1

   * - Share
     - Path
     - At workload power
     - At 0.63 V
   * - Top
     - Bump to engine supply pin
     - 1.8%
     - 11.3 mV
   * - Engine
     - Engine supply pin to cell pin, along M6 included
     - 0.6%
     - 3.8 mV
   * - Total
     - Bump to cell pin
     - 2.4%
     - 15.1 mV

The top takes the larger share because its current flows through the bumps,
M9, M8 and M7 to four engines and its own cells, while an engine's path from
its pins is short. The drop along an engine's M6 between M7 vias grows with
the square of the via spacing. At the 12 um spacing of each rail it is below
0.1 mV at 1.5 W/mm2 and 0.4 ohm/um (estimate), a small part of the engine's
share.

IR analysis counts each 256x128 SRAM at 3.5 mW and each 256x64 SRAM at
2.0 mW at full read rate, where the kit's Liberty gives less. The SRAMs then
draw 128 mW at the peak workload. At an estimated 1.5 W/mm2 over the outline
the block draws about 230 mW in all, or 0.36 A at 0.63 V (estimate, pending
static IR at the workload power, see runs/). The grid is fixed once it
passes IR, and routing and timing are closed under it.

Scan
====

The block has full scan with one clock domain in each chain. The scan flops
are swapped in after the floorplan, and the chains are stitched by location
after a first global placement with balanced lengths. The two stages of
every synchronizer are stitched next to each other, first stage then second,
so that the first stage feeds only the second.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
   * - 0 to 7
     - Two in each engine, linked to the top's scan ports
   * - 8 to 11
     - The top's ``core_clk`` registers
   * - 12
     - The ``reg_clk`` registers

The chain lengths follow from the placed register counts (pending, scan
stitching, see runs/). A scan shift simulation flushes a pattern through
every chain of the routed netlist.

Budgets
=======

Cell budget
-----------

The whole block is planned at about 104,000 placed cells, hold and scan
cells included, with 40 SRAM macros. The stash depth, 8 to 24 entries at
about 200 cells each, is set after the first synthesis so that the block
comes nearest that count.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate (placed cells)
     - First synthesis
   * - Engine with a stash of 16
     - about 21,000
     - pending, see runs/
   * - Top with 16 slots and two-entry egress skids
     - about 20,000
     - not built
   * - Top with 32 slots and six-entry egress buffers
     - about 28,000
     - pending, see runs/
   * - Whole block
     - 104,000
     - pending, see runs/

The two fixes of the second review add to the top. Sixteen more slots a
pipeline at about 69 flip-flops add about 4,400 flip-flops, and four more
egress entries a pipeline at 112 bits about 1,800. With their multiplexers
and gates that is about 8,000 cells. An engine would then have to come down
to about 19,000 cells, which would take the stash below its lower bound of 8
entries. At a depth of 8 the block comes to about 105,600 cells by these
estimates. The depth is set from the first synthesis counts by unit (pending,
first synthesis, see runs/).

Latency and loop
----------------

.. list-table:: Single-level lookup without bank conflict
   :header-rows: 1

   * - Step
     - Cycles
   * - Ingress skid and hand-off
     - 1
   * - Engine, E0 to E4
     - 5
   * - Allocation, bank read and egress write
     - 4
   * - Egress buffer to result port
     - 1
   * - Total
     - 11

The total is two cycles inside the interface's bound. The bench's no-conflict
run gives the measured figure (pending, ``FIGURE latency_cycles``, see runs/),
and its multi-level run the loop (pending, ``FIGURE loop_cycles``, see
runs/).

Throughput
----------

Each engine issues one level a cycle, 1.06 billion levels a second. The
sustained bench workload gives the lowest pipeline's results per 1000 cycles
over a window without writes (pending, ``FIGURE levels_per_kcycle``, see
runs/). The cycle model gives the figure for each slot count and egress depth
before the RTL does (pending, see runs/slots.rst).

Timing
------

The worst engine path is planned as the SRAM read into the way compare and
the select. The SRAM clock-to-output is 218 ps, or 240 ps with the 10% derate
of a typical-only view, and the path comes to about 550 ps of the 943 ps
period (estimate). Placed timing at SS with scan flops, clock gates, OCV and
uncertainty is recorded for both levels (pending, engine and top global
placement, see runs/).
