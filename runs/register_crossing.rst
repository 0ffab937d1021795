==================
Register crossing
==================

Release 2.1 changes the top's register front end and the core reset's
bound, and lays the top out again around the ECO'd engine (ILM lookup block
plan, Register crossing and core reset). This record gives the fault, the
testbench that shows it, the layout and its sign-off.

Fault
=====

Release 2.0's front end kept its request level high from the start of an
access until ``reg_req`` fell. A master that held ``reg_req`` after
``reg_ack`` across a core reset met the following sequence. The core reset
cleared the core side, whose busy and acknowledge levels fell, while the
front end stayed in its acknowledge state. The master lowered ``reg_req``
shortly before the ports reopened at the end of the table clear. The front
end went to its wait state, found busy and acknowledge low, which the reset
had cleared, and returned to idle two cycles later. The core side, idle and
open again, still saw the withdrawn request in its synchronizer, performed
the access a second time and raised its acknowledge. The next read, started
in the cycle after ``reg_ack`` fell, met that acknowledge in its request
state and captured the core side's held read data, which belonged to an
earlier access.

The front end now lowers its request on the synchronized acknowledge. The
core side then completes its own handshake while ``reg_ack`` is high, and a
request that it finds when it reopens after a core reset belongs to an
access that has not been acknowledged, since the core side reopens at
least the length of the clear after its reset. Only a register-domain
reset withdraws a request that has not been acknowledged, and the front
end's three-cycle wait after its own reset covers that case as before.

Testbench
=========

``tests/regport/ilm_regport_tb.sv`` drives the whole top at the rated
periods, with the ``reg_clk`` phase drawn from the seed, and checks every
acknowledged read against the values that its entry can hold at that time,
with a model of the tables that clears when ``descN_ready`` rises. It
sweeps the release of a held broadcast bucket write in 100 ps steps over
32 ns around the end of the clear, followed by a read of next-hop entry
``0x872B``; a core reset of minimum length across every phase of five
kinds of access; and register-domain resets and both resets together. The
runs at 2ccce16 (``make regport`` and ``make regport-selftest``, seed 1)::

    PASS regport: 16642 accesses, 1524 core resets, 596 register-domain resets, case a 321 points, case b 1003, case c 596, worst acknowledge 15 reg_clk cycles
    FAIL regport: 138 failures (wrong read data in case a at 18 of 321 points, 0 failures other than wrong read data), 18332 accesses, 1631 core resets, 668 register-domain resets, worst acknowledge 13 reg_clk cycles
    PASS regport-bad failed on wrong read data alone, after a held acknowledge across a core reset, at 18 points of the sweep

On release 2.0's sources the failing reads return ``0x1818``, the
configuration read's data. The other 120 failures are in the core-reset
sweep, where acknowledged writes held across the reset land again after
the clear. The fixed sources pass seeds 1 to 12. The worst acknowledge, 15
``reg_clk`` cycles, is that of the first bucket read after a
register-domain reset with the engine loops loaded; every other access
took 11 cycles at most. Accesses in flight at a core reset were
acknowledged up to 11.5 ns after ``core_rst_n`` fell, within the three
``reg_clk`` cycles that the interface specification now gives.

The simulation has no metastability, and no case in it needs the front
end's wait after its own reset: scratch copies of the front end without the
wait, or without the busy level, passed the same runs. Stash entries, the
drain register, a register-domain reset cutting a bucket write, and resets
longer than the minimum are not covered.

The top's surviving mutants lie in the register crossing (Sign-off,
below). RTL copies written to resemble three of them were run against this
testbench at 4ce9e0c, in a scratch folder: the front end's wait after its
own reset cut from three cycles to two (survivor 96) passed, with a worst
acknowledge of 12 cycles; the load of the table bus's way field in every
state but decode (105) passed; the core side's busy level raised in idle
without a request (109) failed, its accesses timing out. The copies are
not the mutants themselves, which the sign-off command draws in the
synthesized logic. Survivor 96 follows from the case above: the
synchronized register reset stays asserted for at least three edges, and a
busy level raised by the withdrawn request crosses within two, so the wait
has nothing left to cover at the specification's minimum reset length.

Core reset bound
================

