===========
Release 2.0
===========

Release 2.0 is the derivative of release 1.2.1 laid out again from its own
RTL (ILM lookup block plan, Spare cells and decap). The way-hash ECO's
patches were applied to the RTL, the bench and the four-state benches
unchanged (79ce13b), and both levels were built again from synthesis to GDS
and views with spare clusters and decap (91d674d). Function, outlines,
floorplan, power grid, bump plan, pin plan, clocks, modes and constraints
are those of release 1.2.1.

The fold applied the three patches with ``git apply`` and nothing else in
``rtl/`` or ``tb/`` changed; the patched bench equals the locked one and
``signoff lock`` passed beside the lock. The ECO configurations held no
``[[fault]]`` table, so none moved to the level configurations; their
goals did, with the new hold and power goals. CI on a clean checkout of
bfab473, the fold, passed 20 targets in 959 s.

Spare clusters
==============

The first placement of the clusters, after global placement, moved each
point of a regular checkerboard lattice of 26 um to the nearest free row
and added clusters for the cells still out of reach. It took 31 clusters
in the engine (5% of its cells), since most lattice points fell on the
SRAMs and the engine's logic lies in the strip under them and in their
channels. A greedy cover over a grid of free places took 23. In the top,
64 cells that global placement left over the engines could not be reached
from any free row; cells over a block are now left to legalization.

The reach check on the first final DEFs then failed on both levels::

    FAIL 34 of 9957 logic cells lie beyond 30.0 um of every spare cluster, the farthest 45.50 um
    FAIL 105 of 52786 logic cells lie beyond 30.0 um of every spare cluster, the farthest 72.07 um

The cells out of reach were the port buffers that the detailed-placement
stage puts at the die edge, and repair and hold buffers that later stages
put into rows where global placement had left no cell. The cover now runs
after the port buffers and the first electrical repair, before the first
legalization, and covers a grid over all rows as well as the cells, at
28 um. The engine takes 24 clusters (384 cells, 3.9% of its logic cells)
and the top 85 (1,360 cells, 2.6%), against the plan's estimates of about
14 and 50 to 60; the grid over the rows, which the cells of later stages
need, costs the difference. On the final DEFs of 91d674d's layout::

    ilm_engine: 24 spare clusters, 384 spare cells, 9697 logic cells
    PASS every logic cell lies within 30.0 um of a spare cluster (worst 28.19 um)
    ilm_top: 85 spare clusters, 1360 spare cells, 52178 logic cells
    5 logic cells lie in placement blockages, which hold no cluster, up to 32.41 um from one (not judged)
    PASS every logic cell lies within 30.0 um of a spare cluster (worst 27.52 um)

The five cells in the top's channel between the engine columns are
repeaters that legalization put there. The plan keeps clusters out of the
channel, so they are reported and not judged, and listed as a weakness.

Decap
=====

The row filler refused the decap cells alone: with only LVT decap it
stopped with ``DPL-0050`` (no filler for the RVT rows), and with decap of
every flavour with ``DPL-0002`` (a gap of 5 sites that no decap width
fills). The plain filler cells now join the call and are removed again at
once, so that every gap that a decap cell fits takes the largest one, and
the fill stage fills the rest. The last detailed-route pass, after the
decap, left no marker on either level (``router violations left after the
repair and decap: 0``), so the decap stays after the routed repair, as the
plan asks. Decap area: 8,588 um2 in the engine (32,102 cells) and 34,255
um2 in the top outside the engines (130,874 cells).

Top setup
=========

With spares and decap, the top's routed repair stopped at +40.2 ps in the
flow, on the allocator's path into the row registers
(``u_nexthop.u_alloc.miss_done_q[2]`` to ``u_nexthop.row_q[6][7]``), which
release 1.2.1's flow left at +49.6 ps. Sign-off read the top about 4 ps
above the flow in release 1.2, which leaves too little to the goal of
+43.7 ps. The repair on routed wires now aims at +50 ps for the top (the
engine keeps no aim), and the flow left +50.9 ps setup and +7.5 ps hold.

Clock insertion
===============

Flat insertion at SS rose from 516.5 to 545.7 ps, and the mean late
arrival of the top's registers from 487.5 to 511.8 ps, the engines
following it. The top's tree was built again in a scratch folder from
91d674d's placed top with its 170 spare flops removed (not committed):
the top's registers came out at a mean of 521.6 ps at the tree stage,
against 554.5 ps with the spare flops and 517.3 ps in release 1.2.1. The
spare flops are sinks of the ungated tree in rows where no register
stands, and the tree builder balances every sink, so they cost about 30 ps
of insertion. That is within the limit of 595 ps, and the plan's review
chose an ungated leaf for every spare flop (design review table, row 45).

