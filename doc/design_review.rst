==================================
ILM lookup block design review
==================================

The plan of the ILM lookup block was reviewed before any design work by
readers who had no part in it and were given only the requirements and the
plan. They worked concrete cases through it and reported only faults that
they could show. The plan was corrected for every finding below. A second
review of the plan, also done by reading alone, added four cases that hold
for the corrected plan. They are listed after the first findings and are
numbered on from them.

Severity is serious where the plan as written would lose or corrupt
results, hang a port or miss a limit of the specification, and minor where
the fault lies in a budget, a format or a flow step that a later stage would
have caught.

The cover names the testbench runs by their ``+test`` argument, the run
records by their titles and the project's own checks. A cover that a run
has not yet given is marked "see the runs table (Runs)".

The plan's review
=================

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 32 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Pipeline 0 runs at full rate and ``res0_ready`` is held low. A
       completion slot was taken only when a result reached the top, so the
       levels already in the engine and the ingress skid arrived after the
       slots had run out and were dropped. Per-bank request queues
       overflowed in the same way when several pipelines aimed at one bank.
     - serious
     - A slot is taken when the top hands a descriptor to the engine and is
       freed only when its result is accepted at the result port. The
       pending next-hop request lives in its slot, so there are no bank
       queues, and nothing behind the engine is ever stalled.
     - ``+test=backpressure``, which holds every result port in long
       random bursts and checks that every tag returns exactly once.
   * - 2
     - Every label points to one next hop. All four pipelines request the
       same bank, its arbiter grants one of them a cycle, and each engine
       falls to a quarter of its rate.
     - serious
     - A bank read also completes every unmatched pipeline whose oldest
       pending slot at that bank waits for the same index. The remaining
       limit, different hot indices in one bank, is stated in the
       specification.
     - ``+test=nexthop``, whose first part shares one next hop between all
       traffic and fails below 1000 results per 1000 cycles on any
       pipeline.
   * - 3
     - The east-west band between the engine rows was 22 um high. Top wires
       can cross there only on M2, M4 and M6, which gave about 525 tracks
       after the router's layer adjustment, against about 560 wires at the
       centre and 616 at the west end. A band of wires and repeaters alone
       would also count as a plain channel, which is capped at 12 um.
     - serious
     - The engine bus carries only the fields the engine reads, and the tag
       stays in the top. The band holds real top logic, and its height is
       set from its wire count with at most 60% of the tracks used (about
       30 um).
     - The floorplan check of band height against its wire count and of
       the channel width, and the top's global route without overflow in
       the band (see the runs table, Runs).
   * - 4
     - A next-hop read finishes and the acknowledge is raised. A core reset
       arrives while the acknowledge is still in the ``reg_clk``
       synchronizer, clears the read data inside the capture window, and
       the access is acknowledged with mixed bits. In the mirror case a
       register-domain reset clears the held address while the core still
       sees the request, and a write lands at a wrong address.
     - serious
     - The held address, write data and read data of the crossing have no
       reset. They are loaded only while the handshake is idle and are
       captured on the synchronized level.
     - ``+test=reset_core`` and ``+test=reset_reg``, which pulse each
       reset alone at every ``reg_clk`` cycle of a register access and
       accept only a correct completion or no acknowledge, and
       ``+test=reset_both``.
   * - 5
     - Stash entries, skid buffers and slots sit behind clock gates enabled
       only by their load. A synchronous reset loads nothing, so the gates
       stay shut. Started from all ones in gate-level simulation, every
       slot looks complete, results with tag ``0x3FFF`` leave before any
       descriptor, and a stale stash entry hits after reset.
     - serious
     - The enable of every such gate includes the synchronized reset.
     - The gate-level bench runs of sign-off from all ones and from random
       state, the four-state reset check of both levels, and
       ``+test=reset_core``, which checks the lookups after every core reset
       against the cleared tables.
   * - 6
     - ``desc0_valid`` is high and the ready flop is set. Reset was asserted
       asynchronously into a synchronizer while the logic behind the port
       used a synchronous reset, so the parser saw a transfer at an edge
       that also cleared it.
     - serious
     - Each reset is synchronized for assertion as well as release, and
       every port is closed by the same synchronized reset flop that resets
       the logic behind it.
     - ``+test=reset_core``, ``+test=reset_reg`` and ``+test=reset_both``,
       whose port monitors reject a transfer while the logic behind the
       port is in reset, with an access in the first cycle after each reset
       ends.
   * - 7
     - A four-entry stack without a bottom-of-stack bit, every entry a pop.
       The fourth pop recirculated with nothing left, the fill bits could
       hit label 0, and five such packets could hold every loop position
       forever, so no table access would ever issue.
     - serious
     - Each level carries a level count. A fourth pop that is not the bottom
       of the stack ends with the status "stack deeper than four".
     - ``+test=deep``, with such stacks during a bucket-write burst,
       checking the status and the acknowledge bound of every register
       access.
   * - 8
     - Independent bank arbiters can send up to eight completions to one
       pipeline in a cycle, so every slot bit needs an eight-way input.
       With enough slots for the round trip the top came to about 25,000
       cells against its estimate of 16,000.
     - serious
     - One completion per pipeline a cycle, chosen by the four-by-eight
       matching. The top's estimate was corrected to about 20,000 placed
       cells, and the stash depth is set to bring the whole block nearest
       104,000.
     - Cell counts by unit in the run record First synthesis (Cells by
       unit).
   * - 9
     - Tag, action, outgoing label, next-hop index and a 64-bit next-hop
       word already came to 111 bits, before status and labels popped, in a
       112-bit result.
     - minor
     - The result layout is tabulated in the specification, and a result
       carries 60 bits of the next-hop word.
     - The result layout of the interface specification, and the field
       checks of every bench run, ``+test=single`` first.
   * - 10
     - A lookup waiting at a busy bank is overtaken by a next-hop write to
       its entry and returns the new next hop with the old outgoing label.
     - minor
     - Replaced by the fix of case 14. The first fix made the write wait
       for the slots pending at its bank, which can hang the register port.
     - As for case 14.
   * - 11
     - An acknowledge lost to a register-domain reset makes the master
       repeat a write. A bucket committed on its fourth write by count then
       commits one write early.
     - minor
     - The write to entry 3 commits only when a mask tagged with the
       bucket's address is full, and a write to another bucket discards a
       partial fill.
     - ``+test=reset_reg``, which cuts a bucket fill with a
       register-domain reset and refills it.
   * - 12
     - Scan stitching by location linked the first stage of a synchronizer
       to an unrelated flop, so that in shift mode the first stage feeds
       other logic.
     - minor
     - The two stages of each synchronizer are stitched next to each other,
       first stage then second.
     - The chain test of the floorplan check (``check_floorplan.py
       --chains``) on the top's stitched placement, where the
       synchronizers are (see the runs table, Runs). Sign-off's crossing check
       holds ``scan_en`` at 0 and does not search shift mode, so it does
       not cover this case.
   * - 13
     - The SRAM views of the kit ask for 50 ps of hold at every corner. About
       1,100 SRAM inputs an engine driven straight from flops would need two
       to five hold buffers each, which the cell budget did not hold.
     - minor
     - The SRAM clock pins are one buffer level above the flops, and the
       stash depth is set from the placed count with hold and scan cells.
     - Routed hold and placed cell count in the run record Engine clock
       tree and routing (Sign-off findings).

