run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,notes
1,891150f+,place,-0.6364,-83.393,0.0192,,,17473,115809,flow as committed; RTL and flow changes uncommitted; 82913 RVT cells from the floorplan repair; hold at SS only
2,adc0087+,place,-0.3971,-12.493,0.0139,,,17282,109715,no floorplan setup repair; placer chose 62770 RVT cells; flow changes uncommitted; hold at SS only
3,adc0087+,place,-0.1316,-2.431,0.0078,,,16906,106915,RVT barred in the flow; flow changes uncommitted; hold at SS only
4,adc0087+,place,0.0384,0.000,0.0215,,,,106722,setup repair after placement without cell bars; 79364 RVT cells so rejected; hold at SS only
5,adc0087+,place,0.0600,0.000,,,,17139,106148,cell bars set in the repair; slack is the repair step's own reading; utilization 67.3%
6,0970973+,place,0.0373,0.000,-0.0140,,,17066,105073,core sized for 1.20 placed cell growth; die 291.6 x 194.4 um; utilization 61.4%; hold at FF on ideal clocks
7,fa81fb7+,place,0.0431,0.000,-0.0149,,,16773,102935,core_rst_n beside core_clk; RTL as committed; utilization 60.9%; SLVT 3.6%; -0.1758 ns before the setup repair; hold at FF on ideal clocks
8,87e94f4+,place,0.0412,0.000,-0.0122,,,16807,103826,RTL as committed; utilization 61.0%; SLVT 3.5%; -0.0863 ns before the setup repair; hold at FF on ideal clocks
9,601c401,place,0.0340,0.000,,,,,,clean-clone CI run of make ci; RTL with the placement path fixes; -0.0717 ns before the setup repair; utilization 61.2%; die 292.84 x 195.21 um; 1476 clock gates; chains 15 x 1693-1694 and 71
10,36a88c6+,cts,0.0038,0.000,0.0050,,,,,first tree; SRAM clock pins on tree nets chosen by slack; 14707 hold buffers; repair step's own reading
11,36a88c6+,cts,0.0025,0.000,0.0050,,,,,own clock buffer per SRAM; scan chains reordered by clock leaf; 1657 hold buffers; repair step's own reading
12,36a88c6+,route,,,,0,0,,,first routed database; VSS mesh cut off from the rails; top macro row 6 nm above the core; slacks not read
13,91472f1+,route,,,,0,0,,,M8 spacing changed; VDD mesh cut off instead; final report stopped
14,91472f1+,gds,0.0048,0.000,0.0020,0,0,17660,114806,first GDS; grid fixed; BUFx6f beside the SRAM pin; 2571 hold buffers; equivalence proved; SRAM clock slew 62 ps
15,91472f1+,gds,0.0128,0.000,-0.0001,0,0,17730,115347,BUFx12f beside the pin; slew judged at buffer and macro; 3575 hold buffers; 6 clock pins over 50 ps
16,91472f1+,gds,0.0064,0.000,0.0035,0,0,18079,119725,SRAM buffer beside the tap; 7930 hold buffers; 1 clock pin over 50 ps
17,91472f1+,gds,0.0043,0.000,0.0044,0,0,17894,117604,SRAM buffer halfway; 5425 hold buffers; no clock pin over 50 ps
18,91472f1+,gds,0.0089,0.000,0.0041,0,0,17852,117284,buffer beside the pin; 35 ps slew limit on placed wires; 4681 hold buffers; 5 clock pins over 50 ps
19,91472f1+,gds,0.0067,0.000,0.0038,0,0,17806,116615,buffer three quarters of the way; 4016 hold buffers; 4 clock pins over 50 ps
20,601c401+,gds,0.0130,0.000,0.0039,0,0,18375,121445,RTL with registered copies; buffer 20 um from the tap at most; 7976 hold buffers; 3 clock pins over 50 ps
21,601c401+,gds,0.0173,0.000,0.0030,0,0,18007,116949,buffer beside the pin; 3233 hold buffers; 7 clock pins over 50 ps; trunk share 75.4%; equivalence proved
22,601c401+,gds,0.0079,0.000,0.0039,0,0,17988,116692,trunk nets above gates on M5-M7; trunk share 98.8%; 3115 hold buffers; 6 clock pins over 50 ps; equivalence proved
23,e030666,gds,0.0044,0.000,0.0069,0,0,18144,117281,RTL d2d9ad1 (cold valid bits on the free clock); SRAM clock buffers over 45 um from the tap moved halfway; leakage recovery to RVT on 100780 cells; worst clock edge 46.2 ps; idle ratio 10.51% at SS; equivalence proved
24,23e6c62,gds,0.0076,0.000,0.0091,0,0,18208,117776,M5-M8 supply via stacks limited to six rows (sign-off DRC M6.W.2 and V7.M7.EN.1 clean); leakage recovery on 101444 cells; worst clock edge 44.6 ps; SLVT 1.45%; trunk share 98.65%
25,e5b27e4,gds,0.0076,0.000,0.0091,0,0,18209,117796,die and core as plain numbers in the flow settings; the same layout as run 24 cell for cell; 4951 hold buffers
26,e5b27e4+,gds,0.0080,0.000,0.0039,0,0,18080,116307,hold repaired with the clock paths at the fast corner's derate (margin 5); 3452 hold buffers inserted; FF hold 8.2 ps and SS hold 3.9 ps in the flow; routed setup 29.96 ps before recovery
27,e5b27e4+,gds,0.0030,0.000,0.0077,0,0,18066,115644,run 26 with M7 straps at 10.8 um and no M5-M8 stacks; 3490 hold buffers inserted; sign-off IR drop 1.41% VDD and 1.30% VSS; sign-off DRC clean on 120 windows
28,e5b27e4+,gds,-0.0008,-0.001,0.0079,0,0,18037,115609,run 27 with area_per_period 0.5 before placement; timing-driven placement still added 18.07% of area; rejected
29,e5b27e4+,route,-0.0067,,,0,0,,111980,run 27 with the placement's repairs not kept; 3.2% fewer cells at global route but setup -6.65 ps after detailed routing; rejected
30,e5b27e4+,gds,0.0075,0.000,0.0097,0,0,18183,117516,hold margin 8 and a second hold pass at the slow corner; routing left 4.99 ps; faster flavours on 3 cells took it to 12.76 ps before recovery; 5264 hold buffers inserted
31,e5b27e4+,gds,0.0080,0.000,0.0091,0,0,18203,117418,hold margin 9; FF hold 9.1 ps; 5146 hold buffers inserted
32,e5b27e4+,gds,0.0058,0.000,0.0113,0,0,18211,117763,run 31 with M8 and M9 at a 10.8 um pitch; 5387 hold buffers inserted; flow IR report 1.18% and 1.15% against 1.59% and 1.53% in run 27
33,68e8bdb,gds,0.0071,0.000,0.0106,0,0,18200,117748,hold margin 10 at the fast corner's derates; M7 straps and M8 and M9 at 10.8 um; 5465 hold cells in the final database; routed setup 14.22 ps before recovery
34,7f680be,gds,0.0071,0.000,0.0120,0,0,18200,117748,run 33's routed layout; hold recovery before leakage recovery moved 642 cells on FF hold paths under 14 ps to a slower flavour; flow FF hold 9.59 -> 11.96 ps (8.05 before either recovery); setup after recovery 10.01 ps as in run 33
35,7f680be+,gds,0.0062,0.000,0.0111,0,0,18194,117520,run 34 with hold margin 8 (command line); 2430 hold buffers at the tree against 2532; hold recovery moved 655 cells; flow FF hold 11.06 ps; not taken: 228 fewer cells for 0.9 ps less hold
36,5d42056,eco,0.0034,0.000,0.0122,0,0,18318,119103,release 1.1: functional ECO on run 34 (release 1.0) with COLD_LEVEL; 798 cells copied from the patched netlist and 402 removed, 518 taps and 469 repair cells; no start cell moved or resized; 3513 nets rerouted; router clean
37,303ed3d+,gds,0.0130,0.000,0.0111,0,0,18004,115335,release 1.2 baseline: the release 1.1 function (patched copy) at release 1.0's settings; slack and hold from sign-off slack check (--only); 123.11 mW
38,60d675f,gds,0.0172,0.000,0.0097,0,0,17841,112180,release 1.2 attempt 1: pins from release 1.0's table; synthesis at high effort; placement repair kept from overflow 0.2; second hold pass just under 0; recovery floor 14 ps; sign-off slack and power (--only) 122.39 mW
39,8fba96e,gds,0.0123,0.000,0.0090,0,0,17742,110965,release 1.2 attempt 2: hold after global routing alone; density 0.75; slack and hold from the flow's final figures
40,03e15e9+,gds,0.0172,0.000,0.0094,0,0,17605,109107,release 1.2 attempt 3: slower flavours ahead of hold repair on the global routes (config line committed in f41d7b2); sign-off slack and power (--only) 121.90 mW
41,f41d7b2,cts,,,,,,,,release 1.2 attempt 4: no placement repair kept and SLVT inferred clock gates; stopped after the tree (resize 14159 buffers; tree setup repair 19096 buffers); both dropped
42,f41d7b2+,gds,0.0159,0.000,0.0119,0,0,17611,109178,release 1.2 attempt 5: run 40 with a 13 ps hold margin (config uncommitted; committed with a 16 ps margin in 13c33ce); slack and hold from the flow's final figures
43,13c33ce+,gds,0.0186,0.000,0.0143,0,0,17660,109792,release 1.2 attempt 6: 16 ps hold margin and sizes first in setup repair (run before the spend-slack line was added); sign-off slack and power (--only) 121.97 mW
44,13c33ce,gds,0.0188,0.000,0.0139,0,0,17574,109359,release 1.2 attempt 7: setup slack spent on area and power; tree of 3388 cells; sign-off slack and power (--only) 122.36 mW; left off
45,151b33c,gds,0.0120,0.000,0.0117,0,0,17680,110075,release 1.2 attempt 8: leaf clusters of up to 24 sinks; whole sign-off run SIGNOFF FAIL on goals (setup 11.97 ps, hold 11.71 ps, area, power 121.62 mW), 29 checks passed; own scripts, hand-off views and DRC seeds 1-4 passed; dropped, settings back to run 43's (5432a38)
46,71b5918,gds,0.0186,0.000,0.0143,0,0,17661,109792,release 1.2 committed settings (run 43's) rebuilt by make r12-gds: final DEF equal to run 43's byte for byte and to a clean clone's build; whole sign-off SIGNOFF OPEN (29 passed; open: goals cell_area_um2 17661 and power_mw 121.97); setup and hold from that run; own scripts and hand-off views passed
47,c4c5636+,gds,0.0140,0.000,0.0142,0,0,,,release 1.3 first form of the lane-1 mend (stamp compare on both entries; 74102 synthesized cells) with scan_en timed in shift; slack and hold from the flow's final figures; dropped for the page compare (review F1)
48,c4c5636+,gds,0.0132,0.000,0.0136,0,0,,,release 1.3 mends as committed in 6436678 with scan_en repaired against both clocks (73179 synthesized cells); sign-off slack (--only slack and the timing checks) all 36 items passed in both modes; project's clock-transition check FAIL 61.0 ps at SS (cold queue SRAM 0 clock pin) and 51.8 ps (bank 4)
49,c4c5636+,gds,0.0132,0.000,0.0136,0,0,,,run 48's inputs as committed in a540755 and a97f311 (FLOW_SCAN_FREE=both) in build/r13c: final DEF and netlist equal to run 48's byte for byte
50,c086869+,gds,,,,,,,,SRAM taps beyond 90 um ranked last: first no effect (the distance test came after the slew test) then the cold queue SRAM hung on a leaf BUFx2 that drove 69.5 ps at SS; dropped
51,c086869+,gds,0.0175,0.000,0.0125,0,0,17472,,SRAM clock repeater halfway to a far tap (committed in e50bbe9): 10 repeaters; rebuilt byte for byte by make r12-gds at the committed files; whole sign-off SIGNOFF PASS at ab26b71 (30 passed; power 122.47 mW); setup and hold from that run; clock transition 48.7 ps worst at SS with 0 pins over 50 ps; own scripts, views and pin comparison passed
52,fc31174,gds,0.0165,0.000,0.0134,0,0,17567,,release 1.4 (review F2 mended) with release 1.3 flow settings in build/r14; 73137 synthesized cells by the synthesis report (73109 by sign-off); rebuilt byte for byte by make r12-gds at 64004cf and by clean-clone CI; whole sign-off SIGNOFF PASS at 64004cf (30 passed; power 121.38 mW); setup and hold from that run; clock transition 43.7 ps worst at SS; DRC seeds 1 to 6 clean; own scripts and views (3.0 ps) passed
