=======================
ILM lookup block plan
=======================

The ILM lookup block resolves the MPLS incoming label stacks of the four
packet pipelines of the router ASIC. Each pipeline has its own lookup engine,
a hardened partition that is placed four times. The top level adds the
descriptor ingress, the slots that follow each lookup, the shared next-hop
table with its allocator, the result egress and the register port. The block
is built in ASAP7 and signed off at the SS corner (0.63 V, 100 C) with 5% OCV,
with hold also checked at FF.

Everything that can be seen at the ports and registers is specified in the
ILM lookup block interface and is not repeated here. Figures that rest on
cell estimates or on the typical-only SRAM views are marked as estimates.
A figure that a later run gives is marked "see the runs table (Runs)".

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
     - Ingress skids, the four engines with a stage module beside each,
       slots, allocator, next-hop banks, egress buffers, register port
   * - Partition
     - ``ilm_engine``
     - ``u_engine0`` to ``u_engine3``
     - Issue, hash, way banks, stash, select, resolve, table access and
       reset sweep

Engine n serves pipeline n. The engines are written out as four instances of
one partition, with one abstract, one set of timing views and one GDS. The
SRAMs are kit macros behind wrappers.

.. list-table:: Top-level units
   :header-rows: 1

   * - Module
     - Instances
     - Function
   * - ``ilm_ingress``
     - one a pipeline
     - Two-entry descriptor skid and hand-off to the engine
   * - ``ilm_slot``
     - one a pipeline
     - Slots, per-bank lists of pending slots, the miss list and the drain
       marks
   * - ``ilm_nexthop``, ``ilm_alloc``
     - one
     - Next-hop banks, allocator, register access to the banks, clear sweep
   * - ``ilm_egress``
     - one a pipeline
     - Six-entry egress buffer and result port register
   * - ``ilm_engine_stage``
     - one an engine
     - Local reset flop of the engine and registers of the table bus
   * - ``ilm_reg_front``, ``ilm_reg_core``
     - one each
     - Register port in the ``reg_clk`` domain and its core side

.. list-table:: Memories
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
     - South edge under the register front end, asynchronous to ``core_clk``

The functional mode (``func``) and the scan shift mode (``shift``) are
constrained separately. ``scan_en`` and ``test_mode`` are set to 0 by case
analysis in ``func``. In ``shift``, ``test_mode`` is set to 1, which holds
every clock gate open, and ``scan_en`` is left free, because it switches in
that mode. Its tree is then timed at the shift clock, and every stage of the
flow times the shift scenes beside the functional ones. Every clock has an uncertainty
of 30 ps for setup and 8 ps for hold in both modes. The two clocks are
asynchronous in both modes. Paths between them pass only through the register
crossing and are bounded by a maximum delay of one ``core_clk`` period
instead of being timed as synchronous paths.

Clock gates are ICG cells behind a wrapper, with ``test_mode`` on their test
enable so that every gated register shifts in scan. They gate the stash
entries, the bucket staging register, the held table access of each engine,
the ingress skids, the slots, the egress buffers, the table bus registers of
each engine stage and the port registers beside each next-hop bank. LVT is
the main threshold flavour, and SLVT is limited to 25% of the cells.

Resets
======

``core_rst_n`` and ``reg_rst_n`` are active low and asynchronous at the pins.
Each is synchronized into its own domain by two flip-flops, for assertion as
well as release. The ASAP7 scan flops have no asynchronous reset, so every
register other than the synchronizer stages has a synchronous reset.

The synchronized core reset does not drive the block directly. It is
registered once more by a local reset flop in each region, and every register
of a region takes its reset from that flop. No reset net then has to cross
the block in the cycle in which it is used, and every region still enters and
leaves reset on the same edge.

.. list-table:: Local core reset flops
   :header-rows: 1

   * - Flop
     - Resets
   * - ingress, one a pipeline
     - The skid, the hand-off and ``descN_ready``
   * - slots, one a pipeline
     - Slot storage, lists and drain marks
   * - egress, one a pipeline
     - The egress buffer
   * - result port, one a pipeline
     - ``resN_valid``, placed at the result pins because the egress copy
       drives the whole buffer
   * - next-hop stage
     - Allocator, banks, clear sweep and the port opening
   * - register core
     - The core side of the register port
   * - engine stage, one an engine
     - The engine's ``rst_n`` and the table bus valid

The core reset therefore takes effect three or four ``core_clk`` cycles after
the pin changes, two or three in the synchronizer and one in the local flop.
The register front end takes the synchronized register-domain reset directly,
so it takes effect two or three ``reg_clk`` cycles after the pin.

A reset held at the pin for the specification's minimum of four cycles of its
clock stays asserted at the synchronizer output, and so at every local flop,
for at least three edges, since only the first sampling edge can be lost to
metastability. A register behind a clock gate needs two of them, one for the
gate to open and one to load its reset value, because the enable of each such
gate includes the reset. This leaves one edge of margin.

Every port that takes transfers is closed by the local reset flop of the
logic behind it. ``descN_ready`` and ``resN_valid`` are therefore low in
every cycle in which that logic is in reset, including the first. ``reg_ack``
is gated by the synchronized register-domain reset in the same way.

After a core reset each engine writes zero to all 256 rows of its eight
bucket SRAMs, and the top does the same for its eight next-hop banks, one row
a cycle in every SRAM at once. An engine raises ``ready`` when its sweep has
ended. The top opens the descriptor ports and the register core once all
four engines and its own sweep are done.

Counted in rising edges of ``core_clk`` after the pin is released, the two
synchronizer stages take the release at edges 1 and 2 and the local reset
flops at edge 3. The sweep counters step through the 256 rows at edges 4 to
259, where the engines' ``ready`` and the top's ``sweep_done`` rise. The
top's ``open`` flop follows at edge 260 and the ingress ready flops at edge
261, so ``descN_ready`` is first high at edge 262, and the register core
takes an access from edge 261. A scratch simulation of the RTL of both
releases, not committed, with the release swept over a ``core_clk`` period
in 25 ps steps, gave edge 262 every time. A first stage that goes
metastable at edge 1 moves all of this one edge later.

A register-domain reset clears only the register front end. The register
crossing and its behaviour across resets are described under Register port.

Engine pipeline
===============

The engine resolves one label level a cycle. The key of a level is the
20-bit label with the 10-bit context, which release 2.1 sets to 0 for a
reserved label at the bottom of the stack (see Release 2.1: reserved labels
in context 0). Each of the four ways hashes the key to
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
       macros and registers its hit and winning entry
   * - E3 select
     - Chooses the winning entry by way, entry and stash priority, and
       registers it
   * - E4 resolve
     - Applies pop, swap or forward, and sends a popped level above the
       bottom of the stack back to E0 with the context from the entry

A level goes from E0 back to E0 in five cycles, one inside the limit of six.
Each level carries a level count, and a fourth pop above the bottom of the
stack ends the lookup, so a lookup holds a loop position for at most four
passes.

