==========================
Engine memory orientation
==========================

The bucket SRAMs have all their pins on one side edge, with the clock,
enables and address at the macro's north end and the read data at its
south end. In the first engine layout the SRAM row stood in R0 and MY along
the engine's outer edge, so every memory clock pin lay at the far corner of
its macro, about 100 um from the logic strip and its flops. The memories
were clocked after the flops instead of one buffer level before them, and
hold repair at the SRAM inputs added about 2,400 buffers.

The row is now flipped about x (the first SRAM of a way R180, the second
MX, in the engine's own view). The pin edges still face the way's compare
channel, and the clock, enable and address pins now face the logic strip.
Flipped, the pins sit half an M4 pitch off the tracks, so the row is placed
0.024 um off the 0.048 um grid. The floorplan check now expects S and FS.

Both layouts were built from the same netlist (7,494 synthesized cells,
stash of 24) to the final database. Arrivals are from the routed
parasitics at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - R0 and MY
     - MX and R180
   * - Memory clock arrival, slow (ps)
     - 184 to 196, mean 190
     - 157 to 166, mean 162
   * - Flop clock arrival, slow (ps)
     - 167 to 201, mean 179
     - 181 to 205, mean 190
   * - Memory against the flops' mean (ps)
     - 11 later
     - 28 earlier
   * - Hold buffers, tree and global route stages
     - 1,706 and 676 (2,382)
     - 1,552 and 178 (1,730)
   * - Setup slack, slow (ps)
     - +118
     - +128
   * - Hold slack, fast (ps)
     - +12.3
     - +13.1
   * - Placed cells, without taps and fill
     - 11,478
     - 11,146
   * - Cell area, without taps and fill (um2)
     - 1,917
     - 1,883
   * - Detailed route violations
     - 0
     - 0

The memories now sit about one buffer delay ahead of the flops, as the plan
asks, and a quarter fewer hold buffers are needed. Most of the remaining
hold buffers still sit at the SRAM inputs, whose view asks 50 ps of hold.

The final netlist was proved equal to the RTL with the scan outputs
removed. The engine's whole sign-off was not rerun on this layout yet.
