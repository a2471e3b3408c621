run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,note
pair_place_01,ilex_bank_pair,3_place,0.000,0.000,-0.005,0.099,,3303,65.3,outline 120 x 78 too small; chains of 763
pair_place_02,ilex_bank_pair,3_place,0.000,0.000,-0.011,0.100,,3319,53.3,outline 120 x 88; chains of 772 over the 600 limit
pair_cts_01,ilex_bank_pair,4_cts,0.000,0.000,0.013,,,,,tree of 311 buffers; 2608 hold buffers; worst setup +0.030 ns
pair_grt_01,ilex_bank_pair,5_1_grt,0.000,0.000,,12 gcells on M6,,,,macro pins put on tracks by place_macro; worst setup +0.056 ns
pair_place_03,ilex_bank_pair,3_place,0.000,0.000,-0.002,,,3315,53.2,chains stitched after the first global placement; worst setup +0.099 ns
pair_cts_02,ilex_bank_pair,4_cts,0.000,0.000,0.009,,,,,chains stitched before main placement; worst setup +0.065 ns
pair_grt_02,ilex_bank_pair,5_1_grt,0.000,0.000,,9 gcells on M6,,,,wire 214070 um; worst setup +0.080 ns
pair_ci_01,ilex_bank_pair,3_place,0.000,0.000,-0.001,,,,,clean CI run; worst setup +0.085 ns; 8.4 min loaded
