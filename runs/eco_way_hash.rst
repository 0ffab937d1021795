===================
Way-hash ECO (1.2)
===================

Release 1.2 replaces the engine's four way hashes by the mask hash of
``eco/way_hash/masks.txt`` as a functional ECO on the routed engine of
release 1.1. The RTL and scripts of release 1.1 are unchanged, so that make
still rebuilds it. The RTL and bench changes are the patches in
``eco/way_hash/``, which make applies to a copy of the sources in
``build/eco/way_hash``, and the patched engine synthesized by the
project's script is the reference netlist of the ECO's equivalence. The
layout figures below come from ``make eco-engine-final eco-top-final`` at
8 threads and from the sign-off runs ``signoff run
signoff/ilm_engine_hash.toml --record`` and ``signoff run
signoff/ilm_top_hash.toml --record`` on that layout, whose inputs are
those of commit 1759d8b. The "before" figures are those of ``make signoff
SIGNOFF_FLAGS=--record`` at 8834b9f (release 1.1).

Cones
=====

The only pins whose fan-in changes are the 64 row inputs of the engine's
eight bucket SRAMs (``addr_in`` of ``g_way[*].u_way.u_upper.u_macro`` and
``u_lower.u_macro``). ``scripts/eco_cones.py`` traces their fan-in back to
registers in two netlists, the routed engine of release 1.1 before fill
and the patched netlist::

    roots 64
    old cone 211 cells, removed 106, kept for other loads 105
    new cone 187 cells, 229 new nets, joined at 48 nets (0 ports)

Of the 211 cells of the old cones, 106 feed nothing else once the row
inputs are cut and are removed. The other 105 (the row multiplexers'
selects and the buffers on the key registers) also drive other logic and
stay. The new cones are the 187 cells of the patched netlist between the
row inputs and 48 register outputs (30 key bits, the clear and lookup
selects and the clear and access rows), joined in the database at the same
registers' output nets, since register names match and gate and net names
do not. The new cones therefore hold the select logic again beside the old
copy that still serves the SRAM enables, which costs about 80 cells.

ECO stage
=========

``flow/eco_way_hash.tcl`` starts from the engine's routed database of
release 1.1 before fill, whose bottom row still carries the floorplan's
blockage. It removes the 106 cells, creates the new cells and nets,
connects the row inputs, places each new cell at the mean of the pins it
connects and legalizes it into the nearest free sites with every cell of
release 1.1 locked, routes the changed nets incrementally and repairs
timing with every other cell and net kept out of repair. Fill and the
final stage of the frozen flow then run in ``build/eco/ilm_engine``, and
the GDS and views are written there. The stage took 24 s, and the whole
ECO from the patched sources to the engine's and the top's views about 6
minutes.

The abstract shows the engine's own shapes within 1 um of its edges. In a
first trial every net that had lost or gained a pin was routed again, and
the abstract then differed from the committed view in a few M3 and M5
rectangles at x = 126 to 131 um along the north edge. They belonged to one
net (``net410``, an inverter's output that had lost one load to the old
cones) whose new route took another track near a load in the top row. Nets
that only lost loads and are wired inside that band now keep their wires,
and the places of the removed cells on them stay free during the ECO
placement, so that no new cell meets the via left at the removed pin. One
net was kept so, and the ECO'd abstract equals ``views/ilm_engine``. No new
cell lies in the bottom row or within 1 um of the other edges, which the
stage checks.

Timing at global route read -147.9 ps before repair, on the new cones as
synthesized and placed, with the repair aiming at the engine's 125 ps::

    [INFO RSZ-0094] Found 50 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 34 buffers.
    [INFO RSZ-0051] Resized 244 instances: 41 up, 0 up match, 28 down, 175 VT
    [INFO RSZ-0033] No hold violations found.

Detailed routing of the changed nets ended with no violation, and the
flow's timing on the final extraction read +196.5 ps of setup and +13.0 ps
of hold.

Changes
=======

The engine's sign-off counts, against the routed database of release 1.1
before fill (``[frozen]`` start): 226 cells added (the 187 of the cones
and what the repair added to them: 6 buffers for slew, 34 for setup, less
the few it removed or rebuilt), 106 cells removed, all of them the named
old cone cells, 0 cells moved, 0 resized and 480 nets rerouted. The clock
tree, ports, pins, pin order and outline are unchanged.

Worst paths
===========

The sign-off's worst setup path at SS and hold path at FF of each level,
functional mode:

