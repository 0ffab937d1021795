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

``make handoff`` builds every view of release 2.1, the ECO'd engine and
the top around it, from a clean checkout and collects them in
``build/handoff/ilm_top`` and ``build/handoff/ilm_engine``, with the ECO's
change list and table of changed masks (see Release 2.1 ECO).
The chip needs only the top's views, since the engines are inside it. The
engine's views are built from its routed database and are what the top
reads. ``build/handoff/manifest.csv`` lists every file with its size and
checksum and the commit and run that built it, and its committed copy is
``doc/handoff_manifest.csv``.

.. list-table::
   :header-rows: 1

   * - View
     - Files of each level
     - Notes
   * - GDS
     - ``final.gds``
     - The cells merged into the routed level. The top holds the engine's
       GDS four times. The SRAMs are left as abstracts.
   * - LEF
     - ``<level>.lef``
     - The top's supply pins are the M9 bump landing shapes. The engine's
       are the M6 areas under the top's M7 straps, and it may be mirrored
       about x and y.
   * - Liberty
     - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - Each corner is written in a session of its own, from the routed
       database and its SPEF and from constraints without driving cells,
       because the neighbours drive the pins from their own cells.
   * - Netlist
     - ``final.v``
     - The routed netlist, without filler, decap and taps, with the spare
       cells. The top instantiates the engine as a module of its own.
   * - SPEF
     - ``final.spef``
     - One extraction serves every corner, because the kit has one set of
       extraction rules.
   * - SDC
     - ``<level>.func.SS.sdc``, ``<level>.func.FF.sdc``,
       ``<level>.shift.SS.sdc``, ``<level>.shift.FF.sdc``
     - The constraints of each mode and corner as sign-off applies them,
       with the budgets counted from a named register clock pin (see Port
       timing).
   * - Bump plan, grid tables and IR maps
     - ``bump_plan.csv``, ``grid_engine.csv``, ``grid_top.csv``,
       ``ir_*.png``, in ``build/handoff``
     - See the ILM lookup block power grid.

The LEF and Liberty views of both levels are also committed under
``views/``, and sign-off checks at every run that they equal the ones just
built. Timing and power figures that rest on the SRAMs' typical-only views
are estimates.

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

Clock insertion
---------------

The chip's tree must balance the block's clock pins to the insertion below,
so that the block's registers and those of the parser and the rewrite stage
are clocked together. The figures are the propagated arrival at the
rising-edge registers of the whole block, the engines' included, from the
routed netlists and parasitics of both levels (``make hierarchy`` on the
layouts of 91d674d). Skew is the spread between the earliest and the latest
register. The ``core_clk`` figures are late arrivals over all 26,154
registers of the block, the 362 spare flops among them, and the
``reg_clk`` figures, of the top's 158 registers alone, are midway between
early and late from the hand-off constraints' sessions. The specification
limits the insertion to 595 ps and the skew to 100 ps at SS.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean
     - Earliest
     - Latest
     - Skew
   * - ``core_clk``
     - SS
     - 512.2 ps
     - 480.3 ps
     - 545.7 ps
     - 65.4 ps
   * - ``core_clk``
     - FF
     - 322.4 ps
     - 300.2 ps
     - 345.8 ps
     - 45.7 ps
   * - ``reg_clk``
     - SS
     - 66.3 ps
     - 65.5 ps
     - 67.6 ps
     - 2.0 ps
   * - ``reg_clk``
     - FF
     - 39.6 ps
     - 38.6 ps
     - 41.1 ps
     - 2.5 ps

The mean is the reference from which every port budget counts (see Port
timing). The next-hop and bucket SRAMs are clocked from the same tree and
are left out of the figures, since they are clocked ahead of their
registers. In the same flat run the SRAMs' clock pins arrive at 442.4 to
487.0 ps at SS. The spare flops, which the tree balances with the
registers, put about 30 ps on the insertion of release 1.2 (516.5 ps).

Resets
------

Each reset is synchronized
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
     - After the table clear. Every ``descN_ready`` is first high at the
       262nd ``core_clk`` edge after the pin rises (the 263rd where the
       first synchronizer stage goes metastable), and the register port
       takes accesses again from the edge before. An access that the core side finished
       before the reset took effect can still be acknowledged up to three
       ``reg_clk`` cycles after the pin falls, and none is acknowledged
       after that until the clear has ended.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - 2 or 3 ``reg_clk`` cycles
     - At release. The front end then waits three cycles, and until an
       access that the reset cut short has finished in the core side, before
       it takes a new access. The first access is therefore acknowledged
       within 22 ``reg_clk`` cycles of its ``reg_req``, against 16 for any
       other access.

