=========================
Release 1.1 recovery
=========================

Release 1.0 placed 66,381 cells in the top against 41,222 synthesized, and
10,357 in each engine against 7,494. Release 1.1 removes the cells that
answer no limit of the specification and no path that needs them, and
fixes the rest at their cause. The RTL, the outlines, the constraints and
the power grid scripts are those of release 1.0. The "before" figures come
from the layout of release 1.0 and its sign-off (``make signoff
SIGNOFF_FLAGS=--record`` at 164b111, whose layout a clean checkout of
51ae81b rebuilt with the same checksums), and the "after" figures from
``make signoff SIGNOFF_FLAGS=--record`` at 8834b9f, 8 threads, unless
another run is named. ``make buffer-classes`` gives the added cells by the
reason in their names and the class of the net they serve, with each
instance's power at the sustained workload from the sign-off power check.

Repair against switching neighbours
===================================

The first repair at the top's global route printed::

    Found 1695 long wires.
    Found 10870 net(s) into or over blocks that need sharper edges.
    Resized 8346 instances.
    Inserted 13538 buffers in 11777 nets.
    1166 nets meet their limits too narrowly for what routing may add.

The router's repair does more than keep slew, capacitance and fanout
limits. Near hardened blocks it also cures nets that switching neighbours
could slow or speed (nets into the engines and SRAMs, nets over them,
resets and long nets), by sharpening their edges with buffers. The
sign-off command times no crosstalk, and no limit of the specification
asks for these cures. In release 1.0 they account for the 13,730 cells
named ``load_slew`` in the top (1,246 um2, 32.8 uW of leakage and 4.57 mW
at the sustained workload) and most of the 611 named ``max_length``. By
the net they serve, 1,922 of the top's added cells touched an engine pin,
28 had wires over an engine, 2,799 served ports, 2,890 SRAM pins and
4,847 nets over an SRAM, so the cures were spread over the whole east
column and band, not only over the engines.

Every repairing stage now keeps the repair to the sign-off limits (the tool
layer's repair scope). In a first trial from the tree of release 1.0, the
same call inserted 101 buffers in 97 nets, routing ended with no router
violation, and the routed design met setup (+37.7 ps), hold (+6.2 ps) and
every limit without a round of repair on the extracted wires, where
release 1.0 had needed two rounds. In the final layout the call inserted 8
buffers in 7 nets, and the router's own allowance for routing (``meet
their limits too narrowly``) applied to 11 nets against 1,166. Spacing or
shielding of the long nets over the engines was not added, because no
check asks for it.

The repair after the tree and at global route ends with a second call
that keeps 15% of each slew limit and 10% of each capacitance limit in
hand for the routed wires. In the final layout those calls added no buffer
in the top and one in the engine, the repair on the extracted wires found
no pin at or over a limit at either level, and the sign-off electrical
items pass at both levels, so the margins now cost almost nothing. They were not set anew from a correlation of the
flow's extraction with sign-off's, which was not run.

Setup of the engine
===================

Without the cures the engine's worst paths, from ``rst_n`` and the inputs
at 40% of the period, came out of routing with 105.9 ps of setup slack
against 126.0 ps in release 1.0, because the cures had sharpened the reset
tree as a side effect and the repair stopped at its 5 ps margin on a tree
of ``INVx1`` cells. The engine's repair now aims at 125 ps (the top's stays
at 5 ps), and the engine routed with 199.1 ps.

Scan chains and hold
====================

The chains were stitched by place after the first global placement, long
before the tree, so consecutive flops hung under different leaves, and a
shift path from one flop's ``QN`` to the next ``SI`` has almost no delay.
After the tree, each chain is now ordered by the net at its flops' clock
pins: the same flops, the same scan ports, the same first and last flop of
each run between engines, and each synchronizer's two stages kept together
in their order. Groups are ordered by place, and every chain is walked
again from its port after the reorder.

.. list-table:: Scan order after the tree (7_cts log of the final layout)
   :header-rows: 1

   * - Level
     - Flops
     - Leaf changes before and after
     - Scan wire, centre to centre
   * - Engine
     - 2,815
     - 2,011 to 248
     - 5.0 to 11.9 mm
   * - Top
     - 14,690
     - 9,395 to 1,297
     - 27.0 to 42.8 mm

Where a chain moves to the next leaf, the skew between the leaves can still
ask for a delay cell, which is the one delay cell by design at that step.

The next-hop SRAMs were clocked from their nearest leaf's input net or the
net above it, which put them from 25 ps ahead of the registers' mean to
24 ps after it, so their 50 ps hold took a buffer on nearly every write
data pin. The clock buffer of each SRAM is now fed from the leaf's input
net or one of the three nets above it, whichever comes nearest to 20 ps
ahead of the leaf's input. In the final layout the SRAMs are clocked 36 to
57 ps ahead of the top's register mean of 517.3 ps at SS (7_cts log).

