====
Runs
====

Each row is one run that decided something. Its record, named in the first
column, gives the cause, the fix and the figures before and after. Slacks
are at the slow corner (SS, 0.63 V, 100 C) in ps. Figures that rest on the
typical-only memory views are estimates.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - First synthesis
     - ilm_engine
     - synthesis
     - -65
     - -376
     - not timed
     - n/a
     - n/a
     - 1,119
   * - First synthesis
     - ilm_top
     - synthesis
     - -72
     - -4,185
     - not timed
     - n/a
     - n/a
     - 6,651
   * - Engine clock tree and routing
     - ilm_engine
     - sign-off, first full run
     - +67
     - 0
     - +1.3
     - 0
     - 0
     - 1,795
   * - Engine clock tree and routing
     - ilm_engine
     - sign-off, after the fixes
     - +124
     - 0
     - +15.6
     - 0
     - 0
     - 1,917
   * - Engine memory orientation
     - ilm_engine
     - final database, memory row flipped
     - +128
     - 0
     - +13.1
     - 0
     - 0
     - 1,883
   * - Top placement and the RTL it called for
     - ilm_top
     - detailed placement, first RTL
     - -592
     - -70,370
     - not timed
     - not routed
     - n/a
     - see record
   * - Top placement and the RTL it called for
     - ilm_top
     - detailed placement, regional resets and registered engine interfaces
     - -484 (scan ports), -255 (functional)
     - -43,808
     - not timed
     - not routed
     - n/a
     - see record
   * - Top level to GDS
     - ilm_engine
     - final database, bottom row kept free
     - +173
     - 0
     - +15.1
     - 0
     - 0
     - 1,880
   * - Top level to GDS
     - ilm_top
     - final database and GDS, routed repair
     - -0.6
     - -0.6
     - +18.0
     - 0
     - 0
     - 10,869
   * - Engine sign-off
     - ilm_engine
     - whole sign-off, PASS
     - +173
     - 0
     - +15.1
     - 0
     - 0
     - 1,880
   * - Sustained rate at the top
     - ilm_top
     - bench, sustained workload (999.8)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Scan chains across the levels
     - ilm_top
     - final database, balanced chains
     - +4.8
     - 0
     - +17.2
     - 0
     - 0
     - 10,878
   * - Top sign-off
     - ilm_top
     - whole sign-off, third run (equiv, rtl, drc failed)
     - +9.7
     - 0
     - +16.9
     - 0
     - 22 (M9 width)
     - 10,961
   * - Top sign-off
     - ilm_engine
     - make signoff from a clean checkout, PASS
     - +173
     - 0
     - +15.1
     - 0
     - 0
     - 1,880
   * - Top sign-off
     - ilm_top
     - make signoff from a clean checkout, OPEN (sustained rate)
     - +9.8
     - 0
     - +17.3
     - 0
     - 0
     - 10,878
   * - Closure of the flat timing, hold and scan enable
     - ilm_engine
     - make signoff, PASS
     - +134
     - 0
     - +9.6
     - 0
     - 0
     - 1,840
   * - Closure of the flat timing, hold and scan enable
     - ilm_top
     - slack, electrical and clocks checks, whole sign-off not finished
     - +29.2
     - 0
     - +6.0
     - 0
     - not run
     - 10,796
   * - Closure of the flat timing, hold and scan enable
     - ilm_top
     - make signoff at 164b111, OPEN (sustained rate)
     - +29.2
     - 0
     - +6.0
     - 0
     - 0
     - 10,495
   * - Release 1.0
     - ilm_engine
     - make signoff with the release bars from a clean checkout, PASS
     - +134
     - 0
     - +9.6
     - 0
     - 0
     - 1,840
   * - Release 1.0
     - ilm_top
     - make signoff with the release bars from a clean checkout, FAIL on the open goal alone
     - +29.2
     - 0
     - +6.0
     - 0
     - 0
     - 10,495
   * - Hand-off constraints for the integrator
     - both
     - hand-off constraint check, one pin for both corners failed at FF, one file a corner passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Release 1.1 recovery
     - ilm_engine
     - make signoff at 8834b9f, PASS
     - +205
     - 0
     - +11.5
     - 0
     - 0
     - 1,791
   * - Release 1.1 recovery
     - ilm_top
     - make signoff at 8834b9f, OPEN (sustained rate)
     - +53.7
     - 0
     - +6.9
     - 0
     - 0
     - 9,145
   * - Release 1.1
     - ilm_engine
     - make signoff with the release bars from a clean checkout, PASS
     - +205
     - 0
     - +11.5
     - 0
     - 0
     - 1,791
   * - Release 1.1
     - ilm_top
     - make signoff with the release bars from a clean checkout, FAIL on the open goal alone
     - +53.7
     - 0
     - +6.9
     - 0
     - 0
     - 9,145
   * - Table load of the way hashes
     - ilm_engine
     - table-load model, both hashes, 500 seeds and the structured sets; the first masks failed the shared-labels set (18.75%)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Way-hash ECO (1.2)
     - ilm_engine
     - ECO stage on the routed engine of 1.1, signoff --record, PASS
     - +202
     - 0
     - +12.4
     - 0
     - 0
     - 1,803
   * - Way-hash ECO (1.2)
     - ilm_top
     - top kept whole with the ECO'd engine, signoff --record, frozen check could not run (tool row), rest passed
     - +53.7
     - 0
     - +6.9
     - 0
     - 0
     - 9,145
   * - Release 1.2
     - ilm_engine (ECO)
     - make signoff with the release bars from a clean checkout of 55aa65e, PASS
     - +202
     - 0
     - +12.4
     - 0
     - 0
     - 1,803
   * - Release 1.2
     - ilm_top (ECO)
     - make signoff with the release bars from a clean checkout of 55aa65e, FAIL on the frozen check alone (tool row)
     - +53.7
     - 0
     - +6.9
     - 0
     - 0
     - 9,145
   * - Release 1.2.1
     - ilm_top (ECO)
     - no frozen table, signoff --record at 45713a5 on the release 1.2 layout, PASS, figures unchanged
     - +53.7
     - 0
     - +6.9
     - 0
     - 0
     - 9,145
   * - Release 1.2.1
     - ilm_engine (ECO)
     - make signoff with the release bars on the released levels from a clean checkout of 45713a5, PASS
     - +202
     - 0
     - +12.4
     - 0
     - 0
     - 1,803
   * - Release 1.2.1
     - ilm_top (ECO)
     - make signoff with the release bars on the released levels from a clean checkout of 45713a5, PASS (release 1.1's top OPEN on its rate row under the ordinary bars)
     - +53.7
     - 0
     - +6.9
     - 0
     - 0
     - 9,145
   * - Sustained rate at the top (seed spread)
     - ilm_top, both hashes
     - make rate-seeds at 0ab43bb, workload over seeds 12 to 43: 23 of 32 windows at 1000.0 with the 1.1 hash, 17 of 32 with the 1.2 hash, the rest 999.8
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Release 2.0
     - ilm_engine
     - first layout with spares and decap, reach check failed on port and repair buffers (45.5 um)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Release 2.0
     - ilm_top
     - first layout with spares and decap, flow setup +40.2 ps against the goal's +43.7 ps at sign-off
     - +40.2 (flow)
     - 0
     - +4.6 (flow)
     - 640 after incremental routing
     - 0
     - n/a
   * - Release 2.0
     - ilm_engine
     - layout of 91d674d, signoff --record, PASS
     - +192.0
     - 0
     - +9.4
     - 3 at global route
     - 0
     - 1,842
   * - Release 2.0
     - ilm_top
     - layout of 91d674d, signoff --record, PASS
     - +65.4
     - 0
     - +7.7
     - 1,296 tracks over the adjusted capacity, all within free tracks
     - 0
     - 9,318
   * - Release 2.0 (seed spread)
     - ilm_top
     - make rate-seeds on the RTL of 79ce13b, workload over seeds 12 to 43: 17 of 32 windows at 1000.0, the rest 999.8
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Release 2.0
     - ilm_engine
     - make signoff with the release bars from a clean checkout of 408a5f2, PASS, layouts equal to the recorded ones
     - +192.0
     - 0
     - +9.4
     - 3 at global route
     - 0
     - 1,842
   * - Release 2.0
     - ilm_top
     - make signoff with the release bars from a clean checkout of 408a5f2, PASS, every project check passed
     - +65.4
     - 0
     - +7.7
     - 1,296 tracks over the adjusted capacity, all within free tracks
     - 0
     - 9,318
   * - Register crossing
     - ilm_top
     - release 2.1's top laid out again, first layout, sign-off electrical check
     - +51.4 (flow)
     - 0
     - +6.8 (flow)
     - n/a
     - n/a
     - n/a
   * - Register crossing
     - ilm_top
     - signoff run --record on the layout of 2ccce16, PASS
     - +54.2
     - 0
     - +7.1
     - n/a
     - 0
     - 9,346
   * - Register crossing (release run)
     - ilm_engine
     - make signoff with the release bars from a clean checkout of 094179b, release 2.1's configurations, PASS
     - +105.9
     - 0
     - +9.4
     - n/a
     - 0
     - 1,842
   * - Register crossing (release run)
     - ilm_top
     - make signoff with the release bars from a clean checkout of 094179b, release 2.1's configurations, PASS, every project check run passed
     - +54.2
     - 0
     - +7.1
     - n/a
     - 0
     - 9,346