An access that is acknowledged before a core reset is never performed again,
however long the master holds ``reg_req`` afterwards, and one that is not
yet acknowledged while ``reg_req`` stays high is performed after the clear
(interface specification, Resets). The register front end of release 2.0 keeps its request to the
core side until ``reg_req`` falls, so there a master that holds ``reg_req``
across a core reset after ``reg_ack`` can see the access performed again
when the ports reopen and the next read acknowledged with the data of
another access.

Port timing
===========

The neighbours are expected to meet the budgets below at the SS corner. Each
external delay counts from the mean clock arrival at the registers of the
whole block, the engines' included, which is the reference that the chip's
clock is balanced to. The top's tree places the mean of each engine's
registers at the mean of the top's own, so the top's sign-off against the
engine views and the flat analysis of the block take the same reference
within a few ps (512.2 ps for all registers and 511.8 ps for the top's at
SS, ``make hierarchy`` on the layouts of 91d674d).

Each input is timed with a BUFx4_ASAP7_75t_L driver, and each output with
the load below. The budget is the time that the neighbour and the wires
outside the block may use, at SS, for the maximum delay. The minimum delay
of every port is 0, counted from the same reference.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Neighbour
     - Budget outside the block
     - Driver or load
   * - ``descN_valid``, ``descN_data``
     - ``core_clk``
     - Parser, adjacent on the west edge
     - 380 ps
     - BUFx4_ASAP7_75t_L
   * - ``descN_ready``
     - ``core_clk``
     - Parser
     - 380 ps
     - 4 fF
   * - ``resN_ready``
     - ``core_clk``
     - Rewrite stage, farther off on the east edge
     - 470 ps
     - BUFx4_ASAP7_75t_L
   * - ``resN_valid``, ``resN_data``
     - ``core_clk``
     - Rewrite stage
     - 470 ps
     - 10 fF
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - Register bus master on the south edge
     - 1.8 ns
     - BUFx4_ASAP7_75t_L
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - Register bus master
     - 1.8 ns
     - 10 fF
   * - ``core_rst_n``
     - ``core_clk``
     - Chip reset
     - 378 ps. The path on to the first synchronizer stage is bounded to
       one ``core_clk`` period with the clock latencies counted, so that a
       change within the budget is taken at the next edge and the reset
       takes effect 3 or 4 ``core_clk`` cycles after the pin. Release 2.0
       bounds that path at 1,886 ps with the clock latencies ignored, which
       leaves about one period from the pin to the first stage and allows a
       fifth cycle, and with it a fourth ``reg_clk`` cycle in which an
       acknowledge can follow the pin
     - BUFx4_ASAP7_75t_L
   * - ``reg_rst_n``
     - ``reg_clk``
     - Chip reset
     - 1.8 ns, and at most 4 ns to the first synchronizer stage
     - BUFx4_ASAP7_75t_L
   * - ``scan_en``, ``test_mode``, ``scan_in[11:0]``
     - ``core_clk``
     - Test controller
     - 378 ps in functional mode, 4 ns in shift mode
     - BUFx4_ASAP7_75t_L
   * - ``scan_out[11:0]``
     - ``core_clk``
     - Test controller
     - 378 ps in functional mode, 4 ns in shift mode
     - 4 fF
   * - ``scan_in[12]``, ``scan_out[12]``
     - ``reg_clk``
     - Test controller
     - 1.6 ns in functional mode, 4 ns in shift mode
     - BUFx4_ASAP7_75t_L, 4 fF

The two register crossings inside the block, from ``reg_clk`` to
``core_clk`` and back, are bounded to one ``core_clk`` period (943 ps) from
the launching register, and have no hold check. The hand-off SDC keeps these
exceptions.

The project's constraints count each budget from the mean clock arrival
through a procedure of the sign-off tools. The hand-off SDC of each mode and
corner names instead the register clock pin that this procedure picks at
that corner (``-reference_pin``), so that any timer can read it with the
level's netlist and SPEF. One pin for both corners is not used, because the
clock path that it shares with the launching registers changes the
pessimism removal, which moved the engine's output setup at FF by 8 ps.
``make handoff`` times both sets of constraints in one session a corner and
fails unless every port group's worst setup and hold slack agree within
0.1 ps (all eight files agreed to 0.00 ps in ``make handoff`` on the
layouts of 91d674d).

Every descriptor and result port is registered at the block's edge, and the
ready outputs come from flip-flops. The neighbours can therefore register
their own side without any combinational path through the block.

Register port and table loads
=============================

The register port is a four-phase request and acknowledge on ``reg_clk``.
The master sets ``reg_we``, ``reg_addr`` and ``reg_wdata``, raises
``reg_req`` and holds them until ``reg_ack`` rises. It then lowers
``reg_req`` and waits for ``reg_ack`` to fall before the next access. The
master must allow for the acknowledge bounds of the interface
specification, and for the table clear after a core reset (see Resets).