.. list-table::
   :header-rows: 1

   * - Level, check
     - Release 1.1
     - Release 1.2
   * - Engine, setup SS
     - +204.5 ps, ``rst_n`` to ``u_issue.req_ready$_SDFF_PP0_/D``
     - +201.8 ps, the same path
   * - Engine, hold FF
     - +11.5 ps, ``u_stash.g_entry[11].value[14]$_SDFF_PP0_/QN`` to
       ``u_staging.g_entry[1].value[17]$_SDFF_PP0_/SI``
     - +12.4 ps, the same path
   * - Top, setup SS
     - +53.7 ps, ``res1_ready`` to ``g_pipe[1].u_egress.filled[2]$_DFFE_PP_/D``
     - +53.7 ps, the same path
   * - Top, hold FF
     - +6.9 ps, ``reg_addr[8]`` to ``u_reg_front.hold_addr[8]$_DFFE_PP_/D``
     - +6.9 ps, the same path

The changed paths themselves, into the SRAM row inputs, read as follows in
the flow's timing on each final extraction (the router's timer, not the
sign-off's):

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Release 1.2
   * - Setup, SS
     - +243.9 ps, ``u_issue.issue_labels[4]$_DFF_P_`` to
       ``g_way[1].u_way.u_upper.u_macro/addr_in[5]``
     - +211.6 ps, ``u_issue.issue_labels[18]$_DFF_P_`` to
       ``g_way[3].u_way.u_upper.u_macro/addr_in[3]``
   * - Hold, FF
     - +51.4 ps, ``u_issue.issue_context[6]$_DFF_P_`` to
       ``g_way[3].u_way.u_lower.u_macro/addr_in[3]``
     - +73.2 ps, ``u_issue.clear_row[7]$_SDFF_PP0_`` to
       ``g_way[1].u_way.u_lower.u_macro/addr_in[7]``

The new setup path runs through two full adders' sum outputs, which
synthesis takes as three-input XORs, and stays 86 ps above the engine's
worst path.

Before and after
================