Second review of the plan
=========================

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 32 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - ``res0_ready`` stays low and pipeline 0's egress is full, so its slot
       pending at bank 3 cannot be read. A register write to bank 3 then
       waits for that slot and ``reg_ack`` never comes. Later lookups at
       bank 3 must see the new entry and queue behind the write, until
       pipelines 1 to 3 have filled their slots and stop with their own
       result ports ready. Random backpressure always ends, so ordinary
       runs show only a delay, and a register-domain reset has no finite
       minimum length while the write waits.
     - serious
     - A next-hop write takes its bank in the next cycle in which no read
       has been granted there, without waiting for pending slots. Lookups
       pending at that bank may return the old or the new entry. A drain
       register tells software when every lookup that was in the block at
       its write has left, so that an index can be reused safely.
     - ``+test=nexthop``, whose second part rewrites indices at a congested
       bank and accepts either entry for the lookups then waiting, and
       ``+test=single``, whose drain part holds every result port low and
       checks the drain bit before and after. Every access is held to the
       acknowledge bound.
   * - 15
     - Pipeline 0 completes a result every cycle and then ``res0_ready``
       falls. Up to four next-hop reads are already between allocation and
       completion, and the two-entry egress skid cannot take them. The bank
       outputs cannot be held because other pipelines read those banks in
       the next cycle, and a slot has no room for the 60-bit entry, so
       results are lost. Reserving a skid entry per read instead would hold
       two entries for five cycles each and allow only 400 results per 1000
       cycles.
     - serious
     - Each pipeline has an egress buffer of six entries, which covers the
       loop from allocation to the freeing of an entry. The allocator
       grants a pipeline, or lets it share a read, only when a buffer entry
       is free, counting the reads in flight as used credits.
     - ``+test=backpressure`` (every tag returned exactly once).
   * - 16
     - Sign-off feeds each level at its supply pins. With the engine's whole
       M6 straps as its pins, the engine run treats every point of M6 as
       ideal, and the top run stops at the engine pins where M7 lands. The
       current along M6 between M7 vias is counted in neither. At
       1.5 W/mm2 and 0.63 V, with M6 straps of one rail 10 um apart at
       0.4 ohm/um and M7 vias every 40 um, the middle of a span drops about
       1.9 mV (0.3%). Both levels can then pass their shares while the cells
       see 2.7% against 2.4%, or 3.4% at 1.25 times peak power.
     - serious
     - The engine's supply pins are only the M6 areas under the top's M7
       vias, at the same positions in all four placements. The engine's
       share then includes the drop along M6.
     - Sign-off's static IR of the engine, 0.46% against its 0.6% share
       (run record Engine clock tree and routing, Sign-off findings), and
       of the top within its share (see the runs table, Runs). The
       floorplan check holds the engine's supply pin shapes to the width of
       the top's M7 straps.
   * - 17
     - A slot is held for at least ten cycles (five in the engine, four in
       the next-hop stage, one at egress). At full rate only about six or
       seven of 16 slots wait at the allocator, fewer once the return of a
       freed slot to the west ingress is counted. With random indices these
       sometimes lie in one to three banks that the other pipelines hold, so
       the pipeline completes nothing in that cycle and cannot catch up.
       The estimate was about 997 results per 1000 cycles against 1000.
     - serious
     - The slot count is set from a cycle model of the allocator with the
       slot return delay. The allocator serves the deeper per-bank lists
       first, and each pipeline has 24 slots.
     - The cycle model's sweep in the run record Slots per pipeline and
       egress depth (Results), and ``+test=workload``, which gives 999.8
       results per 1000 cycles on the slowest pipeline (seed 12). The fix
       did not close the case. Four attempts kept a lost completion: the
       slot count with the deep-first allocator, the Latin-square row
       order, a reservation, and in the cycle model a second completion a
       cycle or a maximum matching (run record Sustained rate at the top,
       Fourth attempt). The item stays open in signoff/pending.

