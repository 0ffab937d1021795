==================================
ILM lookup block release notes
==================================

Release 2.1
===========

Release 2.1 looks up a reserved label (below 16) at the bottom of its
stack with context 0, at every level, and a reserved label above the
bottom with its level's context as before. One entry in context 0 then
serves every context, where release 2.0 needed one entry in each context
in use. The block holds no revision, so software tells the releases apart
by the chip's revision identifier; a driver that installs a bottom-of-stack
reserved label both in context 0 and in each context in use works on both
(integration notes, Reserved labels). Release 2.1 also mends the register
crossing after a core reset and bounds the core reset's path as the
interface specification states. Results, latency, order, miss handling,
throughput, register access to buckets and stash entries, ports, pins,
bumps and outlines are unchanged. The release run, ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of 094179b limited to
release 2.1's two configurations, gave SIGNOFF PASS under the release bars
for the engine and the top (31 checks each), and every project check that
it ran passed (run record Register crossing, Release run). Release 2.1 is
signed off.

Changes from release 2.0
------------------------

- The issue stage loads the E1 context register with 0 when bits [19:4]
  of the label being loaded are 0 and its S bit is set. The change is a
  patch (``eco/reserved_labels/rtl.patch``) applied by make to a copy of
  the sources, so that release 2.0 still builds; the bench patch applies
  the rule in the bench's prediction and adds a directed test to the
  multilevel run, which fails on release 2.0's RTL. The model takes the
  rule as an option.
- The change is a metal-only ECO of release 2.0's routed engine with 37
  spare gates in five of its 24 clusters; no cell is added, removed, moved
  or resized, fill and decap included, and only M2, V1, V2, M3, V3 and M4
  change (``doc/eco_masks.csv``, ``doc/eco_changes.csv``). The engine's
  LEF is release 2.0's and its Liberty views are new
  (``views/ilm_engine_reserved``). Engine setup at SS is +105.9 ps at
  sign-off (release 2.0: +192.0 ps, the new path from ``req_labels`` into
  the context registers now being the worst), hold at FF +9.4 ps.
- The register front end lowers its request to the core side on the
  synchronized acknowledge, where release 2.0 held it until ``reg_req``
  fell. An access acknowledged before a core reset is never performed
  again, however long ``reg_req`` stays high, and a read that follows a
  core reset can no longer be acknowledged with the data of another access
  (interface specification, Register port and Resets). The new testbench
  ``tests/regport/ilm_regport_tb.sv`` (``make regport``) fails on release
  2.0's front end at 18 of 321 release times.
- The core reset's path from the pin to the first synchronizer stage is
  bounded to one ``core_clk`` period with the clock latencies counted, so
  the reset takes effect three or four ``core_clk`` cycles after the pin;
  release 2.0's bound of 1,886 ps with the latencies ignored allowed a
  fifth (integration notes, Port timing). Both top changes are patches
  (``eco/register_crossing/``).
- The top is synthesized from the patched sources and laid out again
  around the ECO'd engine with release 2.0's stages, outline, floorplan,
  power grid, bump and pin plans; its global-route stage also repairs the
  nets behind ``scan_en`` and ``test_mode`` with their case analysis
  lifted. Its LEF and Liberty views are new (``views/ilm_top_reserved``),
  and its spare clusters number 87 (``doc/spare_clusters_top_reserved.csv``).
  Top setup at SS +54.2 ps and hold at FF +7.1 ps at sign-off, power at
  the sustained workload 177.1 mW (+0.5%), flat setup +51.7 ps and hold
  +6.8 ps at FF, clock insertion 540.9 ps and skew 64.5 ps, static IR at
  1.25 times peak 1.61% and 1.37%, 91,372 placed logic cells in the block
  (+0.23%).
- Both top configurations allow unread inputs only on the 44 unread bits of
  each descriptor port, by bit, where they named the whole buses.