Table accesses from the register port take an issue slot. New descriptors
yield to a waiting access, so every loop position has emptied within three
further passes and an access waits at most 15 cycles for its slot. Bucket
writes fill a staging register of 256 bits with a mask tagged by way and
bucket, and a full mask commits in one SRAM cycle on the write to entry 3.
A broadcast write is staged and committed in each engine on its own. Table
read data return on the engine's result bus, which is never stalled.

The stash holds ``STASH_DEPTH`` entries in flip-flops. The depth is 24, set
in the package ``ilm_pkg`` that the engine, the register core and the
configuration register all read (see Cell budget).

Engine partition ports
======================

``ilm_engine`` has the parameters ``STASH_DEPTH`` (8 to 24, default from
``ilm_pkg``) and ``SLOT_BITS`` (5). It is instantiated with neither
overridden. All inputs and outputs are synchronous to ``core_clk``, and every
output comes straight from a flip-flop. ``req_ready`` is a single flop that
is computed one cycle ahead from the clear sweep, a pending table access and
a recirculation, and ``ready`` is a flop set when the sweep ends.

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
     - Local core reset from the engine stage, active low, used as a
       synchronous reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - Scan chains, outputs tied low in the RTL and driven after stitching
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
     - One-cycle pulse with a lookup result or table read data; never
       stalled. A lookup's pulse is taken at the fifth edge of ``core_clk``
       after the edge that takes its ``req_valid``, and five edges later for
       each further level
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
     - 400 ps
     - 513 ps
     - The reset and the table bus come from the engine stage beside the
       engine's pins, and the requests from the ingress hand-off registers.
       The engine keeps the larger share for the issue multiplexer and the
       fan-out of the reset.
   * - ``ready``, ``req_ready``, ``tbl_done``, ``res_*``
     - 450 ps
     - 463 ps
     - The results of engines 0 and 1 cross the band to the slots in the
       east, where they are registered as they enter. Every output leaves a
       flip-flop.
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 378 ps (40% of the period)
     - 535 ps
     - ``scan_en`` and ``test_mode`` are constant in functional mode.
       ``scan_en`` and the scan data are timed at the shift period.

Every minimum external delay is 0, since the registers on both sides share
the balanced clock. The engine meets these budgets at sign-off with +173 ps
of setup slack (run record Engine sign-off, Main figures). Whether the top
meets its side is shown by the top's routed timing (see the runs table,
Runs).

Next-hop stage
==============

Slots and lists
---------------

The 2,048 next-hop entries are 64-bit words in eight 256x64 SRAMs, with bank
b holding the indices whose three low bits are b. Each pipeline has 24 slots.
A slot is taken when the top hands a descriptor to the engine, holds the tag,
follows the lookup through every recirculation and receives the engine's
result, which is registered as it enters the slots. The slot then waits in
its pipeline's list for the result's bank, or in a separate miss list when
the result needs no bank read (a miss or a stack deeper than four). The slot
is freed when its result is written into the egress buffer. The top hands a
descriptor to an engine only when a slot is free, so nothing behind the
engine ever stalls and no result can be lost.

Allocator
---------

Every cycle the allocator matches pipelines to banks, at most one bank for
each pipeline and one pipeline for each bank, in two wavefront passes:

#. The first pass covers only the banks in which a pipeline has two or more
   pending slots. Because two passes in series do not fit one cycle, this
   pass is built one cycle ahead, in the next cycle's priority frame. A bank that
   held two pending slots still holds one after the grant of the cycle in
   between. Only the pipeline's credit and the bank's block are checked
   when the grant is used.
#. The second pass fills the rows and columns left free with every bank in
   which a pipeline has a pending slot.

The diagonal start of the wavefront rotates every cycle and the pipeline
order every eight cycles. The four pipeline orders form a Latin square, so
the turn of a pipeline without credit is spread over the other three.
Serving the deeper per-bank lists first keeps each pipeline's backlog spread
over the banks. The plain wavefront let the backlog gather in banks that the
other pipelines held and lost completions at every slot count up to 32
(run record Slots per pipeline and egress depth, Results).

A matched bank reads the row of the oldest slot waiting there for that
pipeline. The same read also completes every unmatched pipeline whose oldest
slot at that bank waits for the same index, so one next hop shared by all
traffic still gives every pipeline one result a cycle. A result in the miss
list takes its pipeline's completion in a cycle without a grant. After four
cycles it is forced, and it yields only to the leading diagonal until it is
twelve cycles old, so that neither kind can hold off the other for ever.

Egress and credits
------------------

Each pipeline has an egress buffer of six entries, followed by the result
port register. A pipeline is granted, or joins a shared read, only while it
has a credit. A credit is taken at the grant and returned when the result
leaves the buffer. The credit counters sit in the allocator, fed by a
registered pulse from each egress. The credit loop is six cycles, and the
cycle model holds the full rate with six entries as long as it is at most
six, and four entries cap a pipeline at 800 results per 1000 cycles (run
record Slots per pipeline and egress depth, Results).

Slot count
----------

A slot is in transit for the slot loop, which is the sum of the hand-off
(1 cycle), the engine (5), the result register (1), allocation to the egress
write (5) and the return of the freed slot to the west ingress (1 or 2).
That is 13 or 14 cycles, and only the remaining slots can wait at the
allocator to ride out bank conflicts. The cycle model with uniform random
indices (run record Slots per pipeline and egress depth, Results) gives no
ingress stall with the deep-first allocator at 24 slots for every slot loop
from 11 to 14 cycles, while 20
slots stall once at 13 cycles and 22 times at 14. The block has 24 slots a
pipeline. The built loop of 13 or 14 cycles is at the edge of what the
model covers without a stall, so a further cycle in the loop needs more
slots.

Next-hop writes and drain
-------------------------

A next-hop write from the register port registers a block on its bank, which
closes the bank to new grants for one cycle. In that cycle the row, write data
and write enable are loaded into registers beside the bank, and in the next
cycle the write takes the bank, which no read can then hold. The write is
therefore performed in the next cycle in which no read has been granted at its
bank, whatever the slots are waiting for. The clear sweep after a core reset
uses the same registers.

For the drain register every slot has a mark bit. A write to the drain
register marks every slot that holds a lookup, and a mark clears when its
slot is freed. That is when its lookup has completed its next-hop read, or
has left without one where it needs none (a miss or a stack deeper than
four). The register reads 1 when no mark is left.

Register port
=============

The register front end runs on ``reg_clk`` at the south end of the east
column. When the handshake is idle it loads the address, write enable and
write data from the pins into its held registers, then raises a request
level. The request crosses into ``core_clk`` through a two-flop synchronizer.
The core side decodes the address and sends the access to one engine or all
four over the table bus, to the next-hop bank, or to its own configuration
and drain registers. It loads the read data into its held register and
raises the acknowledge level, which crosses back through a two-flop
synchronizer. On the synchronized acknowledge the front end captures the
read data, raises ``reg_ack`` and lowers its request in the same cycle. The
core side sees the request fall while ``reg_ack`` is still high, lowers its
acknowledge and returns to idle, so it never holds a request that has been
acknowledged. The front end lowers ``reg_ack`` once the master has lowered
``reg_req``.