Review of the late changes
==========================

Three changes made after the first full layout pass were reviewed in the
same way by a reader who had no part in them: the bump array with a bump
for every 50 um square of the outline, the scan segments of top flops that
balance the chains through the engines, and the statement of the bank
matching's loss with the larger table of the sustained workload.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 32 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - The bump table and the grid document still gave the 10 by 5 array
       after the grid was rebuilt at 11 by 6. A bump placed from the old
       table at (49.86, 37.43) um falls between a VSS and a VDD strap and
       lands on neither. The new array had no IR run.
     - serious
     - The bump table is generated again from the final DEF, the grid
       document gives the 11 by 6 array, and the IR figures and maps come
       from the top's sign-off run on the new grid.
     - ``make bump-plan-check`` (fails when the committed table differs from
       the final DEF) and the top's sign-off ir check (run record Top
       sign-off).
   * - 19
     - The outer bumps stand 24.86 um and 12.43 um from the edges. A
       neighbour that centres its own array keeps up to 25 um, so bumps
       across the west edge can come 49.86 um apart and across the north
       or south edge 37.43 um apart, under the 50 um pitch.
     - serious
     - The integration notes give the lattice phase that the chip's array
       must have over the block (x = 24.86 um and y = 12.43 um modulo 50 um
       from the block's origin, VDD where column plus row is even), so that
       the array is one lattice across every block.
     - The integration notes (Power and bumps) and the bump table.
   * - 20
     - The plan and the integration notes gave chains 0 to 7 as 1,408 and
       1,407 flops after the segments had made them 2,149, so a test
       controller set up from them would unload the wrong bits.
     - minor
     - One table of the chain lengths in the plan (Scan), to which the
       integration notes point.
     - The floorplan check's chain lengths and ``make scan``.
   * - 21
     - The scan record claimed a shift simulation of the final netlists,
       while ``make scan`` had run on the placed netlists, before the tree
       and the routed hold repair, and cited shift timing from sign-off runs
       made before the segments.
     - minor
     - ``make signoff`` runs the shift simulation on both levels' final
       netlists, and the record names the runs that cover it.
     - ``make signoff`` (scan on ``final.v``) and the shift-mode hold items
       of the top's sign-off.
   * - 22
     - The interface made the full rate depend on no bank being asked for
       more than one read a cycle of different indices, which random
       lookups break in most cycles, and it quoted a loss rate that no test
       holds the block to.
     - minor
     - The condition is stated as an average demand below one read a cycle
       of different indices per bank, and the measured loss stays in the
       run record.
     - ``+test=workload`` (run record Sustained rate at the top).
   * - 23
     - The open item for the sustained rate still gave 999.2 from the old
       window and the 56-entry table.
     - minor
     - The item gives the figure and seed of the latest sign-off run.
     - ``signoff/pending`` and ``+test=workload +seed=12``.

Cases from the closure runs
===========================

Five cases were found in the reports of the sign-off runs and in the flow's
own logs, not by a reader, and are listed here with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 32 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - Two pipelines whose only waiting results lie in one bank share its
       one read a cycle, so one of their result ports idles for a cycle.
       The input offers one lookup a cycle and the port takes at most one,
       so the idle cycle is never made up and the settled window reads
       999.8 on seed 12.
     - serious
     - None adopted. A second completion a cycle and a maximum matching
       were modelled over 16 seeds and both still lose results in the
       settled window, so the RTL is unchanged. The rate from the first
       accepted descriptor is now given as a second figure.
     - ``+test=workload`` (figures ``levels_per_kcycle`` and
       ``start_levels_per_kcycle``) and the run record Sustained rate at the
       top. Open in signoff/pending.
   * - 25
     - The flat analysis took the result ports' input delay from a
       reference register in an engine at 509 ps, while the top's own
       sign-off counted from its own registers. The engines' registers
       arrived 22 ps after the top's, because the top aimed the midrange of
       the engine view's shortest and longest tree path, 24 ps short of the
       engine's mean, so ``res3_ready`` missed setup by 3.1 ps flat.
     - minor
     - The engine's slow view run writes its registers' mean latency, and
       the top's tree stage aims that mean at the mean of its own
       registers, keeping an engine buffer only where it brings the engine
       nearer.
     - ``make hierarchy`` (flat setup and hold at SS and FF in both modes,
       and the mean arrival of each level) in the run record Closure of
       the flat timing, hold and scan enable.
   * - 26
     - The top carried 10,014 hold buffers and the engine 1,763, and 84% and
       77% of them padded scan shift paths. Every repair kept 20 ps of hold
       margin, set when sign-off read hold 6.5 ps worse than the flow.
     - minor
     - Each scene's parasitics are read for that scene, the flow's routed
       hold then agrees with sign-off's within about 3 ps, and the margin is 3 ps
       in the top and 6 ps in the engine, which covers a block's paths
       reading worse inside the flat top. The engines' clock means follow
       the top's, so no skew is planned across the engine pins.
     - ``make hold-classes`` (hold buffers by the pins their chains end on)
       and the hold items of both sign-off reports.
   * - 27
     - Both modes held ``scan_en`` by case analysis, so its tree was timed in
       no mode, and a routed repair round with the enable freed by hand
       stood in. The engine's view had no arcs on ``scan_en`` at all.
     - minor
     - The shift mode leaves ``scan_en`` free at the shift clock, with
       ``test_mode`` still holding the clock gates open. Every stage times
       the shift scenes beside the functional ones, the engine's views keep
       the enable's arcs, and the hand-made round is gone.
     - The shift-mode slack and electrical items of both sign-off reports,
       and ``make hierarchy`` in shift mode.
   * - 28
     - The README's cell figure added the engine's placed count to the
       top's synthesized count, and the pending list gave the locked cell
       limits as a miss, though they are ceilings that the size check
       holds at both levels.
     - minor
     - One table from one run gives synthesized and placed cells of each
       level and of the block against the estimates, and the pending row
       is removed.
     - ``scripts/cell_counts.py`` on that run's netlists and DEFs, and the
       size check of both sign-off reports.

Cases from the recovery of release 1.1
======================================

Release 1.0 placed 66,381 cells in the top against 41,222 synthesized.
Counting the added cells by the reason in their names and the net they
serve (``make buffer-classes``) and reading the repair logs found these
causes, listed with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 32 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - The router's repair also cured nets into and over hardened blocks,
       resets and long nets against switching neighbours. The sign-off
       command times no crosstalk and no limit of the specification asks
       for these cures, yet one call at the top's global route added
       13,538 buffers for them, and the top carried 13,730 such buffers
       (1,246 um2, 4.6 mW at the sustained workload).
     - minor
     - Every repairing stage keeps the repair to the sign-off limits of
       slew, capacitance and fanout, through the tool layer's repair
       scope.
     - ``make buffer-classes`` and the electrical items of both sign-off
       reports (run record Release 1.1 recovery).
   * - 30
     - The engine's reset and input paths kept 126 ps of setup slack in
       release 1.0 only because those cures sharpened their edges. Without
       them the repair stopped at its 5 ps margin and left 105.9 ps, 20 ps
       worse than the release.
     - minor
     - The engine's repair aims at 125 ps of setup slack, the top's at 5 ps.
     - The engine's setup item of its sign-off report (run record Release
       1.1 recovery).
   * - 31
     - The scan chains were stitched by place before the tree, so
       consecutive flops hung under different clock leaves and hold
       repair padded nearly every shift step (2,298 buffers in the top and
       549 in the engine).
     - minor
     - After the tree each chain is ordered by clock leaf, with the same
       flops, ports and synchronizer pairs, so that a delay cell is needed
       only where a chain moves to the next leaf.
     - ``make hold-classes``, ``make scan`` on the final netlists and the
       shift-mode hold items of both sign-off reports.
   * - 32
     - The next-hop SRAMs were clocked from their nearest leaf's input or
       the net above it, about at the registers' mean, so their 50 ps hold
       took a hold buffer on nearly every write-data pin (285).
     - minor
     - Each SRAM's clock buffer is fed from the leaf's input or one of the
       three nets above it, aimed 20 ps ahead of the leaf's input.
     - ``make hold-classes`` (SRAM class) and the top's sign-off hold items.
   * - 33
     - The layout scripts called the router's own commands and options
       outside the tool layer (``repair_design -case_ports``,
       ``finish_route``, ``repair_routed_timing`` and eight more).
     - minor
     - Each such call goes through a procedure of the tool layer, and the
       scripts use OpenROAD's forms elsewhere.
     - The tool layer's notes (Layout steps).
   * - 34
     - The top's grid differed from an earlier build in one M6 strap of the
       band, which was not traced. The grid generator keeps each band
       strap clear of the engine's own M6 shapes by the engine's 2 um halo
       plus the wide-metal spacing, and the engine's abstract keeps its
       wires within 1 um of its edge. An engine wire at the north edge
       (its scan output at y = 0.40 um) therefore cut the VDD strap at
       y = 163.2 um, and the strap's ends move whenever the engine is
       routed again.
     - minor
     - The shorter strap is the grid's rule at work, and the grid tables
       are generated again from every final layout. The ends of the band's
       M6 straps are not fixed by the scripts, which the power grid
       document states.
     - ``make grid-plan-check`` and the IR check from bump to cell pin in
       ``make signoff``.