The register map is that of the ILM lookup block interface (Address map),
with 16-bit word addresses and 64-bit data.

.. list-table::
   :header-rows: 1

   * - Address
     - Access
     - Register
   * - ``0x0000`` to ``0x7FFF``
     - read, write
     - Bucket entry: target [14:12], way [11:10], bucket [9:2], entry [1:0]
   * - ``0x8000`` to ``0x87FF``
     - read, write
     - Next-hop entry: index [10:0]
   * - ``0x9000`` to ``0x94FF``
     - read, write
     - Stash entry: target [10:8], entry [4:0], bits [7:5] zero
   * - ``0xF000``
     - read
     - Configuration: stash depth [4:0], slots per pipeline [13:8]; a write
       is ignored and acknowledged
   * - ``0xF001``
     - read, write
     - Drain: a write marks every lookup then held in a slot, and a read
       gives 1 in bit [0] once every marked lookup has read its next hop or
       left without one (a miss or a stack deeper than four)

Target 0 to 3 selects an engine and target 4 writes all four. A read with
target 4 returns engine 0's entry. Other targets and addresses are
reserved: a write there is ignored, a read returns 0, and both are
acknowledged. Bucket and stash entries have the layout of the interface
(Bucket entries): valid [63], key label [62:43], key context [42:33], action
[32:31], outgoing label [30:11] and next-hop index [10:0].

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
#. Read the drain register until bit 0 is 1, so that every lookup that was
   held in a slot at the drain write has read its next hop or left without
   one. Lookups that were still in a skid were issued after the bucket
   writes of step 1 and cannot name the index.
#. Write the new next-hop entry.

Hash functions and table load
=============================

Each engine holds its entries in four cuckoo ways of 256 buckets and in its
stash of 24 entries. A key can be placed in one bucket of each way, given by
that way's hash, or in any stash entry. Software computes the hashes below to
place its entries, and writes each bucket whole as described under Register
port and table loads.

Key
---

The key of an entry is the 30-bit value ``k = {label, context}``, with the
key label in ``k[29:10]`` and the key context in ``k[9:0]``. It equals bits
[62:33] of the bucket or stash entry. A lookup forms the key of each level
from the label of that level and a key context. The context of level 0 is
the descriptor's, and that of each further level is the one in bits
[20:11] of the popped entry. In release 2.1 the key context is 0 for a
reserved label (below 16) whose S bit is set, and the level's context for
every other label. Release 2.0 takes the level's context for every label
(ILM lookup block interface, Lookup).

Software installs an entry under the key that the lookups it serves will
form, and hashes that key to place it. ``lookup_key()`` in the C code under
Way hashes gives that key for either release.

.. list-table:: Example keys
   :header-rows: 1

   * - Label
     - S
     - Context of the level
     - Key, release 2.1
     - Key, release 2.0
   * - 0x00002
     - 1
     - 0x009
     - 0x00000800
     - 0x00000809
   * - 0x0000F
     - 1
     - 0x3FF
     - 0x00003C00
     - 0x00003FFF
   * - 0x00010
     - 1
     - 0x009
     - 0x00004009
     - 0x00004009
   * - 0x00001
     - 0
     - 0x009
     - 0x00000409
     - 0x00000409

Reserved labels
---------------

In release 2.1 a reserved label at the bottom of the stack, such as an
explicit null or the generic associated channel label, needs one entry in
context 0, which serves every context. Release 2.0 needs one in each context
in use, so three such labels in 200 contexts take 600 of the 4,120 entries
of an engine. The entry of context 0 also serves the same label above the
bottom of the stack in context 0, so its action must suit both places. A
reserved label above the bottom keeps the context of its level in both
releases and has an entry in each context in which it can occur. Its pop
continues in the context that the entry names, which should be the
packet's own label space.

The block holds no revision register, and its configuration register reads
the same in both releases. Software tells the releases apart by the chip's
revision identifier and chooses the key rule from it. A driver that serves
both releases with one table installs every bottom-of-stack reserved label
both in context 0 and in each context in use, with the same action. Release
2.0 then matches the entry of the level's context and release 2.1 the entry
of context 0, so the driver works on both, at the cost of the entries that
release 2.1 saves.

Way hashes
----------

Row bit i of way w (0 to 3) is the parity of the key bits that its 30-bit
mask selects, ``h_w(k)[i] = ^(k & M[w][i])``. The masks are the same in
every engine. Each selects six or seven key bits, 219 in all.