Global routing
==============

The top's global route left 1,296 tracks over the adjusted capacity on
1,129 gcell edges, against 599 on 527 in release 1.2.1, all within free
tracks. No spare net is on an overflowing edge. The repair at global route
started from -29.1 ps (release 1.2.1: +12.5 ps) and added more cells there.
The detailed router left no violation. An earlier version of this record
gave 1,022 and 502 edges, which are the entry counts of the congestion
reports, and a split by region that did not add up to the total.

The cause of the worse start and of the doubled overflow was not found in
the reports. They were compared after the release, without a new run: the
top's synthesized netlist is the same file in both releases, and its stage
scripts and repair margins up to global route differ only by the spare
placement and by the tree stage's latency report. The tree stage ended
better than in release 1.2.1 (``worst slack max 19.99`` against 7.81 in
``7_cts.log``), and the loss appears at the first global route, with two
failing endpoints, the worst ``u_nexthop.op_rdata_q[19]`` at -29.0 ps,
for which the log prints no path. Nearly all the overflow lies between
x 455 and 500 um, over and beside next-hop banks 0 to 3, in both releases
(1,281 of 1,296 tracks, against 589 of 599), where the SRAMs block M1 to M4
and M6 takes most of the rise (672 tracks in the first pass, against 286).
The overflow doubled at every distance from the nearest spare cluster,
while the clock leaves that reach spare flops cross overflowing edges
(``clknet_leaf_188_core_clk`` on 21). The engine's timing views also
changed (its mean register latency rose from 175.4 to 188.9 ps), which
moved global placement before any spare existed. The reports cannot tell
the share of each.

Record runs
===========

``signoff run signoff/ilm_engine.toml --record -j 8`` and ``signoff run
signoff/ilm_top.toml --record -j 8`` on the layouts as built at 91d674d
(the engine's run beside the top's layout, the top's alone; the build's
DEF, GDS, netlist, SPEF, database and views had the same checksums before
and after each run). The engine took 14 minutes, the top 62, of which the
rule check 60 minutes from the start::

    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ilm_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

    PASS  drc          3 of 3 items passed, 3626 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ilm_top: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine, 1.2.1
     - Engine, 2.0
     - Top, 1.2.1
     - Top, 2.0
   * - Setup at SS, func (ps)
     - +201.8
     - +192.0
     - +53.7
     - +65.4
   * - Hold at FF, func (ps)
     - +12.4
     - +9.4
     - +6.9
     - +7.7
   * - Power at the sustained workload (mW)
     - 31.97
     - 32.11
     - 175.01
     - 176.21
   * - Clock power (mW)
     - 0.94
     - 1.03
     - 5.01
     - 5.25
   * - Placed cells, spares included
     - 9,785
     - 10,081
     - 52,019
     - 53,543
   * - Standard cell area (um2)
     - 1,802.8
     - 1,842.1
     - 9,144.6
     - 9,317.6
   * - Wire length (um)
     - 189,064
     - 192,163
     - 814,200
     - 830,061
   * - Static IR at peak (%)
     - 0.43
     - 0.42
     - 1.13
     - 1.19

The top's worst setup path is now a ``res3_ready`` input into the egress
(``g_pipe[3].u_egress.filled[3]``), on its port budget; the allocator's
path into the row registers, which the routed repair now aims past, no
longer binds. The engine's worst setup path is the ``rst_n`` input into a
stash entry's clock gate enable, which carries a hold buffer on its input;
it lost about 10 ps against release 1.2's layout, which was an ECO on the
engine of release 1.1, and keeps twice the goal of +100 ps.

Project checks
==============

On the same layouts, each the target that ``make signoff`` runs:

- ``make hierarchy``: flat setup +53.4 ps (func) and +4,207.2 ps (shift)
  at SS, hold +31.6 ps at SS and +7.3 ps at FF, insertion 545.7 ps and
  skew 65.4 ps at SS (345.8 and 45.7 ps at FF), SLVT 3.4%.
- ``make ir-maps``: 1.48% (VDD) and 1.14% (VSS) from bump to cell pin at
  1.25 times peak, against 3%.
- ``make cell-counts``: 90,971 placed logic cells in the block, -0.21%
  from release 1.2's 91,159, and 2,896 spare cells.
