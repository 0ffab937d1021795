===============================
Scan chains across the levels
===============================

The first stitching balanced the chains within each level only. The top's
own core_clk chains (8 to 11) held 3,633 flops each, while chains 0 to 7 ran
from their ports straight through an engine chain of 1,408 or 1,407 flops.
The shift time is set by the longest chain, so the top's chains took 10,926
shift cycles in the shift simulation where a balanced block needs about
6,500.

Fix
===

The stitching stage of the top now reads the engine's chain table and gives
each chain through an engine a segment of the top's core_clk flops, so that
every core_clk chain of the block holds the same number of flops. The
segment's flops are the free ones nearest the engine's scan pins, the four
engines choosing in turn, ordered along the same Hilbert curve. A segment
follows the engine's scan output, and the port at its free end is placed on
the north or south edge nearest that end. The top's chain table lists the
top flops of every chain, the shift simulation adds the engine's part, and
the floorplan check counts an engine's chain into the balance.

.. list-table::
   :header-rows: 1

   * - Chains
     - Before
     - After
   * - 0 to 7, through the engines
     - 1,408 and 1,407
     - 2,149 (engine chain and a segment of 741 or 742 top flops)
   * - 8 to 11, top only
     - 3,633
     - 2,150
   * - 12, reg_clk
     - 158
     - 158
   * - Shift cycles in the shift simulation
     - 10,926
     - 6,476
   * - Scan wire estimate of the stitching stage
     - about 25,200 um with the engine port wires
     - 29,158 um

Few of the top's flops lie near the scan pins of engines 0 and 1, so their
segments reach along the band to its east end, which is most of the 16%
longer scan wire.

The first version placed a segment before the engine's scan input where
that gave the shorter wire, which it did for two chains. The sign-off run on
that layout then failed equivalence at the macros' inputs (``fail macros: 1
of 1352 macro inputs differ from the synthesised netlist:
u_engine1/scan_in[0]``), because that engine input no longer came from the
top's scan port as in the RTL. Every segment now follows its engine.

One port of a chain that ended at the southeast corner was first placed at
the corner, and the router reached it with an M4 wire that ran 11 nm past the
east edge (one Outside Die marker on ``scan_in[10]``). Scan ports now keep
5 um from the corners, and the top routes with no marker.

The shift simulation passed on all 13 chains of the top and both of the
engine on the placed netlists of the first version. ``make signoff`` runs it
on both levels' final netlists, and the shift-mode timing of the new wires
is part of the top's sign-off (run record Top sign-off). The floorplan check
passed on both final layouts with the core_clk lengths [2149 x 8, 2150 x 4]
and the reg_clk chain of 158.
