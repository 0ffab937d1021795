===================================
Slots per pipeline and egress depth
===================================

The number of slots per pipeline and the depth of each pipeline's egress
buffer were set with a cycle model of the next-hop stage
(``model/nexthop_cycles.py``) before the area of the top is fixed. The model
follows one slot from hand-off to the engine until it is free again at the
west ingress, with the allocator, the shared reads and the egress credits in
between. Every figure below comes from that model and none from the RTL.

Model
=====

Each pipeline offers a descriptor in every cycle. A descriptor is handed to
its engine only when a slot is free. The engine result joins the pipeline's
order of pending slots for its bank, and each cycle a four-by-eight wavefront
matches pipelines with banks. A matched bank reads the oldest pending slot of
its pipeline in that bank, and the same read completes every unmatched
pipeline whose oldest pending slot in that bank has the same index. A
pipeline completes at most one result a cycle. A read is started or shared
for a pipeline only while its egress entries plus its reads in flight are
fewer than the egress depth. The slot is freed when its result is written into
the egress buffer, which holds the whole 112-bit result, and the free slot
reaches the west ingress after the return delay.

.. list-table:: Slot loop without waiting
   :header-rows: 1

   * - Step
     - Cycles
   * - hand-off from the ingress skid
     - 1
   * - engine E0 to E4
     - 5
   * - allocation, bank address, SRAM read, egress write
     - 4
   * - slot return from the east column to the west ingress
     - 1 or 2
   * - total
     - 11 or 12

An egress entry is counted from the grant until the cycle after its result
leaves, which is 5 cycles with results taken at once.

Two allocators were run. The plain wavefront requests every bank in which the
pipeline has a pending slot. The deep-first allocator runs a first wavefront
over the banks in which the pipeline has two or more pending slots, then a
second one over the rest, so the matching stays maximal. Both rotate the
diagonal start every cycle and the pipeline order every eight cycles.

The figures are the lowest pipeline's results per 1000 cycles, the missed
completions (cycles in which a pipeline had a pending slot and egress room but
completed nothing), the ingress stalls (cycles with ``descN_ready`` low,
summed over pipelines and seeds) and the worst latency, from the cycle in
which a descriptor is accepted to the cycle in which its result is first
offered. A pipeline runs at the full rate when it has no ingress stall. Each
figure covers three seeds of 200,000 cycles after 2,000 cycles of warm-up,
with next-hop indices drawn uniformly from all 2,048 and results taken at
once.

Results
=======

.. list-table:: Uniform indices, slot return 2 cycles
   :header-rows: 1

   * - Slots
     - Egress
     - Wavefront per kcycle
     - Wavefront stalls
     - Deep-first per kcycle
     - Deep-first stalls
     - Deep-first worst latency
   * - 16
     - 4
     - 799.5
     - 481,045
     - 800.0
     - 480,002
     - 107
   * - 16
     - 6
     - 992.0
     - 18,689
     - 999.6
     - 737
     - 63
   * - 16
     - 8
     - 992.0
     - 18,689
     - 999.6
     - 737
     - 63
   * - 20
     - 4
     - 799.9
     - 480,147
     - 800.0
     - 480,000
     - 132
   * - 20
     - 6
     - 998.8
     - 2,406
     - 1000.0
     - 0
     - 97
   * - 20
     - 8
     - 998.8
     - 2,406
     - 1000.0
     - 0
     - 97
   * - 24
     - 4
     - 800.0
     - 480,040
     - 800.0
     - 480,000
     - 139
   * - 24
     - 6
     - 999.7
     - 532
     - 1000.0
     - 0
     - 97
   * - 24
     - 8
     - 999.7
     - 532
     - 1000.0
     - 0
     - 97
   * - 28
     - 4
     - 800.0
     - 480,014
     - 800.0
     - 480,000
     - 138
   * - 28
     - 6
     - 999.9
     - 126
     - 1000.0
     - 0
     - 97
   * - 28
     - 8
     - 999.9
     - 126
     - 1000.0
     - 0
     - 97
   * - 32
     - 4
     - 800.0
     - 480,006
     - 800.0
     - 480,000
     - 143
   * - 32
     - 6
     - 999.9
     - 30
     - 1000.0
     - 0
     - 97
   * - 32
     - 8
     - 999.9
     - 30
     - 1000.0
     - 0
     - 97

An egress depth of 4 caps every pipeline at 800 results per 1000 cycles,
because four entries cover only four of the five cycles of the credit loop.
A depth of 5 also ran without a stall at 20 slots, with no cycle to spare.
Depths 6 and 8 gave the same figures with results taken at once.

The plain wavefront loses completions at every slot count up to 32. Its
backlog gathers in the banks that the other pipelines also hold, because a
pipeline that is served from any bank drains the uncontested ones first. In
one probe at 32 slots, a pipeline that completed nothing had 21 pending slots
in only three banks, all three granted to other pipelines. Serving the deeper
per-bank orders first keeps each backlog spread over the banks, and the
deep-first allocator then misses only while the backlog is still building
after warm-up (33 missed completions over the three seeds and no stall).