.. list-table:: Key masks of the row bits
   :header-rows: 1

   * - Row bit
     - Way 0
     - Way 1
     - Way 2
     - Way 3
   * - 0
     - 0x110E0410
     - 0x08042470
     - 0x14601440
     - 0x03840440
   * - 1
     - 0x04102468
     - 0x17210004
     - 0x00990122
     - 0x00B00B01
   * - 2
     - 0x0048214A
     - 0x0440410B
     - 0x004A0C81
     - 0x01496008
   * - 3
     - 0x200C7020
     - 0x00A6080C
     - 0x044E8008
     - 0x19120180
   * - 4
     - 0x04C08114
     - 0x11008209
     - 0x08886090
     - 0x04150490
   * - 5
     - 0x01289880
     - 0x20818840
     - 0x20501220
     - 0x00C28012
   * - 6
     - 0x03021281
     - 0x10101087
     - 0x1200C904
     - 0x08201225
   * - 7
     - 0x080B4050
     - 0x021820A8
     - 0x038808A0
     - 0x30804920

The functions below compute the key of a lookup, for release 2.1 or 2.0,
and the row of way w for a key below 2^30. They compile as C99.

.. code-block:: c

   #include <stdint.h>

   enum key_rule { KEY_RULE_2_0, KEY_RULE_2_1 };

   uint32_t lookup_key(uint32_t label, unsigned bottom, uint32_t context,
                       enum key_rule rule)
   {
       if (rule == KEY_RULE_2_1 && label < 16 && bottom)
           context = 0;
       return ((label & 0xFFFFFu) << 10) | (context & 0x3FFu);
   }

   static const uint32_t way_masks[4][8] = {
       {0x110E0410, 0x04102468, 0x0048214A, 0x200C7020,
        0x04C08114, 0x01289880, 0x03021281, 0x080B4050},
       {0x08042470, 0x17210004, 0x0440410B, 0x00A6080C,
        0x11008209, 0x20818840, 0x10101087, 0x021820A8},
       {0x14601440, 0x00990122, 0x004A0C81, 0x044E8008,
        0x08886090, 0x20501220, 0x1200C904, 0x038808A0},
       {0x03840440, 0x00B00B01, 0x01496008, 0x19120180,
        0x04150490, 0x00C28012, 0x08201225, 0x30804920},
   };

   unsigned way_hash(unsigned way, uint32_t k)
   {
       unsigned row = 0;

       for (unsigned i = 0; i < 8; i++) {
           uint32_t x = k & way_masks[way][i];

           x ^= x >> 16;
           x ^= x >> 8;
           x ^= x >> 4;
           x ^= x >> 2;
           x ^= x >> 1;
           row |= (x & 1u) << i;
       }
       return row;
   }

.. list-table:: Example rows
   :header-rows: 1

   * - Label
     - Context
     - Way 0
     - Way 1
     - Way 2
     - Way 3
   * - 0x00001
     - 0x000
     - 0x03
     - 0x01
     - 0x05
     - 0x11
   * - 0x00010
     - 0x005
     - 0xD8
     - 0x1A
     - 0x14
     - 0x86
   * - 0xABCDE
     - 0x123
     - 0x3B
     - 0x17
     - 0x21
     - 0x40
   * - 0xFFFFF
     - 0x3FF
     - 0xFF
     - 0xCF
     - 0xDF
     - 0xDE

The hashes are linear in the key over GF(2), and the masks have the ranks
below. The project's rule check (``scripts/hash_rules.py``) holds the RTL,
the testbench, the reference model, the code above and both mask tables to
the generated table ``model/way_masks.txt`` and checks these ranks.

.. list-table:: Ranks of the masks
   :header-rows: 1

   * - Masks
     - Rank
     - Consequence for a load
   * - each way
     - 8
     - every bucket of a way can be reached
   * - every pair of ways
     - 16
     - no parity of key bits can be formed from the row bits of two ways
   * - all four ways
     - 30
     - two different keys never share their bucket in every way
   * - each way on key bits [17:10], [21:14], [25:18] and [29:22]
     - 8
     - an aligned block of 256 labels at a stride of 1, 16, 256 or 4,096 in
       one context falls in 256 different buckets of each way
   * - each way on key bits [7:0] and [9:2]
     - 8
     - one label in an aligned block of 256 contexts at a stride of 1 or 4
       falls in 256 different buckets of each way

The rank on key bits [7:0] and [9:2] lets one label be stored in many
contexts, since the keys of one label in all 1,024 contexts reach 256 buckets
of every way. It is a rule of the project. A first mask set without it (seed
0, at most five key bits a row bit) had rank 3 to 5 on key bits [9:0] in each
way, so one label fitted in at most 376 contexts (run record Table load of the
way hashes).