Release 2.0 bounds ``core_rst_n`` with ``set_max_delay 1886
-ignore_clock_latency``. Its input delay counts from the mean clock arrival,
about 510 ps after the source edge, so that bound leaves about one period
from the pin to the first synchronizer stage and allows a fifth cycle.
Release 2.1 bounds it with ``set_max_delay 943`` and the latencies counted.
The path in release 2.1's final top at SS, from a scratch timing session
on the layout of 2ccce16 that is not committed (the sign-off slack check
of the record and release runs covers it)::

    378.0  885.5 ^ input external delay
     45.0  931.5 ^ input9169/Y (BUFx2_ASAP7_75t_R)
      5.8  937.3 ^ u_core_reset.stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
           1288.5   data required time
            351.2   slack (MET)

Layout
======

The top is synthesized from the patched sources and laid out by release
2.0's stages in ``build/eco/ilm_top``, with the ECO'd engine's views. The
first layout met timing in the flow (setup +51.4 ps, hold +6.8 ps) but
failed the sign-off command's electrical check::

    fail slew/func/SS: 12 pins over; worst rebuffer7116/A 0.3434 ns (at most 0.32), u_nexthop.g_bank[5].u_port_gate.u_icg/SE 0.3434 ns (at most 0.32)

The net is driven by an INVx1 of the ``test_mode`` tree and reaches eleven
clock-gate test pins and a buffer, 18 fF of wire. With ``test_mode`` under
case analysis the flow's timer passes the net by (38 ps in its reports),
and ``repair_design -case_ports`` reaches only the port's own net. With the
case analysis lifted the flow's timer gives 344 ps at global route and
362 ps on the extracted wires. The global-route stage now repairs the nets
behind ``scan_en`` and ``test_mode`` with the analysis lifted, at the same
margins as the other repairs, where make sets ``REPAIR_CASE_TREES``, which
it does only for release 2.1's top. The repair resized one cell and added
one buffer. Release 2.0's layouts rebuild with the same final DEF checksums.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - With the repair
     - Release 2.0's top
   * - Flow setup and hold at the final stage
     - +51.4 and +6.8 ps
     - +51.7 and +6.8 ps
     - +50.9 and +7.5 ps
   * - Sign-off electrical check
     - FAIL, 12 pins over the slew limit
     - PASS, 13 of 13
     - PASS
   * - Synthesized and placed logic cells, top
     - not taken
     - 40,946 and 52,436
     - 41,222 and 52,183
   * - Spare clusters at the top, worst reach, cells in placement
       blockages not judged
     - not taken
     - 87, 28.2 um, three up to 49.5 um
     - 85, 27.5 um, five up to 32.4 um
   * - Decap at the top
     - not taken
     - 34,221 um2
     - 34,255 um2

The checks of ``make eco-hierarchy`` on the new top: flat setup +51.7 ps
(func) and +4,274.6 ps (shift) at SS, hold +29.8 ps at SS and +6.8 ps at
FF, clock insertion 540.9 ps (343.9 ps at FF), skew 64.5 ps (50.3 ps at
FF), SLVT share 3.4%. The floorplan, reach, cluster table, bump plan and
grid table checks, the four-state reset check of the sources and of both
final netlists, the scan-shift simulation of both final netlists and the
hand-off (33 files, every port group of the eight constraint files within
0.00 ps) passed.

Sign-off
========

Both configurations of release 2.1 were run whole with ``--record`` from
the tree of 521a4e5, the engine's first, since the top's ``levels`` item
reads it. A first whole run of the engine was stopped after seven minutes,
before its verdict, because ``make eco-engine-final`` had not built its
``files.synth`` (``build/eco/ilm_engine/1_synth.v``, which ``make
signoff`` builds), and a partial run of the top on the first layout was
stopped once that layout was replaced. The engine's first whole run failed only its record item, on the
bench's power window (``bench_peak_start_ns`` 26,484 against 29,024
recorded): the engine is tested through the top's bench, whose draws the
register change moved. Its layout and timing figures were equal to those
recorded. The recording runs::

    SIGNOFF PASS ilm_engine_reserved: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS ilm_top_reserved: 30 passed; not applicable: frozen, antenna, faults, record