- ``signoff/ilm_engine_reserved.toml`` and ``signoff/ilm_top_reserved.toml``
  judge release 2.1, the engine's with a ``[frozen]`` table against release
  2.0's final engine; ``make signoff`` runs all four configurations.

Open items and known weaknesses of release 2.1
----------------------------------------------

- The sustained rate's seed spread: 1000.0 on the sign-off's workload,
  999.8 on nine of seeds 12 to 43 and 999.5 on seed 32 (``make
  rate-seeds`` on the release 2.1 sources of 2ccce16); the register front
  end's change moves the bench's draws, so the seeds run other workloads
  than release 2.0's.
- The first register access after a register-domain reset has its own
  acknowledge bound of 22 ``reg_clk`` cycles, derived from the
  synchronizers and the front end's wait; 15 were seen.
- The register-port testbench has no metastability, and no case in it
  needs the front end's three-cycle wait after its own reset.
- The five clusters that the ECO used (c00, c03, c05, c07 and c08) are no
  longer whole; the other 19 of the engine and all of the top's are.
- The engine's new path leaves +105.9 ps against the goal of +100 ps.
- M1 is not held by the frozen check, which counts each of the 66 new V1
  vias as a change of M1, although the merged M1 shapes of the two GDS
  files are equal.
- The estimate that chose the structure was committed with the stage, not
  before it, and the detect ahead of the label multiplexers could not be
  routed in the scratch session.
- Three logic cells of release 2.1's top lie in placement blockages up to
  49.5 um from a spare cluster, which the reach check does not judge
  (release 2.0's top: five, up to 32.4 um).
- The hold-buffer and added-cell classes were not run on release 2.1's
  top.
- Release 2.0's items below stand, and release 2.0 keeps the register
  crossing fault and the core reset's bound of 1,886 ps.

Release 2.0
===========

Release 2.0 is a derivative of release 1.2.1 with the same function,
outlines, floorplan, power grid, bump plan, pin plan, clocks, modes and
constraints. Both levels are laid out again from the RTL, which now holds
the mask hash of release 1.2 itself, with spare cells and decap. Software
and the chip's floorplan see no change: the ports, registers, hash masks,
pins, bumps and outlines are release 1.2's. The release run, ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of 408a5f2 (run record
Release 2.0), gave SIGNOFF PASS under the release bars for the engine (30
checks) and the top (31 checks), and every check of the project's own
passed. Release 2.0 is signed off.

Changes from release 1.2.1
--------------------------

- The way-hash ECO's patches are applied to the RTL, the bench and the
  four-state benches unchanged, and the locked bench is release 1.2's
  patched bench (design review table, row 42). The ECO configurations,
  the ECO stage and the scripts that served only them are gone, and
  ``signoff/ilm_engine.toml`` and ``signoff/ilm_top.toml`` judge release
  2.0 with its goals (setup, hold at FF, the top's power).
- Spare clusters of 16 cells (two each of INVx2, BUFx2, NAND2x1, NOR2x1
  and SDFHx1, one each of AND2x2, OR2x2, XOR2x1, AO22x1, OAI22x1 and
  TIELOx1) stand within 30 um of every logic cell outside the top's
  channel: 24 in each engine and 85 in the top, 2,896 cells in the block.
  Their gates are tied and ``dont_touch``, their flops tied, in no scan
  chain and clocked from the ungated ``core_clk`` tree. The hand-off holds
  a table of the clusters with each spare flop's clock (integration notes,
  Spare cells).
- Decap fills every free site: 8,588 um2 in each engine and 34,255 um2 in
  the top. The netlists leave out decap, filler and taps (integration
  notes, Decap).
- The top's repair on routed wires aims at +50 ps setup. Top setup at SS is
  +65.4 ps at sign-off (release 1.2.1: +53.7 ps), engine setup +192.0 ps
  (+201.8 ps), hold at FF +7.7 and +9.4 ps, power at the sustained workload
  176.2 mW (+0.7%), flat clock insertion 545.7 ps (516.5 ps) and skew
  65.4 ps. The block's logic cells, spares apart, are 90,971 (-0.2%).