The mask search (``scripts/hash_masks.py``, 400,000 steps from a seed) found
no masks that meet every rule above with at most five or at most six key bits
a row bit, from seeds 0 to 3, and found masks with at most seven from seeds 0
and 1. Seven is the fewest that it found, and the table holds the masks of
seed 1. Seven inputs take three levels of two-input XOR, as the five of the
first set did, so the address path keeps its depth.

Release 1.1 hash
----------------

Parts of release 1.1 use the fold hash, and software that loads them must
use it. Way w rotates the key left by 7w bits within 30 bits and folds it
into 8 bits by XOR.

.. code-block:: text

   r      = k rotated left by 7*w bits, within 30 bits
   h_w(k) = r[7:0] ^ r[15:8] ^ r[23:16] ^ {2'b00, r[29:24]}

Label 0x00001 in context 0x000 has the rows 0x04, 0x02, 0x01 and 0x02 in
ways 0 to 3. Every row bit of the fold hash takes key bits of one parity of
position. The parities of the even and of the odd key bits (masks 0x15555555
and 0x2AAAAAAA) therefore confine a key to a quarter of the rows, the same
quarter in every way, and the bucket entries form four tables of 1,024 entries that
share only the stash. The four hashes together have rank 26.

Bucket and entry addresses
--------------------------

An entry with key k in way w is placed in bucket ``h_w(k)`` of that way, in
any of its four entries e. For target t (engine 0 to 3, or 4 for all four
engines) its register address is
``t << 12 | w << 10 | h_w(k) << 2 | e``, which fills the target [14:12],
way [11:10], bucket [9:2] and entry [1:0] fields of the address map. A stash
entry s has the address ``0x9000 | t << 8 | s``, for s below the stash depth
of the configuration register. The hashes are the same in every engine, so
one placement can be written to all four engines with target 4.

Table load
----------

The load figures come from the reference model's builder. It places one
key at a time by a random walk of at most 200 kicks, and puts the last
displaced entry into the stash when the walk finds no free entry. Keys were
inserted into an empty engine table with a 24-entry stash until the first
insertion failed, which always came with the stash full, or until the set
ran out of keys. The load is the share of the 4,096 bucket entries in use at
that point. The random sets are distinct keys, uniform over all 2^30 values,
for seeds 1 to 500. The structured sets are inserted in a fixed order:

- labels in sequence from 0, in context 0,
- labels 0 to 255 in each of contexts 0 to 15, context by context (4,096
  keys),
- labels from 0 at a stride of 2, 16 or 256, in context 0 (the stride of 256
  gives 4,096 keys),
- labels 0 to 15 in each of contexts 0 to 255, context by context (4,096
  keys).

The figures are from the table-load model at ``python3 -m model.table_load
--hash mask fold --seeds 500 --jobs 3`` (run record Table load of the way
hashes).

.. list-table:: Load of the bucket entries
   :header-rows: 1

   * - Key set
     - Release 1.2
     - Release 1.1
     - Goal
   * - random, mean of 500 seeds
     - 0.9999
     - 0.9811
     - 0.995
   * - random, worst seed
     - 0.9990
     - 0.9065
     - 0.990
   * - random, best seed
     - 1.0000
     - 1.0000
     -
   * - labels in sequence
     - 1.0000
     - 0.8125
     - 0.990
   * - 256 labels in 16 contexts
     - 1.0000, every key placed
     - 1.0000, every key placed
     - 0.990
   * - stride 2
     - 1.0000
     - 0.8750
     - 0.990
   * - stride 16
     - 1.0000
     - 1.0000
     - 0.990
   * - stride 256
     - 1.0000, every key placed
     - 0.8750
     - 0.990
   * - 16 labels in 256 contexts
     - 0.9993, every key placed
     - 1.0000, every key placed
     - 0.990

With the release 1.2 hash, 389 of the 500 random seeds fill every bucket
entry, and the worst (seed 171) places 4,116 keys. Every structured set meets
its goal. The sets of 4,096 keys end with every key placed, so they show no
load beyond their own size. With the release 1.1 hash the fullest of the four
parity groups ends the load, and the worst seed places 3,737 keys. Labels in
sequence and at strides of 2 and 256 load less in release 1.1 because one
way has rank 6 or 7 on the label bits that vary, so it reaches only 64 or
128 rows.

Throughput and latency
======================

Each pipeline accepts one descriptor a cycle and completes at most one
result a cycle. The figures below are the bench's, from the self-checking
top-level testbench on the RTL (the sign-off command's bench runs in the
record runs of release 2.0 on 91d674d, and the runs over many seeds where
they are named).

.. list-table::
   :header-rows: 1

   * - Statement
     - Condition
     - Figure
   * - A single-level lookup takes at most 13 cycles from the edge that
       accepts its descriptor to the edge at which its result is first
       offered
     - No bank conflict, the result port takes results at once, no earlier
       result of the pipeline is waiting, and the engine's issue slot is
       free when the descriptor reaches it. Each cycle in which the slot
       goes instead to a recirculated level, a table access or an earlier
       descriptor of the pipeline adds one cycle
     - 13 cycles
   * - Each further level adds the engine loop
     - As above
     - 5 cycles, against a bound of 6
   * - At most 12 lookups of a pipeline accepted after a miss or a stack
       deeper than four leave before it
     - The result port takes results
     - 5 or 6 in the backpressure run
   * - Sustained rate of the slowest pipeline
     - The sustained workload below on all four pipelines, results taken
       at once, a 4,000-cycle window after 45,000 cycles
     - 1000.0 results per 1000 cycles on the sign-off's seed 12
       (``+test=workload +seed=12``); over seeds 12 to 43, 22 of 32 windows
       at 1000.0, 9 at 999.8 and one (seed 32) at 999.5 (``make rate-seeds
       RATE_DESIGN=designs/ilm_top_reserved.json`` on the release 2.1
       sources of 2ccce16)
   * - Rate from the first accepted descriptor
     - The same workload, over its first 45,000 cycles
     - 998.1 results per 1000 cycles on seed 12, 998.02 on average over
       seeds 12 to 43 (the same run)

The sustained workload looks up random single-level stacks. Its table is
built from 32 groups of 6 or 10 keys (224 keys) in four contexts, and each
entry takes one of 256 next-hop indices at random. The indices are dealt
evenly round the eight banks, 32 to a bank, each with a random row. Each
lookup picks a random entry of the table, and 5% pick a random label that
misses and needs no bank read. A bank's share of the reads therefore follows
the number of entries that happen to name it. In the 4,000-cycle window the
busiest bank was asked for 0.57 reads a cycle on seed 12 (14% of the
results of all four pipelines), and for 0.53 to 0.72 reads a cycle (13% to
18%) over seeds 12 to 43. These shares come from a probe of the next-hop
index of every result in a scratch build, not committed, of the release 2.1
sources without the register front end's change, which gave the recorded
rates of d061f4f (17 of 32 windows at 1000.0) on every seed. There the
windows at 999.8 and those at 1000.0 covered the same range of shares, so
the loss does not follow the busiest bank. The register front end's change
moves the bench's random draws, so the sources of 2ccce16 run other
workloads on the same seeds, and their shares were not measured.

A lookup behind bank conflicts or a stalled result port has no latency
bound, and results may leave in any order.

The sustained rate is a weakness of the design in every release, and the
top's SIGNOFF PASS does not remove it. A pipeline completes at most one
result a cycle and the input offers one lookup a cycle, so a cycle in which
the result port idles is never made up. The port idles when one next-hop
bank holds the only waiting results of two pipelines, which no matching of
banks to pipelines and no second completion a cycle avoids (cycle model of
the next-hop stage). Such a cycle costs one result in the window in a
quarter to a half of the seeds: over seeds 12 to 43, 17 of 32 windows reach
1000.0 with the mask hash (``make rate-seeds`` on the RTL of 79ce13b, as at
0ab43bb for release 1.2) and 23 of 32 with the fold hash of release 1.1
(0ab43bb), and every other window gives 999.8. Release 2.1's sources, whose
register front end moves the bench's draws, reach 1000.0 in 22 of 32
windows, 999.8 in nine and 999.5 in one (seed 32). The sign-off's seed 12 gives
1000.0 with the mask hash by its draw, since the bench steers keys with the
hash and so draws another workload; the next-hop allocator is release 1.1's.
Four attempts did not remove the loss: the slot count with the deep-first
allocator, the Latin-square row order, a reservation, and a second
completion a cycle or a maximum matching (run record Sustained rate at the
top). A chip that needs one result every cycle on every pipeline cannot
count on it: with the mask hash, the slowest pipeline lost one result in
the 4,000-cycle window of 15 of those 32 seeds, although no bank was asked
for more than 0.72 reads a cycle, and with release 2.1's sources one or two
results in 10 of them.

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
in the package, ahead of the bumps, is the chip's. Each engine draws 32.1 mW
and the block 176.2 mW at the sustained workload in the record runs of
release 2.0 on 91d674d (estimate, typical-only SRAM views, decap not
counted), and the block's power at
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
domain in each. The chip's test controller drives ``scan_en`` and
``test_mode`` at 1 and shifts both clocks at 10 ns (100 MHz). In functional
mode both pins must be held at 0.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Registers
     - Length
   * - 0 to 7
     - ``core_clk``
     - Two in each engine (engine e on chains 2e and 2e+1), each followed by
       a segment of the top's registers
     - 2,149 flops
   * - 8 to 11
     - ``core_clk``
     - The rest of the top's ``core_clk`` registers
     - 2,150 flops
   * - 12
     - ``reg_clk``
     - The top's ``reg_clk`` registers
     - 158 flops

The chains are built from inverting scan flops, so a chain may invert the
data between ``scan_in`` and ``scan_out``. The scan-shift simulation of the
final netlists flushes a pattern and a lone one through every chain and
checks each chain's length and polarity (``make scan`` on the final
netlists of 91d674d: 13 chains, longest 2,150 flops, 6,476 shift cycles).
The spare flops are in no chain (see Spare cells). ``scan_en`` is timed
in shift mode at the shift period, with an external delay of at most 40% of
it counted like the other ports, and the engine's Liberty view carries its
arcs.