The core side also drives a busy level, which rises when it takes a request
and falls with the acknowledge once the request has fallen. It crosses into
``reg_clk`` through a third synchronizer. After each access the front end
returns to idle only when both the acknowledge and the busy level are seen
low. Both normally fall while ``reg_ack`` is high, so the front end is idle
one cycle after ``reg_ack`` falls.

The held address, write data and read data have no reset. They are loaded
only while the handshake is idle and captured on the synchronized request or
acknowledge level, so a reset of either domain cannot change them inside a
capture window.

A core reset clears the core side, which stays closed until the table
clear has ended (see Resets). The front end lowers every request
on its acknowledge, so a request that the core side finds when it opens
again belongs to an access that has not been acknowledged. That access is
performed after the clear and then acknowledged, and an acknowledged access
is never performed again. The core side's acknowledge level can stay high
until the core reset takes effect, three or four ``core_clk`` cycles (at
most 3.8 ns) after the pin, which is less than one ``reg_clk`` period. The
first stage of the acknowledge synchronizer takes it by the first
``reg_clk`` edge after the pin at the latest, and ``reg_ack`` follows two
edges later, so an access that the core side finished before the reset took
effect can still be acknowledged up to three ``reg_clk`` cycles after the
pin falls.

A register-domain reset drops the request, but the core side may already
have taken it, or still take it, and then finishes that access. The
acknowledge level alone does not show an access between its start and its
acknowledge, so after its own reset the front end first waits three
``reg_clk`` cycles, enough for a busy level raised by the withdrawn request to
cross, and then until busy and acknowledge are both low. A new access thus
never meets the acknowledge of an old one.

Release 2.0's front end lowers its request only when ``reg_req`` falls,
which costs about two more cycles in the return to idle and lets the core
side perform an acknowledged access again after a core reset while
``reg_req`` is still high. Release 2.0's RTL is not changed.

.. list-table:: Acknowledge time of a bucket access (estimate)
   :header-rows: 1

   * - Step
     - Access
     - First access after a register-domain reset
   * - Reset synchronizer, until the front end leaves reset
     -
     - 3 ``reg_clk`` cycles at most
   * - Front end's wait after its reset
     -
     - 3 ``reg_clk`` cycles
   * - Busy level of an access that the reset cut short
     -
     - 3 ``reg_clk`` cycles at most
   * - Request registered and raised by the front end
     - 2 ``reg_clk`` cycles
     - 2 ``reg_clk`` cycles
   * - Request synchronizer
     - 3 ``core_clk`` cycles at most
     - 3 ``core_clk`` cycles at most
   * - Decode, issue and engine stage register
     - 4 ``core_clk`` cycles
     - 4 ``core_clk`` cycles
   * - Wait for an issue slot
     - 15 ``core_clk`` cycles at most
     - 15 ``core_clk`` cycles at most
   * - Engine access and return on the result bus
     - 6 ``core_clk`` cycles
     - 6 ``core_clk`` cycles
   * - Acknowledge synchronizer and ``reg_ack``
     - 4 ``reg_clk`` cycles at most
     - 4 ``reg_clk`` cycles at most
   * - Total
     - about 13 ``reg_clk`` cycles
     - about 22 ``reg_clk`` cycles

The 28 core cycles (26.4 ns) come to just under seven ``reg_clk`` cycles.
An access started as soon as the previous ``reg_ack`` has fallen finds the
front end idle. Where the first stage of the acknowledge synchronizer goes
metastable on the falling level, the front end returns one cycle later,
which brings the sum of the worst cases to about 14 cycles, against the
specification's bound of 16. The first access after a register-domain
reset, with ``reg_req`` raised at the release, also waits for the front end
to leave reset and for its three-cycle wait. After a reset of the minimum
length, a bucket read that the reset cut short and that waited the full 15
cycles for its slot can still hold the busy level after that wait. The sum
of about 22 cycles is the specification's bound for that access. The
bench's deep run reports the longest acknowledge it saw during a
bucket-write burst with every loop position busy (see the runs table,
Runs). A scratch simulation of the release 2.1 RTL, not committed, with
every engine loop full of four-level lookups, bucket reads cut by a
register-domain reset at swept times and the next read raised at the
release, gave at most 11 cycles for a plain read and 16 for the first read
after the reset. Next-hop and local accesses are shorter.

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
     - Descriptor pins, ingress of pipelines 0 and 1, clock entry and the
       core reset synchronizer at the southwest corner
   * - Band
     - The engine stages, the ingress of pipelines 2 and 3 and the register
       core, which have no region of their own, and in its last 100 um
       before the east column part of the slots and allocator. It carries
       the requests of engines 2 and 3, the results of engines 0 and 1, the
       table bus and the clock tree.
   * - East column
     - The eight next-hop SRAMs with the bank registers between them, the
       rest of the slots and allocator below the SRAMs, egress buffers and
       result pins, with the register front end at its south end
   * - Engines
     - ``u_engine0`` northwest, ``u_engine1`` southwest, ``u_engine2``
       northeast, ``u_engine3`` southeast

Engine outline
--------------

Each engine keeps its eight SRAMs in one row along its outer edge. The two
SRAMs of a way face each other across a channel that holds that way's
compare logic, because the macros have all their pins on one side edge on
M4. The logic strip and every signal pin face the band.

The width follows from the SRAM row. Eight macros of 16.72 um and four
compare channels of at least 18 um (14 um of rows, which get taps, plus a
2 um halo on each side) need 205.8 um. Rounded up to a multiple of the top's
12 um M7 supply period, so that every placement meets the top's straps at
the same points, this gives 216 um, and each compare channel is then
20.56 um wide.

The height follows from 54% utilization, counted as standard cells and
macros over the core area, with every flop counted at the area of its scan
twin because the scan flops are swapped in after the floorplan. The eight
SRAMs take 11,236 um2 and the synthesized cells about 1,580 um2, which
makes the engine 216 x 109.89 um (23,736 um2). The SRAMs take 84 um of the height
and leave about 26 um for the logic strip. Placed with its hold and repair
buffers the engine comes to 55.6% (run record Engine sign-off, Main figures).

The engine's bottom row, along the band edge under the signal pins, is kept
free of logic until fill. Its VSS rail lies on the die edge, where the grid
has no via down to it over about 75 um, and the input buffers that first
stood in that row drew their current along the rail, 0.81% of static drop
against the engine's share of 0.6% (run record Top level to GDS, Engine
bottom row). Taps and the other fixed cells keep their places in the row.

The engine's abstract keeps the engine's own shapes within 1 um of its edge
and closes the rest as one obstruction. With every layer closed over the
whole block, the top's vias onto the M5 pins at the band edge landed their
M6 inside the obstruction and gave about 1,000 shorts in the first routed
top (run record Top level to GDS, Routing). The abstract states symmetry
about x and y, because the south row of engines is placed mirrored.