- ``make spare-reach``, ``make spare-tables-check``, ``make utilization``
  (24 and 85 clusters, 48 and 170 spare flops on ungated ``core_clk``
  leaves, chains of 1,408 and 1,407 flops in the engine and 13 balanced
  chains at the top), ``make scan`` (13 chains, longest 2,150 flops, 6,476
  shift cycles), ``make xcheck-netlists`` and ``make xcheck`` passed.
- ``make grid-plan-check`` failed on the top's committed table: one VDD M6
  strap segment of the band (0.288 um wide) now runs from 69.4 to 144.5
  um in x, where release 1.2's ran from 105.4 to 180.8 um, and the top has
  2,298 M6-M7 vias on VDD in place of 2,306. The ends of the band's straps
  follow the engine's routing along its edge, which moved when the engine
  was laid out again, and the scripts do not fix them, a listed weakness
  (ILM lookup block power grid, Generated tables). The table was generated
  again from this layout (b71ed10), and the IR check above is on this grid.
- ``make hold-classes``: 346 hold buffers in the engine and 1,648 at the
  top (release 1.1's top: 1,567). ``make buffer-classes``: 11,665 cells
  added at the top by layout, with the 1,360 spare cells counted apart.
- ``make handoff`` and ``make handoff-selftest``: every port group of the
  eight constraint files within 0.00 ps of the project's, 31 files in the
  manifest with both cluster tables.

Rate
====

``make rate-seeds`` on the RTL of 79ce13b (the RTL and bench of release
2.0; the run's working copy changed only layout scripts)::

    config         seeds at goal below  lowest     mean start mean
    ilm_top           32      17    15   999.8   999.91     998.00

The same 17 of 32 windows as release 1.2's hash gave at 0ab43bb.

Release run
===========

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of 408a5f2,
placed beside the locked limits so that the lock check compares them, with
an empty build folder under ``/var/cache`` and an empty ``HOME`` (8
threads, 84 minutes, exit 0). A first start from 503ae3f was stopped in the
top's layout, before any sign-off, when the hand-off was found to lack the
cluster tables and the four-state check did not yet run on the netlists;
408a5f2 added both. The run rebuilt both levels from the RTL, and the
DEF, GDS, netlist, SPEF, database and LEF and SS Liberty of each level
have the checksums of the layouts that the record runs judged. Both
configurations ran with the release bars, under which nothing may be
open, and the record check compared each run's figures with
``runs/signoff.csv``. The verdict lines as printed::

    Verdicts of make signoff:
    == ilm_engine with flags '--release'
    SIGNOFF PASS ilm_engine: 30 passed; not applicable: frozen, antenna, levels, faults
    == ilm_top with flags '--release'
    SIGNOFF PASS ilm_top: 31 passed; not applicable: frozen, antenna, faults
    make signoff: PASS

From the top's run::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
            note: the deck ran on 308 of the die's 1540 windows; --seed draws others
            note: 211113 markers lie in 14 rules that stock blocks break too, and are not judged

The rule check runs on a sample of windows, as in earlier releases, and the
markers of the rules that stock blocks break too came to about the same
count as in release 1.2.1 (210,584 in 15 rules), with decap in every free
site. From the project's checks of the same run::

    PASS setup_slack_ps 53.4 >=0
    PASS insertion_ps 545.7 <=595.0
    PASS skew_ps 65.4 <=100.0
    PASS composite drop within 3.00% of the supply at 1.25 times peak on every rail
    PASS block placed logic cells 90,971 are -0.21% from release 1.2's 91,159 (bound 3.0%)
    PASS every logic cell lies within 30.0 um of a spare cluster (worst 28.19 um)
    PASS every logic cell lies within 30.0 um of a spare cluster (worst 27.52 um)
    PASS doc/spare_clusters_top.csv matches the final layout
    PASS four-state reset check of ilm_top
    PASS scan shift: 13 chains, longest 2150 flops, 6476 shift cycles
    PASS 31 files in build/handoff/manifest.csv

Every figure of the record runs, the project's checks above and the
hand-off manifest (``doc/handoff_manifest.csv``, copied from this run)
came out as on the layouts of 91d674d. Nothing is listed in
``signoff/pending``.

``make signoff``'s own verdict was tried after the run with a stand-in
sign-off command on ``PATH`` that printed a given verdict and exit status
(not committed), and with the project's checks cut to ``view-corners``: a
PASS of both configurations gave ``make signoff: PASS`` and exit 0, a
FAIL of ``ilm_top`` and, with both passing, an unknown target among the
project's checks each gave ``make signoff: FAIL`` and exit 2.

Not run: no dynamic drop analysis (none on the machine); no analysis of the
decap's capacitance or leakage (no Liberty in the kit); the rule check
only on its sample of windows.