Spare cells
===========

Each level holds clusters of spare cells for a later metal-only ECO. A
cluster lies in one row and contains the cells below, all LVT. The
clusters are placed after global placement, the port buffers and the
first electrical repair, in free rows outside the SRAM and block halos,
the placement blockages and the 1.5 um band at the die edge, and are
legalized with the design. Every logic cell of a level lies within 30 um
(Manhattan) of a cluster's centre, except the few repeaters that
legalization puts into the top's channel between the engine columns,
where no cluster may stand (``make spare-reach``).

.. list-table::
   :header-rows: 1

   * - Kind in the name
     - Cell
     - Cells a cluster
   * - ``inv``
     - ``INVx2``
     - 2
   * - ``buf``
     - ``BUFx2``
     - 2
   * - ``nand``
     - ``NAND2x1``
     - 2
   * - ``nor``
     - ``NOR2x1``
     - 2
   * - ``and``
     - ``AND2x2``
     - 1
   * - ``or``
     - ``OR2x2``
     - 1
   * - ``xor``
     - ``XOR2x1``
     - 1
   * - ``ao``
     - ``AO22x1``
     - 1
   * - ``oai``
     - ``OAI22x1``
     - 1
   * - ``dff``
     - ``SDFHx1``
     - 2
   * - ``tie``
     - ``TIELOx1``
     - 1