Review of the way-hash ECO
==========================

The ECO of release 1.2, which replaces the engine's way hashes on the
routed layout of release 1.1, was reviewed by reading, with the
requirements, the ECO's plan and the project at release 1.1. The plan was
corrected for every finding below before the ECO was built. Row 40 was
found afterwards by the table-load model.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 32 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 35
     - With all four ways at rank 30, exactly one key reaches a given set
       of four buckets, so a stash test that steers keys by whole rows
       builds six keys, the stash never fills, the overflow check fails
       and the core reset with a full stash goes untested. The conflict
       groups went on with a random key when a steer failed.
     - serious
     - The stash test fixes row bits [4:0] of every way (1,024 keys in 8
       buckets a way), and the conflict groups take their target rows from
       a real key and fail when no key reaches them.
     - The patched bench's ``+test=stash`` (152 entries in buckets and
       stash, 24 in the stash, 16 refused) and every run's conflict-group
       line, with coverage and mutants of the ECO configurations.
   * - 36
     - Masks could meet every rule and keep three ways off key bits
       [25:18], so that labels at a stride of 16 loaded 10.9%, since those
       ways had rank 4 on key bits [25:14].
     - serious
     - Each way has rank 8 on the label windows [7:0], [11:4], [15:8] and
       [19:12], and the structured sets are goals at 99.0%.
     - ``make hash-rules`` and the table-load runs of the structured sets
       (Table load of the way hashes).
   * - 37
     - ECO placement on the filled database loses the floorplan's hard
       blockages, so a new cell could land in the bottom row under the
       input pins (a buffer there once gave 0.81% VSS drop against the
       engine's 0.6%) or in the 1 um edge band that the abstract leaves
       open, which the top was routed against.
     - serious
     - The ECO starts from the routed database before fill, whose bottom
       row is still blocked, checks that no new cell lies within 1 um of
       the other edges, keeps the wires of nets in that band that only
       lost loads, and the ECO configuration holds the engine's LEF equal
       to the committed view.
     - The ECO configuration's ``ir`` and ``rebuilt`` items and the
       placement item of ``[frozen]``.
   * - 38
     - CI ran lock, design and bench only on the ECO configurations, whose
       sources are the only ones that can still change, while the frozen
       ones ran coverage and mutants too; the lock covers the base bench
       and not the patched copy.
     - serious
     - CI runs lock, design, bench, coverage and mutants on the ECO
       configurations, lock, design and bench on the frozen ones, and
       synthesizes the patched engine with an early check and an
       equivalence proof.
     - ``make ci`` and its time in the runs table (Runs).
   * - 39
     - The keep list of the ECO's ``[frozen]`` table left placement out,
       and ``cells_removed`` counts the intended cone removals too, so a
       neighbour moved or removed by the insertion would have passed.
     - serious
     - Placement is kept with the old cone cells as the named exception,
       and a goal holds ``cells_moved`` at 0.
     - The ``frozen`` check and the ``cells_moved`` goal of the engine's ECO
       configuration.
   * - 40
     - The first masks met every rule of the ECO but gave each way rank 3
       to 5 on the context bits, so one label fitted in at most 376
       contexts (16 labels in 256 contexts loaded 18.75%), where the fold
       hash had allowed every context.
     - serious
     - Each way also has rank 8 on key bits [7:0] and [9:2], and the masks
       were searched again (at most 7 key bits a row bit).
     - ``make hash-rules`` and the shared-labels set (Table load of the way
       hashes).

One minor finding: the plan said that the XOR of row bits 0, 2, 4 and 6
of the fold hash is the parity of the even key bits in every way, where in
ways 1 and 3 it is that of the odd ones. The project's documents do not
carry that statement.

Review of release 1.2 as landed
===============================

Release 1.2 as landed (project main 3434ff3) was read against the ECO's
plan: the ECO's configurations, patches, ECO stage, run records and README.
No flow was run for the reading. The ECO's plan was corrected for the
finding below, and release 1.2.1 carries the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 32 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 41
     - The top's ECO configuration carried a ``[frozen]`` table whose start,
       release 1.1's top DEF, has the content of the final DEF, since the
       ECO does not change the top's own layout. The frozen check stopped
       with "frozen.start is the final layout itself", the release bars
       failed the top on that item alone, and the block was not signed off
       although every other check passed. The pending row called this a
       fault of the check, but the check is for a layout that a fix or an
       ECO changed, and it rightly refuses a start that it cannot tell from
       the layout being judged. The table came from the ECO's plan.
     - serious
     - The top's ECO configuration has no ``[frozen]`` table, and its
       'tool:' row in ``signoff/pending`` is gone. ``make eco-top-frozen``
       stays, as the build's check that the ECO top's DEF, netlist and
       parasitics are release 1.1's files, with its failing case (a DEF
       with one component moved). ``make signoff`` gives the release bars
       to the released configurations only.
     - The release run of 1.2.1 from a clean checkout, with the verdicts
       of both ECO configurations recorded (run record Release 1.2.1).