- The four-state reset check also runs on both final netlists, and the
  floorplan and scan check, the reach check and the cluster tables each
  have a failing case.

Open items and known weaknesses of release 2.0
----------------------------------------------

- The sustained rate: 1000.0 on the sign-off's workload (seed 12), 999.8
  on 15 of seeds 12 to 43 (``make rate-seeds`` on the RTL of 79ce13b), with
  the cause and the four attempts of release 1.2.1 below.
- The spare flops add about 30 ps of clock insertion, since the ungated
  tree balances them with the registers (run record Release 2.0, Clock
  insertion).
- Five repeaters in the top's channel between the engine columns lie up to
  32.4 um from a cluster, since the channel holds no cluster.
- The clusters number 24 an engine and 85 at the top, against the plan's
  estimates of about 14 and 50 to 60, since the cover also keeps every row
  in reach.
- The decap has no Liberty, so no analysis sees its capacitance or
  leakage, and no dynamic drop analysis was run.
- One VDD M6 strap segment of the band ends 36 um further west than in
  release 1.2, with 8 fewer M6-M7 vias at the top; the band's strap ends
  are not fixed by the scripts.
- No mask set with at most 5 or 6 key bits a row bit, surviving mutants
  (engine 27; top 2, 14, 96, 105 and 109; the bench is locked), and repair
  margins not set from a correlation, as in release 1.2.

Release 1.2.1
=============

Release 1.2.1 signs off the design of release 1.2 without changing it. The
RTL, bench, ECO patches, layout scripts, constraints and layouts are
release 1.2's, and the GDS, netlists, parasitics and views of the hand-off
have release 1.2's checksums (run record Release 1.2.1). Two things change:

- The top's ECO configuration (``signoff/ilm_top_hash.toml``) has no
  ``[frozen]`` table. The ECO does not change the top's own layout, so the
  table's start had the final layout's content, and the frozen check, which
  judges a layout that a fix or an ECO changed, rightly refused it. Release
  1.2 listed that refusal as a tool row in ``signoff/pending``, which was
  wrong; the row is gone (design review table, row 41). ``make
  eco-top-frozen`` stays as the build's check that the ECO top's DEF,
  netlist and parasitics are release 1.1's files.
- ``make signoff`` gives ``SIGNOFF_FLAGS`` whole to the released
  configurations, ``ilm_engine_hash`` and ``ilm_top_hash``, and the same
  flags less ``--release`` to release 1.1's, repeats the four verdict
  lines at the end, and fails on a FAIL or ERROR under the bars each
  configuration ran with or on any project check, not on the listed rate
  row of release 1.1's top.

The release run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of 45713a5 (run record Release 1.2.1), rebuilt release 1.2's
layouts with the same checksums and gave SIGNOFF PASS under the release
bars for both released levels, the ECO'd engine (31 checks) and the top
with it (31 checks), and every check of the project's own passed. Release
1.2.1 is signed off. Release 1.1's configurations ran beside them with the
ordinary bars: the engine SIGNOFF PASS, the top SIGNOFF OPEN on its listed
rate row.

Open items and known weaknesses of release 1.2.1
------------------------------------------------

- The sustained rate. The ECO's top meets the goal of 1000 results per
  1000 cycles on the sign-off's workload (seed 12, 1000.0), but 15 of seeds
  12 to 43 give 999.8, since the next-hop allocator is unchanged: a
  pipeline completes at most one result a cycle and the input offers one
  lookup a cycle, so a cycle in which the result port idles is never made
  up, and it idles when one bank holds the only waiting results of two
  pipelines. Four attempts did not remove the loss (slot count with the
  deep-first allocator, Latin-square row order, a reservation, a second
  completion or a maximum matching; run record Sustained rate at the top).
  Release 1.1's top keeps the item open in ``signoff/pending`` (999.8).