Sign-off figures, power at the sustained workload at TT (the patched
bench's workload for release 1.2):

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine, 1.1
     - Engine, 1.2
     - Top, 1.1
     - Top, 1.2
   * - Verdict
     - PASS
     - PASS
     - OPEN (rate goal)
     - OPEN (frozen, tool row); 1.2.1 without the frozen table: PASS
   * - Placed cells
     - 9,665
     - 9,785
     - 52,019
     - 52,019
   * - Synthesized cells
     - 7,494
     - 7,525
     - 41,222
     - 41,222
   * - Standard cell area (um2)
     - 1,790.7
     - 1,802.8
     - 9,144.6
     - 9,144.6
   * - Setup at SS (ps)
     - +204.5
     - +201.8
     - +53.7
     - +53.7
   * - Hold at FF (ps)
     - +11.5
     - +12.4
     - +6.9
     - +6.9
   * - Wire length (um)
     - 188,045
     - 189,064
     - 814,200
     - 814,200
   * - Power, level with its blocks (mW)
     - 31.77
     - 31.97
     - 173.49
     - 175.01
   * - Leakage (mW)
     - 1.038
     - 1.039
     - 1.089
     - 1.089
   * - IR drop at peak (%)
     - 0.42
     - 0.43
     - 1.11
     - 1.13
   * - Sustained rate, slowest pipeline
     - 999.8
     - 1000.0
     - 999.8
     - 1000.0
   * - Mutants caught (all, control)
     - 29, 20
     - 29, 20
     - 28, 17
     - 28, 17

The sustained rate of the ECO configuration is 1000.0 on the sign-off's
seed only: over seeds 12 to 43, 17 of 32 windows reach 1000.0 with the ECO
and 23 of 32 without it (run record Sustained rate at the top, Seed spread
in the testbench).

The engine's timing views change by the new row paths only. The top's
slack at both corners is the same to 0.1 ps, and its worst paths are the
same, since no path through an engine port runs through the hash.

Across the hierarchy with the ECO'd engine (``make eco-hierarchy``): setup
+32.5 ps at SS in the functional mode (release 1.1: +32.7 ps), +4,417.5 ps
in shift, +232.9 ps at FF; hold +24.7 ps at SS and +6.7 ps at FF; insertion
516.5 ps and skew 62.4 ps at SS (329.4 and 46.7 ps at FF); SLVT share 4.8%
(4.6%). The scan shift simulation passes through both chains of the ECO'd
engine and the 13 chains of the top with it, the four-state reset check
passes on the patched sources of both levels, the engine's grid table
equals the committed one, the floorplan check passes (54.9% utilization
without taps and fill), and the patched engine's netlist is proved equal
to the patched RTL.

Testbench patch
===============

The patch changes the bench's way hash and the key steering that rank 30
needs, and nothing else:

.. list-table::
   :header-rows: 1

   * - Hunk
     - Change and reason
   * - ``tb/ilm_tb_pkg.sv`` @@ -43
     - The fold hash is replaced by the mask hash, with the 32 masks as a
       table of 30-bit literals that the hash rule check reads. The bench's
       model, insertion and steering all use it.
   * - ``tb/ilm_tb.sv`` @@ -1134
     - ``steer_key`` gets a trailing argument ``row_bits`` (default every
       bit), so that every existing call still solves whole rows.
   * - ``tb/ilm_tb.sv`` @@ -1154
     - Only the selected row bits get an equation. With rank 30, whole rows
       of all four ways leave exactly one key, so many keys on a few buckets
       need only some row bits fixed.
   * - ``tb/ilm_tb.sv`` @@ -1247
     - A conflict group takes its target rows from a real key in its
       context, every steered key is checked to lie on them, and a group
       that no key reaches fails the run instead of going on with a random
       key.
   * - ``tb/ilm_tb.sv`` @@ -1913
     - The stash test's declarations for one key set in place of six
       groups.
   * - ``tb/ilm_tb.sv`` @@ -1929
     - The stash test steers its keys onto row bits [4:0] of every way of
       one random key (1,024 keys on 8 buckets a way, 128 bucket entries),
       offers 128 plus the stash depth plus 16 keys, and fails on a key off
       those bits. The lookups, stash reads and the core reset with a full
       stash are unchanged.
   * - ``tb/ilm_tb.sv`` @@ -2784
     - The summary prints how many conflict groups reached their key's rows.

The stash run (``+test=stash +seed=5``, stash depth 24) printed ``152 in
buckets and stash, 24 in the stash, 16 refused``, where release 1.1's bench
had 52, 24 and 12. The patched bench fails every run against the release
1.1 RTL, and fails the runs that plan conflict groups when the steering is
limited to label bits [3:0] so that no key reaches the targets. The four-
state reset check's benches write one entry at a way-0 row, so
``eco/way_hash/xcheck.patch`` gives them the same hash.

Not checked
===========

- The leftover wire of ``net410`` ends in a via where the removed cell's
  pin stood. The sign-off's routing, DRC and LVS checks pass with it; it is
  extra metal of the same net.
- The select logic of the row multiplexers now exists twice (old copy for
  the SRAM enables, new copy in the cones). Joining the new cones at
  equivalent nets inside the old logic was not tried.
- Release 1.2's top configuration carried a ``[frozen]`` table whose start
  was release 1.1's top DEF, the final DEF's content, and listed the
  check's refusal as a tool row in ``signoff/pending``, with ``make
  eco-top-frozen`` as a stand-in. That reason was wrong: the frozen check
  judges a layout that a fix or an ECO changed, and the ECO does not change
  the top's own layout. Release 1.2.1 takes the table and the row out
  (design review table, row 41), and ``make eco-top-frozen`` is the build's
  check that the top's DEF, netlist and parasitics are reused. The top
  configuration without the table gave SIGNOFF PASS with ``--record`` at
  45713a5 (run record Release 1.2.1). The refusal as it was seen at 45ee461
  with the command at 1.6d on the release 1.2 layouts, with ``signoff run
  signoff/ilm_top_hash.toml --only frozen`` and its own ``--out``::

     OPEN  frozen       0 of 1 items passed, 34 s
             error run: frozen.start is the final layout itself

  A scratch copy of the configuration (not committed) with the release 1.1
  top's ``11_final.odb`` as the start stopped in the command's reader::

     ERROR frozen       0 of 1 items passed, 99 s
             error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129
- The mutants of the ECO configurations drew three in the hash module (two
  inverted mask bits in the engine's draw, a row bit stuck at 0 in the
  top's), and the bench caught all three. The engine's survivor is the one
  of release 1.1 (``tbl_done`` with ``issue_write`` inverted, number 27 of
  this draw, 26 of release 1.1's), and the top's survivors are those of
  release 1.1 (2, 14, 96, 105 and 109).
