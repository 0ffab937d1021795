==========================
ILM lookup block interface
==========================

The ILM lookup block resolves the MPLS incoming label stack of each packet
for the four packet pipelines of the router. Each pipeline has a descriptor
port in, a result port out and its own lookup engine. A shared next-hop table
and one register port for table loads complete the block. Everything that
can be seen at the ports and registers is specified here.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Main clock, 1.06 GHz (943 ps). All descriptor and result ports are
       synchronous to it.
   * - ``reg_clk``
     - in
     - Register port clock, 250 MHz (4.0 ns), asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous to both clocks.
   * - ``reg_rst_n``
     - in
     - Register-domain reset, active low, asynchronous to both clocks.

Each reset is synchronized into its own domain for assertion and for release
by two flip-flops. The register-domain reset so takes effect two or three
cycles of ``reg_clk`` after the pin changes. The core reset then passes one
more register stage near the logic that it resets, and takes effect three or
four cycles of ``core_clk`` after the pin changes.

Descriptor ports
================

There is one descriptor port per pipeline (N = 0 to 3). A transfer takes
place on every rising edge of ``core_clk`` at which ``descN_valid`` and
``descN_ready`` are both high. ``descN_data`` must be stable while
``descN_valid`` is high and ``descN_ready`` is low, and ``descN_valid`` must
not fall before the transfer.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``descN_valid``
     - in
     - 1
     - Descriptor offered
   * - ``descN_ready``
     - out
     - 1
     - Descriptor can be taken
   * - ``descN_data``
     - in
     - 152
     - Descriptor, layout below

.. list-table:: Descriptor layout
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0]
     - label stack entry 0 (top of stack)
   * - [63:32]
     - label stack entry 1
   * - [95:64]
     - label stack entry 2
   * - [127:96]
     - label stack entry 3
   * - [137:128]
     - label-space context
   * - [151:138]
     - tag

A label stack entry has the usual MPLS layout: label [31:12], traffic class
[11:9], bottom of stack S [8] and TTL [7:0]. The block reads only the label
and S. The traffic class and TTL belong to the rewrite stage and are not read.

Result ports
============

There is one result port per pipeline. A transfer takes place on every rising
edge of ``core_clk`` at which ``resN_valid`` and ``resN_ready`` are both high.
Once ``resN_valid`` is high it stays high, with ``resN_data`` unchanged, until
the transfer. Results may leave in any order. Each accepted descriptor gives
exactly one result with its tag.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``resN_valid``
     - out
     - 1
     - Result offered
   * - ``resN_ready``
     - in
     - 1
     - Result can be taken
   * - ``resN_data``
     - out
     - 112
     - Result, layout below

.. list-table:: Result layout
   :header-rows: 1

   * - Bits
     - Field
   * - [59:0]
     - next-hop entry, bits [59:0] of the next-hop word
   * - [70:60]
     - next-hop index
   * - [90:71]
     - outgoing label
   * - [92:91]
     - final action
   * - [95:93]
     - labels popped (0 to 4)
   * - [97:96]
     - status
   * - [111:98]
     - tag, as received

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - hit: the lookup ended in a swap, a forward or a pop of the bottom label
   * - 1
     - miss: no bucket entry and no stash entry matched at the last level
   * - 2
     - stack deeper than four: the fourth label was popped and was not the
       bottom of the stack
   * - 3
     - never given

Tables
======

Bucket entries
--------------

Each engine has four cuckoo ways of 256 buckets. A bucket holds four entries
of 64 bits. The stash of each engine holds ``STASH_DEPTH`` entries (24 in
this design) of the same format.

.. list-table:: Bucket and stash entry
   :header-rows: 1

   * - Bits
     - Field
   * - [63]
     - valid
   * - [62:43]
     - key label
   * - [42:33]
     - key context
   * - [32:31]
     - action: 0 pop, 1 swap, 2 forward, 3 reserved (acts as forward)
   * - [30:11]
     - outgoing label; for a pop, bits [20:11] give the context of the next level
   * - [10:0]
     - next-hop index

Way hashes
----------