- The weaknesses of release 1.2 below other than its tool row still hold.

Release 1.2
===========

Release 1.2 replaces the four way hashes of the engine partition
``ilm_engine`` by a functional ECO on the signed-off layout of release 1.1.
Nothing else in the function changes. The release 1.1 hash folded every
eighth key bit, so every row bit took key bits of one parity, the four
ways had rank 26 over the 30 key bits and a key reached only a quarter of
each way. The mask hash of release 1.2 makes row bit i of way w the parity
of the key bits that a 30-bit mask selects, with 32 masks that give each
way rank 8, every pair of ways rank 16, all four rank 30, and rank 8 on the
label windows and on two context windows (interface specification, Way
hashes). Software that computes bucket rows must use the new masks
(integration notes, Hash functions and table load). The release run from a
clean checkout of 55aa65e (run record Release 1.2) gave SIGNOFF PASS for
the ECO'd engine and failed the ECO's top under the release bars on its
frozen check alone, which cannot compare a layout kept byte for byte, so
the block is not signed off.

Changes from release 1.1
------------------------

- The engine's hash module has a new body (``eco/way_hash/rtl.patch``).
  Its ports, the way instances and every register are unchanged, and the
  top's RTL does not change.
- The engine's layout is that of release 1.1 with the 106 cells of the old
  hash cones removed and 226 cells added. No other cell moved, the clock
  tree, pins and outline are unchanged, and the LEF abstract equals release
  1.1's. The top's own layout is unchanged and is merged again with the new
  engine GDS.
- The engine's and the top's Liberty views are new (``views/ilm_engine_hash``,
  ``views/ilm_top_hash``); the engine's LEF stays ``views/ilm_engine``.
- The bench's way hash and the key steering of the stash test and the
  conflict groups are patched (``eco/way_hash/tb.patch``).
- The model carries both hashes by name, and ``scripts/hash_rules.py``
  checks the masks of every copy.

Figures of release 1.2 come from the ECO configurations' sign-off runs
with ``--record`` on the ECO'd layout of 1759d8b and from the project's
checks on it, those of release 1.1 from ``make signoff
SIGNOFF_FLAGS=--record`` at 8834b9f (run record Way-hash ECO):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Engine verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Top verdict
     - SIGNOFF OPEN, sustained-rate goal
     - SIGNOFF OPEN, frozen check (tool row)
   * - Engine setup at SS and hold at FF
     - +204.5 ps and +11.5 ps
     - +201.8 ps and +12.4 ps
   * - Top setup at SS and hold at FF
     - +53.7 ps and +6.9 ps
     - +53.7 ps and +6.9 ps
   * - Flat setup and hold across the hierarchy, functional mode
     - +32.7 ps (SS) and +6.7 ps (FF)
     - +32.5 ps (SS) and +6.7 ps (FF)
   * - Sustained rate, slowest pipeline, sign-off seed
     - 999.8
     - 1000.0
   * - Sustained rate, seeds 12 to 43 at 1000.0 (``make rate-seeds`` at 0ab43bb)
     - 23 of 32
     - 17 of 32
   * - Engine cells placed
     - 9,665
     - 9,785
   * - Table load, 500 random seeds, mean and worst
     - 98.1% and 90.7%
     - 99.99% and 99.90%
   * - Table load, labels in sequence in one context
     - 81.3%
     - 100%
   * - Power at the sustained workload, block, estimate
     - 173.5 mW
     - 175.0 mW

Open items and known weaknesses of release 1.2
----------------------------------------------

- The top's frozen check cannot compare a layout kept byte for byte with
  itself ("frozen.start is the final layout itself") and stands open as a
  tool row in ``signoff/pending``. ``make eco-top-frozen`` stands in. The
  command at 1.6d gives the same message when tried again, and cannot read
  the release 1.1 top's database as a start. (Withdrawn in release 1.2.1:
  the check was right to refuse, and the table should not have been
  there.)