Instances are named ``spare_<cluster>_<kind><index>`` (for example
``spare_c07_nand1``), and each cluster's tie cell drives the net
``spare_<cluster>_low``. The engine holds 24 clusters (384 cells). Release
2.1's top holds 87 (1,392 cells) and release 2.0's 85 (1,360 cells). The
cluster tables ``doc/spare_clusters_engine_reserved.csv`` and
``doc/spare_clusters_top_reserved.csv`` of release 2.1, and
``doc/spare_clusters_engine.csv`` and ``doc/spare_clusters_top.csv`` of
release 2.0, give each cluster's centre, its cells and the clock net of
each spare flop. They are generated from the final DEFs (``make
spare-tables``, ``make eco-tables``, ``make eco-top-tables``), and ``make
signoff`` checks that they equal the layouts.

The gates have every input on the tie net and their output unconnected,
and are ``dont_touch``, so repair neither uses nor removes them. A spare
flop has D, SI and SE on the tie net and QN unconnected. Its clock pin
joined the ungated ``core_clk`` net before the tree was built, so each
spare flop sits on an ungated ``core_clk`` leaf, ahead of every clock gate,
and is timed as a ``core_clk`` sink. Spare flops are in no scan chain.

An ECO that uses a spare gate takes the nearest cluster from the table,
lifts ``dont_touch`` from the gate in its session, moves the inputs that it
needs from the tie net to the nets of the change, and connects the output.
Inputs that the new function does not use stay on the tie net. An ECO that
uses a spare flop moves D to the new logic and keeps the clock pin as it
is. With SE on the tie net the flop always captures D. To put it into a
chain, the ECO connects SI to the QN of the chain flop before it, its QN to
the SI of the flop after it and SE to the chain's ``scan_en`` net, and the
chain grows by one flop and one inversion. The flop has no reset and only
an inverted output (QN), so a reset or a true output takes a spare gate.
Only the changed nets are routed again. A metal-only ECO keeps every cell
where it is; one that also places cells removes only the decap cells under
them (below), and fills the gaps with plain filler after routing.

Release 2.1 ECO
===============