.. list-table:: Hold buffers by class (``make hold-classes``)
   :header-rows: 1

   * - Level and class
     - Release 1.0
     - Release 1.1
   * - Top, scan shift
     - 2,298
     - 478
   * - Top, SRAM inputs
     - 285
     - 57
   * - Top, others
     - 981
     - 1,032
   * - Top, all
     - 3,564
     - 1,567
   * - Engine, scan shift
     - 549
     - 63
   * - Engine, others
     - 362
     - 233
   * - Engine, all
     - 911
     - 296

The remaining classes answer limits or paths. By the net each buffer
serves (``make buffer-classes``), 671 of the top's 1,567 sit on port nets,
where the specification's budgets put the minimum input delay at the mean
clock arrival, so an input flop clocked before the mean needs delay
before it. 57 serve engine pins, where the engine views' hold meets the
top's skew, and 87 the SRAMs' 50 ps hold on the write data that the tree
could not cover. 750 serve register-to-register paths that meet hold by
less than the 3 ps margin across the tree's skew of up to 47 ps at FF.
By the pins their chains end on (``make hold-classes``), 478 end on scan
inputs, against 1,297 places where a chain moves to another leaf, and in
the engine 63 against 248.

Before and after
================

Figures from each release's ``make signoff SIGNOFF_FLAGS=--record``
(164b111 and 8834b9f). Power is the sign-off command's at the sustained
workload, TT, for the level with its blocks, and the added cells' power is
the sum of that run's instance power over them.

.. list-table:: Levels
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
   * - Leakage of the added cells (uW)
     - 1.7
     - 2.9
     - 82.4
     - 16.7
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
   * - Leakage of the level (mW)
     - 1.036
     - 1.038
     - 1.174
     - 1.089
   * - Power of the level (mW)
     - 31.76
     - 31.77
     - 175.85
     - 173.49
   * - Setup at SS (ps)
     - +133.6
     - +204.5
     - +29.2
     - +53.7
   * - Hold at FF (ps)
     - +9.6
     - +11.5
     - +6.0
     - +6.9
   * - Global route, edges over the adjusted capacity after repair
     - not recorded
     - not recorded
     - 1,167 (1,371 tracks)
     - 527 (599 tracks)

No gcell edge overflowed its real capacity in either run (every edge over
the adjusted capacity still had free tracks), and both routed with no
violation.

.. list-table:: Cells added to the top by the reason in their names
   :header-rows: 1

   * - Reason
     - 1.0 cells
     - 1.0 area (um2)
     - 1.0 power (mW)
     - 1.1 cells
     - 1.1 area (um2)
     - 1.1 power (mW)
   * - Edge and slew repair (``load_slew``)
     - 13,730
     - 1,245.8
     - 4.57
     - 560
     - 57.3
     - 0.31
   * - Setup repair (``rebuffer``)
     - 5,451
     - 477.1
     - 2.09
     - 7,173
     - 574.8
     - 3.84
   * - Hold
     - 3,564
     - 281.7
     - 0.42
     - 1,567
     - 132.2
     - 0.37
   * - Wire length (``max_length``)
     - 611
     - 62.0
     - 0.25
     - 0
     - 0
     - 0
   * - Rebuilt logic (``remap``)
     - 427
     - 46.1
     - 0.05
     - 467
     - 52.3
     - 0.06
   * - Port buffers
     - 844
     - 63.6
     - 0.57
     - 841
     - 64.0
     - 0.63
   * - Clock tree
     - 891
     - 184.4
     - 4.97
     - 713
     - 145.3
     - 4.71
   * - Others
     - 13
     - 3.5
     - 0.01
     - 0
     - 0
     - 0

Setup repair now adds 1,722 more buffers than in release 1.0, because the
cures had sharpened many of the edges that it now sharpens itself, on the
paths that need it. The top's added cells by the net they serve, 1.0 then
1.1: clock 891 and 713, scan enable 1,743 and 896, engine pins 1,922 and
933, wires over an engine 28 and 15, ports 2,799 and 2,068, SRAM pins
2,890 and 265, wires over an SRAM 4,847 and 1,683, others 10,331 and
4,714 (the first class that a net matches counts).

What was tried and not adopted
==============================

- A lead of 40 ps for the SRAM clocks, from the placement of a trial build,
  also left no hold buffer at the SRAMs after the tree, but 5 ps less setup
  slack there than a lead of 20 ps (8.3 against 13.0 ps after the tree's
  repair). A lead of 0 with the same search left 194 hold buffers at the
  SRAMs.
- The first trial kept the engine's repair margin at 5 ps, which left the
  engine 20 ps below the setup slack of release 1.0 (above).

What was not checked
====================

The power of each class comes from the sign-off power check's instance
table at the sustained workload, which simulates without cell delays, so
glitch power is left out. The scan wire lengths are centre-to-centre
distances, not routed lengths.
