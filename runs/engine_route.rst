=============================
Engine clock tree and routing
=============================

The engine was taken from detailed placement through the clock tree, global
and detailed routing, filler cells and the final database to GDS, and the
whole sign-off command was run on it. The RTL was the one with a stash of 24
entries (7,484 synthesized cells, 2,814 registers).

Memory clock pins
=================

The SRAM clock pins lie at the far corner of each macro, on the engine's
outer edge, about 100 um from the logic strip and its flops. Hanging a pin
straight on the input net of the nearest leaf buffer put a 100 um wire and
25 fF on that net, and the memories were clocked 240 to 306 ps after the
source against 157 to 171 ps at the flops. Hold repair stopped at its buffer
limit (2,162 buffers) with hold still missed by 34 ps.

Each pin now gets a buffer of its own beside it, fed from the leaf's input
net or the net above it, whichever comes nearer the leaf's input arrival. A
first version also allowed the nets up to the root. It picked the net below
the root buffer for five memories, whose long wires slowed that net's edges
to 350 ps, and at global route the registers spread over 110 ps. Nets above
the leaf's parent are no longer used.

The memories still arrive later than planned. The aim is the leaf buffers'
input arrival, one buffer delay ahead of the flops, and the pins come 45 to
85 ps after it at the slow corner, 10 to 40 ps after the flops' mean.

.. list-table:: Memory clock at the slow corner, placed estimate
   :header-rows: 1

   * - Feed
     - Memory latency (ps)
     - Flops (ps)
     - Hold buffers after the tree
   * - Leaf input net
     - 240 to 306
     - 157 to 171
     - 2,162 (limit), hold -34 ps
   * - Own buffer, nets up to the root
     - 150 to 208
     - 157 to 171
     - 283, but 350 ps edges on the root net
   * - Own buffer, leaf input or the net above
     - 185 to 223
     - 168 to 180
     - 1,706

Sign-off findings
=================

The first whole run on the routed engine failed electrical on two counts.

.. code-block:: text

   fail slew/func/SS: 4 pins over; worst hold2789/Y 0.3668 ns (at most 0.32)
   fail port_buffers: 101 ports meet logic with no buffer or pad between

The flow now buffers every port before the first legalization. A second run
then failed slew at 34 scan enable pins, because repair leaves nets under
case analysis alone. Repair now also takes those nets, and keeps a slew
margin of 15% after hold repair. Sign-off read hold 6.5 ps worse than the
router's extraction (1.3 ps against 7.9 ps), so the hold margin of the
repairs was raised from 10 to 20 ps.

.. list-table:: Engine at sign-off
   :header-rows: 1

   * - Figure
     - First full run
     - After the fixes
   * - Setup slack, SS (ps)
     - +67
     - +124
   * - Hold slack (ps)
     - +1.3
     - +15.6
   * - Clock latency, SS (ps)
     - 164
     - 165
   * - Clock skew (ps)
     - 34
     - 31
   * - Port skew (ps)
     - 24
     - 21
   * - Placed cells
     - 10,035
     - 11,478
   * - Cell area (um2)
     - 1,795
     - 1,917
   * - Electrical
     - 38 pins over the slew limit, 101 ports unbuffered
     - passed
   * - Static IR drop
     - 0.45% (limit 0.6%)
     - 0.46%
   * - DRC, routing, LVS
     - passed, 0 markers
     - passed, 0 markers

The higher hold margin cost about 1,400 more placed cells, most of them hold
buffers at the SRAM inputs, which the late memory clock makes harder. The
run wrote the engine's rows of the sign-off record.

Not done
========

The testbench's reset and stash runs fail on the RTL as well, and the
gate-level runs from all ones fail in their third cycle on the synthesized
netlist as on the final one. Neither is a fault of the layout, and both are
listed with the testbench. The engine's views were not yet read by
the top. Metal fill was not added, because the kit states no fill rules.
