run,date,commit,stage,clk_core_wns_ns,clk_core_tns_ns,clk_cap_wns_ns,hold_wns_ns,overflow,drc,std_cell_area_um2,utilization_pct,note
sizing-r6,2026-12-23,f222d0b,1_synth,,,,,,,1233464,,REF_CELLS 6: 68844 logic cells and 14715 flops; chosen (sizing.rst)
sizing-r8,2026-12-23,f222d0b,1_synth,,,,,,,1311581,,REF_CELLS 8: 74431 logic cells and 15443 flops
sizing-r10,2026-12-23,f222d0b,1_synth,,,,,,,1453631,,REF_CELLS 10: 88533 logic cells and 16319 flops
sizing-r12,2026-12-23,f222d0b,1_synth,,,,,,,1552636,,REF_CELLS 12: 96100 logic cells and 17075 flops
place-1,2026-12-23,d1564e0,3_3_dpl,-2.104,-2482.473,no failing path,not reported,not recorded,not routed,1679253,53.7,first real netlist; test pins free in the flow; egress and reset paths (place-1.rst)
speed-1,2026-12-23,4303188,3_3_dpl,-1.809,-583.862,no failing path,-0.165,0.0991,not routed,1678567,53.2,RTL of place-1 with ABC's speed script and func-mode SDC (place-3.rst)
place-2,2026-12-23,5367b34,3_3_dpl,-0.618,-16.348,no failing path,not reported,not recorded,not routed,1673076,53.2,ingress input and lane word slices; reset per region (place-1.rst)
place-3,2026-12-23,f222d0b,3_3_dpl,-0.246,-11.386,no failing path,-0.171,0.0998,not routed,1681045,53.2,masker context copy; write-data reserve 0.360 ns (place-3.rst)
speed-3,2026-12-23,f222d0b,3_3_dpl,-0.727,-29.742,2.916,-0.171,0.0988,not routed,1719995,53.2,RTL of place-3 with ABC's speed script; area script kept (place-3.rst)
place-4,2026-12-23,1bb4859,3_3_dpl,-2.024,-17.348,2.830,-0.166,not recorded,not routed,1786037,53.1,masker write stages and window compare stage; rebuffer chain on the egress round robin (place-4.rst)
place-4a,2026-12-23,1bb4859,3_3_dpl,-1.669,-25.768,2.830,-0.166,as place-4,not routed,1784178,53.0,place-4's placement repaired without the buffer move (place-4.rst)
place-4b,2026-12-23,1bb4859,3_3_dpl,-8.679,-4969.563,3.309,-0.166,as place-4,not routed,1728503,51.9,place-4's placement with the rebuffer cells removed after repair; rejected (place-4.rst)
place-5,2026-12-23,a32a20f,3_3_dpl,-0.494,-3.819,2.830,-0.171,0.0991,not routed,1790063,53.2,egress merge slice; egress round robin and detector select stage left (place-5.rst)
place-5td,2026-12-23,a32a20f,3_3_dpl,0.913,0.000,2.414,-0.170,0.0989,not routed,1782396,53.0,netlist of place-5 with timing-driven global placement; recovery +1.563 ns; routing overflow estimate 2.67 (place-5.rst)
place-6,2026-12-23,f506bec,3_3_dpl,-0.125,-0.283,2.830,-0.172,0.0987,not routed,1785769,53.1,egress round robin by masks; recovery -0.037 ns (place-5.rst)
place-7,2026-12-23,c368342,3_3_dpl,1.021,0.000,2.545,-0.158,0.0993,not routed,1779366,52.9,timing-driven global placement with the egress masks; recovery +2.042 ns; reserves 3.498 and 4.100 ns (place-7.rst)
route-1-cts,2026-12-24,1986c65,4_1_cts,0.359,0.000,2.031,0.030,,,2116743,60.0,clock trees with leaf clusters of 8; hold repaired in func and shift mode; placement parasitics (route-1.rst)
route-1-grt,2026-12-24,1986c65,5_1_grt,0.299,0.000,2.258,0.013,0,,2121271,60.1,two full global routes around repair; antennas by jumpers and 6 diodes (route-1.rst)
route-1-drt,2026-12-24,1986c65,5_2_route,,,,,0,0,,,detailed route 25 min on 12 threads; 25 antenna nets left; no parasitics loaded (route-1.rst)
route-1-antenna,2026-12-24,1986c65,5_3_antenna,,,,,0,0,,,39 diodes; 3 antenna nets left (route-1.rst)
route-1,2026-12-24,1986c65,6_final,0.428,0.000,2.396,-0.031,0,0,2132496,60.3,hold ECO with 1060 nets routed again and one antenna round; nominal extraction; full sign-off run signoff-1 (route-1.rst)
route-2,2026-12-24,daff2a3,6_final,0.427,0.000,2.396,0.049,0,0,2130900,,ECO of daff2a3 on route-1's antenna database: 567 hold buffers and 5 delay cells; sign-off hold +0.025 ns and setup -0.2 ps; 1 open (route-1.rst)
eco-3,2026-12-24,c26e541,6_final,0.482,0.000,2.327,0.045,0,0,,,route-1's detailed route through the diode-only antenna rounds and the ECO on corner-scaled parasitics; sign-off of timing and layout groups and drc/lvs pass but for net32254's partial parasitics (route-3.rst)
route-3-grt,2026-12-24,c26e541,5_1_grt,0.163,0.000,2.445,-0.084,0,,2118161,60.0,clean clone with the egress RTL change; global-route estimate (route-3.rst)
route-3,2026-12-24,c26e541,6_final,0.493,0.000,2.050,0.026,0,0,2129460,60.2,make signoff on a clean clone; one antenna round; ECO 660 hold buffers; full sign-off signoff-3 at d208819: SIGNOFF PASS (route-3.rst)
clock-1-t1,2026-12-24,7619c23,4_1_cts,0.396,0.000,1.836,0.012,,,2113466,59.9,route-3's tree stage repeated on its placed database: skew 0.689 ns slow at placement parasitics; 2068 hold buffers (clock-1.rst)
clock-1-t2,2026-12-24,7619c23,4_1_cts,0.362,0.000,1.833,0.025,,,2118740,60.0,t1 with clock gates at their sinks' centre: skew 0.752 ns; 2307 hold buffers (clock-1.rst)
clock-1-t3,2026-12-24,7619c23,4_1_cts,0.448,0.000,1.891,-0.202,,,2074921,59.1,trunk buffer every 400 um: insertion 3.44 ns; skew 0.700 ns; 2031 hold buffers (clock-1.rst)
clock-1-t4,2026-12-24,7619c23,4_1_cts,0.436,0.000,1.894,-0.035,,,2075797,59.1,t3 with clock gates at their sinks' centre: insertion 3.46 ns; skew 0.630 ns; 1977 hold buffers; taken into the flow (clock-1.rst)
route-4-grt,2026-12-24,be270cc,5_1_grt,0.307,0.000,2.030,-0.061,0,,2084131,59.3,route-3's placed database through the new tree stage; global-route estimate (clock-1.rst)
route-4,2026-12-24,be270cc,6_final,0.561,0.000,2.382,0.064,0,0,,,route-3's placed database through the 400 um tree with gates at their registers and the 80 ps ECO margin; ECO 1174+6 hold buffers; sign-off timing: slack passes (removal +0.090) but 22 clock drivers over fanout 8 (route-4.rst)
clock-1-t5,2026-12-24,be270cc,4_1_cts,0.463,0.000,1.875,0.018,,,,,trunk buffer every 200 um with gates at their registers and clock loads split to eight: skew 0.568 ns; 0 drivers over fanout 8; 2112 hold buffers (route-4.rst)
eco-b-1,2026-12-24,62bb98a,6_final,0.526,0.000,,0.026,0,0,,,B stepping ECO on route-3's A database: 86 nets changed all listed; 0 clock nets changed; sign-off logic (equiv rtl frozen) and timing groups pass; XOR 0 base-layer differences (eco-b-1.rst)
route-5,2026-12-24,50a107d,6_final,0.627,0.000,,0.066,0,0,,,clean-clone make signoff with the 200 um tree split to eight and the 80 ps ECO margin; skew 0.675 ns slow; ECO 1337+5 hold buffers; SIGNOFF FAIL: one pass-through hop 307.4 fF (limit 300) and route-3 views committed (route-5.rst)
route-6,2026-12-25,a6d2eb6,6_final,0.421,0.000,,0.061,0,0,,,every wire over 1000 um buffered at placement repair; skew 0.727 ns slow; ECO 1290+2 hold buffers; signoff-4 (make signoff at 9f5b402 in the same clone after a stopped release run): SIGNOFF PASS (route-6.rst)
eco-b-2,2026-12-25,9f5b402,6_final,0.421,0.000,,0.061,0,0,,,B stepping ECO on route-6: 82 nets changed all listed; 0 clock nets changed; new endpoints hold +0.106 ns; B sign-off SIGNOFF PASS; XOR 0 of 11 base layers differ (route-6.rst)
release-1.0,2026-12-25,384d165,6_final,0.421,0.000,,0.061,0,0,2119878,60.0,make release on a clean clone: A database equal to route-6's; make signoff SIGNOFF PASS (30 passed); signoff run --release SIGNOFF PASS (31 passed); path report now at each corner's RC: reserves 3.255 and 3.278 ns (release-1.0.rst)
release-1.0-b,2026-12-25,384d165,6_final,0.421,0.000,,0.061,0,0,,,B ECO in the same run: database equal to eco-b-2's; 82 nets changed all listed; 0 clock nets changed; make signoff-b SIGNOFF PASS (31 passed); XOR 0 of 11 base layers differ; signoff run --release SIGNOFF PASS (32 passed) (release-1.0.rst)
a-rebuild-1,2026-12-25,c1be8ff,6_final,0.421,0.000,,0.061,0,0,,,A rebuilt from synthesis on another machine: final database equal to release 1.0's (0eb14972...); sign-off power check 105.43 mW split by clock level and group (lp-1.rst)
lp-1,2026-12-25,928e259,6_final,0.626,0.000,2.343,0.080,0,0,1916710,55.3,bahia_cfar-lp first layout: power 71.7 mW (goal 84); clk_core insertion 2.131 ns and skew 0.552 ns (target 0.40 not met); 983 hold cells; SIGNOFF FAIL on the reset bypass nets (466 fF and 2.93 ns slew) and the skew goal; pin check fails on cap_in pins and supply straps (lp-1.rst)
lp-2,2026-12-25,92d336f,6_final,0.573,0.000,2.343,0.080,0,0,,,bahia_cfar-lp second layout: ECO balance of the tree on each routed extraction; clk_core skew 0.456 ns and mean insertion 2.321 ns (clock report); 4 trunk stages; 709 hold buffers; no sign-off run (lp-2.rst)
lp-3,2026-12-25,214f6cb,6_final,0.487,0.000,2.390,0.080,0,0,1914212,54.7,bahia_cfar-lp signed off: SIGNOFF PASS (29 passed); power 72.9 mW (goal 84); clk_core skew 0.305 ns (sign-off 0.291) and mean insertion 2.174 ns; 684 hold buffers and 2 delay cells; own checks pass; not a clean-clone run (lp-3.rst)
release-1.1,2026-12-26,524c3ee,6_final,0.487,0.000,2.390,0.080,0,0,1914212,54.7,release 1.1 of bahia_cfar-lp: one make release-1.1 on a clean clone; final database equal to lp-3's byte for byte; SIGNOFF PASS (29 passed) and SIGNOFF PASS with --release (31 passed); A's and B's final databases equal release 1.0's (release-1.1.rst)
hs-1,2026-12-26,working copy,5_1_grt,-0.253,-0.253,2.471,0.045,0,,1913468,54.7,bahia_cfar-hs first placement: B's tree without RTL patches at 7.143 ns; SRAM tap three stages shorter; census of the derivative at 7.143 ns by class; repair and later stages started by hand (hs-1.rst)
hs-2,2026-12-26,7b955f4,6_final,0.376,0.000,2.064,0.080,0,0,1942371,55.3,bahia_cfar-hs with five RTL patches and the SRAM tap: census with no failing endpoint; SIGNOFF FAIL (electrical: one SRAM input slew; rebuilt: views not committed); scan flush failed on 7 chains (spares held in reset) (hs-2.rst)
hs-3,2026-12-26,048ee53,6_final,0.383,0.000,2.065,0.076,,0,,,hs-2's ECO rounds with the fix stage joining 512 spares to free reset nets: recovery -3.466 ns; not signed off (hs-2.rst section 6)
hs-4,2026-12-26,048ee53,6_final,0.274,0.000,2.316,0.077,0,0,1942587,55.3,bahia_cfar-hs signed off in the working copy: SIGNOFF PASS (30 passed); power 85.0 mW (goal 100); clk_core skew 0.157 ns (sign-off 0.150) and mean insertion 2.176 ns; SRAM pins 0.71 to 1.03 ns early; 322 hold buffers and 2 delay cells; census with no failing endpoint; own checks pass; not a clean-clone run (hs-4.rst)
release-1.2,2026-12-26,0a7aed9,6_final,0.274,0.000,2.316,0.077,0,0,1942587,55.3,release 1.2 of bahia_cfar-hs: one make release-1.2 on a clean clone beside the locked limits; final database equal to hs-4's byte for byte; SIGNOFF PASS (30 passed) and SIGNOFF PASS with --release (31 passed); the derivative's rebuilt final database equal to release 1.1's (release-1.2.rst)
sa-1,2026-12-26,384c744,5_3_antenna,0.180,0.000,2.785,0.048,0,0,1867306,68.7,bahia_cfar-sa first layout in the 2792.16 x 1394.82 um die: global route with no overflow on any layer; congestion map by region and layer; detailed route clean in four iterations; WNS at global route; stopped in the first ECO round once sa-2 replaced it (sa-1.rst)
sa-2,2026-12-26,8161bfd,6_final,0.679,0.000,2.619,0.080,0,0,1796296,66.8,bahia_cfar-sa with tie sharing after global placement (10692 of 16428 tie cells removed): SIGNOFF PASS (30 passed); power 68.5 mW (goal 73); cell area 1796296 um2 (goal 1914210); clk_core skew 0.262 ns (sign-off 0.250) and mean insertion 2.153 ns; 742 hold buffers and 2 delay cells; own checks pass; not a clean-clone run (sa-2.rst)
release-1.3,2026-12-26,d5fe65d,6_final,0.679,0.000,2.619,0.080,0,0,1796296,66.8,release 1.3 of bahia_cfar-sa: one make release-1.3 on a clean clone beside the locked limits; all 17 stage databases equal to sa-2's byte for byte; SIGNOFF PASS (30 passed) and SIGNOFF PASS with --release (31 passed); the speed grade's rebuilt final database equal to release 1.2's (release-1.3.rst)
sa-c-1,2026-12-27,4eb6ae7,6_final,0.672,0.000,2.619,0.075,0,0,1796296,66.8,bahia_cfar-sa-c metal-only ECO of release 1.3's compact derivative: 73 spare cells rewired (one OR2 a lane for the strict compare; clear registers in four spare flops; 30 repeaters); 186 nets rerouted; 0 cells added or moved; XOR 0 of 11 base layers; SIGNOFF PASS (31 passed); crossings mostly on Metal3 (open); working copy; not a release run (sa-c-1.rst)
route-7,2026-12-27,e620a41,6_final,0.587,0.000,2.076,0.074,0,0,2118724,60.0,"A with the masking corrections (group anchor of kept targets): 72684 logic cells; outline unchanged; SIGNOFF OPEN (29 passed, size open: 72684 cells against at most 49500); power 105.5 mW; skew 0.568 ns (sign-off); worst shot latency 770 cycles (masking run); own checks pass; working copy, not a release run (route-7.rst)"
eco-b-2,2026-12-27,945885c,6_final,0.580,0.000,2.041,0.074,0,0,2118724,60.0,"B on route-7: zero clamp as 16 spare cells a lane (bit 0 OR NOR of bits 15:1) and release 1.0's overflow logic; 230 nets changed, 0 of 5526 clock nets; 0 cells added, removed, moved or resized; SIGNOFF OPEN (30 passed, size open); working copy (eco-b-2.rst)"
sa-3,2026-12-27,e620a41,6_final,0.512,0.000,2.578,0.080,0,0,1795002,66.7,"bahia_cfar-sa with the masking corrections: 72736 logic cells; SIGNOFF OPEN (29 passed, size open); power 68.6 mW (goal 73); cell area 1795002 um2 (goal 1914210); skew 0.159 ns (sign-off); reserves 2.705 and 3.708 ns; own checks pass; stages 1 to 3 written twice (sa-3.rst); working copy (sa-3.rst)"
lp-4,2026-12-27,e620a41,5_4_eco1,0.740,0.000,2.382,0.080,0,,,,bahia_cfar-lp with the masking corrections: the second ECO round stopped with RSZ-0074 (no tree from the incremental global route for a fanout buffer's net) in lp/eco.tcl; not laid out (lp-4.rst)
sa-c-2,2026-12-27,945885c,c_2_route,,,,,,2,,,bahia_cfar-sa-c ECO on sa-3: rewiring and checks pass (76 spare cells); local route pass clean; crossing pass stopped after three rounds with 2 Metal2 shorts against the held clock net clk_core_lane2_leaf_2044_net and 1 antenna net; not laid out (sa-c-2.rst)
hs-5,2026-12-27,e620a41,6_final,0.361,0.000,2.287,0.070,0,0,,,"bahia_cfar-hs with the masking corrections at 7.143 ns: 72534 logic cells; SIGNOFF FAIL on the clock skew goal (0.414 ns, at most 0.40; a late gated subtree of the hub) with size open; setup +0.361 ns; power 85.6 mW; own checks pass; working copy (hs-5.rst)"
lp-5,2026-12-27,69230d0,6_final,0.466,0.000,2.414,0.080,0,0,1910048,54.6,"bahia_cfar-lp with the masking corrections: ECO rounds again from lp-4's antenna stage with the load repair's cells legalized and globally routed before the setup repair (RSZ-0074 gone); SIGNOFF OPEN (29 passed, size open); power 72.7 mW; skew 0.203 ns (sign-off); own checks pass; working copy (lp-5.rst)"
sa-4,2026-12-27,69230d0,6_final,0.512,0.000,2.578,0.080,0,0,1795055,66.8,"bahia_cfar-sa ECO rounds again from sa-3's antenna stage with the changed ECO script; SIGNOFF OPEN (29 passed, size open); power 68.6 mW; cell area 1795055 um2; skew 0.159 ns (sign-off); own checks pass; working copy (sa-4.rst)"
hs-6,2026-12-27,69230d0,6_final,-0.559,-3.393,2.287,0.081,0,0,,,"bahia_cfar-hs ECO rounds again from hs-5's antenna stage with the far clock gate moved onto its buffer: clock report skew 0.279 ns (hs-5 0.434); setup -0.559 ns at 7 gate enables on the third round's extraction; stopped before sign-off (hs-6.rst)"
hs-7,2026-12-27,69230d0,6_final,0.196,0.000,2.287,0.081,0,0,1944953,55.3,"bahia_cfar-hs last repairs again on hs-6's third round with setup repaired by sizing (3 cells); SIGNOFF OPEN (29 passed, size open; goals pass); skew 0.266 ns (sign-off); power 85.6 mW; own checks pass; working copy (hs-7.rst)"
sa-c-3,2026-12-27,69230d0,6_final,0.354,0.000,,0.080,0,0,1795055,,"bahia_cfar-sa-c ECO on sa-4 with no spare pin under a clock wire: 77 spares; both route passes clean in two rounds; 198 nets changed, 0 of 4358 clock nets; SIGNOFF FAIL on the setup goal (0.354 ns, at least 0.40; the status write decode loads an inverter on the ingress credit path) with size open; working copy (sa-c-3.rst)"
sa-c-4,2026-12-27,7f5ae36,c_2_route,,,,,,0,,,"bahia_cfar-sa-c with decode taps chosen by wire growth: register nets up to 1120 um routed again whole; crossing pass left 2 antenna nets; stopped; rule reverted (sa-c-4.rst)"
sa-c-5,2026-12-27,023d1b6,c_2_route,0.503,,,,,0,,,"bahia_cfar-sa-c with far decode taps through a spare inverter beside their gate: 86 spares; +0.503 ns before routing; crossing pass 0 markers but 1 antenna net (u_ingress.beat_data[39], Metal3 ratio 235.5 against 200); stopped; not laid out (sa-c-5.rst)"
route-8,2026-12-28,83b00a7,6_final,0.382,0.000,2.137,0.065,0,0,2154760,60.8,"A with the pass-2 target rule (commit de0cab3): 73588 logic cells; core held at the frozen outline (planned 52.5%); SIGNOFF FAIL on electrical (envelope_table A_DOUT[4] 74.67 fF slow, 67.13 fF typical, at most 64) with size open; 28 passed; power 107.2 mW; clock report skew 0.807 ns; own checks pass; working copy (route-8.rst)"
sa-5,2026-12-28,de0cab3,6_final,-0.300,-1.687,2.594,0.081,0,0,,,"bahia_cfar-sa with the pass-2 target rule: 73580 logic cells; third ECO round read +0.570 ns but its extraction -0.300 ns at six ingress endpoints behind an sg13g2_buf_1 driving 215 fF; the last repairs do not repair setup; not signed off (sa-5.rst)"
sa-c-6,2026-12-28,7e1c185,c_1_rewire,-0.024,,,,,,,,"bahia_cfar-sa-c on sa-5: rewiring and logic check pass (11 decode inputs through a spare inverter); stopped before routing on sa-5's failing ingress path (FLW-0143); crossing pass trials on sa-c-5's rewire: the flow's global-route settings routed clean where 0.90 adjustments left 1 antenna net (sa-c-6.rst)"
hs-8,2026-12-28,de0cab3,6_final,0.433,0.000,2.316,0.080,0,0,1971603,55.9,"bahia_cfar-hs with the pass-2 target rule at 7.143 ns: 73094 logic cells; SIGNOFF OPEN (29 passed, size open; goals pass); setup +0.433 ns; skew 0.301 ns (sign-off); power 85.8 mW; own checks pass; working copy (hs-8.rst)"
route-9,2026-12-28,0acb91e,6_final,0.382,0.000,2.137,0.065,0,0,2154818,60.8,"A: route-8's ECO stage again with the SRAM output over 60 fF buffered (envelope_table A_DOUT[4], 74.6 fF); SIGNOFF OPEN (29 passed, size open: 73588 cells); power 107.2 mW; skew 0.769 ns (sign-off), 0.807 ns (clock report); reserves 3.426 and 3.230 ns; own checks pass; working copy (route-9.rst)"
eco-b-3,2026-12-28,d704352,b_2_route,,,,,,0,,,"B on route-9: trace reads lane 1's o21ai count select by its function (one count bit through a spare inverter); 226 nets rewired; route 16 then 0 markers but 1 antenna net (_032473_, load-end tap about 600 um from its driver, Metal3 about 292 against 200); stopped; not laid out (eco-b-3.rst)"
lp-6,2026-12-28,de0cab3,6_final,0.549,0.000,2.394,0.075,0,0,1935557,55.1,"bahia_cfar-lp with the pass-2 target rule: 73580 logic cells; SIGNOFF OPEN (29 passed, size open; goals pass); power 72.8 mW; skew 0.165 ns (sign-off); own checks pass; working copy (lp-6.rst)"
sa-6,2026-12-28,524f971,6_final,0.296,0.000,2.594,0.081,0,0,1820100,,"bahia_cfar-sa: sa-5's last repairs again with setup sizing on the third round's extraction (fanout41489 buf_1 to buf_2); SIGNOFF FAIL on the setup goal (0.296 ns, at least 0.40) with size open; 28 passed; power 69.1 mW; working copy (sa-6.rst)"
sa-7,2026-12-28,f4cef97,6_final,0.500,0.000,2.594,0.081,0,0,1820110,67.4,"bahia_cfar-sa: sa-5's last repairs again with the setup margin at 0.50 ns (3 cells sized up); SIGNOFF OPEN (29 passed, size open; goals pass); setup +0.500 ns; power 69.1 mW; skew 0.190 ns (sign-off), 0.200 ns (clock report); own checks pass; working copy (sa-7.rst)"
eco-b-4,2026-12-28,f4cef97,b_3_splice,,,,,,0,,,"B on route-9 with far taps through spare inverters at most 250 um apart: 20 inverters on nine taps; route 23, 2, 0 markers and 0 antenna nets; 278 nets changed, 0 of 5767 clock nets; stopped before sign-off when the segment was set to C's 200 um antenna bound (eco-b-4.rst)"
lp-7,2026-12-28,f4cef97,6_final,0.549,0.000,2.394,0.075,0,0,1935557,55.1,"bahia_cfar-lp: lp-6's last repairs again with setup sizing at 0.50 ns: 0 cells resized; final database equal to lp-6's byte for byte, so lp-6's sign-off stands; working copy (lp-7.rst)"
sa-c-7,2026-12-28,f4cef97,6_final,0.462,0.000,,0.081,0,0,1820110,67.4,"bahia_cfar-sa-c on sa-7 with the crossing pass at the flow's settings: 85 spares, both route passes 0 markers and 0 antenna nets; 216 nets changed, 0 of 4362 clock nets; SIGNOFF OPEN (30 passed, size open; goals pass); crossing wire 9.3% on Metal4 and Metal5; own checks pass; working copy (sa-c-7.rst)"
eco-b-5,2026-12-28,c20624e,6_final,0.385,0.000,,0.067,0,0,2154818,60.8,"B on route-9 with far taps through spare inverters at most 200 um apart: 31 inverters on 12 taps; route 28, 7, 0 markers and 0 antenna nets; 304 nets changed, 0 of 5767 clock nets; SIGNOFF OPEN (30 passed, size open: 73502 cells); power 107.2 mW; own checks and the ECO's four bad cases pass; working copy (eco-b-5.rst)"
hs-9,2026-12-28,a589a39,6_final,0.433,0.000,2.316,0.080,0,0,1971603,55.9,"bahia_cfar-hs: one make signoff-hs CORES=6 on a clean clone with an empty HOME; synthesis to final database 1 h 34 min; final database equal to hs-8's byte for byte; SIGNOFF OPEN (28 passed, size open; lock not applicable without the locked limits; goals pass); own checks pass (hs-9.rst)"
release-2.0-a,2026-12-28,92a82df,6_final,0.382,0.000,,0.065,0,0,2154818,60.8,"release 2.0, A: make release CORES=12 on a clean clone with an empty HOME; final database equal to route-9's byte for byte; make signoff SIGNOFF OPEN (29 passed, size open); release-bar run SIGNOFF FAIL on size alone (release-2.0.rst)"
release-2.0-b,2026-12-28,92a82df,6_final,0.385,0.000,,0.067,0,0,2154818,60.8,"release 2.0, B: in the same make release; final database equal to eco-b-5's byte for byte; make signoff-b SIGNOFF OPEN (30 passed, size open); release-bar run SIGNOFF FAIL on size alone (release-2.0.rst)"
release-2.0-lp,2026-12-28,92a82df,6_final,0.549,0.000,2.394,0.075,0,0,1935557,55.1,"release 2.0, bahia_cfar-lp: clean clone, nice 19; final database equal to lp-6's byte for byte; make signoff-lp SIGNOFF OPEN (29 passed, size open; goals pass); own checks pass (release-2.0.rst)"
release-2.0-sa,2026-12-28,92a82df,6_final,0.500,0.000,2.594,0.081,0,0,1820110,67.4,"release 2.0, bahia_cfar-sa: clean clone, nice 19; final database equal to sa-7's byte for byte; make signoff-sa SIGNOFF OPEN (29 passed, size open; goals pass); own checks pass (release-2.0.rst)"
release-2.0-sa-c,2026-12-28,92a82df,6_final,0.462,0.000,,0.081,0,0,1820110,67.4,"release 2.0, bahia_cfar-sa-c: same clone after sa; final database equal to sa-c-7's byte for byte; make signoff-sa-c SIGNOFF OPEN (30 passed, size open; goals pass); own checks pass (release-2.0.rst)"
route-10,2026-12-29,5570ca8,6_final,0.295,0.000,,0.056,0,0,2164020,61.0,"A from synthesis with an antenna diode at every SRAM input and every gate an SRAM output drives (1685 diodes); route 0 markers, 0 antenna nets; SIGNOFF OPEN (29 passed, size open); strict antenna check passes (2 gates at 200.2, none over 220; route-9 rebuilt on a clean clone: 12 over 220, worst 254.2); own checks pass; working copy (route-10.rst)"
eco-b-6,2026-12-29,5570ca8,b_2_route,,,,,0,0,,,"B on route-10: rewiring of 286 nets, route in 3 rounds to 0 markers but 1 antenna net (lane 3 masker write data bit 12 at a spare NOR2 input, 207.85 on Metal3 against 200); stopped with FLW-0102; a jumper margin of 50% gave the same net and was dropped; no B on route-10 (eco-b-6.rst)"
eco-b-7,2026-12-30,4b6c555,6_final,0.295,0.000,,0.057,0,0,2164020,61.0,"B on route-10 with the clamp cells along their wires (longest 76% of its reach): route 27, 3, 0 markers and 0 antenna nets; 313 nets changed, 0 of 5767 clock nets; strict antenna check passes (2 gates at 200.2, as in A, none over 220); SIGNOFF OPEN (30 passed, size open: 73502 cells); power 107.3 mW; own checks and the ECO's five bad cases pass (eco-b-7.rst)"
