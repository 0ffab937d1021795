=======================
Reserved-label ECO
=======================

Release 2.1 looks up a reserved label (below 16) at the bottom of its
stack with context 0 (ILM lookup block plan, Release 2.1: reserved labels
in context 0). The change was made in metal alone on release 2.0's final
engine, filled and with decap, as make rebuilds it, with 37 of its spare
cells. No cell was added, removed, moved or resized, and no mask above M4
changed.

Cut points and clusters
=======================

The cut points were read from release 2.0's final engine database and its
parasitics at SS (``flow/eco_reserved_estimate.tcl`` reports them, and
``make eco-estimate`` runs it). The sixteen label registers
``u_issue.issue_labels[19:4]`` and the bottom register
``u_issue.issue_bottom[0]`` stand at x 49.8 to 80.9 um and y 3.2 to
12.2 um, and their multiplexers (AO32x1 and one AO32x2) at x 22.8 to
54.1 um, where the recirculated labels' registers stand too. The ten
context registers stand at x 120.9 to 127.7 um and y 7.0 to 18.6 um. Their
D pins had 301.6 to 350.6 ps of slack at SS in release 2.0, and the label
D nets arrived at 697.6 to 760.5 ps. The multiplexer outputs of the labels
drive 3 to 51 um of wire, and that of label bit 13 is the latest, at about
744 ps with a slew of 150 ps once a gate input is added.

The clusters along the path are c05 (x 34 to 41 um, y 8.4 to 8.9 um) and
c03 (x 54 to 62 um, y 4.0 to 4.6 um) under the label multiplexers, c07
(x 82 to 90 um, y 14.6 to 15.4 um) half way, and c00 (x 106 to 114 um,
y 1.9 to 2.4 um) and c08 (x 132 to 140 um, y 17.0 to 17.6 um) near the
context registers. The hops are 20 um from c05 to c03, 30 and 48 um from
c03 and c05 to c07, 52 and 72 um to c00, 37 to 44 um from c07 to the
context registers, 18 to 25 um from c00 and 7 to 13 um from c08.

Estimate and structure
======================

The estimate connects the spares of a change description in a copy of the
database, estimates every net from the placement and reports the slack of
the ten context registers at SS; nothing is saved. It was run before the
ECO stage was written, and the structure was chosen from it. This record
was written and committed with the stage, not before it.