Release 2.1 changes the engine in metal alone: 37 spare gates of release
2.0's engine, in five of its 24 clusters, form the reserved-label detect
and the ten context gates at the E1 register (see Reserved labels). Every
cell keeps its master and place, fill and decap included, and the engine's
abstract and pins are release 2.0's; only M2, M3, M4 and the vias V1 to V3
changed (``doc/eco_masks.csv``). Release 2.1's top is a new layout,
synthesized from its patched sources and placed and routed around the
ECO'd engine with release 2.0's floorplan, grid, bump and pin plans, so
every top mask changes and its LEF and Liberty views are new
(``views/ilm_top_reserved``). Its spare clusters are listed in
``doc/spare_clusters_top_reserved.csv``.

The change description ``eco/reserved_labels/spares.txt`` names each spare
pin and the net it takes, as the net at a pin of release 2.0's engine or a
new net. ``make eco-engine-final`` connects them in a copy of release 2.0's
final database, cuts back the wiring that reached a moved pin (the tie
nets and the ten old context D nets), routes only the new branches on M2
to M4 in a scratch session that holds every other net as special wiring,
splices them into the DEF and checks the result. The new nets are named
``eco_*``. ``doc/eco_changes.csv`` lists each spare used with its pins and
nets and each net whose pins changed, and is generated from the two final
DEFs by ``scripts/eco_changes.py``.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Spares used
     - Left
   * - c05
     - ``nor0``, ``nor1``, ``oai0``, ``inv0``, ``inv1``, ``and0``,
       ``nand0``, ``nand1``, ``or0``
     - ``ao0``, ``xor0``, both ``buf``, both ``dff``
   * - c03
     - ``nor0``, ``nor1``, ``oai0``, ``ao0``, ``inv0``, ``and0``, ``nand0``,
       ``nand1``, ``or0``
     - ``inv1``, ``xor0``, both ``buf``, both ``dff``
   * - c07
     - ``or0``, ``ao0``, ``and0``, both ``nand``, both ``inv``
     - both ``nor``, ``oai0``, ``xor0``, both ``buf``, both ``dff``
   * - c00
     - ``or0``, ``ao0``, ``and0``, both ``nand``, both ``inv``
     - both ``nor``, ``oai0``, ``xor0``, both ``buf``, both ``dff``
   * - c08
     - ``and0``, both ``nand``, both ``inv``
     - ``or0``, ``ao0``, both ``nor``, ``oai0``, ``xor0``, both ``buf``,
       both ``dff``

The other 19 clusters of the engine and all 85 of the top remain whole.
``doc/spare_clusters_engine_reserved.csv`` marks each used spare and the
net that it drives. Every logic cell of the engine still lies within 30 um
of a cluster as placed, but around the five used clusters a later ECO finds
only the cells that are left, so it may need longer hops there.

The engine's Liberty views of release 2.1 differ from release 2.0's in the
arcs of ``req_labels``, ``req_bottom`` and ``req_context`` and are under
``views/ilm_engine_reserved``; the top's views of release 2.1 are under
``views/ilm_top_reserved``. ``make handoff`` builds release 2.1.

Decap
=====

Every free site of both levels holds a decap cell (``DECAPx10`` to
``DECAPx1``, of the row's flavour, largest first). They are placed after
the routing stage's repair on routed wires, so that the repair still finds
free sites for its buffers and larger cells, and before its last
detailed-route pass, which routes round their M1. Plain filler fills the
gaps that are left, after routing. The engine holds 8,588 um2 of decap and
the top 34,255 um2 outside the engines, 68,607 um2 in the block.

The decap is in the DEF and GDS of each level. The written netlists leave
out decap, filler and taps, which have no Liberty. The kit has no Liberty
for the decap cells, so their capacitance and leakage are in no timing,
power or IR analysis of the project or of the sign-off command. No dynamic
drop analysis was run, since none is available on the machine.

Open items
==========

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - Sustained rate
     - A weakness of the design: one or two results lost in a 4,000-cycle
       window on 10 of seeds 12 to 43 with release 2.1's sources (999.8 on
       nine, 999.5 on seed 32, against the goal of 1000), with the busiest
       bank asked for 0.53 to 0.72 reads a cycle in the workloads measured.
       The top passes the goal on the sign-off's seed 12 (1000.0) (see
       Throughput and latency)
   * - Hash groups
     - Closed in release 1.2, whose hash meets every load goal, the set of
       16 labels in 256 contexts included (see Table load). Parts of
       release 1.1 keep the parity groups (see Release 1.1 hash)
   * - Power and IR figures
     - Estimates, since the SRAM views are typical only and the activity
       comes from a simulation without cell delays. The decap has no
       Liberty and is in no analysis, and no dynamic drop analysis was run
   * - Spare clusters
     - Five repeaters in the top's channel between the engine columns lie
       up to 32.4 um from a cluster, over the 30 um reach, since the
       channel holds no cluster. The spare flops add about 30 ps of clock
       insertion (see Clock insertion)