SRAM orientation
----------------

Each macro's pins lie on one of its long edges, with the clock, enables and
address at one end. In R0 that end is the north end, on the engine's outer
edge, about 100 um from the flops of the logic strip. This put the memory
clock late and cost most of the engine's hold buffers (run record Engine
clock tree and routing, Memory clock pins).
The row is therefore flipped about the x axis so that this end faces the
logic strip. The first SRAM of each way is placed in R180 and the second in
MX, so that both pin edges still face the way's channel. Flipped, the pins
would sit 0.024 um off the M4 tracks, and the row therefore stands half a
track pitch off the 0.048 um grid. After the flip the memories are clocked
ahead of their flops, and about a quarter fewer hold buffers are needed
(run record Engine memory orientation).

Top outline and columns
-----------------------

The top's floorplan script derives the outline from the engine abstract and
the cells of each column:

- The west column is as wide as its cells need at 50% fill, and at least
  18 um. Its width is rounded to 0.432 um so that the engine pins fall on
  the top's M5 tracks and the site grid.
- The east column holds two stacks of four next-hop SRAMs facing each other
  across an 18 um channel, with a logic strip on each side sized for the
  slots, egress, next-hop and register front logic at 50% fill.
- The channel between the engine columns is 12 um, the specification's limit
  for a plain channel. The east engines must stand on the same phase of the
  12 um M7 period as the west engines, so only 0 or 12 um is possible, and
  12 um leaves room for taps and repeaters. The engine pitch is 228 um.
- The height is the larger of two engine heights plus the minimum band and
  half the width, and the width is then twice the height.

Two engine rows and the minimum band need about 244 um of height, but the
two engine columns, the channel and the two top columns already make the
outline about 550 um wide. The 2:1 rule then sets the height at about
275 um, and the band takes the extra height, about 55 um.

RTL freeze and final outline
----------------------------