- The sustained-rate item of release 1.1 stands for both configurations.
  The ECO configuration meets the goal on the sign-off's workload seed only
  by that seed's draw: over seeds 12 to 43, 17 of 32 windows reach 1000.0
  with the ECO and 23 of 32 without it, and every other window loses one
  result (run record Sustained rate at the top, Seed spread in the
  testbench). The next-hop allocator is unchanged.
- The top's sign-off takes about 67 minutes. The file times of the release
  run's check folders put 55 of them in the timing group (six scenes in 22
  minutes, then the command's audit of each mode at SS in 23 and 28), and
  the routing check's rule runs started as it ended. Nothing in the project was
  changed for it.
- The row multiplexers' select logic exists twice in the ECO'd engine, once
  for the SRAM enables and once in the new cones.
- One net in the engine's edge band keeps its old wire, which ends in a via
  where a removed cell's pin stood.
- The mask search found no masks at five or six key bits a row bit within
  its budget, which does not show that none exist.
- The surviving mutants, typical-only SRAM views, activity, cell counts,
  band straps and repair margins of release 1.1 below still hold. The
  hash-group weakness of release 1.1 is removed.

Release 1.1
===========

Release 1.1 of the ILM lookup block is the hardened top level ``ilm_top``
with its four placements of the engine partition ``ilm_engine``, in ASAP7
at 1.06 GHz (943 ps). It keeps the RTL, outlines, constraints and power
grid scripts of release 1.0 and recovers the cells, area and power that the
layout added without a limit or path that needs them. The engine gives
SIGNOFF PASS. The top gives SIGNOFF OPEN, with the sustained-rate goal as
its only open item. The release commit is 79ffdba, and the release record
(runs table, Release 1.1) holds its run from a clean checkout.

Changes from release 1.0
------------------------

- The layout repairs keep to the sign-off limits. The router's cures of
  nets into and over hardened blocks, resets and long nets against
  switching neighbours, which no limit asks for, are turned off at every
  repairing stage. They had put 13,730 buffers into the top.
- The engine's repair aims at 125 ps of setup slack, which the cures had
  given its reset paths as a side effect.
- The scan chains are ordered again by clock leaf once the tree is built,
  so that hold delay cells are needed only where a chain moves to another
  leaf.
- The next-hop SRAMs are clocked ahead of the registers that write them,
  from a net up to three levels above their nearest leaf.
- The router's own commands and options are reached only through the tool
  layer.
- The cause of the shorter M6 strap in the top's band is traced (power
  grid document, Generated tables), and the grid tables follow the new
  layout.

Figures from ``make signoff SIGNOFF_FLAGS=--record`` at 164b111 (release
1.0) and at 8834b9f (release 1.1), power at the sustained workload at TT
(run record Release 1.1 recovery):

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine, 1.0
     - Engine, 1.1
     - Top, 1.0
     - Top, 1.1
   * - Placed cells
     - 10,357
     - 9,665
     - 66,381
     - 52,019
   * - Cells added by layout
     - 2,984
     - 2,352
     - 25,531
     - 11,321
   * - Area of the added cells (um2)
     - 283.0
     - 239.2
     - 2,364.1
     - 1,025.9
   * - Power of the added cells (mW)
     - 1.47
     - 1.48
     - 12.92
     - 9.92
   * - Standard cell area (um2)
     - 1,840.5
     - 1,790.7
     - 10,495.3
     - 9,144.6
   * - Hold buffers
     - 911
     - 296
     - 3,564
     - 1,567
   * - Leakage (mW)
     - 1.036
     - 1.038
     - 1.174
     - 1.089
   * - Power, level with its blocks (mW)
     - 31.76
     - 31.77
     - 175.85
     - 173.49
   * - Setup at SS and hold at FF (ps)
     - +133.6 and +9.6
     - +204.5 and +11.5
     - +29.2 and +6.0
     - +53.7 and +6.9

