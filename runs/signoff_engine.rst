==================
Engine sign-off
==================

The whole sign-off command was run on the engine rebuilt from the committed
RTL, with the bottom row kept free of logic and the GDS streamed without
timestamps (``signoff run signoff/ilm_engine.toml -j 8 --record``). The
engine's bench runs the top's RTL, which included the slot check armed after
the first reset. The run wrote the engine's rows of the sign-off record.

.. code-block:: text

   SIGNOFF PASS ilm_engine: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

Earlier runs
============

A run on the RTL before the slot check was armed after the first reset
failed every gate-level run at 0 ns from the random start states:

.. code-block:: text

   fail synth/test=single,seed=1: fails from seed1, seed3: %Error: ilm_slot.sv:409:
   Assertion failed in ilm_tb.dut.g_pipe[1].u_slot: engine result for slot 13, which is free

The engine runs as a netlist there and the top's slots as RTL, whose check
was armed by the synchronized reset alone. The RTL now arms it after the
first reset, and the run above passes on that RTL.

A run before the bottom row was freed failed static IR on VSS (0.81%
against the engine's share of 0.6%, at the input buffers in the bottom
row), see the run record Top level to GDS, Engine bottom row.

Main figures
============

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst corner and mode (ps)
     - +173
   * - Hold slack, worst corner (ps)
     - +15.1
   * - Clock latency, SS (ps)
     - 176
   * - Clock skew (ps)
     - 17.1
   * - Port skew (ps)
     - 8.9
   * - Placed cells, without taps and fill
     - 11,025
   * - Cell area (um2)
     - 1,880
   * - Utilization
     - 55.6%
   * - Power, workload at TT (mW)
     - 28.1 (estimate, typical-only SRAM views)
   * - Static IR drop
     - 0.46% (3.19 mV), share 0.6%
   * - Router violations, DRC, LVS
     - 0, passed, passed
   * - Mutants caught
     - 96.7%
   * - Line and branch coverage
     - 100%, 100%
