run,stage,lanes,outline_um,mode,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,area_um2,utilization_pct,note
place_spec_outline_l16,2_place,16,2920x2081,func,3.294,0.000,n/a,gpl 0.099,not routed,3023650,49.8,first full pass; lock-up hops in func unbounded
place_spec_outline_l12,2_place,12,2920x2081,func,1.749,0.000,-0.047,gpl 0.099,not routed,2923469,48.1,LANES 12
place_spec_outline_l12,2_place,12,2920x2081,shift,16.704,0.000,-0.482,gpl 0.099,not routed,2923469,48.1,reset removal at the synchronizers
place_outline_3020,2_place,12,3020x2157,func,1.840,0.000,n/a,gpl 0.099,not routed,2930788,45.0,outline for 46% final
place_guided,2_place,12,3020x2157,func,1.898,0.000,0.055,gpl 0.098,not routed,2958925,45.4,guide regions west and east
place_guided,2_place,12,3020x2157,shift,16.033,0.000,-0.478,gpl 0.098,not routed,2958925,45.4,reset removal at the synchronizers
cts_regions_kept,3_cts,12,3020x2157,func+shift,1.200,0.000,0.100,not routed,not routed,2992196,45.94,core+cfg ss 4.339 ns skew 0.616; 398 hold buffers
cts_regions_removed,3_cts,12,3020x2157,func+shift,1.300,0.000,0.100,not routed,not routed,2987654,45.87,core+cfg ss 3.916 ns skew 0.264; 292 hold buffers
cts_port_trees,3_cts,12,3020x2157,func+shift,1.490,0.000,0.100,not routed,not routed,2986934,45.86,rx and tx at 2.8 ns ss; 214 hold buffers
route_global_full,4_route,12,3020x2157,func+shift,n/a,n/a,n/a,3% of die; peak 322%,not routed,2986934,45.86,global route stops west of u_tb_ram
route_stub,5_final,16,2920x2081,func+shift,-0.477,-1.429,-0.054,38 tracks over adjusted capacity,0,3044118,50.1,stub units; extracted; shift ff hold
eco_stub,5_final,16,2920x2081,func+shift,-0.477,-1.429,0.116,n/a,0,3044118,50.1,6 hold delay cells by ECO; reset max delay still missed
cts_kit_rules,3_cts,12,3020x2157,func+shift,0.280,0.000,0.090,not routed,not routed,3080641,47.29,kit RC rules; core+cfg ss 5.306 ns skew 0.317; 342 hold buffers
route_global_rules,4_route,12,3020x2157,func+shift,n/a,n/a,n/a,3% of die; peak 150%; 26000 tracks,not routed,3080641,47.29,kit RC rules; clock nets met3-met4; global route stops
place_guided_full_repair,2_place,12,3020x2157,func,1.767,0.000,0.006,gpl 0.098,not routed,2955218,45.4,placed netlist equivalent to RTL
place_guided_full_repair,2_place,12,3020x2157,shift,15.962,0.000,-0.462,gpl 0.098,not routed,2955218,45.4,reset removal at the synchronizers
place_final,2_place,12,3020x2157,func,1.620,0.000,0.011,gpl 0.098,not routed,2960072,45.4,41193 cells from synthesis
place_final,2_place,12,3020x2157,shift,16.243,0.000,-0.468,gpl 0.098,not routed,2960072,45.4,reset removal at the synchronizers
place_region_logic,2_place,12,3020x2157,func,1.480,0.000,n/a,none,not routed,2941717,45.2,guide regions take their units' logic; was 26349 tracks over
cts_launch_buffers,3_cts,12,3020x2157,func+shift,0.460,0.000,0.100,not routed,not routed,n/a,n/a,core+cfg ss 4.593 ns skew 0.478; kept
cts_gate_feeds,3_cts,12,3020x2157,func+shift,n/a,n/a,n/a,not routed,not routed,n/a,n/a,core+cfg ss 4.624 ns skew 0.911; not kept
cts_feed_clusters,3_cts,12,3020x2157,func+shift,n/a,n/a,n/a,not routed,not routed,n/a,n/a,core+cfg ss 5.191 ns skew 0.803; not kept
route_full,6_final,12,3052x2157,func,0.972,0.000,0.091,none; tightest gcell 90%,0,3019220,45.86,extracted; core+cfg ss 5.224 ns skew 0.354; 4 antenna buffers by ECO
route_full,6_final,12,3052x2157,shift,10.395,0.000,0.091,none; tightest gcell 90%,0,3019220,45.86,extracted; 947 hold buffers 0.84%
signoff_whole_1,6_final,12,3052x2157,func+shift,1.052,0.000,0.090,none,0,3019220,45.86,whole sign-off: 27 passed; rtl and crossings failed
signoff_whole_2,6_final,12,3052x2157,func+shift,0.609,0.000,0.087,none,2 (npc.2),3020399,45.88,trellis decode change; rtl still failed; DRC npc.2 at two and2_0 cells
signoff_whole_3,6_final,12,3052x2157,func+shift,0.718,0.000,0.081,none,0,3000344,45.58,DRC-excluded cells kept out; 28 passed; electrical failed on 2 SRAM address pins (0.546 ns)
signoff_whole_4,6_final,12,3052x2157,func+shift,0.718,0.000,0.081,none,0,3000394,45.58,ECO extracts each corner into its own scenes and repairs slew; SIGNOFF PASS (29 checks); own clock check misses insertion 5.44 ns
outline_locked,6_final,12,3024x2157,func+shift,1.100,0.000,0.085,none,0,3021982,46.33,locked outline with the first-pass clock tree; core+cfg insertion ss 4.477 ns skew 0.472
latency_tree_1,6_final,12,3024x2157,func+shift,0.794,0.000,0.083,none,0,3025896,46.39,spine to the canceller hub and quarter trees; gates cloned; trims to the latest; insertion 4.057 ns skew 0.446
latency_tree_2,6_final,12,3024x2157,func+shift,0.981,0.000,0.088,none,0,3021330,46.32,regions fed beside the spine buffers; buf_16 branches; insertion 3.951 ns skew 0.523
latency_tree_3,6_final,12,3024x2157,func+shift,0.946,0.000,0.088,none,0,3024763,46.37,one feed a spine buffer; trims 0.10 ns under the latest; trunk NDR spacing only; insertion 3.657 ns skew 0.335
release_1,6_final,12,3024x2157,func+shift,1.209,0.000,0.085,none,0,3024763,46.37,make signoff from a clean checkout of 84cda42; SIGNOFF PASS (30 checks); own checks pass; insertion 3.657 ns skew 0.335
release_2,6_final,12,3024x2157,func+shift,1.209,0.000,0.085,none,0,3024763,46.37,make signoff of release 1.0 (f6ae0d7) from a clean checkout; SIGNOFF PASS (30 checks); own checks and hand-off read-back pass; relock shift 0; margin 44.29; DEF equal to release_1
reset_spares_1,6_final,12,3024x2157,func+shift,0.943,0.000,0.088,none,0,3039515,46.60,reset trees (leaves of 20 within 250 um; repeaters every 600 um) and 44 spare groups; repair added 54 slew buffers to the core tree; k-means regions moved and latest leaf 3.93 ns before routing; utilization over 46.5
reset_spares_2,6_final,12,3024x2157,func+shift,1.177,0.000,0.094,none,0,3031171,46.47,repeaters every 300 um; clock regions from four k-means starts (insertion 3.665 ns); repair added 46 buffers to the core tree (18 stages; 5.13 ns at ss)
reset_spares_3,3_cts,12,3024x2157,func+shift,n/a,n/a,n/a,not routed,not routed,n/a,n/a,buf_4 leaves of 16 within 200 um; core reset 15 stages and 4.28 ns at placement; stopped
reset_spares_4,6_final,12,3024x2157,func+shift,0.980,0.000,0.086,none,0,3042705,46.65,leaves of 24 within 250 um; tree nets kept from repair; core reset 11 stages 3.45 ns; 29800 um2 of slew buffers; utilization over 46.5
reset_spares_5,6_final,12,3024x2157,func+shift,0.933,0.000,0.086,none,0,3030231,46.46,repair margin 10%; 41 spare groups; core reset 11 stages 3.36 ns; insertion 3.686 ns skew 0.391; own checks pass
release_3,6_final,12,3024x2157,func+shift,0.934,0.000,0.087,none,0,3030231,46.46,make signoff of release 1.1 (9e31357) from a clean checkout; SIGNOFF PASS under --release (30 checks); own checks and hand-off read-back pass; DEF equal to reset_spares_5
eco_erasure_1,6_final,12,3024x2157,func+shift,0.933,0.000,0.086,none,0,3030231,46.46,metal-only ECO on release 1.1: 16 spares in 5 groups; 33 nets on met1-met3; equiv rtl frozen drc lvs pass; electrical fails 1.07 ns slew on net13523 and cln_valid branches
eco_erasure_2,6_final,12,3024x2157,func+shift,0.726,0.000,0.086,none,0,3030231,46.46,buffers on weak branches; 7 repeaters of at most 450 um; gate on the phase term costs 0.21 ns
eco_erasure_3,6_final,12,3024x2157,func+shift,0.933,0.000,0.086,none,0,3030231,46.46,gate on the ring and fill term (+0.993 ns through it); 23 spares in 11 groups; 46 nets; electrical and slack pass; own checks and proof against 1.1 pass
release_4,6_final,12,3024x2157,func+shift,0.934,0.000,0.087,none,0,3030231,46.46,make signoff of release 1.2 (0071534) from a clean checkout: base equal to release_3; SIGNOFF FAIL on record alone (two new erasure figures not recorded); every other check and own check passed
release_5,6_final,12,3024x2157,func+shift,0.934,0.000,0.087,none,0,3030231,46.46,make signoff of release 1.2 (4250beb) from a clean checkout: base equal to release_3; SIGNOFF PASS under --release with frozen (31 checks); own checks; both proofs and bench figures pass
power_r12,6_final,12,3024x2157,func,0.934,0.000,0.087,none,0,3030231,46.46,release 1.2 (4250beb) rebuilt; sign-off power check alone: 149.93 mW; P_logic 80.14 mW
base_1_3,6_final,12,3024x2157,func+shift,1.577,0.000,0.091,none,0,3041314,46.63,release 1.2's change in the sources; P_logic 82.62 mW; timed placement added 6135 buffers; utilization over 46.5
repair_1,6_final,12,3024x2157,func+shift,0.172,0.000,0.079,none,0,3004138,46.06,untimed placement; setup repair of failing paths only; reset pin trees; P_logic 79.67 mW
store_1,6_final,12,3024x2157,func+shift,-0.220,-9.426,0.088,none,0,3044159,46.67,coefficients held in place (phase decode; readback through lane selection); P_logic 69.53 mW
store_2,6_final,12,3024x2157,func+shift,-0.120,-0.371,0.083,none,0,3068946,47.05,store_1 with 5% slew and load margins; no fewer slew buffers
store_3,6_final,12,3024x2157,func+shift,0.168,0.000,0.079,none,0,3043749,46.66,one-hot turn register; readback update formed in the next cycle; P_logic 69.33 mW
store_4,6_final,12,3024x2157,func+shift,0.261,0.000,0.082,none,0,3045522,46.69,store_3 with clkbuf_8 leaves of 20; P_logic 66.05 mW
store_5,6_final,12,3024x2157,func+shift,0.265,0.000,0.083,none,0,3039033,46.59,store_4 with gates on commutator pointers and reorder entries; P_logic 60.96 mW; utilization over 46.5 so the store is dropped
store_6,6_final,12,3024x2157,func+shift,0.293,0.000,0.080,none,0,3039594,46.60,store_5 without the tree stage's slew repair; same area
gates_1,6_final,12,3024x2157,func+shift,-0.279,-7.727,0.080,none,0,2985455,45.77,rotating coefficients; gates on pointers and entries; clkbuf_8 leaves off the rings; paths into the coefficient rings short; P_logic 70.22 mW
gates_2,6_final,12,3024x2157,func+shift,-0.024,-0.024,0.093,none,0,2988064,45.81,gates_1 with setup repair on extracted wires in the ECO stage
gates_3,6_final,12,3024x2157,func+shift,-0.036,-0.036,0.089,none,0,2986107,45.78,every leaf clkbuf_8; ring leaves of two bits
gates_4,6_final,12,3024x2157,func+shift,-0.055,-0.055,0.090,none,0,n/a,n/a,route-stage setup margin 0.15 ns; repair stops at -0.23 on global routes
gates_5,6_final,12,3024x2157,func+shift,0.248,0.000,0.085,none,0,2991972,45.87,timing weights in placement and none of its buffers; clock-pin slew 0.232 ns at tt on window ring leaves (sign-off clocks fails); P_logic 73.75 mW
gates_6,6_final,12,3024x2157,func+shift,0.285,0.000,0.075,none,0,2996536,45.94,far ring bits split by location; 11 slow leaves made clkbuf_16 in the ECO stage; clock-pin slew 0.134 ns at tt; P_logic 75.21 mW (power_mw 145.01)
gates_7,6_final,12,3024x2157,func+shift,0.294,0.000,0.094,none,0,3001304,46.01,gates_6 with ring leaves of four bits on clkbuf_16; 519 ring leaves; P_logic 78.83 mW
record_1_3,6_final,12,3024x2157,func+shift,0.286,0.000,0.076,none,0,2993154,45.94,make signoff SIGNOFF_RELEASE=--record on a clean clone of 234081e (gates_6): SIGNOFF PASS with 29 checks; figures recorded; power_mw 145.01; P_logic 75.21 mW
gates_8,6_final,12,3024x2157,func+shift,0.259,0.000,0.088,none,0,2996536,45.94,gates_7 splitting a ring bit only over twice a leaf's span; 401 ring leaves; P_logic 76.61 mW
release_6,6_final,12,3024x2157,func+shift,0.286,0.000,0.076,none,0,2993154,45.94,make signoff of release 1.3 (192b145) from a clean checkout; SIGNOFF PASS under --release (30 checks); own checks; proof of the final netlist; bench figures and hand-off read-back pass; DEF equal to record_1_3; P_logic 75.21 mW (power_mw 145.01)
store_7,6_final,12,3024x2157,func+shift,0.304,0.000,0.079,none,0,3023386,46.35,release 1.3's sources with the coefficients held in place; timing weights in placement; P_logic 59.90 mW (power_mw 129.69)
store_8,6_final,12,3024x2157,func+shift,0.348,0.000,0.077,none,0,3026238,46.40,store_7 with quiet readback outputs; 40 more leaf drivers than store_7; P_logic 60.99 mW (power_mw 130.78)
store_9,6_final,12,3024x2157,func+shift,0.250,0.000,0.078,none,0,3020382,46.31,store_8 placed without timing; 526 cells resized on global routes
store_10,6_final,12,3024x2157,func+shift,0.422,0.000,0.084,none,0,3044026,46.67,store_8 with 57 gates on registers that hold most cycles; 6172 cells resized on global routes
store_11,6_final,12,3024x2157,func+shift,0.438,0.000,0.082,none,0,3032200,46.49,store_10 with the product as a sum of three shifted copies; 5390 cells resized on global routes
store_12,6_final,12,3024x2157,func+shift,0.315,0.000,0.090,none,0,3015117,46.22,store_11 placed without timing; 605 resized; P_logic 56.93 mW (power_mw 126.72); entries one array under seven clocks
store_13,6_final,12,3024x2157,func+shift,0.236,0.000,0.085,none,0,3030151,46.46,store_12 with each entry a register of its own block; 5547 cells resized on global routes with the 0.15 ns margin
store_14,6_final,12,3024x2157,func+shift,0.254,0.000,0.085,none,0,3013686,46.20,store_13 without the repair's finishing step on global routes; 750 resized
store_15,6_final,12,3024x2157,func+shift,0.278,0.000,0.085,none,0,3013654,46.20,store_13 with a 0.10 ns setup margin on global routes; 746 resized; insertion 3.898 ns; layout of release 1.4
record_1_4,6_final,12,3024x2157,func+shift,0.278,0.000,0.071,none,0,3013654,46.20,make signoff SIGNOFF_RELEASE=--record on a clean clone of c19e908 (store_15): SIGNOFF PASS with 29 checks; figures recorded; power_mw 125.51; P_logic 55.72 mW; own checks and proof passed; the margin run hit its 600 s watchdog under load and the bench script stopped without a line
release_7,6_final,12,3024x2157,func+shift,0.278,0.000,0.071,none,0,3013654,46.20,make signoff of release 1.4 (6b8d152) from a clean checkout; SIGNOFF PASS under --release (30 checks); own checks; proof of the final netlist; bench figures and hand-off read-back pass; DEF equal to record_1_4; P_logic 55.72 mW (power_mw 125.51)
ports_1,6_final,12,3024x2157,func+shift,0.196,0.000,0.082,none,0,3022157,46.33,release 1.4's flow on the RTL of the four port mends; every own check passes; a buf_8 reset tree repeater left 0.550 ns of slew at ss (sign-off electrical)
record_1_5,6_final,12,3024x2157,func+shift,0.196,0.000,0.082,none,0,3022157,46.33,make signoff SIGNOFF_RELEASE=--record on a clean clone of 173857a (ports_1): 28 checks pass; electrical fails on that slew; figures recorded; power_mw 127.06; P_logic 57.27 mW; own checks and proof pass; margin 44.29
ports_2,6_final,12,3024x2157,func+shift,0.196,0.000,0.082,none,0,3022157,46.33,ports_1 with the slew step taking buf_12 where buf_16 is kept out; sign-off electrical and slack pass
ports_3,6_final,12,3024x2157,func+shift,0.103,0.000,0.084,none,0,3022157,46.33,ports_2 with the new FIFO synchronizers' first stages kept off the scan chains (42 plain flops); hold buffers 0.32%
record_1_5b,6_final,12,3024x2157,func+shift,0.103,0.000,0.084,none,0,3022157,46.33,--only size placement routing power slack constrained exceptions --record on ports_3: figures within 2% of record_1_5; power_mw 127.14; wire length 2.979 m
release_8,6_final,12,3024x2157,func+shift,0.103,0.000,0.084,none,0,3022157,46.33,make signoff of 23a873e (ports_3) from a clean checkout; SIGNOFF FAIL on the record check alone (excepted endpoints 232 against 230 recorded from ports_1); 29 checks pass
release_9,6_final,12,3024x2157,func+shift,0.103,0.000,0.084,none,0,3022157,46.33,make signoff of release 1.5 (8332cb5) from a clean checkout; SIGNOFF PASS under --release (30 checks); record 18 of 18; own checks; proof of the final netlist; bench figures and hand-off read-back pass; DEF equal to ports_3; P_logic 57.35 mW (power_mw 127.14)
pulse_1,6_final,12,3024x2157,func+shift,0.323,0.000,0.081,none,0,3015409,46.23,release 1.6 RTL (FIFO opening by token; cleaned samples released by capture count); new synthesis 44407 cells; every own check passes; hold buffers 0.32%; insertion 3.924 ns
record_1_6,6_final,12,3024x2157,func+shift,0.324,0.000,0.070,none,0,3015409,46.23,--only size placement routing power slack constrained exceptions --record on pulse_1; power_mw 125.34; P_logic 55.55 mW
signoff_1_6,6_final,12,3024x2157,func+shift,0.324,0.000,0.070,none,0,3015409,46.23,whole sign-off command on pulse_1: SIGNOFF PASS with 30 checks; record 18 of 18; mutants 26 of 30 and 18 of 20 with one new survivor caught by the front-end unit test; hand-off views read back
release_10,6_final,12,3024x2157,func+shift,0.324,0.000,0.070,none,0,3015409,46.23,make signoff of release 1.6 (542218b) from a clean checkout: SIGNOFF PASS under --release (30 checks); record 18 of 18; own checks; proof of the final netlist; bench figures and hand-off read-back pass; DEF equal to pulse_1; 41.3 min