Release 2.0
===========

Release 2.0 is a derivative of release 1.2.1 laid out again from the RTL
(ILM lookup block plan, Spare cells and decap). Its first change folds the
way-hash ECO's patches into the sources, after the RTL freeze of release
1.1, and row 42 records why. Rows 43 to 47 are the serious findings of the
review of the release 2.0 plan, which worked cases through the plan by
reading; the plan was fixed for each before the layout, and each row names
the test or run that covers the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 32 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 42
     - The function of release 1.2 existed only as patches on the RTL and
       bench of release 1.1 and an ECO stage on its routed engine, so the
       RTL of record was not the netlist that shipped, and a further ECO
       would have stacked on the patch. The RTL was frozen at release 1.1
       (ILM lookup block plan, RTL freeze and final outline); the change
       after the freeze is release 1.2's functional ECO of the four way
       hashes (rows 35 to 40), and nothing else in the function changes.
     - serious
     - The ECO's RTL, bench and four-state bench patches are applied to
       ``rtl/ilm_engine_hash.sv``, ``tb/`` and ``tests/xcheck/`` unchanged,
       the locked bench is the patched one, and the ECO configurations,
       the ECO stage and the scripts that served only them leave main.
       ``signoff/ilm_engine.toml`` and ``signoff/ilm_top.toml`` judge the
       folded design; both levels are laid out again from it.
     - ``signoff lock`` beside the lock, the hash rules on the RTL's
       constants (``make hash-rules``), the equivalence of the engine's
       netlist with the folded RTL (``make equiv-engine``), the bench,
       coverage and mutants in ``make ci``, and the record and release
       runs of release 2.0.
   * - 43
     - Spare flops are scan flops by cell. The chain stitch took every
       ``SDFH*`` instance into a chain, so spares placed before it would be
       stitched; left out, their tied scan inputs and their count would fail
       the floorplan and scan check on the placed and the final DEFs.
     - serious
     - The stitch, the floorplan and scan check and the shift simulation's
       broken-chain case tell spare flops apart by their ``spare_`` name.
       The check counts them apart from the chain flops and holds their
       D, SI and SE to a tie cell and their QN to no chain.
     - ``make floorplan-check`` and ``make utilization`` on the placed and
       final DEFs, and ``make floorplan-spare-selftest``, which sees the
       check fail once on a spare stitched into a chain and once on a spare
       whose SI comes from a chain.
   * - 44
     - The final stage removed only filler from the written netlist, so
       decap would have stayed in ``final.v``, where the shift simulation
       has no model for it and the hand-off netlist would carry cells
       without Liberty.
     - serious
     - The final stage writes the netlist without filler, decap and taps.
     - The scan-shift simulation of both final netlists in ``make
       signoff``, and the hand-off netlists of the release run.
   * - 45
     - A spare flop clocked from the nearest leaf of the tree would often
       sit behind a clock gate or on ``reg_clk``, so an ECO that uses it
       would clock under an unrelated enable or in the wrong domain, and
       mending that needs a new clock wire.
     - serious
     - Each spare flop's clock pin joins the ungated ``core_clk`` net from
       the port when the spare is created, before the tree is built, so
       the tree builder gives it an ungated leaf.
     - The cluster tables (``make spare-tables-check``), which trace every
       spare flop's clock to the ``core_clk`` port through no clock gate
       and fail on a gated one (``make spare-tables-selftest``), and the
       flat timing runs, which time the spares as ``core_clk`` sinks.
   * - 46
     - The plan's first targets were goals of the sign-off configurations
       that the command does not measure on one level: flat timing,
       insertion and skew across the hierarchy, the bump-to-pin drop at
       1.25 times peak and the block's cell count without spares (the
       command's placed cell count includes them). A goal that cannot be
       judged fails.
     - serious
     - The configurations bound only per-level setup, hold and power. The
       other figures stay with the project's scripts (``make hierarchy``,
       ``make ir-maps``, ``make cell-counts``), which fail ``make signoff``
       where a figure misses its bound.
     - ``signoff validate`` and the record runs of both configurations,
       and those scripts in the release run.
   * - 47
     - Decap in every free site before the repair on routed wires would
       leave that repair no room: the top's paths into the next-hop SRAMs
       needed new buffers and larger cells after routing, which could not
       be legalized, and the top's setup goal would be missed.
     - serious
     - Decap goes in after the repair on routed wires and before the
       routing stage's last detailed-route pass, which routes round its
       M1; plain filler takes the gaps after routing.
     - The routing and rule checks of the sign-off runs with the decap in
       place, and the top's setup goal in its record run.