From the top's run::

    PASS  slack        36 of 36 items passed, 426 s
    PASS  electrical   13 of 13 items passed, 419 s
    PASS  structure    7 of 7 items passed, 62 s
            note: unread inputs that are listed: 176
    PASS  goals        8 of 8 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1's top
     - Release 2.0's top with the ECO'd engine (recorded at be0eecb)
   * - Setup at SS, hold at FF
     - +54.2 and +7.1 ps
     - +65.4 and +7.7 ps
   * - Power at the sustained workload
     - 177.09 mW
     - 176.27 mW
   * - Synthesized cells, cell area
     - 40,946, 9,345.9 um2
     - 41,222, 9,317.6 um2
   * - Static IR of the top at peak, VDD and VSS
     - 1.29% and 1.09%
     - 1.19% (VDD)
   * - Branch coverage of the top
     - 225 of 226
     - 100%
   * - Mutants caught, all and control
     - 28 of 30 and 17 of 20
     - 28 of 30 and 17 of 20

The uncovered branch is the front end's wait with busy or acknowledge
still high after its three cycles, which the bench no longer reaches now
that both levels fall while ``reg_ack`` is high. The surviving mutants are
those of release 2.0's top (2, 14, 96, 105 and 109), in the register
crossing; 96 takes the front end's wait after its own reset from three
cycles to two. ``make eco-ir-maps`` on these runs gives 1.61% (VDD) and
1.37% (VSS) at 1.25 times peak from bump to cell pin.

Release run
===========

``make signoff SIGNOFF_FLAGS=--release THREADS=8
CONFIGURATIONS="ilm_engine_reserved ilm_top_reserved"`` from a clean
checkout of 094179b beside the locked limits, with an empty build folder
under ``/var/cache`` and an empty ``HOME``, 67 minutes. ``PROJECT_CHECKS``
was given without ``ir-maps`` and ``buffer-classes``, which read release
2.0's sign-off runs, and release 2.0's configurations were not run; their
release run is that of 408a5f2. The run rebuilt both releases' layouts
from the sources, and the final DEF and GDS of each level have the
checksums of the layouts that the record runs judged (release 2.1's top:
DEF ``1a19d8a5``, GDS ``c327b8be``). The verdict lines as printed::

    Verdicts of make signoff:
    == ilm_engine_reserved with flags '--release'
    SIGNOFF PASS ilm_engine_reserved: 31 passed; not applicable: antenna, levels, faults
    == ilm_top_reserved with flags '--release'
    SIGNOFF PASS ilm_top_reserved: 31 passed; not applicable: frozen, antenna, faults
    make signoff: PASS

From the top's run::

    PASS  drc          3 of 3 items passed, 2336 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s

The project's checks in the same run included ``make eco-ir-maps`` (1.61%
and 1.37% at 1.25 times peak), the register-port testbench and its failing
case, the scan-shift simulation of both final netlists of each release and
the hand-off (33 files).

Release 2.0's configurations, whose layouts the same sources rebuild
unchanged and whose top configuration now names the unread descriptor
bits one by one, were run whole with the release bars in the working tree, from da7651c
while the commits up to a15caa1 changed documents only (``signoff run
signoff/ilm_engine.toml --release``, then ``signoff/ilm_top.toml``)::

    SIGNOFF PASS ilm_engine: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ilm_top: 31 passed; not applicable: frozen, antenna, faults
    PASS  structure    7 of 7 items passed, 58 s
            note: unread inputs that are listed: 176
    PASS  record       21 of 21 items passed, 0 s

Rate
====

The register front end's change moves the testbench's random draws, since
the bench's register accesses take other cycles, so the workload of each
seed differs from release 2.0's. ``make rate-seeds
RATE_DESIGN=designs/ilm_top_reserved.json`` at 2ccce16, run twice with the
same result::

    config         seeds at goal below  lowest     mean start mean  seeds below the goal
    ilm_top           32      22    10   999.5   999.93     998.02  13:999.8 21:999.8 25:999.8 28:999.8 32:999.5 36:999.8 38:999.8 41:999.8 42:999.8 43:999.8

Seed 32 loses two results in its window, which no earlier run of the
seeds showed. The sign-off's seed 12 gives 1000.0.

Not run
=======

The hold-buffer and added-cell classes (``make hold-classes``, ``make
buffer-classes``) were not run on release 2.1's top.