The whole block places 90,679 cells against 107,809. The engine's power
and leakage rose by 0.01 mW, from the cells that its higher setup aim
upsized.

Deliverables
------------

``make handoff`` builds every deliverable of both levels from a clean
checkout into ``build/handoff/<level>/``. The manifest
(``doc/handoff_manifest.csv``, written by ``scripts/manifest.py``) lists each
file with its size, checksum, commit and run.

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Levels
     - Built by
   * - GDS, with the cells merged and the SRAMs as abstracts
     - top and engine
     - ``make engine-final top-final``
   * - LEF abstract
     - top and engine
     - ``make engine-views top-views``, committed under ``views/``
   * - Liberty at SS, TT and FF
     - top and engine
     - ``make engine-views top-views``, committed under ``views/``
   * - Gate-level netlist and SPEF
     - top and engine
     - ``make engine-final top-final``
   * - SDC of the functional and the shift mode, with the budgets counted
       from a named register clock pin
     - top and engine
     - ``make handoff``
   * - Bump plan and grid tables
     - top, and the engine's grid
     - ``make bump-plan grid-plan``, committed under ``doc/``
   * - IR maps at peak and at 1.25 times peak, both rails
     - block
     - ``make doc-ir``, committed under ``doc/``
   * - Interface specification, plan, power grid, integration notes
     - block
     - ``doc/``

Targets
-------

Limits are the specification's, timing is at SS with hold at FF, and every
figure comes from ``make signoff SIGNOFF_FLAGS=--record`` at 8834b9f, whose
design, flow and constraints the release commit keeps unchanged, unless
another run is named.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Sign-off command, engine
     - SIGNOFF PASS
     - PASS (29 checks passed)
     - make signoff at 8834b9f
   * - Sign-off command, top
     - SIGNOFF PASS
     - OPEN, only the sustained-rate goal open (29 checks passed)
     - make signoff at 8834b9f
   * - Throughput, sustained workload, slowest pipeline
     - 1000 results per 1000 cycles
     - 999.8 (open), 998.0 over the first 45,000 cycles
     - bench ``+test=workload +seed=12``, make signoff at 8834b9f
   * - Latency, single level, no bank conflict
     - 13 cycles
     - 13
     - bench ``+test=latency``, make signoff at 8834b9f
   * - Lookup loop per level
     - 6 cycles
     - 5
     - bench ``+test=multilevel``, make signoff at 8834b9f
   * - Top setup and hold, sign-off, SS and FF
     - 0 ps
     - +53.7 ps and +6.9 ps
     - make signoff at 8834b9f
   * - Engine setup and hold, sign-off, SS and FF
     - 0 ps
     - +204.5 ps and +11.5 ps
     - make signoff at 8834b9f
   * - Flat setup across the hierarchy, SS, func and shift
     - 0 ps
     - +32.7 ps and +4,415.3 ps
     - ``make hierarchy`` in make signoff at 8834b9f
   * - Flat hold across the hierarchy, SS and FF
     - 0 ps
     - +24.7 ps and +6.7 ps
     - ``make hierarchy`` in make signoff at 8834b9f
   * - Clock insertion across the hierarchy, SS
     - 595 ps
     - 516.5 ps (329.4 ps at FF)
     - ``make hierarchy`` in make signoff at 8834b9f
   * - Clock skew across the hierarchy, SS
     - 100 ps
     - 62.4 ps (46.7 ps at FF)
     - ``make hierarchy`` in make signoff at 8834b9f
   * - SLVT share of all cells
     - 25%
     - 4.6%
     - ``make hierarchy`` in make signoff at 8834b9f
   * - Static IR, bump to cell pin, 1.25 times peak
     - 3% per rail
     - 1.39% (VDD), 1.10% (VSS), estimate
     - ``make ir-maps`` in make signoff at 8834b9f
   * - Static IR of each level at peak, sign-off
     - 1.8% top, 0.6% engine
     - 1.11% and 0.42%, estimate
     - make signoff at 8834b9f
   * - Outline, engine and top
     - 23,740 and 151,100 um2
     - 23,736 and 151,096 um2
     - make signoff at 8834b9f
   * - Engine utilization
     - 54% at the start
     - 55.3% placed
     - make signoff at 8834b9f
   * - Placed cells, whole block
     - about 104,000
     - 90,679 (README, Cell counts)
     - ``scripts/cell_counts.py`` on the layout of 8834b9f
   * - Power at the sustained workload, TT
     - none
     - 173.5 mW for the block, 31.8 mW an engine, estimate
     - make signoff at 8834b9f
   * - Coverage, lines and branches
     - 90%
     - 100% and 100% at both levels
     - make signoff at 8834b9f
   * - Mutants caught, top (all and control)
     - 26 of 30 and 14 of 20
     - 28 and 17
     - make signoff at 8834b9f
   * - Mutants caught, engine (all and control)
     - 26 of 30 and 14 of 20
     - 29 and 20
     - make signoff at 8834b9f
   * - Scan chains
     - balanced
     - 12 core_clk chains of 2,149 or 2,150 flops, 158 on reg_clk, shift simulation passes
     - ``make scan`` on the final netlists in make signoff at 8834b9f
   * - Hand-off constraints against the project's
     - equal slack
     - every port group within 0.00 ps, eight files
     - ``make handoff``, layout of 8834b9f


Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - Sustained rate, goal ``bench_levels_per_kcycle`` of the top
     - 999.8 results per 1000 cycles on the slowest pipeline against 1000.
       A pipeline completes at most one result a cycle, so a completion lost
       to a bank conflict in the next-hop allocator is never made up. Four
       attempts (slot count, row order, reservation, a second completion or
       a maximum matching in the cycle model) did not remove the loss on
       every seed (run record Sustained rate at the top). Listed in
       ``signoff/pending``.
   * - Run time of the top's sign-off
     - The sign-off command's whole run on the top takes about 70 minutes
       (its routing check ended at 4,144 s in the run at 8834b9f, against
       4,626 s in release 1.0). The cause has not been examined.

