===========================
Sustained rate at the top
===========================

The sustained workload (``+test=workload +seed=12``) had reported 999.2
results per 1000 cycles on its slowest pipeline, against the goal of 1000.
Probes added to a scratch copy of the testbench, not committed, looked at
each cycle of the 4,000-cycle window and at every allocator cycle without a
completion.

Measurement
===========

The window began in the cycle in which the task set it, and the result
monitor of that same cycle ran before the new bounds were seen, so the window
counted at most 3,999 results. A probe on the port handshake counted 4,000
transfers on every pipeline in a window in which the testbench printed 3,999.
The window now starts ten cycles after it is set and is waited out in full.

The catalogue of the workload held 56 entries over 32 next hops. With so few
entries one bank can take a quarter of all lookups: seed 13 put 14 of the 56
entries in bank 1, and the four pipelines then asked that bank for about one
read a cycle of different indices, which is the bank's whole rate (ILM lookup
block interface, Ordering). That seed gave 984.8. The workload now builds 32 groups of entries
(about 220 entries) over 256 next hops, so the busiest bank holds about 18% of
the entries.

.. list-table:: Lowest pipeline's results in the window, RTL unchanged
   :header-rows: 1

   * - Seed
     - 56 entries, old window
     - 56 entries, new window
     - 224 entries, new window
   * - 12
     - 999.2
     - 999.5
     - 999.8
   * - 13
     - not run
     - 984.8
     - 1000.0

Remaining loss
==============

With the new workload a pipeline still completes nothing in some cycles.
Every such cycle seen had the same shape: the pipeline's waiting slots lay in
three banks or fewer, and the wavefront had granted each of those banks to a
pipeline that had other banks to choose from. For example, in cycle 59,652 of
the old workload pipeline 3 waited in banks 2, 6 and 7, which went to
pipelines 0, 1 and 2, while banks 0, 1, 4 and 5 stayed idle and pipeline 0
also waited in banks 0, 1, 4 and 5. The wavefront gives a maximal matching,
not a maximum one, and a lost completion is never made up, because a pipeline
completes at most one result a cycle.

Over 16 seeds, from cycle 45,000 to the end of the window (about 2.85 million
pipeline-cycles), the allocator missed 141 completions, about one in 20,000
pipeline-cycles. Four of the 16 windows lost one result on one pipeline
(999.8) and the other twelve gave 1000.0.

A reservation was tried in the scratch copy: a pipeline with three waiting
banks or fewer reserves one of them two cycles ahead, the first pass grants it
ahead of the deep banks, and the grant is checked against the list state
before use. It cut the missed completions from 141 to 120 over the same 16
seeds and left five windows at 999.8, and reserving for every such pipeline
at once made some seeds worse (3,946 of 4,000), because the reservations
crowd out the deep-first pass that spreads the lists over the banks. The
reservation was not adopted, since it lengthens the allocator's first pass
(54 ps of setup slack at SS in the last sign-off run) for little gain. A
maximum matching needs an augmenting step after the wavefront, which does not
fit the cycle.

The goal stays listed in signoff/pending with the figure of the sign-off
run. This is the third attempt at the rate after the slot count and the
deep-first allocator (Slots per pipeline and egress depth) and the Latin-square row order.

Fourth attempt: two completions a cycle and a maximum matching
==============================================================

Two changes that remove the one-completion property were tried in the cycle
model of the next-hop stage before any RTL work. With two completions a
cycle, a pipeline with egress room may take a second free bank and write two
results into its egress buffer. In the form that fits the allocator's timing
(``two-ahead``) the second grant comes from a second pass over the deep
lists, built one cycle ahead with the first pass. A form with the second
grant taken from any bank after the late pass (``two-late``) was modelled as
well, although no logic was drawn for it. The maximum matching
(``maximum``) follows the deep-first passes with augmenting paths. It was
modelled only as a bound on what any allocator with one completion a
pipeline can give, since its augmenting step does not fit one cycle.

