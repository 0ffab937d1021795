===================================
ILM lookup block release 1.0 notes
===================================

Release 1.0 of the ILM lookup block is the hardened top level ``ilm_top``
with its four placements of the engine partition ``ilm_engine``, in ASAP7
at 1.06 GHz (943 ps), as built from the release commit that the run record Release 1.0 names.
The engine gives SIGNOFF PASS. The top gives SIGNOFF OPEN, with the sustained-rate goal as
its only open item. The release record (runs table, Release 1.0) holds the
run from a clean checkout that these figures come from.

Deliverables
============

``make handoff`` builds every deliverable of both levels from a clean
checkout into ``build/handoff/<level>/``. The manifest
(``doc/handoff_manifest.csv``, written by ``scripts/manifest.py``) lists each
file with its size, checksum, commit and run.

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Levels
     - Built by
   * - GDS, with the cells merged and the SRAMs as abstracts
     - top and engine
     - ``make engine-final top-final``
   * - LEF abstract
     - top and engine
     - ``make engine-views top-views``, committed under ``views/``
   * - Liberty at SS, TT and FF
     - top and engine
     - ``make engine-views top-views``, committed under ``views/``
   * - Gate-level netlist and SPEF
     - top and engine
     - ``make engine-final top-final``
   * - SDC of the functional and the shift mode, with the budgets counted
       from a named register clock pin
     - top and engine
     - ``make handoff``
   * - Bump plan and grid tables
     - top, and the engine's grid
     - ``make bump-plan grid-plan``, committed under ``doc/``
   * - IR maps at peak and at 1.25 times peak, both rails
     - block
     - ``make doc-ir``, committed under ``doc/``
   * - Interface specification, plan, power grid, integration notes
     - block
     - ``doc/``

Targets
=======

Limits are the specification's, timing is at SS with hold at FF, and every
figure comes from ``make signoff SIGNOFF_FLAGS=--record`` at 164b111, whose
design, flow and constraints the release commit keeps unchanged, unless
another run is named.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Sign-off command, engine
     - SIGNOFF PASS
     - PASS (28 checks passed)
     - make signoff at 164b111
   * - Sign-off command, top
     - SIGNOFF PASS
     - OPEN, only the sustained-rate goal open (28 checks passed)
     - make signoff at 164b111
   * - Throughput, sustained workload, slowest pipeline
     - 1000 results per 1000 cycles
     - 999.8 (open), 998.0 over the first 45,000 cycles
     - bench ``+test=workload +seed=12``, make signoff at 164b111
   * - Latency, single level, no bank conflict
     - 13 cycles
     - 13
     - bench ``+test=latency``, make signoff at 164b111
   * - Lookup loop per level
     - 6 cycles
     - 5
     - bench ``+test=multilevel``, make signoff at 164b111
   * - Top setup and hold, sign-off, SS and FF
     - 0 ps
     - +29.2 ps and +6.0 ps
     - make signoff at 164b111
   * - Engine setup and hold, sign-off, SS and FF
     - 0 ps
     - +133.6 ps and +9.6 ps
     - make signoff at 164b111
   * - Flat setup across the hierarchy, SS, func and shift
     - 0 ps
     - +23.5 ps and +3,809.9 ps
     - ``make hierarchy`` in make signoff at 164b111
   * - Flat hold across the hierarchy, SS and FF
     - 0 ps
     - +26.9 ps and +6.2 ps
     - ``make hierarchy`` in make signoff at 164b111
   * - Clock insertion across the hierarchy, SS
     - 595 ps
     - 499.5 ps (317.0 ps at FF)
     - ``make hierarchy`` in make signoff at 164b111
   * - Clock skew across the hierarchy, SS
     - 100 ps
     - 62.6 ps (41.5 ps at FF)
     - ``make hierarchy`` in make signoff at 164b111
   * - SLVT share of all cells
     - 25%
     - 7.8%
     - ``make hierarchy`` in make signoff at 164b111
   * - Static IR, bump to cell pin, 1.25 times peak
     - 3% per rail
     - 1.46% (VDD), 1.12% (VSS), estimate
     - ``make ir-maps`` in make signoff at 164b111
   * - Static IR of each level at peak, sign-off
     - 1.8% top, 0.6% engine
     - 1.16% and 0.42%, estimate
     - make signoff at 164b111
   * - Outline, engine and top
     - 23,740 and 151,100 um2
     - 23,736 and 151,096 um2
     - make signoff at 164b111
   * - Engine utilization
     - 54% at the start
     - 55.5% placed
     - make signoff at 164b111
   * - Placed cells, whole block
     - about 104,000
     - 107,809 (see Cell counts)
     - ``scripts/cell_counts.py`` on the layout of 164b111
   * - Power at the sustained workload, TT
     - none
     - 175.9 mW for the block, 31.8 mW an engine, estimate
     - make signoff at 164b111
   * - Coverage, lines and branches
     - 90%
     - 100% and 100% at both levels
     - make signoff at 164b111
   * - Mutants caught, top (all and control)
     - 26 of 30 and 14 of 20
     - 28 and 17
     - make signoff at 164b111
   * - Mutants caught, engine (all and control)
     - 26 of 30 and 14 of 20
     - 29 and 20
     - make signoff at 164b111
   * - Scan chains
     - balanced
     - 12 core_clk chains of 2,149 or 2,150 flops, 158 on reg_clk, shift simulation passes
     - ``make scan`` on the final netlists in make signoff at 164b111
   * - Hand-off constraints against the project's
     - equal slack
     - every port group within 0.00 ps, eight files
     - ``make handoff``, layout of 164b111