The RTL is frozen. From here on an RTL change needs a reason from a report,
a review or a failing test, recorded with the run that shows it. The
outlines below are fixed with it.

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Derivation
   * - ``ilm_engine``
     - 216.00
     - 109.89
     - 11,235.8 um2 of SRAM and 1,553.7 um2 of synthesized cells (flops
       at their scan twins' area) over 54% utilization need 23,684 um2,
       or 109.65 um at the width of the SRAM row. Rounded up to 407 rows
       of 0.27 um, the engine starts at 53.9%.
   * - ``ilm_top``
     - 549.72
     - 274.86
     - The west column (18.14 um), two engines (216 um each), the channel
       between them (12 um) and the east column (87.58 um) give the width.
       The height is half of it, which leaves a band of 55.08 um between
       the two engine rows of 109.89 um (24.41 um needed by its wires).

The engine's utilization after placement, with hold, repair and scan
cells, is given in the runs table (Runs).

Band
----

The top cannot cross an engine east-west, because M7 is vertical and M8 and
M9 carry power, so every east-west wire of the top runs in the band. Its
busiest point is the cut beside the channel between the engine columns.

.. list-table:: Band wires at the channel between the engine columns
   :header-rows: 1

   * - Group
     - Wires
   * - Descriptor ports of pipelines 2 and 3
     - 308
   * - Outputs of engines 0 and 1, except ``req_ready`` and ``scan_out``
     - 146
   * - Table bus, one copy
     - 82
   * - Clock, slot hand-off and scan, one tenth of the above
     - 54
   * - Total
     - 590

M2, M4 and M6 give 27.8, 20.8 and 15.6 tracks per um of height, 64.2 in
all. After the router's layer adjustment of 0.25 and at 60% use that is
28.9 wires per um, and 590 wires need 20.4 um, or 24.4 um with the halos.
The band as placed is more than twice that. Because it holds real top logic,
it is not a plain channel.

Placement regions
-----------------

Each unit that must stay beside its pins or macros is placed in a region.
A region holds the unit's registers, the gates on its port nets and the
logic in the fan-in of those registers back to the next register. Synthesis
leaves that logic without the unit's name. It is found by connectivity,
and a gate in the fan-in of two regions joins neither.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
   * - West column
     - Ingress of pipelines 0 and 1 and the core reset synchronizer
   * - Egress of each pipeline
     - A quarter of the east edge beside its result pins, east of the SRAM
       stacks
   * - Slots, allocator and the next-hop stage's own registers
     - The last 100 um of the band before the east column, where the
       engines' results arrive, and the east column below the SRAM stacks,
       between the register front end and the SRAMs and west of the egress
   * - Register front end
     - South end of the east column, over its pins
   * - Bank registers
     - The channel between the SRAM stacks, level with their banks
   * - Engine stages
     - Beside each engine's request and table pins, west of the middle of
       its band edge

The slots region is packed at about 45%. Fenced into the east column, west
of and below the SRAM stacks, the slots overflowed global routing in the
column. Given the whole band east of the engine stages, the slot logic
spread over 280 um and its paths lost far more slack (run record Top level
to GDS, Slots at the east end of the band).

A soft blockage keeps the placer's logic out of the channel between the
engine columns outside the band, and leaves it to taps and repeaters.

The buffers that repair adds join the region they stand in before each
legalization. The regions are removed before the clock tree is built,
because legalization keeps every cell outside a region's group out of its
boxes, so the tree's buffers could stand only outside the regions, far from
the registers that they drive. The cells stay where they were placed.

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
     - First of a way R180, second MX, inside the engine
   * - Engines
     - 2x2 array on the 12 um supply period, outer edges on the outline
     - ``u_engine0`` and ``u_engine2`` R0, ``u_engine1`` and ``u_engine3``
       MX
   * - Next-hop SRAMs
     - Two stacks of four at the north end of the east column, 2 um below
       the north edge, pin edges facing the channel that holds the bank
       registers
     - West stack MY, east stack R0

The SRAMs of a next-hop stack stand 1.008 um (21 M4 pitches) apart. A wire
onto the lowest pin of a SRAM that abutted the one below it broke M4 spacing
to that SRAM (run record Top level to GDS, Routing).

Pins by edge
------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - West
     - ``desc0`` beside engine 0, ``desc2`` and ``desc3`` in the band,
       ``desc1`` beside engine 1
     - M4
   * - East
     - ``res0``, ``res2``, ``res3`` and ``res1`` from north to south, a
       quarter of the edge each
     - M4
   * - South
     - ``core_clk`` and ``core_rst_n`` at the southwest corner,
       ``scan_en`` and ``test_mode`` along the west column, the register
       port with ``reg_clk`` and ``reg_rst_n`` along the east column under
       the register front end, and the scan ports nearer the south edge
     - M5, or M7 for scan ports over an engine
   * - North
     - The scan ports nearer the north edge
     - M5, or M7 over an engine

Each scan port stands on the north or south edge, whichever is nearer the
chain end that it serves. A port wired to an engine's scan pin is placed
with the floorplan, on that engine's outer edge straight north or south of
the pin. A port wired to a top flop is placed at stitching, straight north
or south of that flop. Over an engine column the top has only M7, so a port
there is on M7 midway between two of the top's M7 straps, and elsewhere it
is on M5 midway between two M5 straps. The scan ports first stood at the
southwest corner, 300 to 550 um from the chains, and gave the worst path of
the first placed top after stitching (run record Top placement and the RTL
it called for).

The engine has every signal pin on its band edge (south in R0) on M5.
Requests and table accesses lie west of the centre, the clock, reset, scan
and ``ready`` in the middle 10 um, and the results and ``tbl_done`` east of
it.

Clock structure
===============

The clock enters at the southwest corner. The top's tree is the tree
builder's, built as one tree from that port with a skew bound of 40 ps after
the placement regions are removed (see Placement regions). It is buffered
out to the four engine clock pins, each at the middle of an engine's band
edge, and to the registers of both columns and the band. The builder takes
each engine's latency from its timing view. A hand-placed trunk of five
BUFx16f at 90 um steps north through the west column and east along the
band was tried in its place and spread the top's registers wider than the
builder's own tree, so the builder's tree was kept (run record Top level to
GDS, Clock tree).

The builder aims the latest register of each engine, from the view's
``max_clock_tree_path``, at the top's registers, so the engine's registers
arrive early by up to their own spread. After the tree is built, BUFx4f
buffers are placed in front of each engine's clock pin, at most eight, to
bring the mean arrival of the engine's registers to the mean arrival of the
top's registers at the slow corner. A buffer is kept only where it brings
the engine nearer that aim. The engine's mean is the pin's arrival plus the
mean latency of the engine's registers, which the engine's slow view run
writes beside the view. The view's shortest and longest tree path are no
substitute, because most of the engine's registers lie near the longest,
and their midrange put the engines 22 ps after the top. With both means
equal, the port budgets, which count from the mean arrival of all
registers, have the same reference in the flat analysis of the whole block
as in the top's sign-off against the engine views, and no skew is planned
across the engine pins (run record Closure of the flat timing, hold and
scan enable).

Each engine's own tree is built as a balanced tree from its clock pin with
a skew bound of 25 ps, so that the builder does not spend skew on data
paths, since the port budgets assume the registers at the ports sit at the
mean arrival.

The SRAM clock pins are taken off the clock net before the tree is built,
because the builder would otherwise give the memories a tree of their own,
clocked well apart from the flops. After the tree is built each pin gets a
buffer of its own beside it, fed from the input net of the nearest leaf
buffer or from one of the three nets above it, whichever brings it nearest
to 20 ps ahead of the leaf's input arrival. The memories are clocked ahead
of the registers that launch into them, which meets the SRAMs' 50 ps hold
at their inputs without a buffer on most pins. In the top of release 1.1
the next-hop SRAMs are clocked 36 to 57 ps ahead of the top's mean arrival
at SS (run record Release 1.1 recovery).

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget
     - Measured
   * - Top tree and engine pin buffers, port to engine clock pin
     - 300 ps
     - see the runs table (Runs)
   * - Engine tree, clock pin to register
     - 250 ps
     - 165 ps at SS, skew 31 ps (run record Engine clock tree and
       routing, Sign-off findings)
   * - Insertion delay
     - 550 ps, limit 595 ps
     - see the runs table (Runs)
   * - Skew across the hierarchy
     - limit 100 ps
     - see the runs table (Runs)

Insertion delay and skew are measured on the flat routed design at SS and FF
in both modes. ``reg_clk`` has a small tree of its own in the east column.

Power grid
==========

Supply comes only from flip-chip bumps at a 50 um pitch over the whole
outline, alternating VDD and VSS. The array is centred on the outline and
has a bump for every 50 um square of it, 11 by 6 on the final outline (33
VDD and 33 VSS, the first at 24.86 um, 12.43 um). An array that kept every
bump half a pitch inside the outline had 10 by 5, and left the east
column's cells 50 um from the nearest bump, where the top's VDD drop reached
2.11% against its share of 1.8%. The ILM lookup block power grid gives the
bump table, the straps and the IR figures.

.. list-table::
   :header-rows: 1

   * - Layer
     - Top
     - Engine
   * - M9
     - A VDD and a VSS strap, 6 um wide and 2 um apart, along each bump
       column, so that each bump lands on its own net's strap
     - not used
   * - M8
     - A VDD and a VSS strap, 1.6 um wide, every 10 um
     - not used
   * - M7
     - VDD and VSS straps 0.544 um wide, one of each every 12 um, crossing
       each engine at 3 um (VDD) and 9 um (VSS) of every period from its
       west edge
     - not used
   * - M6
     - Straps every 5.4 um in the top's own areas
     - Straps every 5.4 um, with the supply pins only under the top's M7
       straps
   * - M5
     - Straps every 5.4 um in the top's own areas and over the next-hop
       SRAMs
     - Straps every 5.4 um, also over the SRAMs to reach their M4 supply
       bars
   * - M1, M2
     - Rails
     - Rails

The top's supply pins are 16 um pieces of its M9 straps under each bump, so
sign-off feeds the top grid where the bumps land. The engine's supply pins
are cut to the M6 areas under the top's M7 straps, 0.544 um wide at the same
positions in all four placements. Sign-off then feeds each engine where
current really enters it, and the drop along M6 between two M7 vias falls
within the engine's own share. This is the fix of the second review's third
case (see the ILM lookup block design review, Second review of the plan).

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
     - At 0.7 V
   * - Top
     - Bump to engine supply pin
     - 1.8%
     - 12.6 mV
   * - Engine
     - Engine supply pin to cell pin, along M6 included
     - 0.6%
     - 4.2 mV
   * - Total
     - Bump to cell pin
     - 2.4%
     - 16.8 mV

The top takes the larger share because its current flows through the bumps,
M9, M8 and M7 to four engines and its own cells, while an engine's path from
its pins is short. The engine's static drop at sign-off is 0.46%
(run record Engine clock tree and routing, Sign-off findings).

IR analysis counts each 256x128 SRAM at 3.5 mW and each 256x64 SRAM at
2.0 mW at full read rate, where the kit's Liberty gives less. The SRAMs then
draw 128 mW at the peak workload. The engine draws 28.1 mW in the workload
at TT at sign-off (estimate, typical-only SRAM views, run record Engine
sign-off, Main figures). The top's drop and the block's power come from the
top's static IR run (see the runs table, Runs). The grid is fixed once it
passes IR, and routing and timing are closed under it.

Scan
====

The block has full scan with one clock domain in each chain. The scan flops
are swapped in after the floorplan, and the chains are stitched by location
after a first global placement. Once the clock tree is built, the flops of
each chain are ordered again by the clock leaf that drives them, keeping
each chain's flops, ports and synchronizer pairs, so that a shift path
crosses from one leaf to another only where the chain moves on to the next
leaf (run record Release 1.1 recovery).

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
     - Length
   * - 0 to 7
     - Two in each engine (1,408 and 1,407 flops), each followed by a
       segment of the top's ``core_clk`` registers (741 and 742 flops)
     - 2,149 flops
   * - 8 to 11
     - The rest of the top's ``core_clk`` registers
     - 2,150 flops
   * - 12
     - The ``reg_clk`` registers
     - 158 flops

Within a clock domain the flops are ordered along a Hilbert curve over the
placed die. The curve keeps neighbours together in every direction, where a
snake over rows would cross the engines on every row of the top's west and
east columns. The two stages of each synchronizer travel as one unit, first
stage then second, so that the first stage feeds only the second, and a
chain is never cut between them. At the top, each engine takes the free
``core_clk`` flops nearest the middle of its scan pins until it holds
enough to bring its two chains to the balanced length of every
``core_clk`` chain of the block. These flops are cut between its two
chains, and each segment follows the engine's scan output, so that the
engine's scan inputs stay on the top's scan ports as in the RTL. The rest of the ordered
list is cut into the top's own chains of balanced length. Each of these is
entered at the end nearer its scan ports (see Pins by edge). A chain that
ends in a top flop drives ``scan_out`` from it through a buffer beside it.

A scan shift simulation flushes a pattern and a lone one through every chain
of the stitched netlist and checks its length and polarity.

Spare cells and decap
=====================

Release 2.0 is a derivative of release 1.2.1 with the same function,
outlines, floorplan, power grid, bump plan, pin plan, clocks, modes and
constraints. The way-hash ECO's patches are applied to the RTL and the
testbench unchanged, so that the mask hash is the RTL of record, and both
levels are laid out again from synthesis. The layout gains spare cells, for
a later metal-only ECO, and decap. A spare cluster fills 7.45 um of one row with two
inverters, two buffers, two NAND2, two NOR2, an AND2, an OR2, an XOR2, an
AO22, an OAI22, two scan flops and the tie cell that holds their inputs.
Every logic cell must lie within 30 um (Manhattan) of a cluster's centre,
so that the wire from a spare to the cell that an ECO changes stays short
at the 943 ps period.

The clusters are placed once the port buffers and the first electrical
repair have added their cells, and before the first legalization. The
candidate places are the points of a grid over the free rows, 2 um apart
along every eighth row. A greedy cover takes the place that brings the
most cells into reach until every logic cell, and every point of a grid
over all rows, lies within 28 um of a cluster; the 2 um to the rule are for
legalization. Covering the rows as well as the cells keeps the repair
buffers of later stages in reach. No cluster stands in an SRAM or block
halo, under a placement blockage (the engine's bottom row, the top's
channel between the engine columns) or within 1.5 um of the die edge,
where the engine's abstract leaves its own shapes open. The engine's logic
lies in the strip under its SRAMs and in their channels, so it takes 24
clusters (3.9% of its logic cells); the top takes 85 (2.6%). Spare cells are counted apart from the logic and
never toward the cell budget.

Decap cells (``DECAPx10`` to ``DECAPx1``, of the row's flavour) take every
free site that can hold one, largest first, after the routing stage's
repair on routed wires and before its last detailed-route pass, so that
the repair keeps free sites for its buffers and the last pass routes round
the decap's M1. Decap placed after the last pass broke M1 spacing to the
wires already there. The netlists that the flow writes leave out decap, as
they leave out filler and taps.

The locked limits do not change in release 2.0. The configurations of both
levels carry the goals below. The figures across the hierarchy and the cell
counts are bounded by the project's own scripts, because the sign-off
command measures none of them on one level.

.. list-table:: Goals of release 2.0
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.2
   * - Engine setup at SS
     - at least +100 ps
     - +201.8 ps
   * - Top setup at SS
     - at least +43.7 ps, 10 ps under release 1.2
     - +53.7 ps
   * - Hold at FF, each level
     - at least 0
     - +12.4 ps (engine) and +6.9 ps (top)
   * - Top power at the sustained workload, TT
     - within 2% of release 1.2
     - 175.0 mW

Budgets
=======

Cell budget
-----------

The block was planned at about 104,000 placed cells with 40 SRAM macros, and
the stash depth, 8 to 24 entries, was to be set from the first synthesis so
that the block comes nearest that count.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan (placed)
     - Synthesized
     - Placed
   * - Engine, stash of 24
     - about 21,000
     - about 7,500
     - 11,025, hold and scan cells included (run record Engine sign-off,
       Main figures)
   * - Top, 24 slots and six-entry egress buffers
     - about 20,000
     - about 38,000
     - see the runs table (Runs)
   * - Whole block
     - 104,000
     - about 68,000
     - see the runs table (Runs)

The whole block is far under the plan's count. Raising the stash from 16 to
24 entries added about 1,050 synthesized cells an engine, about 130 cells an
entry against the 200 planned, and four engines with the top still come to
about 84,000 cells before the top's own hold and repair buffers. The stash
depth is therefore 24, the largest that the specification allows. No logic
is added to reach a size.

The split between the levels is far from the plan's. An engine places at
about 11,000 cells, about half of its estimate, because its logic is small
beside its SRAMs. The top synthesizes at about 38,000 cells, nearly twice its
estimate, because the 96 slots with their per-bank lists and the 24 egress
entries of 112 bits are all flip-flops. At the first synthesis the slots and
egress buffers held about 12,900 of the top's 14,200 flops (run record
First synthesis, Cells by unit). The top is therefore about 45% of the
block's cells, against 19% in the plan.

Latency and loop
----------------

.. list-table:: Single-level lookup without bank conflict
   :header-rows: 1

   * - Step
     - Cycles
   * - Ingress skid and hand-off, with the engine's issue slot free
     - 1
   * - Engine, E0 to E4
     - 5
   * - Engine result registered into the slots
     - 1
   * - Allocation, bank read, read data registered beside the banks, and
       egress write
     - 5
   * - Egress buffer to result port
     - 1
   * - Total
     - 13

The total is the specification's bound of 13, with no cycle to spare. It
holds while the engine's issue slot is free when the descriptor reaches it.
The descriptor waits in the ingress skid while the slot goes to a
recirculated level, a pending table access or an earlier descriptor of the
pipeline, and each such cycle adds one cycle to its latency. The read data
register beside the banks was added when the read data's wire to
the egress buffers failed at placement (run record Top placement and the
RTL it called for). A further level adds the five-cycle engine loop. The
bench's latency run gives the measured latency (``FIGURE latency_cycles``)
and its multilevel run the loop (``FIGURE loop_cycles``), see the runs
table (Runs).

Throughput
----------

Each engine issues one level a cycle, 1.06 billion levels a second. The
bench's sustained workload gives the lowest pipeline's results per 1000
cycles over a window without writes (``FIGURE levels_per_kcycle``, see the
runs table, Runs), and the same rate over the first 45,000 cycles from the
first accepted descriptor (``FIGURE start_levels_per_kcycle``). The cycle model's figures for each slot count and egress
depth are in the run record Slots per pipeline and egress depth.

Timing
------

The worst engine path was planned as the SRAM read into the way compare and
the select. The SRAM clock-to-output is 218 ps, or 240 ps with the 10% derate
of a typical-only view, and the path comes to about 550 ps of the 943 ps
period (estimate). The routed engine signs off with +173 ps of setup slack
and +15.1 ps of hold slack (run record Engine sign-off, Main figures). The
top's placed and routed timing is recorded as its runs give it (see the
runs table, Runs).

