===========
Release 2.0
===========

Release 2.0 is the derivative of release 1.2.1 laid out again from its own
RTL (release 2.0 plan, "Release 2.0: the mask hash in the RTL, spare cells
and decap"). The way-hash ECO's patches were applied to the RTL, the bench
and the four-state benches unchanged (79ce13b), and both levels were built
again from synthesis to GDS and views with spare clusters and decap
(91d674d). Function, outlines, floorplan, power grid, bump plan, pin plan,
clocks, modes and constraints are those of release 1.2.1.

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
1,022 gcell edges, against 599 on 502 in release 1.2.1, all within free
tracks, in the band (555) and the east column (615). No spare net is on an
overflowing edge. The repair at global route started from -29.1 ps
(release 1.2.1: +12.5 ps) and added more cells there. The detailed router
left no violation.