Open items
==========

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - Sustained rate, goal ``bench_levels_per_kcycle`` of the top
     - 999.8 results per 1000 cycles on the slowest pipeline against 1000.
       A pipeline completes at most one result a cycle, so a completion lost
       to a bank conflict in the next-hop allocator is never made up. Four
       attempts (slot count, row order, reservation, a second completion or
       a maximum matching in the cycle model) did not remove the loss on
       every seed (run record Sustained rate at the top). Listed in
       ``signoff/pending``.
   * - SRAM clock arrival at the top
     - The next-hop SRAMs are clocked from about 25 ps ahead of the top's
       mean register arrival to about 24 ps after it, so the aim of clocking
       each SRAM one buffer ahead is met only in part, and hold at their
       inputs is repaired by buffers.
   * - Repair buffers at global route
     - About 13,500 buffers are added by the repair at global route on nets
       into or over the engines. Their cause has not been examined.
   * - Run time of the top's clocks check
     - The sign-off command's clocks check takes about 45 minutes on the
       top. The cause has not been examined.

Known weaknesses
================

- Surviving mutants. In the sign-off at 164b111, mutants 2 and 14 of the
  top's full draw, 96, 105 and 109 of its control draw, and 26 of the
  engine's survive the bench. Each was judged unobservable at the ports
  under the specification's clock ratio and minimum reset lengths by
  reasoning and by runs against every bench run, not by a proof (run record
  Mutants). Mutants 2, 96 and 109 would show with another clock ratio or a
  shorter reset.
- Typical-only SRAM views. The fakeram views have one corner, so SRAM
  timing at SS and FF uses that view with a doubled derate (10% instead of
  5%), and the power and IR figures are estimates. The 256x64 SRAMs count
  at their view's 3.0 mW, above the specification's 2.0 mW.
- Activity. Power comes from a simulation without cell delays, so glitch
  power is left out.
- Hash groups. The four way hashes fix two bits of the bucket row by the
  parities of the key's even and odd bits, so the bucket entries form four
  tables of 1,024 entries that share only the stash. Random keys fill a
  mean of 97.9% of the bucket entries before the first failed insertion
  (worst 95.3% over 16 seeds, 90.7% over 500), and structured key sets can
  fill less (integration notes, Hash functions and table load).
- Cell counts. The block places 107,809 cells against the specification's
  estimate of about 104,000, with the engine far under its estimate and the
  top far over it (README, Cell counts).