Every hold repair keeps a margin over the 8 ps hold uncertainty. The flow
reads its routed parasitics once for each scene, as sign-off does, and its
final hold then agrees with sign-off's within about 3 ps at FF on both levels
(run record Closure of the flat timing, hold and scan enable). The top
therefore keeps 3 ps. The engine keeps 6 ps, because a block's paths read
4 to 6 ps worse inside the flat top than alone. The margin was 20 ps before
that correlation, and it padded about three times as many paths, most of
them scan shift paths.

Release 2.1: reserved labels in context 0
=========================================

Release 2.1 looks up every reserved label (0 to 15) at the bottom of its
stack with context 0, at every level, and makes the change in metal alone
on the routed engine of release 2.0, with its spare cells. It also changes
the top's register front end, so that an access acknowledged before a core
reset is never performed again, and bounds the raw core reset to one
``core_clk`` period with the clock latencies counted (Register crossing and
core reset, below). For these the top is synthesized and laid out again
around the ECO'd engine. Nothing else in the function changes. The
outlines, the floorplan, the power grid, the bump and pin plans, the
clocks, the modes and the locked limits are those of release 2.0, and
release 2.0 still builds from the same sources.

Function
--------

A reserved label has the same meaning in every label space. At the bottom
of the stack the reserved labels in use are the IPv4 and IPv6 explicit null
labels and the generic associated channel label, and each of them ends the
lookup. Release 2.0 keys every lookup with the context of its level, so
such a label hits only an entry of that very context, and software installs
it once for every context in use. Three labels in 200 contexts then take
600 of the 4,120 entries of an engine, and nothing downstream can give those
entries back, so the release changes the function itself.