For this comparison the model follows the built stage: 24 slots, the engine
result registered before the allocator (7 cycles from the hand-off), the
credit returned one cycle after the result leaves (a 6-cycle credit loop)
and misses completing from the miss list, forced after four cycles. The
workload traffic rebuilds the testbench's table for each seed: 32 groups of
6 or 10 keys (224 keys), each with a next hop drawn from a pool of 256
indices dealt round the eight banks with random rows, and 5% misses. A lost
result is a cycle in which a result port that is always ready has nothing
to offer after its first result. Both windows are counted from the first
cycle of traffic. The testbench window starts about 2,300 cycles later,
after the bucket-write burst.

.. list-table:: Lost results over 16 seeds, 24 slots, egress credit loop 6 cycles
   :header-rows: 1

   * - Allocator
     - Egress
     - Traffic
     - Cycles 0 to 45,000, lowest per kcycle
     - Lost results (seeds)
     - Cycles 45,000 to 49,000, each pipeline per kcycle
     - Lost results (seeds)
     - Egress peak
     - Worst latency
   * - deep-first (built)
     - 6
     - uniform
     - 999.56
     - 382 (16)
     - 1000.00, 1000.00, 999.75, 1000.00
     - 1 (1)
     - 5
     - 88
   * - maximum
     - 6
     - uniform
     - 999.60
     - 188 (16)
     - 1000.00 on all four
     - 0 (0)
     - 5
     - 61
   * - two-ahead
     - 8
     - uniform
     - 999.60
     - 305 (16)
     - 999.75, 1000.00, 999.75, 999.75
     - 3 (3)
     - 7
     - 63
   * - two-ahead
     - 12
     - uniform
     - 999.60
     - 302 (16)
     - 999.75, 1000.00, 999.75, 999.75
     - 3 (3)
     - 9
     - 55
   * - two-late
     - 8
     - uniform
     - 999.62
     - 248 (16)
     - 1000.00, 1000.00, 999.75, 1000.00
     - 2 (2)
     - 8
     - 50
   * - two-late
     - 12
     - uniform
     - 999.62
     - 194 (16)
     - 1000.00, 999.75, 1000.00, 1000.00
     - 1 (1)
     - 10
     - 32
   * - deep-first (built)
     - 6
     - workload
     - 999.53
     - 425 (16)
     - 999.75, 999.75, 999.75, 1000.00
     - 4 (4)
     - 5
     - 135
   * - maximum
     - 6
     - workload
     - 999.60
     - 223 (16)
     - 1000.00, 999.50, 1000.00, 1000.00
     - 3 (2)
     - 5
     - 70
   * - two-ahead
     - 8
     - workload
     - 999.56
     - 316 (16)
     - 1000.00, 999.75, 999.75, 999.75
     - 4 (4)
     - 7
     - 87
   * - two-ahead
     - 12
     - workload
     - 999.58
     - 302 (16)
     - 1000.00, 999.50, 1000.00, 999.75
     - 4 (3)
     - 11
     - 51
   * - two-late
     - 8
     - workload
     - 999.58
     - 268 (16)
     - 1000.00, 999.75, 999.75, 999.75
     - 6 (5)
     - 8
     - 60
   * - two-late
     - 12
     - workload
     - 999.62
     - 207 (16)
     - 1000.00, 1000.00, 999.75, 1000.00
     - 1 (1)
     - 10
     - 37

The rates from cycle 0 include the first 12 cycles, in which no result can
have arrived, so 999.73 is the most that a pipeline can show there. With the
built allocator the model loses a result in 4 of the 16 workload windows,
as many as the RTL runs gave at 999.8. The missed completions of the
one-completion allocators are close to their lost results (396 and 1 for
deep-first on uniform indices, 436 and 4 on the workload, 202 and 0, 234
and 3 for the maximum matching). With two completions the count loses its
meaning, because a pipeline with a large egress has room in almost every
cycle.

No candidate removes the loss on every seed of both kinds of traffic. The
maximum matching halves the lost results but still loses three in the
workload's settled windows. The second completion loses more than the
maximum matching from cycle 0 at every egress depth, and in the settled
windows it still loses on one to five seeds. Every lost result that was probed
under the maximum matching had the same shape. In cycle 46,666 of workload
seed 1, pipeline 1 held five waiting results, all in bank 6, and pipeline 0
also waited only in bank 6, so one of them had to go without. A scratch copy
of the model with the built allocator and a second read port on every bank,
not kept, still lost 2
results in the settled windows of the workload (2 of 16 seeds), so the loss
is a matter of bank bandwidth in short runs of lookups to one bank and not
of the matching alone.