Release 2.1
===========

Release 2.1 changes the function after the freeze of release 2.0 and makes
the change as a metal-only ECO of release 2.0's routed engine (ILM lookup
block plan, Release 2.1: reserved labels in context 0). Row 48 records why.
Its plan was reviewed twice by reading, each time with the requirements,
the plan and the project at release 2.0. The first version added a discard
action, and row 49 is its serious finding, for which that function was
replaced. Row 50 is the serious finding of the review of the second
version, reserved labels in context 0, for which the rule was narrowed to
the bottom of the stack. The minor findings of both reviews were fixed in
the plan. The second review also put the new path from the ``req_labels``
input port through single-drive spare gates into the context register at
risk against the engine's setup goal, so the plan chooses the structure of
the change from an estimate on the real positions before the stage is
written.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 32 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 48
     - Release 2.0 keys every lookup with the context of its level, so a
       reserved label at the bottom of the stack (an explicit null, the
       generic associated channel label) hits only an entry of that very
       context, and software must install it once for every context in
       use. Three such labels in 200 contexts take 600 of the 4,120
       entries of an engine, and nothing downstream can give them back.
       The change after the freeze of release 2.0 is therefore one of
       function, and nothing else in the function changes.
     - serious
     - A label below 16 whose S bit is set is looked up with context 0 at
       every level. The patch of the issue stage sets the rule at the E1
       context register alone. It is made as a metal-only ECO of release
       2.0's routed engine with its spare gates, with no cell added,
       removed, moved or resized and no mask above M4. The frozen design's
       RTL and scripts stay as they are, so release 2.0 still builds, and
       the reference model takes the key rule as an option.
     - The directed test in the patched bench (reserved labels), the
       reference model's self-test of both releases (``make
       model-test``), and the release 2.1 release run, with the ``[frozen]``
       items of the engine's ECO configuration and its equivalence check.
   * - 49
     - First version of the plan (a discard action): every result whose
       status is not hit joins the pipeline's miss list, which releases a
       result only when it is forced at age 4 while the pipeline is granted
       a bank each cycle, about one result in five cycles. In
       ``+test=backpressure`` about 13% of the results become discards
       against 3.3% misses, a miss queued behind two discards is passed by
       more than 12 later lookups, and the bench's lone-miss check and the
       specification's bound fail. Single-level discards in
       ``+test=nexthop`` exceed the 13 cycles of latency.
     - serious
     - The discard action was dropped for a function that changes no
       result path, queue or latency (reserved labels looked up in context
       0). The miss bound stands unchanged.
     - The unchanged ``+test=backpressure``, ``+test=nexthop`` and
       ``+test=latency`` runs on the ECO configurations in the release 2.1
       release run.
   * - 50
     - Second version of the plan: router alert (label 1) above the
       bottom, with the stack [1 with S clear, 100 with S set] arriving in
       context 9. With every label below 16 looked up in context 0, only
       the entry (1, 0) can match, and its pop takes the next context from
       its own bits [20:11], one fixed context for every packet. Label 100
       is then looked up in another label space or misses, the
       per-context entries that release 2.0 used are never matched, and
       the packet's context cannot be recovered after E1.
     - serious
     - Context 0 applies only to a reserved label whose S bit is set,
       which ends the lookup whatever its action. Above the bottom a
       reserved label keeps its context. The detect takes the S bit as a
       17th input, and the directed test expects a pop above the bottom to
       continue in the context that its entry names.
     - The directed test in the patched bench (reserved labels), and the
       equivalence of the ECO'd netlist with the patched RTL in the release
       2.1 release run.
   * - 51
     - A master holds ``reg_req`` after ``reg_ack`` of a bucket write while
       a core reset of minimum length passes, and lowers it a few ns before
       the ports reopen at the end of the table clear. Release 2.0's front
       end keeps its request high until ``reg_req`` falls, so the core side
       finds the withdrawn request in its synchronizer as it reopens,
       performs the write again on the cleared tables and raises its
       acknowledge. The front end, back in idle after two cycles on busy and
       acknowledge levels that the reset had cleared, takes the next read,
       and that read is acknowledged with the read data of an earlier
       access. 18 of 321 release times in 100 ps steps fail (``make
       regport-selftest``).
     - serious
     - The front end lowers its request on the synchronized acknowledge, so
       the core side completes its handshake while ``reg_ack`` is high and
       never holds an acknowledged request. A request that the core side
       finds as it reopens then belongs to an access not yet acknowledged.
       Release 2.1 only; release 2.0 is not changed.
     - ``make regport`` (in CI and ``make signoff``): the release sweep,
       core resets across every phase of five kinds of access, and
       register-domain and double resets, with every acknowledged read
       checked against the entries' possible values.
   * - 52
     - The raw core reset was bounded at 1,886 ps with the clock latencies
       ignored, which leaves about one ``core_clk`` period from the pin to
       the first synchronizer stage, so a change at the pin could be taken
       one edge later than the three or four cycles that the interface
       specification gives.
     - minor
     - Release 2.1's constraints bound it to one ``core_clk`` period with
       the latencies counted, from its budget at the mean clock arrival to
       the next edge at the first stage. Release 2.0 keeps its bound, and
       the integration notes give the range that it allows.
     - The sign-off command's slack check of release 2.1's top.
   * - 53
     - Both top configurations allowed ``unread_input`` on the four
       descriptor buses by their names, which the structure check reads as
       every bit, so a label, S, context or tag bit left unread by a later
       change would not fail.
     - minor
     - The allowance names the 44 unread bits of each port, the traffic
       class [11:9] and TTL [7:0] of each label stack entry, in both
       configurations.
     - The structure check of each top configuration, which reports 176
       listed unread inputs and none unlisted.
