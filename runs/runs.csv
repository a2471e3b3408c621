run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,note
pair_place_01,ilex_bank_pair,3_place,0.000,0.000,-0.005,0.099,,3303,65.3,outline 120 x 78 too small; chains of 763
pair_place_02,ilex_bank_pair,3_place,0.000,0.000,-0.011,0.100,,3319,53.3,outline 120 x 88; chains of 772 over the 600 limit
pair_cts_01,ilex_bank_pair,4_cts,0.000,0.000,0.013,,,,,tree of 311 buffers; 2608 hold buffers; worst setup +0.030 ns
pair_grt_01,ilex_bank_pair,5_1_grt,0.000,0.000,,12 gcells on M6,,,,macro pins put on tracks by place_macro; worst setup +0.056 ns
pair_place_03,ilex_bank_pair,3_place,0.000,0.000,-0.002,,,3315,53.2,chains stitched after the first global placement; worst setup +0.099 ns
pair_cts_02,ilex_bank_pair,4_cts,0.000,0.000,0.009,,,,,chains stitched before main placement; worst setup +0.065 ns
pair_grt_02,ilex_bank_pair,5_1_grt,0.000,0.000,,9 gcells on M6,,,,wire 214070 um; worst setup +0.080 ns
pair_ci_01,ilex_bank_pair,3_place,0.000,0.000,-0.001,,,,,clean CI run; worst setup +0.085 ns; 8.4 min loaded
top_route_01,ilex_l1d,6_final,-0.030,-2.980,0.011,1668,0,,,M4 tracks split over the flipped copies; RTL before the tracker and write-back fixes
top_route_02,ilex_l1d,5_2_route,0.027,0.000,0.015,91,335,,,62 um spine; 13548 crosstalk buffers; slack at global route
top_route_03,ilex_l1d,5_2_route,0.036,0.000,0.015,35,307,,,crosstalk buffering off; write-back macro pins off the vertical tracks at 62 um; slack at global route
top_route_04,ilex_l1d,6_final,0.030,0.000,0.013,1333,0,,,56 um spine; crosstalk buffering off; partition from a routed copy; flat SS +0.017 FF +0.271 ns
pair_route_01,ilex_bank_pair,6_final,0.000,0.000,0.010,0,0,3724,59.8,memory clocks on register leaves; M6 at 0.10; worst setup +0.065 ns; views in build/ilex_bank_pair_views
top_route_05,ilex_l1d,6_final,0.015,0.000,0.013,836,0,,,partition's own routed views; flat SS +0.015 FF +0.258 ns; 69 buses over budget
top_route_06,ilex_l1d,6_final,0.040,0.000,0.014,1270,0,,,60-bit scan bus; scan output buffers; flat SS +0.040/+0.016 FF +0.279/+0.009 ns
top_route_07,ilex_l1d,6_final,0.038,0.000,0.014,1140,0,5611,,buffered macro clock pins; flat SS +0.039/+0.022 FF +0.291/+0.006 ns
pair_route_02,ilex_bank_pair,6_final,0.000,0.000,0.011,0,0,3751,60.2,twelve chains; full global route after repair; SLVT clock leaf ECO; sign-off FAIL on gatesim and ir
top_signoff_02,ilex_l1d,signoff,0.039,0.000,0.013,,10,5586,,whole run FAIL (record); drc and levels open; ir 2.59/2.73% with partition power
pair_route_03,ilex_bank_pair,6_final,0.000,0.000,0.012,0,0,,,memory M5 straps; derived budgets; drop 0.43/0.64%; shift hold -0.034 ns; port register 33.4 ps late
pair_route_04,ilex_bank_pair,6_final,0.000,0.000,0.008,0,0,3599,,30 um leaf clusters; port registers 22.3 ps; 2576 hold buffers
pair_route_05,ilex_bank_pair,6_final,0.000,0.000,0.012,0,0,3692,,chains by clock leaf with 712 lockup latches; 1507 hold buffers; slack and clocks pass
pair_route_06,ilex_bank_pair,6_final,0.000,0.000,0.009,0,0,3531,,lockup latches only into later leaves (43); 1488 hold buffers
top_route_08,ilex_l1d,6_final,0.000,0.000,0.014,1730,3,,,denser M7 over partitions; M8 at 5.4 um; drop 1.00/0.95%; V7 enclosure 14 nm
top_route_09,ilex_l1d,5_1_grt,,,,3179,,,,cells in the channels; global route stopped
top_route_10,ilex_l1d,3_place,,,,,,,,hard channel blockage over taps; detailed placement stopped
top_route_11,ilex_l1d,6_final,0.000,0.000,0.014,1,0,,,soft channel blockage; one M7 edge over
top_route_12,ilex_l1d,5_1_grt,,,,4,,,,placement density 0.48; not kept
top_route_13,ilex_l1d,6_final,,,,1,0,,,full global route after the repairs; one M7 edge over
pair_route_07,ilex_bank_pair,signoff,0.071,0.000,0.013,2,0,3554,,first closure; SIGNOFF PASS; 1962 hold buffers; 29 lockup latches
top_route_14,ilex_l1d,signoff,0.030,0.000,0.013,0,0,5531,,first closure; SIGNOFF PASS; flat SS +0.026 ns; 4 bus copies over budget; drop 1.00/0.95%
pair_route_08,ilex_bank_pair,signoff,0.043,0.000,0.013,0,0,3542,,second closure; SIGNOFF PASS after memory clocks on separate leaves; 1592 hold buffers
top_route_15,ilex_l1d,signoff,0.010,0.000,0.010,0,0,5426,,second closure; SIGNOFF PASS; flat SS +0.005 ns; 6 miss-channel bus copies over budget; drop 1.00/0.95%
top_trial_16,ilex_l1d,6_final,0.076,0.000,0.012,0,0,,,trial of repair margin 60 ps and SLVT at d83e04d; flat SS +0.062 ns; every bus copy within its max budget
pair_route_09,ilex_bank_pair,signoff,0.043,0.000,0.013,0,0,3542,,"clean make signoff at a979167; same netlist, layout and figures as pair_route_08; SIGNOFF PASS"
top_route_16,ilex_l1d,signoff,0.079,0.000,0.012,0,0,5527,,clean make signoff at a979167 after stops at the picture (d83e04d) and electrical (99e6a0c); slew ECO 13 cells; SIGNOFF PASS; flat SS +0.062 ns; 5 min-budget copies early at FF
top_drc_01,ilex_l1d,drc,,,,,24,,,flow's DRC deck over 80 windows of top_route_16; one rule beyond a stock block's (M4.S.2 at the mirrored write-back macro's pins)
top_trial_17,ilex_l1d,6_final,0.118,0.000,0.014,0,0,,,trial of the partitions' min budgets as hold targets and the mirrored macro grid on 4 threads; same layout as top_route_17; flat FF min budget margin +4.4 ps
top_control_17,ilex_l1d,6_final,0.105,0.000,0.014,0,0,,,"control of top_trial_17 without the min delays; 4,544 hold buffers against 4,653; flat FF min budget margin -15.6 ps (4 input and 1 output copy early)"
pair_route_10,ilex_bank_pair,signoff,0.043,0.000,0.013,0,0,3542,,clean make signoff at 94b0c1d; same layout and figures as pair_route_09; views also list each input's hold slack; SIGNOFF PASS
top_route_17,ilex_l1d,signoff,0.076,0.000,0.014,0,0,5408,,clean make signoff at 94b0c1d (5629 s); min budgets as hold targets and mirrored macro grid; SIGNOFF PASS; flat SS +0.062 ns; all 184 bus copies within max and min budgets
pair_route_11,ilex_bank_pair,signoff,0.043,0.000,0.013,0,0,3542,,clean make signoff at 35ccef1 after the build folder was lost; repeats pair_route_10 with the same recorded figures; SIGNOFF PASS; release run PASS 28
top_route_18,ilex_l1d,signoff,0.076,0.000,0.014,0,0,5408,,clean make signoff at 35ccef1 (4100 s); repeats top_route_17 (same recorded figures and picture); SIGNOFF PASS; release run PASS 29; hand-off flat netlist equivalent in 272 s
top_drc_02,ilex_l1d,drc,,,,,0,,,flow's DRC deck over 80 windows of top_route_18; no rule beyond a stock block's (16609 markers in 14 stock rules; M4.S.2 gone)
top950_place_01,ilex_l1d-950,3_place,0.027,0.000,,,,,,first placement of both levels at 1.053 ns; flat at placement +27.3 ps at SS; the release's layouts at 1.053 ns miss by 61.3 ps (slot choice in the partition and L2 ready ports)
pair950_route_01,ilex_bank_pair-950,6_final,0.012,0.000,0.010,0,0,,,partition routed at 1.053 ns on scaled budgets; SS +12.2 ps; 1483 hold buffers; SLVT 4.3%
top950_route_01,ilex_l1d-950,6_final,0.026,0.000,0.013,0,0,5441,,first routed top at 1.053 ns; flat SS +25.6 ps; 4454 hold buffers (1889 on scan shift paths)
top950_route_02,ilex_l1d-950,6_final,0.025,0.000,0.013,0,0,5364,,top chains restitched by clock leaf (157 lockup latches); 2889 hold buffers; routed trial of the grade's budgets
pair950_route_02,ilex_bank_pair-950,6_final,-0.006,-0.039,0.003,0,0,,,closure on the trial's budgets; fill_data min budget 0 ps; setup -6.3 ps at SS on fill slot inputs
pair950_route_03,ilex_bank_pair-950,6_final,0.012,0.000,0.013,0,0,,,first closure; inputs keep their min budgets; SS +12.3 ps; 1477 hold buffers; SLVT 5.3%
top950_route_04,ilex_l1d-950,6_final,0.023,0.000,0.013,0,0,,,outputs held by their own hold slack; inputs 4.6 ps early at FF; 5 output buses over their max budget at SS (evict_word -50.1 ps)
top950_control_04,ilex_l1d-950,6_final,0.056,0.000,0.013,0,0,,,control without min delays; 13 bus copies early at FF (fill_word -32.7 ps)
top950_route_05,ilex_l1d-950,6_final,0.055,0.000,0.013,0,0,5417,,first closure of the top; measured gaps +20 ps in and -20 ps out; min budget margin +22.0 SS and +24.4 FF; max budget margin +17.4 ps
top950_route_06,ilex_l1d-950,6_final,0.014,0.000,0.014,0,0,,,budgets derived after first closure; partition met setup by 0.3 ps (pair950_route_04); evict_data out of u_pair3 34.1 ps over its max budget
pair950_route_04,ilex_bank_pair-950,6_final,0.000,0.000,0.014,0,0,,,re-derived budgets; setup +0.3 ps at SS on miss_take inputs
pair950_route_05,ilex_bank_pair-950,signoff,0.016,0.000,0.014,0,0,3557,,repair 20 ps past zero; whole run SIGNOFF FAIL on electrical (fill_set[0] without port buffer); 41.4 mW
top950_route_07,ilex_l1d-950,6_final,0.039,0.000,0.014,0,0,,,max budgets held by max delays; least max margin +20.3 ps; miss_victim_tag +2.2 ps min margin at SS
top950_route_08,ilex_l1d-950,6_final,0.022,0.000,0.014,0,0,6054,,larger of SS and FF slacks on outputs; 11787 hold buffers; rejected
top950_route_09,ilex_l1d-950,6_final,0.033,0.000,0.014,0,0,5465,,outputs at FF slack with no gap; max margin +13.2 ps; min margin +23.9 SS and +24.6 FF; 5483 hold buffers
pair950_route_06,ilex_bank_pair-950,6_final,0.013,0.000,0.014,0,0,,,port buffers kept; SS +12.8 ps; electrical 13 of 13
top950_route_10,ilex_l1d-950,6_final,0.032,0.000,0.014,0,0,,,on pair950_route_06; req_ld_addr into u_pair3 13.5 ps min margin at FF
top950_route_11,ilex_l1d-950,6_final,0.039,0.000,0.014,0,0,5552,,inputs' gap 30 ps; min margin +42.4 SS and +22.1 FF; max margin +24.6 ps; 6313 hold buffers
release_rebuild_01,ilex_l1d,6_final,,,,0,0,,,release flow rebuilt at aa5d899; partition and top DEF and netlists identical to 35ccef1
pair950_route_06,ilex_bank_pair-950,signoff,0.012,0.000,0.013,0,0,3591,,make signoff GRADE=950 at dc6b9db; SIGNOFF PASS (27); 41.5 mW; IR 0.63/0.69%
top950_route_11,ilex_l1d-950,signoff,0.034,0.000,0.013,0,0,5552,,make signoff GRADE=950 at dc6b9db (4113 s); SIGNOFF PASS (28); flat SS +39.4 ps; 184 bus copies within max and min budgets (least min +22.1 ps); IR 1.09/1.11%
top950_release_11,ilex_l1d-950,release,0.034,0.000,0.013,0,0,5552,,"make release GRADE=950 at dc6b9db (3221 s); partition SIGNOFF PASS (28), top SIGNOFF PASS (29); 20 of 20 recorded figures each"
pair_sp_route_01,ilex_bank_pair-sp,6_final,0.011,0.000,0.012,0,0,,53.5,first partition of the spare-cell base: 16 spare clusters (224 cells) placed and fixed before placement; sign-off electrical failed (5 fill port buffers removed by repair)
top_sp_route_01,ilex_l1d-sp,6_final,0.052,0.000,0.013,0,0,,,first top of the base: pins at Release 1.1's places; 24 spare clusters; flat SS +51.6 ps FF hold +12.8 ps; 4596 hold buffers; log spares 23 um from the log logic
top_sp_route_02,ilex_l1d-sp,6_final,0.052,0.000,0.007,0,0,,,"spare regions moved by the ring station and the error log (26 clusters, 364 cells); flat FF hold +7.0 ps; 5235 hold buffers"
top_sp_route_03,ilex_l1d-sp,6_final,0.052,0.000,0.006,0,0,,,routing room kept over the spare clusters (taken out again: no help to the ECO's routing); sign-off slack and electrical pass
eco1_route_01,ilex_l1d-eco1,route,,,,,2133,,,ECO 1 with the touched nets alone routed incrementally: 1038 to 2585 router violations in seven forms on three bases; not closed
eco1_route_02,ilex_l1d-eco1,6_final,0.052,0.000,0.006,0,0,,,ECO 1 routed by the flow's stages (every signal net in metal) on top_sp_route_03: 0 violations; equiv and rtl pass; flat FF hold +6.0 ps
pair_sp_route_02,ilex_bank_pair-sp,signoff,0.045,0.000,0.013,0,0,3629,53.5,make signoff VARIANT=sp at 4e54855; SIGNOFF PASS (27); release run SIGNOFF PASS (28); 16 spare clusters (224 cells); 39.2 mW; IR 0.43/0.64%
top_sp_route_04,ilex_l1d-sp,signoff,0.067,0.000,0.012,0,0,5492,,make signoff VARIANT=sp at 4e54855 (7803 s with ECO 1 and beside release runs); SIGNOFF PASS (28); release run SIGNOFF PASS (29); pins at Release 1.1's places; flat SS +37.6 ps; least min budget margin +31.5 ps; 3675 hold buffers
eco1_route_03,ilex_l1d-eco1,signoff,0.067,0.000,0.012,0,0,,,ECO 1 on top_sp_route_04 at 4e54855; SIGNOFF FAIL: electrical port_buffers (three ring input port nets took spare inputs); frozen passed
eco1_route_04,ilex_l1d-eco1,signoff,0.067,0.000,0.012,0,0,5492,,"ECO 1 at 4a97d25 by make signoff-eco1 VARIANT=sp (3117 s); SIGNOFF PASS (29); 24 spares, 0 cells added removed or moved; 18252 nets rerouted; flat SS +37.6 ps FF hold +10.0 ps; two chains one longer"
eco2_route_01,ilex_l1d-eco2,6_final,0.067,0.000,0.012,0,0,,,ECO 2 on eco1_route_04 at d4433c4; 9 spare gates taken (none of ECO 1s) and one freed; 29 touched nets alone routed by the flows stages (24 to 0 violations); 50 nets rerouted against ECO 1; equiv rtl frozen slack electrical routing pass; power/ir failed on ECO 1s bench (version)
eco2_route_02,ilex_l1d-eco2,signoff,0.067,0.000,0.012,0,0,5492,,clean make signoff VARIANT=sp at 16dac63 (5454 s) and at cd00bea (10034 s) with the same recorded figures; SIGNOFF PASS (29); release run SIGNOFF PASS (30); frozen against ECO 1 0/0/0 with 50 nets rerouted; flat SS +37.6 ps FF hold +10.0 ps; least min budget margin +31.3 ps; chains as ECO 1s
top_drc_03,ilex_l1d-eco2,drc,,,,,0,,,flow's DRC deck over 80 windows of ECO 2's GDS (same DEF as eco2_route_02) at 16dac63 in 4640 s; no rule beyond a stock block's (16443 markers in the 14 stock rules of top_drc_02)
handoff_sp_02,ilex_l1d-eco2,handoff,,,,,,,,make handoff VARIANT=sp at 16dac63 (307 s): flat netlist EQUIVALENT to the RTL with both patches (233 s) with ECO 1s three spare flops given their registers' names; Release 1.3's flat netlist EQUIVALENT too (218 s); inverted-buffer cases fail
release_rebuild_03,ilex_l1d,6_final,,,,0,0,,,Releases 1.1 1.2 and 1.3 rebuilt at 16dac63 and at 35ccef1 dc6b9db 99b4ae5; DEFs netlists and views identical; GDS identical without time stamps
