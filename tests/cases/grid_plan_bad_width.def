VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ilm_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 104000 1000 ) ( 112000 4100 ) ;
VIAS 5 ;
    - via1_2_216000_18_1_6000_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 6000  ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
    - VIA34_1_2_58_52 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) + RECT V3 ( 17 -12 ) ( 35 12 ) + RECT V3 ( -35 -12 ) ( -17 12 ) ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( 17 -12 ) ( 41 12 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
END VIAS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( 110728 3756 ) ( 111272 4044 )
        + FIXED ( 0 0 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( 104728 1056 ) ( 105272 1344 )
        + FIXED ( 0 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 104000 3900 ) ( 112000 3900 )
      NEW M5 96 + SHAPE STRIPE ( 111900 1000 ) ( 111900 4100 )
      NEW M5 120 + SHAPE STRIPE ( 106500 1000 ) ( 106500 4100 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 104000 4050 ) ( 112000 4050 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 104000 3510 ) ( 112000 3510 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 104000 2970 ) ( 112000 2970 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 104000 2430 ) ( 112000 2430 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 104000 1890 ) ( 112000 1890 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 104000 1350 ) ( 112000 1350 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 104000 4050 ) ( 112000 4050 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 104000 3510 ) ( 112000 3510 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 104000 2970 ) ( 112000 2970 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 104000 2430 ) ( 112000 2430 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 104000 1890 ) ( 112000 1890 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 104000 1350 ) ( 112000 1350 )
      NEW M5 0 + SHAPE STRIPE ( 111900 3900 ) via5_6_120_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 106500 3900 ) via5_6_120_288_1_2_58_322
      NEW M4 0 + SHAPE STRIPE ( 111900 4050 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 111855 4050 ) ( 111945 4050 )
      NEW M3 0 + SHAPE STRIPE ( 111900 4050 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 111900 4050 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 111900 3510 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 111855 3510 ) ( 111945 3510 )
      NEW M3 0 + SHAPE STRIPE ( 111900 3510 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 111900 3510 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 111900 2970 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 111855 2970 ) ( 111945 2970 )
      NEW M3 0 + SHAPE STRIPE ( 111900 2970 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 111900 2970 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 111900 2430 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 111855 2430 ) ( 111945 2430 )
      NEW M3 0 + SHAPE STRIPE ( 111900 2430 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 111900 2430 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 111900 1890 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 111855 1890 ) ( 111945 1890 )
      NEW M3 0 + SHAPE STRIPE ( 111900 1890 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 111900 1890 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 111900 1350 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 111855 1350 ) ( 111945 1350 )
      NEW M3 0 + SHAPE STRIPE ( 111900 1350 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 111900 1350 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 106500 4050 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 106455 4050 ) ( 106545 4050 )
      NEW M3 0 + SHAPE STRIPE ( 106500 4050 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 106500 4050 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 106500 3510 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 106455 3510 ) ( 106545 3510 )
      NEW M3 0 + SHAPE STRIPE ( 106500 3510 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 106500 3510 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 106500 2970 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 106455 2970 ) ( 106545 2970 )
      NEW M3 0 + SHAPE STRIPE ( 106500 2970 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 106500 2970 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 106500 2430 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 106455 2430 ) ( 106545 2430 )
      NEW M3 0 + SHAPE STRIPE ( 106500 2430 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 106500 2430 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 106500 1890 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 106455 1890 ) ( 106545 1890 )
      NEW M3 0 + SHAPE STRIPE ( 106500 1890 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 106500 1890 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 106500 1350 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 106455 1350 ) ( 106545 1350 )
      NEW M3 0 + SHAPE STRIPE ( 106500 1350 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 106500 1350 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 108000 4050 ) via1_2_216000_18_1_6000_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 108000 3510 ) via1_2_216000_18_1_6000_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 108000 2970 ) via1_2_216000_18_1_6000_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 108000 2430 ) via1_2_216000_18_1_6000_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 108000 1890 ) via1_2_216000_18_1_6000_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 108000 1350 ) via1_2_216000_18_1_6000_36_36 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 104000 1200 ) ( 112000 1200 )
      NEW M5 120 + SHAPE STRIPE ( 109200 1000 ) ( 109200 4100 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 104000 3780 ) ( 112000 3780 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 104000 3240 ) ( 112000 3240 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 104000 2700 ) ( 112000 2700 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 104000 2160 ) ( 112000 2160 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 104000 1620 ) ( 112000 1620 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 104000 1080 ) ( 112000 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 104000 3780 ) ( 112000 3780 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 104000 3240 ) ( 112000 3240 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 104000 2700 ) ( 112000 2700 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 104000 2160 ) ( 112000 2160 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 104000 1620 ) ( 112000 1620 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 104000 1080 ) ( 112000 1080 )
      NEW M5 0 + SHAPE STRIPE ( 109200 1200 ) via5_6_120_288_1_2_58_322
      NEW M4 0 + SHAPE STRIPE ( 109200 3780 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 109155 3780 ) ( 109245 3780 )
      NEW M3 0 + SHAPE STRIPE ( 109200 3780 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 109200 3780 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 109200 3240 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 109155 3240 ) ( 109245 3240 )
      NEW M3 0 + SHAPE STRIPE ( 109200 3240 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 109200 3240 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 109200 2700 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 109155 2700 ) ( 109245 2700 )
      NEW M3 0 + SHAPE STRIPE ( 109200 2700 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 109200 2700 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 109200 2160 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 109155 2160 ) ( 109245 2160 )
      NEW M3 0 + SHAPE STRIPE ( 109200 2160 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 109200 2160 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 109200 1620 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 109155 1620 ) ( 109245 1620 )
      NEW M3 0 + SHAPE STRIPE ( 109200 1620 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 109200 1620 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 109200 1080 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 109155 1080 ) ( 109245 1080 )
      NEW M3 0 + SHAPE STRIPE ( 109200 1080 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 109200 1080 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 108000 3780 ) via1_2_216000_18_1_6000_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 108000 3240 ) via1_2_216000_18_1_6000_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 108000 2700 ) via1_2_216000_18_1_6000_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 108000 2160 ) via1_2_216000_18_1_6000_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 108000 1620 ) via1_2_216000_18_1_6000_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 108000 1080 ) via1_2_216000_18_1_6000_36_36 ;
END SPECIALNETS
END DESIGN