Known weaknesses
----------------

- Surviving mutants. In the sign-off at 8834b9f, as at 164b111, mutants 2 and 14 of the
  top's full draw, 96, 105 and 109 of its control draw, and 26 of the
  engine's survive the bench. Each was judged unobservable at the ports
  under the specification's clock ratio and minimum reset lengths by
  reasoning and by runs against every bench run, not by a proof (run record
  Mutants). Mutants 2, 96 and 109 would show with another clock ratio or a
  shorter reset.
- Typical-only SRAM views. The fakeram views have one corner, so SRAM
  timing at SS and FF uses that view with a doubled derate (10% instead of
  5%), and the power and IR figures are estimates. The 256x64 SRAMs count
  at their view's 3.0 mW, above the specification's 2.0 mW.
- Activity. Power comes from a simulation without cell delays, so glitch
  power is left out.
- Hash groups. The four way hashes fix two bits of the bucket row by the
  parities of the key's even and odd bits, so the bucket entries form four
  tables of 1,024 entries that share only the stash. Random keys fill a
  mean of 97.9% of the bucket entries before the first failed insertion
  (worst 95.3% over 16 seeds, 90.7% over 500), and structured key sets can
  fill less (integration notes, Hash functions and table load).
- Cell counts. The block places 90,679 cells against the specification's
  estimate of about 104,000, with the engine far under its estimate and the
  top far over it (README, Cell counts).
- Band straps. The ends of the top's M6 straps next to the engine rows
  follow the engine's own wires along its edge and move when the engine is
  routed again (power grid document, Generated tables).
- Repair margins. The repairs after the tree and at global route keep 15%
  of each slew limit and 10% of each capacitance limit in hand. They added
  no buffer in the top and one in the engine in release 1.1, and were not
  set from a correlation of the flow's extraction with sign-off's.