The descriptor ports offer a lookup in every cycle and a result port takes
at most one result a cycle, so a cycle in which the port idles is never made
up, whatever the allocator does. The egress buffer can hold a cushion only
of results that earlier idle cycles left in the block, and a second
completion only moves them from the slots into the egress. With 12 entries
the egress never held more than 11 credits, so a deeper buffer gains
nothing.

The RTL was not changed, because the model shows lost results with every
candidate. The goal stays listed in signoff/pending with the figure of the
sign-off run. The figures came from::

   python3 -m model.nexthop_cycles --slots 24 --return-delay 2 --pending-delay 7 --credit-delay 1 \
      --seeds 1,2,3,4,5,6,7,8,9,10,11,12,13,14,15,16 --windows 0:45000,45000:49000 \
      --traffic uniform --allocator deep-first maximum --egress 6
   python3 -m model.nexthop_cycles --slots 24 --return-delay 2 --pending-delay 7 --credit-delay 1 \
      --seeds 1,2,3,4,5,6,7,8,9,10,11,12,13,14,15,16 --windows 0:45000,45000:49000 \
      --traffic uniform --allocator two-ahead two-late --egress 8,12

and the same two lines with ``--traffic workload``, each in under two
minutes on one core. Not modelled: the bucket-write burst, the one-cycle
hiding of a one-entry list after a pop, and the late use of the first pass,
which can find a deep list drained by the late pass of the cycle in between.

Seed spread in the testbench, release 1.2
=========================================

The ECO configuration of release 1.2 meets the goal on the sign-off's
workload run (1000.0 at ``+seed=12``) where release 1.1 gives 999.8, although
the next-hop stage is the same RTL in both. ``make rate-seeds`` builds the
testbench of each configuration as the sign-off's bench is built (same
options, memory models with plain writes) and runs the workload over seeds
12 to 43. Its table at 0ab43bb (about two minutes on 8 cores):

.. list-table:: Lowest pipeline's results per 1000 cycles, seeds 12 to 43
   :header-rows: 1

   * - Configuration
     - Seeds at 1000.0
     - Seeds below
     - Lowest
     - Mean over the first 45,000 cycles
   * - ``ilm_top`` (release 1.1 hash)
     - 23 of 32
     - 9 (12, 16, 19, 22, 23, 25, 26, 35, 37)
     - 999.8
     - 998.16
   * - ``ilm_top_hash`` (release 1.2 hash)
     - 17 of 32
     - 15 (16, 17, 19, 20, 22, 26, 27, 28, 29, 34, 36, 40, 41, 42, 43)
     - 999.8
     - 998.00

The script's lines for it::

   config         seeds at goal below  lowest     mean start mean
   ilm_top           32      23     9   999.8   999.94     998.16
   ilm_top_hash      32      17    15   999.8   999.91     998.00
   PASS 64 runs read

The bench binaries that the sign-off command built in the release 1.2 run
(run record Release 1.2) gave, over the same seeds, 24 of 32 at 1000.0 for
``ilm_top`` (seeds 12, 16, 19, 22, 26, 29 and 37 at 999.8, seed 24 at
999.5) and 22 of 32 for ``ilm_top_hash``. Every window below the goal loses
one result, two in the one at 999.5.

So the ECO does not change the rate: both configurations lose one result in
a quarter to a half of the windows, which is the loss that the cycle model
shows (Remaining loss). Seed 12 draws another workload from the patched
bench, whose key steering uses the new hash, and that workload happens to
lose nothing in its window. The goal of the ECO configuration passes on
that draw alone, and the open row of release 1.1 stands for both.

The two builds give different figures for some seeds. A probe on the top's
ports in a scratch build of each (not committed) showed, for seed 23 of
``ilm_top``, the same handshakes until cycle 64,323 but different labels
from the first accepted descriptors on, so the bench draws its random
labels in an order that depends on the simulator's process scheduling. A
seed therefore names a workload only for one simulator build, and the
recorded figure is the sign-off's own build.