The first structure took the plan's shape: a detect tree of the sixteen
label bits at the multiplexers, the S bit joined once, one point that
forms the kept signal, and ten context gates beside the registers. It
estimated -86.2 ps: AO22 gates used as ORs on long hops (71 ps), one
NAND2x1 driving all context gates 50 um away (100 ps, 210 ps slew), and a
label multiplexer loaded with two gate pins (107 ps). The later structures
kept every long hop on an OR2x2, AND2x2 or BUFx2, tapped long label nets
with one gate pin each, folded the S bit into the tree of one group of
eight bits, and formed the kept signal once for each group of context
gates. The estimate is pessimistic against the extracted layout (release
2.0's own context paths by 35 to 38 ps), so structures were then routed
by the stage and compared on extracted timing:

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14

   * - Structure
     - Estimate (ps)
     - Flow, extracted (ps)
     - Sign-off (ps)
   * - One detect tree, one merge, gates at c08 and c00 (first)
     - -86.2
     - not routed
     -
   * - One merge at c07 feeding every context gate, AO22 copy for c07's
       own gates
     - +37.5
     - +61.7
     -
   * - One merge at c07, buffers to the groups at c08 and c00
     - +31.6
     - +67.0
     -
   * - Merges at c07 and c00, c08 fed from c00
     - not run
     - +83.4
     - +98.0
   * - As before, c00's own gates from an AO22 copy, registers matched to
       the gate slots by required time (chosen)
     - not run
     - +86.0
     - +105.9
   * - Detect of the request and recirculated labels ahead of the
       multiplexers, selected by their select nets
     - +41.9
     - not routed (the splice found a request buffer's net without wiring)
     -

The chosen structure (``eco/reserved_labels/spares.txt``) uses 37 spares
in five clusters. Two trees of eight label bits each sit at c05 and c03
(two NOR2 on single pins of long label nets, OAI22 as a NOR2 on short ones,
inverters and an AND2 for single bits, two NAND2 and an OR2x2 that drives
the hop); c03's tree takes the S bit through its AND2x2. The kept signal,
0 for a reserved label at the bottom, is formed by c07's OR2x2 for three
context gates at c07, by c00's AO22 for the three at c00, and by c00's
OR2x2 for the three at c08. Each of these context gates is an AND2x2 or a
NAND2 and an inverter; the tenth, c07's AO22, takes the two trees' outputs
directly. The context registers with the earliest required times
(bits 3, 9 and 4) take c08's gates. The label registers keep their D nets;
the gates read the multiplexer outputs, ahead of the hold buffers, so that
the RTL's rule at the E1 register and the gates give the same next state.
The sign-off's slack on these paths was 15 to 20 ps better than the flow's.

ECO stage
=========

``make eco-engine-final`` runs the stage in ``build/eco/ilm_engine``:

- ``flow/eco_reserved.tcl`` connects the spares in a copy of release 2.0's
  final database (69 nets changed, the cell count checked) and writes the
  patched DEF.
- ``scripts/eco_wires.py cut`` removes the wiring that reached a moved pin
  and the stubs it leaves: 28 to 35 elements of four cluster tie nets, 10
  of c08's, and the whole of the ten old context D nets, whose wiring only
  reached the register; 0 faults.
- ``scripts/eco_wires.py scratch`` writes a DEF that holds every other net
  (10,965) as special wiring and asks for 64 routes: 37 new nets and 27
  branches, each ending on a pin placed on its net's old wire or on an old
  pin whose access is free.
- ``flow/eco_route.tcl`` routes them on M2 to M4 (4 s). The router's
  closing check of the scratch design counts markers where held special
  wiring meets pins; the check of the spliced design below is the one that
  counts.
- ``scripts/eco_wires.py splice`` adds the new wiring to the cut DEF,
  leaves out new wires that lie on their net's old wire, and verifies that
  every other net's wiring is unchanged, that nothing new lies above M4
  and that every pin of the routed nets is joined: 139.2 um on M2,
  180.2 um on M3, 645.2 um on M4, 123 V1, 198 V2 and 246 V3 vias.
- ``flow/eco_check.tcl`` reads the spliced DEF back: 0 wiring faults,
  0 router violations.
- ``flow/eco_load.tcl`` makes the database, with the supply pins made
  last as in release 2.0's database, so that the abstract keeps their
  order, and the flow's final stage writes DEF, netlist and parasitics.

The whole stage takes about 90 s on 8 threads. The abstract equals release
2.0's byte for byte; the timing views were written again and committed
under ``views/ilm_engine_reserved`` and ``views/ilm_top_reserved``.
``scripts/eco_changes.py`` and ``scripts/mask_changes.py`` write the change
list (``doc/eco_changes.csv``: 37 spares in clusters c00, c03, c05, c07 and
c08; 37 new and 32 changed nets) and the table of changed masks
(``doc/eco_masks.csv``): M2, V1, V2, M3, V3 and M4 changed; M1's merged
geometry is unchanged, and nothing changed from V4 up.

M1 is not among the frozen check's held layers: that check counts each new
V1 via as a change of M1 (66 changes when it was tried with M1 held),
while the merged M1 shapes of the two GDS files are equal.

Record runs
===========

``signoff run signoff/ilm_engine_reserved.toml --record -j 8`` on the
ECO'd engine of d061f4f (the layout of 1f968c3) took 13 minutes and ended::

    PASS  frozen       11 of 11 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 156 s
    PASS  slack        36 of 36 items passed, 96 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS ilm_engine_reserved: 30 passed; not applicable: antenna, levels, faults, record

Its slack item gives ``setup/func/SS 0.10585 ns, req_labels[13] to
u_issue.issue_context[4]$_DFF_P_/D`` and ``hold/func/FF 0.009394 ns,
req_labels[3] to u_issue.issue_labels[3]$_DFF_P_/D``, the latter a path
that release 2.0 had too. Its frozen item reports cells_added,
cells_removed, cells_resized and cells_moved at 0 and 68 nets rerouted.

That run read a copy of the patched sources made before the bench patch
was added to the repository, since no make target had remade the copy, so
its bench and coverage items ran the bench without the directed test
(1,032 results in the multilevel run). ``make signoff`` now remakes the
copy first. ``signoff run signoff/ilm_engine_reserved.toml --only
bench,coverage,mutants`` on the remade copy passed: 1,091 results in the
multilevel run, lines 100% (184 of 184) and branches 100% (51 of 51) of
the engine, 29 of 30 mutants caught (the survivor is the inverted
``issue_write`` in the logic of ``tbl_done``, release 2.0's survivor 27).
The recorded figures are those of the workload, the layout and the timing,
which the directed test does not change.

``signoff run signoff/ilm_top_reserved.toml --record -j 8`` on release
2.0's top around the ECO'd engine took 58 minutes and ended::

    PASS  slack        36 of 36 items passed, 697 s
    PASS  power        4 of 4 items passed, 1051 s
    PASS  drc          3 of 3 items passed, 3444 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS ilm_top_reserved: 30 passed; not applicable: frozen, antenna, faults, record

Its coverage item was built 10 s before the copy of the sources was remade
and gave 99.1% of the branches, the two branches of the new rule in the
issue stage not reached; the run's bench was built after it, with the
directed test (1,091 results). CI on a clean checkout of d061f4f gave
lines and branches at 100% for both ECO configurations.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Engine setup at SS and hold at FF (sign-off)
     - +192.0 and +9.4 ps
     - +105.9 and +9.4 ps
   * - Top setup at SS and hold at FF (sign-off)
     - +65.4 and +7.7 ps
     - +65.4 and +7.7 ps
   * - Top power at the sustained workload, TT
     - 176.2 mW
     - 176.3 mW
   * - Engine power, TT
     - 32.1 mW
     - 32.1 mW
   * - Flat setup (SS, func) and hold (FF)
     - +53.4 and +7.3 ps
     - +53.2 and +7.5 ps
   * - Clock insertion and skew across the hierarchy, SS
     - 545.7 and 65.4 ps
     - 545.7 and 65.4 ps
   * - Static IR at 1.25 times peak, VDD and VSS
     - 1.48% and 1.14%
     - 1.48% and 1.14%
   * - Engine cells, placed (spares included)
     - 10,081
     - 10,081, 37 spares used
   * - Engine wire length (sign-off)
     - 192,163 um
     - 193,116 um
   * - Masks changed
     - none
     - M2, V1, V2, M3, V3, M4

Project checks on release 2.1 (``make eco-hierarchy``, ``make
eco-tables-check``, ``make eco-spare-checks``, ``make eco-spare-selftest``,
``make eco-cell-counts``, ``make eco-xcheck``, ``make eco-xcheck-netlists``,
``make eco-scan``, ``make eco-equiv``, ``make eco-ir-maps``, ``make
handoff``) all passed: the tables equal the layout, the reach check finds
every logic cell within 28.2 um of a cluster as placed and the spare
checks fail on an unlisted spare, the four-state reset check passes on the
patched sources and both final netlists, the shift simulation passes
through every chain of the ECO'd netlists, the ECO'd engine's final
netlist is equivalent to the patched RTL, and the hand-off holds 33 files
whose constraints time every port group as the project's within 0.00 ps.
``make rate-seeds`` on the patched RTL gave 17 of 32 seeds at 1000.0 and
15 at 999.8, the same seeds as release 2.0.

Not run or not met
==================

- The release run of all four configurations under the release bars has
  not been made (below).
- The estimate was committed with the stage, not before it.
- The detect ahead of the label multiplexers was estimated but not routed
  to the end; the splice found one request buffer's net without wiring,
  and the cause was not looked for.
- M1 is not held by the frozen check (above).
- The engine's wire length rose by 953 um, the new wiring (965 um) less
  the wiring that the cut removed.

Release run
===========

``make signoff SIGNOFF_FLAGS=--release "CONFIGURATIONS=ilm_engine_reserved
ilm_top_reserved" THREADS=8`` ran from a clean checkout of cfac4c0 beside
the lock, with an empty build folder under ``/var/cache`` and an empty
``HOME``. The configurations of release 2.0 were left out to fit the
session; they passed under the release bars at 408a5f2 on the same
layouts. A first run of all four configurations was stopped after 16
minutes for the same reason. The run rebuilt release 2.0's and release
2.1's layouts with the recorded checksums (DEF, GDS, netlist, SPEF and
views of both levels and of the ECO). Its verdict lines were::

    SIGNOFF FAIL ilm_engine_reserved (not signed off): 27 passed; failed: gatesim, size, equiv, record; not applicable: antenna, levels, faults
    SIGNOFF FAIL ilm_top_reserved (not signed off): 30 passed; failed: levels; not applicable: frozen, antenna, faults

The engine's configuration names the patched engine's synthesis as
``files.synth``, which ``make signoff`` did not build
(``error run: files.synth: there is no file build/eco/ilm_engine/1_synth.v``),
and the record item then missed ``synth_cells``. The top's configuration
failed only ``levels``, which reads the engine's verdict
(``fail ilm_engine: build/signoff/ilm_engine_reserved/report.json says
FAIL``). ``make signoff`` builds the file since 0cddd2a.

The file was then built in the same checkout (``make
build/eco/ilm_engine/1_synth.v``, equal to the working build's) and the
engine's configuration run again with ``--release``; a first start of that
run emptied ``build/signoff/ilm_engine_reserved`` and was stopped, so the
run that counts wrote to ``build/signoff-release/ilm_engine_reserved``.
The stop also ended the ``make signoff`` recipe before its verdict summary,
and ``make eco-ir-maps`` in it failed on the emptied folder. Release 2.0's
``make ir-maps`` and ``make buffer-classes`` had no sign-off run of release
2.0 to read. Every other project check of the run passed, among them flat
timing, the spare checks and tables, the equivalence of the ECO'd netlist,
the four-state and shift simulations, and the hand-off (33 files, manifest
in ``doc/handoff_manifest.csv``).

The engine's run again under the release bars ended::

    PASS  size         2 of 2 items passed, 58 s
    PASS  frozen       11 of 11 items passed, 81 s
    PASS  equiv        6 of 6 items passed, 88 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ilm_engine_reserved: 31 passed; not applicable: antenna, levels, faults

So the ECO engine's configuration passes under the release bars on the
layout of the release run; the top's configuration has not been run again
under them since, and the single release run of all four configurations
from one commit remains.