.. list-table:: Deep-first, egress 6: ingress stalls against the slot loop
   :header-rows: 1

   * - Slot loop (return delay)
     - 16 slots
     - 20 slots
     - 24 slots
   * - 11 cycles (1)
     - 92
     - 0
     - 0
   * - 12 cycles (2)
     - 737
     - 0
     - 0
   * - 13 cycles (3)
     - not run
     - 1
     - 0
   * - 14 cycles (4)
     - not run
     - 22
     - 0

With the plain wavefront and a 1-cycle return, 32 slots still gave 13 stalls
(999.9 per kcycle). A longer run of the chosen point, deep-first with 20 slots
and egress 6 at a 2-cycle return over 2,000,000 cycles, gave 1000.0 per
kcycle, 14 missed completions and no stall, with a worst latency of
114 cycles.

.. list-table:: Other traffic, deep-first, 20 slots, egress 6, return 2 cycles
   :header-rows: 1

   * - Traffic and result ports
     - Each pipeline per kcycle
     - Worst latency
   * - one index shared by all pipelines (2 seeds of 50,000 cycles)
     - 1000.0 on all four
     - 11
   * - four indices in bank 3, chosen at random (2 seeds of 50,000 cycles)
     - 458.7, 460.7, 460.0, 458.9
     - 74
   * - uniform, ``res0_ready`` high in half the cycles at random
     - 500.9, 1000.0, 1000.0, 1000.0
     - 226
   * - uniform, every ``resN_ready`` high in 90% of the cycles
     - 899.6, 899.8, 899.7, 900.3
     - 166

The plain wavefront gave the same figures for the shared and the hot
indices. A stalled result port slows only its own pipeline, and with random
backpressure each pipeline delivers what its port takes. No result is lost,
because a read is only started into a reserved egress entry.

An earlier version of the model rotated only the diagonal start. That
favours the last row of a four-by-eight array, because a bank is reached
first by pipeline 3 for five of the eight start positions. The table compares
the two rotations.

.. list-table:: Plain wavefront, 20 slots, egress 6, return 2 cycles
   :header-rows: 1

   * - Rotation
     - Uniform, each pipeline per kcycle
     - Four hot indices, each pipeline per kcycle
   * - diagonal start only
     - 997.1, 998.9, 999.6, 999.8
     - 369.6, 364.3, 355.1, 730.0
   * - diagonal start and pipeline order
     - 999.0, 999.0, 998.8, 998.9
     - 458.7, 460.7, 460.0, 458.9

Choice
======

The slot count is 20 a pipeline and the egress buffer holds 6 results a
pipeline, with the deep-first allocator. This is the smallest pair of the
runs that kept every pipeline at 1000 results per 1000 cycles without an
ingress stall, with a slot return of one or two cycles. The pair rests on
these conditions:

- The slot is freed when its result is written into the egress buffer. A slot
  held until the result port takes it stays at least one cycle longer, which
  is the 13-cycle row above.
- The slot loop is at most 12 cycles. Each added cycle, for example a
  register in the allocator or in the slot return, takes up one waiting slot.
- The credit loop is at most 6 cycles.

Against the plan's 16 slots and two-entry egress skids, the choice adds 16
slots of about 69 flip-flops and 16 egress entries of 112 bits to the top,
about 2,900 flip-flops in all. The slot number still fits ``SLOT_BITS`` of 5.

Not modelled
============

Misses and stacks deeper than four, which complete without a bank read,
multi-level lookups and table accesses were not modelled. All three lower
the rate of bank reads, so uniform single-level hits are the hardest case
for the allocator. Next-hop writes, which take a bank cycle, and resets were
not modelled. The per-bank order is modelled as an exact queue per pipeline
and bank, whatever its RTL form. Whether the two wavefront passes fit into
one cycle of 943 ps was not checked, and a pipelined allocator lengthens the
slot loop. The allocator has no age priority, so the latency of a lookup
behind a bank conflict has no bound, and the worst seen was 114 cycles.

Runs
====

Each line below ran on one core, the full sweeps in about 3.5 minutes each::

   python3 -m model.nexthop_cycles --allocator wavefront
   python3 -m model.nexthop_cycles --allocator deep-first
   python3 -m model.nexthop_cycles --allocator wavefront --return-delay 1 --egress 6
   python3 -m model.nexthop_cycles --allocator deep-first --return-delay 1 --slots 16,20,24 --egress 6
   python3 -m model.nexthop_cycles --allocator deep-first --return-delay 3 --slots 20,24 --egress 6
   python3 -m model.nexthop_cycles --allocator deep-first --return-delay 4 --slots 20,24 --egress 6
   python3 -m model.nexthop_cycles --allocator deep-first --slots 20 --egress 5
   python3 -m model.nexthop_cycles --allocator deep-first --traffic shared --slots 20 --egress 6 --seeds 1,2 --cycles 50000
   python3 -m model.nexthop_cycles --allocator deep-first --traffic hot --slots 20 --egress 6 --seeds 1,2 --cycles 50000
   python3 -m model.nexthop_cycles --allocator deep-first --slots 20 --egress 6,8 --ready 0.5 1 1 1
   python3 -m model.nexthop_cycles --allocator deep-first --slots 20 --egress 6,8 --ready 0.9 0.9 0.9 0.9
   python3 -m model.nexthop_cycles --allocator deep-first --slots 20 --egress 6 --seeds 4 --cycles 2000000