The key of a level is the 30-bit value ``k = {label, context}``, with the
label in the upper 20 bits and the key context of the level (see Lookup) in
the lower 10. Way w (0 to 3) reads bucket row ``h_w(k)``, whose
bit i (0 to 7) is the parity of the key bits selected by the mask
``M[w][i]`` of the table below:

.. code-block:: text

   h_w(k)[i] = ^(k & M[w][i])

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

In every way the row takes all 256 values when the key bits of one window
run through their 256 values and the other key bits stay fixed. The windows
are key bits [17:10], [21:14], [25:18] and [29:22] (label bits [7:0],
[11:4], [15:8] and [19:12]) and key bits [7:0] and [9:2] (context bits). The integration notes list the ranks of the masks under Hash
functions and table load.

Release 1.1 used the fold hash instead, in which ``r`` is ``k`` rotated left
by 7w bits within 30 bits and ``h_w(k) = r[7:0] ^ r[15:8] ^ r[23:16] ^
{2'b00, r[29:24]}``.

Lookup
------

A descriptor is looked up one level at a time, starting at level 0 with
label stack entry 0 and the descriptor's context. The context of each
further level is the one in bits [20:11] of the entry popped at the level
before. At level L the key is formed from the label of label stack entry L
and the key context below, and compared with the four entries of bucket
``h_w(k)`` in each way and with every stash entry. An entry matches when it is valid and its key equals ``k``. Way 0 has
priority over way 3, entry 0 over entry 3 within a bucket, and the stash
comes last, with entry 0 first.

.. list-table:: Key context of level L
   :header-rows: 1

   * - Label of entry L
     - S of entry L
     - Key context, release 2.1
     - Key context, release 2.0
   * - below 16 (bits [19:4] zero)
     - set
     - 0
     - the context of level L
   * - below 16
     - clear
     - the context of level L
     - the context of level L
   * - 16 or above
     - set or clear
     - the context of level L
     - the context of level L

Labels 0 to 15 are the reserved labels, whose meaning is the same in every
label space. In release 2.1 a reserved label at the bottom of the stack
matches only an entry of context 0, at every level, whatever the context of
its level, and an entry with a reserved label and a context other than 0
matches only where that label is above the bottom of the stack. A reserved
label above the bottom keeps the context of its level, so its pop continues
in the context that its own entry names. Release 2.0 keys every label with
the context of its level, so a reserved label at the bottom matches only an
entry of that context. The rule applies to lookups only. Register reads and
writes address bucket and stash entries by target, way, bucket and entry in
both releases, and the block holds no register that tells the releases
apart.

The winning entry is then applied:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - swap
     - hit; outgoing label is the entry's outgoing label
   * - forward (or code 3)
     - hit; outgoing label is the label of level L, unchanged
   * - pop, S of entry L set
     - hit; outgoing label 0; the bottom label is popped
   * - pop, S clear, L below 3
     - the next level L+1 is looked up with label stack entry L+1 and the
       context in bits [20:11] of the entry
   * - pop, S clear, L = 3
     - stack deeper than four
   * - no match
     - miss

.. list-table:: Result fields by status
   :header-rows: 1

   * - Field
     - hit
     - miss
     - stack deeper than four
   * - labels popped
     - L, plus 1 for a pop of the bottom label
     - L
     - 4
   * - final action
     - the entry's action code as stored
     - 0
     - 0
   * - outgoing label
     - as above
     - 0
     - 0
   * - next-hop index
     - the entry's
     - 0
     - 0
   * - next-hop entry
     - word [59:0] of the next-hop table at that index
     - 0
     - 0

Next-hop table
--------------

The next-hop table has 2,048 entries of 64 bits. Only bits [59:0] reach a
result, and a register read returns all 64 bits as written. Their meaning (egress port [59:52], interface [51:32] and rewrite
index [31:0]) belongs to the rewrite stage. Index bits [2:0] select one of
eight banks, and bits [10:3] the row. Each bank gives one read a cycle, and
every pipeline waiting for the same index in that bank is completed by that
read. Lookups of different indices in one bank share that bank's one read a
cycle, so traffic of all four pipelines spread over fewer than four banks
with different indices in each runs below the full rate.

Register port
=============

The register port runs on ``reg_clk`` with a four-phase request and
acknowledge. The master drives ``reg_we``, ``reg_addr`` and ``reg_wdata``,
then raises ``reg_req`` (in the same ``reg_clk`` cycle or earlier) and holds
all four until ``reg_ack`` rises. The block performs the access, then raises
``reg_ack``, with ``reg_rdata`` valid while ``reg_ack`` is high for a read.
The master then lowers ``reg_req``, and the block lowers ``reg_ack``. The
next access can start once ``reg_ack`` is low. The block has performed the
access when it raises ``reg_ack`` and never performs it again, so the master
may hold ``reg_req`` high for any time after that.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``reg_req``
     - in
     - 1
     - Access request
   * - ``reg_ack``
     - out
     - 1
     - Access acknowledge
   * - ``reg_we``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - Word address
   * - ``reg_wdata``
     - in
     - 64
     - Write data
   * - ``reg_rdata``
     - out
     - 64
     - Read data, valid while ``reg_ack`` is high

Outside a reset and the table clear that follows a core reset, every access
is acknowledged within 16 cycles of ``reg_clk`` after ``reg_req`` rises. The
first access after a register-domain reset also waits for the register front
end to leave reset, for three further cycles and for an access that the reset
cut short to finish, and is acknowledged within 22 cycles of ``reg_clk``
after ``reg_req`` rises, where ``reg_req`` rises no earlier than the release
of ``reg_rst_n``.

Address map
-----------

The target field selects engine 0 to 3, or all four engines for a write
(target 4). A read with target 4 returns engine 0's entry. Targets 5 to 7
and every address not listed are reserved: a write there is ignored and a
read returns 0, and both are acknowledged.

.. list-table::
   :header-rows: 1

   * - Address
     - Access
     - Register
   * - ``0x0000`` to ``0x7FFF``
     - read, write
     - bucket entry: target [14:12], way [11:10], bucket [9:2], entry [1:0]
   * - ``0x8000`` to ``0x87FF``
     - read, write
     - next-hop entry: index [10:0]
   * - ``0x9000`` to ``0x94FF``
     - read, write
     - stash entry: target [10:8], entry [4:0], with bits [7:5] zero;
       entries at and above ``STASH_DEPTH`` are reserved
   * - ``0xF000``
     - read
     - configuration: stash depth [4:0], slots per pipeline [13:8]; a write
       is ignored and acknowledged
   * - ``0xF001``
     - read, write
     - drain: a write of any data marks every lookup then held in a slot,
       from hand-off to its engine until its next-hop read; a read gives 1
       in bit [0] once every marked lookup has completed its next-hop read
       or left without one (a miss or a stack deeper than four), and 1
       after reset

Bucket writes
-------------

A bucket is written whole. Each engine has one staging register for a
bucket, with a mask of the entries written and the way and bucket that the
mask belongs to. A write to an entry of another bucket than the staged one
clears the mask first. A write to entry 3 that leaves all four mask bits set
commits the four entries to the bucket and clears the mask. A write to entry
3 with the mask incomplete only stages entry 3. A repeated write to an
entry stages it again. A broadcast write stages in all four engines, and a
commit then takes place in each. A read of a bucket entry returns the
committed bucket, never the staging register.

Ordering
========

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - bucket commit or stash write against lookups
     - Each engine takes table accesses and lookup levels in one issue
       order. A pipeline's descriptors are issued in the order in which
       they were accepted. A level issued before the access sees the old
       bucket or stash entry, and a level issued after it the new one. The
       levels of one multi-level lookup are issued separately, so a lookup
       can see the old table at one level and the new one at the next. The
       acknowledge comes after the access has been issued.
   * - broadcast write
     - Each engine orders it with its own lookups as above. The engines can
       issue it in different cycles. The acknowledge comes after all four.
   * - next-hop write against pending reads
     - The write takes its bank in the next cycle that no read has already
       been granted, and is acknowledged after that. A next-hop read granted
       before the write returns the old entry, and one granted after it the
       new entry. A lookup that waits for the bank when the write arrives can
       return either. Before an index is given a new meaning, software
       removes it from every bucket, writes the drain register and waits
       for its bit [0].
   * - register read against write
     - The register port carries one access at a time, so a read returns
       every write that was acknowledged before it.
   * - lookups of one hot next-hop index
     - One bank read completes every pipeline waiting for that index, so a
       single index shared by all traffic runs at the full rate.
   * - lookups of different indices in one bank
     - The bank's one read a cycle is shared between them.
   * - results of one pipeline
     - Results can leave in any order.

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 4 cycles of ``core_clk``
     - Clears every pipeline, slot, stash entry, staging register and the
       core side of the register port. Lookups in flight are lost and give no
       result. After release the block writes zero to every bucket and
       next-hop row. ``descN_ready`` stays low until then and is first high
       at the 262nd rising edge of ``core_clk`` after the pin rises, or at
       the 263rd where the first synchronizer stage goes metastable. The
       register port takes accesses again one edge earlier. The first
       result after the clear is for a descriptor accepted after the reset.
   * - ``reg_rst_n``
     - 4 cycles of ``reg_clk``
     - Clears the register front end only. ``reg_ack`` falls, lookups go on
       unchanged, and the tables keep their contents.

No port accepts a transfer while the logic behind it is in reset, and no
``resN_valid`` is high then. Both resets can be asserted together, in any
order.

A register access that a reset cuts short ends as follows:

- A register-domain reset while ``reg_req`` is high: ``reg_ack`` can still
  rise in the two or three cycles of ``reg_clk`` before the reset takes
  effect. An access not acknowledged by then is not acknowledged, and a
  write may or may not have taken effect. The next access can start once
  the reset has ended.
- A core reset while an access is under way: an access that the core side
  finished before the reset took effect can still be acknowledged up to
  three cycles of ``reg_clk`` after the pin falls. A write acknowledged so
  took effect before the reset and is cleared with the tables. After that
  no register access is acknowledged until the table clear has ended.
- A core reset while an access is not yet acknowledged and ``reg_req``
  stays high: the access is performed after the table clear and then
  acknowledged. A write can so take effect twice, the second time on the
  cleared tables.
- An access acknowledged before a core reset is never performed again,
  however long ``reg_req`` stays high.
- In every case an acknowledged read returns the data of one complete read
  of the addressed entry.

Release 2.0 differs in one case: its register front end keeps its request
to the core side until ``reg_req`` falls, so an access whose ``reg_req``
stays high across a core reset after its acknowledge can be performed again
when the ports reopen, and the next read can then be acknowledged with the
data of another access.

Throughput and latency
======================

Each engine resolves one label level a cycle. A recirculated level is issued
before a pending table access, and a table access before a new descriptor. A
descriptor waits for the issue slot in the two-entry skid of its port, and
``descN_ready`` stays high while the skid has room.

With results taken at once and a single next-hop index shared by all
traffic, every pipeline completes one single-level lookup a cycle. Lookups
of different indices in one bank share that bank's one read a cycle. The
bank matching is maximal but not maximum, so a pipeline whose waiting
lookups lie in three banks or fewer loses that cycle's completion when all
of those banks are granted to other pipelines, and a lost completion is not
made up. A pipeline can therefore fall below one result a cycle although no
bank is asked for one read a cycle. The rate of the testbench's sustained
workload is given in the integration notes (Throughput and latency).

A single-level lookup without a bank conflict takes at most 13 cycles from
the edge that accepts its descriptor to the edge at which its result is
first offered, and each further level adds at most 6 cycles. A bank read
shared by every pipeline waiting for one index counts as no conflict. The
bound holds while the result port takes results at once, no earlier result
of the pipeline is waiting, and the engine's issue slot is free when the
descriptor reaches it. Each cycle in which the slot goes instead to a
recirculated level, a table access or an earlier descriptor of the pipeline
adds one cycle. Behind a stalled port or bank conflicts a lookup has no
latency bound.

A miss or a stack deeper than four needs no bank read. While its result
port takes results, at most 12 lookups of the same pipeline accepted after
it leave before it, however busy the banks are.

Test mode
=========

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - Test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 13
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 13
     - Scan chain outputs

Chains 0 to 7 pass through the engines (two each, engine e on 2e and
2e+1), chains 8 to 11 hold the top's ``core_clk`` registers and chain 12 the
``reg_clk`` registers. In shift mode both clocks run at 10 ns.