A label at the bottom of the stack ends the lookup whatever the action of
its entry, so the next context that the entry names is never used, and one
entry in context 0 can serve every context. Above the bottom a reserved
label keeps the context of its level. Its pop continues in the context that
its entry names, which must stay the packet's own label space, so those
entries stay per context as in release 2.0.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 2.1
   * - Key context of level L
     - the context of level L
     - 0 when the label of level L is below 16 and its S bit is set, else
       the context of level L
   * - Entry with a label below 16 and a context other than 0
     - matched in that context, at the bottom of the stack or above it
     - matched in that context only above the bottom
   * - Results, latency, order, miss handling and throughput
     - as specified
     - unchanged

The rule applies at every level, to the descriptor's context at level 0
and to the context that a popped entry names for the next level. It applies
to lookups only. Register reads and writes address bucket and stash entries
by target, way, bucket and entry, as before. The block holds no revision,
so software tells the releases apart by the chip's revision identifier. A
driver that serves both installs a bottom-of-stack reserved label both in
context 0 and in each context in use, which works on both releases at the
cost of the saving (ILM lookup block integration notes, Reserved labels).

Release 2.0 placed spare clusters for a change of this kind, and the change
is made without new masks for the base layers, as the first function change
of a block after tape-out would be.

RTL and testbench
-----------------

The RTL patch changes the engine's issue stage (``ilm_engine_issue``) at
the E1 register alone, where the engine registers the key of a level as it
issues it. The ten context bits are loaded as 0 when bits [19:4] of the
label being loaded are all 0 and the S bit being loaded (bit 0 of the
bottom flags) is set, for a recirculated level and for a new descriptor
alike. The hash, the stash compare, the way compares and the E2 copy of the
key all read that register, so one cut point serves all of them. The patch
states the rule at that register and nowhere else, so that the ECO's gates
and the RTL give the same next state from any state, which the equivalence
check compares.

The frozen design's RTL and scripts stay as they are, so that make still
rebuilds release 2.0. The changes to the RTL and the testbench are patches
in ``eco/reserved_labels/`` that make applies to a copy. The bench patch
applies the new key rule and adds one directed test and nothing else. The
test runs inside an existing run, because the design already lists the
sign-off command's maximum of twelve bench runs, and in a run other than the
workload. It builds its descriptors without the bench's random functions, so
that the workload's draws and its rate figure do not move. It covers:

- reserved labels at the bottom installed in context 0 and looked up from
  several other contexts at each of the four levels (reached by pops of
  ordinary labels), from a way and from the stash,
- a reserved label above the bottom, which hits its own context's entry and
  not that of context 0, and whose pop continues in the context that its
  entry names,
- a reserved label at the bottom with an entry only in the lookup's own
  context other than 0, which now misses,
- labels 15 and 16 at the bottom in the same context other than 0, where
  only 16 keeps its context.

