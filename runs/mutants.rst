=======
Mutants
=======

Mutants were drawn by the sign-off command over the RTL of each level and
run against the twelve bench runs (``signoff run ... --only mutants -j 4``).
The first draw on the top, with the bench as first written, caught 26 of 30
over all modules and 17 of 20 in control logic. Two survivors had a test
that the specification supports, and the bench was extended for each.

.. list-table::
   :header-rows: 1

   * - Level and bench
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Survivors
   * - top, first bench
     - 26
     - 17
     - 2, 14, 22, 30, 95, 105, 109
   * - top, extended bench
     - 28
     - 17
     - 2, 14, 96, 105, 109
   * - engine, extended bench
     - 29
     - 20
     - 26

Caught after the extension:

- 22 stops the allocator's miss age of pipeline 0, so its misses are never
  forced out ahead of its hits. The backpressure run now builds a backlog
  behind a stalled port and sends a lone miss every 30th descriptor, which
  must leave within twelve accepted lookups (at most 5 or 6 do in the
  design, 377 with the mutant).
- 30 keeps pipeline 2 from joining a shared read in bank 3 while it has one
  waiting entry. The shared-index case now runs in all eight banks at a
  latency of at most 13 (the mutant gives 14 in bank 3).

Still surviving, each judged unobservable at the ports under the
specification's clock ratio and minimum reset lengths. This rests on
reasoning and on runs of each mutant against all twelve bench runs, not on
a proof:

- 14 lets the register front end leave its wait state without checking the
  acknowledge and busy levels. That matters only if a core-side access is
  still running about 39 core cycles after it started; the longest is about
  26.
- 95 and 96 reset the front end's guard counter to 2 instead of 3. The busy
  level has crossed several reg_clk edges before the guard expires, given
  the 4-cycle minimum reset.
- 109 and 2 delay or toggle the core-busy level during an access. The front
  end reads it only after a register-domain reset, several reg_clk cycles
  after the level has settled.
- 105 inverts the load condition of the table-bus way field, which already
  holds the right value when the table access is issued.
- Engine 26 keeps the table-write pulse high during reset. The register core
  reads it only in its wait state, which it cannot reach until the table
  clear after a core reset has ended.

Mutants 2, 95, 96 and 109 would show with another clock ratio or a reset
shorter than the specification's minimum. They are listed as a weakness of
the guard logic's test, not waived. Coverage with the same bench is 842 of
842 lines and 218 of 218 branches on the top and 182 of 182 lines and 45 of
45 branches on the engine.
