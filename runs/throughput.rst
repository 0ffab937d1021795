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