The bench predicts its rare random keys with a label below 16 by the new
rule. The locked testbench stays release 2.0's, and the bench patch is
reviewed like the RTL patch. The reference model takes the key rule as an
option (``release="2.1"``, with release 2.0's rule as the default), and its
self-test covers both releases.

The ECO
-------

The ECO is a script stage on the engine's final database of release 2.0,
filled and with decap, as make rebuilds it. It works on a copy, so that its
start stays intact. The patched engine, synthesized by the project's
synthesis script, is the reference of the ECO's equivalence.

The new logic is built from spare gates: a detect of label bits [19:4] and
the S bit at the D pins of the E1 label and bottom registers, and a gate
into each of the ten D pins of the E1 context register, about 28 gates from
the four or five clusters nearest those registers. The gates are chosen by
the polarities found in the netlist. No spare flop is needed.

- No cell is added, removed, moved or resized, fill and decap included.
  Spare inputs move from their cluster's tie cell to the functional nets,
  the ten context D pins move to the new outputs, and the spares keep their
  names.
- New wiring uses M2 to M4. M5, M6, V4 and V5 are held. M5 carries the
  engine's signal pins along the bottom edge and the band that the top was
  routed against, so a branch that M2 to M4 cannot take detours on those
  layers through other spares.
- Nets whose pins change keep their wiring. Only the new branches are
  routed, and a segment that reached a moved pin is cut back.
- Lowering the top routing layer on a routed database stops at the old
  guides. The new branches are therefore routed from the start in a
  separate router run that reads the DEF and holds every other net as
  special wiring, and the result is spliced into the patched DEF.
- Timing is repaired only with further spare cells, because a new or
  resized cell would change the base layers.

Extraction, timing at every corner, the DEF, GDS, netlist, SPEF and views
follow. The engine's LEF stays release 2.0's. Its Liberty views are built
again, because the input arcs of ``req_labels`` and ``req_context``
change, and are committed as the ECO's views, with which the top is timed.

Before the stage is written, the cut points, the clusters and the hop
lengths are read from the release 2.0 database and the delay of the new
path is estimated at SS. The path at risk runs from the ``req_labels``
input port, budgeted at 400 ps, through the detect into the context
register. The engine keeps about 513 ps of the period after that input
delay and the setup uncertainty, and the spare gates are single-drive cells
up to 40 um apart.

Structure of the change
-----------------------

The structure was chosen from estimates on the real positions and then
from the extracted timing of routed trials (run record Reserved-label ECO).
The label bits are read at the outputs of their multiplexers, ahead of the
hold buffers, each long label net with a single gate pin. Two trees of
eight bits sit in clusters c05 and c03 under the multiplexers, each ending
in an OR2x2 that drives the hop east, and c03's tree takes the S bit. The
kept signal, 0 for a reserved label at the bottom, is formed beside each
group of context gates (c07's OR2x2, c00's AO22, and c00's OR2x2 for the
group at c08), so that no single gate drives all ten. The context gates are
AND2x2 gates, NAND2 gates with an inverter, and one AO22 that takes the two
trees directly, and the registers with the earliest required times take
the gates nearest to them. 37 spares in five clusters are used.

The spare gates are single- and double-drive cells 70 to 100 um from the
context registers, which bounds the structure. The chosen one leaves
+105.9 ps at SS at sign-off against the goal of +100 ps; one merge point
for every context gate left +61.7 to +67.0 ps, and a detect ahead of the
label multiplexers could not be routed in the scratch session.

Configurations
--------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Judges
     - ``[frozen]``
   * - ``signoff/ilm_engine_reserved.toml``
     - The ECO'd engine, with the patched sources as its design and the
       locked engine limits
     - Starts from release 2.0's final engine DEF, since the sign-off
       command cannot read the flow's database. Keeps ``ports``, ``pins``,
       ``pin_order``, ``outline``, ``placement``, ``base_layers`` and
       ``clock_tree``, and holds M5, M6, V4 and V5 (and M1 if the pin
       access leaves it unchanged)
   * - ``signoff/ilm_top_reserved.toml``
     - Release 2.1's top, laid out again from its patched sources around
       the ECO'd engine, with the locked top limits
     - None, because the top is a new layout from synthesis
   * - ``signoff/ilm_engine.toml``, ``signoff/ilm_top.toml``
     - Release 2.0, the start of the ECO
     - As in release 2.0

No exception to the engine's ``[frozen]`` table is expected. One that the
check asks for is named with its reason. ``make signoff`` runs all four
configurations with ``SIGNOFF_FLAGS`` and fails with any of them or with any
of the project's checks.

Register crossing and core reset
--------------------------------

Release 2.0's register front end keeps its request to the core side high
until ``reg_req`` falls. A master that holds ``reg_req`` after ``reg_ack``
across a core reset can then meet the core side as it reopens at the end of
the table clear, while the request synchronizer still shows the withdrawn
request. The core side performs that access again and raises its
acknowledge, and a read started at once after ``reg_ack`` falls is
acknowledged with the stale read data of another access. Release 2.1's
front end lowers its request on the synchronized acknowledge instead
(Register port). The change is the patch ``eco/register_crossing/rtl.patch``
of ``ilm_reg_front``. The testbench ``tests/regport/ilm_regport_tb.sv``
sweeps the release of a held access in 100 ps steps across the end of the
clear and core and register-domain resets across every phase of each kind
of access, and fails on release 2.0's front end.

Release 2.0 bounds ``core_rst_n`` at 1,886 ps with the clock latencies
ignored, which leaves about one period from the pin to the first
synchronizer stage and so allows a fifth cycle before the reset takes
effect. Release 2.1's constraints (``eco/register_crossing/constraints.patch``)
bound it to one ``core_clk`` period with the latencies counted, from its
budget at the mean clock arrival to the next edge at the first stage, which
holds the three or four cycles of Resets.

The top is synthesized from the patched sources and laid out by release
2.0's stages around the ECO'd engine. Its global-route stage also repairs
the slew and capacitance of the nets behind ``scan_en`` and ``test_mode``
with their case analysis lifted, since the timer passes those nets by while
sign-off holds them to the limits. In the first layout one such net, an
inverter of the ``test_mode`` tree driving eleven clock-gate test pins,
was 23 ps over the 320 ps slew limit at sign-off. Release 2.0's layout is
kept as built, so the repair runs only in release 2.1's top.

Targets of the ECO
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Release 2.0
   * - Cells added, removed, moved and resized in the engine (configuration
       goals where the command takes these figures, else the
       ``base_layers`` item)
     - 0
     - none
   * - Spare cells used
     - listed by name, about 28
     - 0 used
   * - Masks changed
     - listed from the two GDS files, none above M4
     - none
   * - Engine setup at SS and hold at FF (configuration goals)
     - at least +100 ps and 0
     - +192.0 and +9.4 ps
   * - Top setup at SS and hold at FF (configuration goals)
     - at least +43.7 ps and 0
     - +65.4 and +7.7 ps
   * - Top power at the sustained workload, TT (configuration goal)
     - within 2% of release 2.0
     - 176.2 mW
   * - Flat setup and hold across the hierarchy, both modes and corners
       (project scripts)
     - at least 0
     - +53.4 and +7.3 ps
   * - Insertion and skew across the hierarchy, SS (project scripts)
     - at most 595 and 100 ps
     - 545.7 and 65.4 ps
   * - Static IR, bump to cell pin, 1.25 times peak (project scripts)
     - at most 3% per rail, with level shares of 1.8% and 0.6%
     - 1.48% and 1.14%
   * - Throughput and latency on the sign-off workload
     - 1000.0 and 13 cycles
     - 1000.0 and 13

Checks
------

The project's spare checks run on the ECO'd engine. The reach check, the
cluster table, which marks each used spare and the net that it drives, and
the floorplan and scan check accept exactly the spares that the ECO's
change list names as used, and still fail on an unlisted spare whose input
has left its tie cell (seen to fail once). The cell counts give the used
spares as logic. The scan shift simulation and the four-state reset check
run on the ECO's netlist, and the equivalence checker proves the ECO'd
netlist equal to the patched RTL. ``make handoff`` builds the views of
release 2.1, with the change list and the table of changed masks, from
committed scripts.

The workload draws random labels, so the rate and its seed spread should
stay release 2.0's. ``make rate-seeds`` runs on the ECO's RTL, and the
spread stays listed as a weakness with its cause and its four attempts.

CI runs ``lock,design,bench,coverage,mutants`` on the ECO configurations,
whose sources are the only ones that can change, and ``lock,design,bench``
on release 2.0's. It synthesizes the patched engine, runs the early check
on it and proves it equal to the patched RTL, and stays near 20 minutes.
The release follows release 2.0's: record runs with ``--record``, one
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout, then the
README (release 2.1 against 2.0), the release notes, the integration notes
(how the ECO was made, which spares it took and which clusters remain
whole), the hand-off manifest, the engine's layout picture with the used
spares marked, and a run record. A later derivative folds the patches into
the RTL and the bench, with the lock updated first, as release 2.0 did for
release 1.2.
