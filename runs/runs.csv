run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
place-1,2026-12-22,bf83c1a,5_place,0.077,0.000,0.049,,,999689,ideal clocks; slow setup and fast hold after repair; 400 dlygate4sd3_1 added
cts-1,2026-12-22,566c434,6_cts,,,,,,,stock tree with buffers every 200 um; latest sink 4.92 ns (placement parasitics); 46 balancing delay buffers; netlist of the RTL at 566c434 with back-end scripts of that hour (uncommitted)
cts-6,2026-12-22,566c434,6_cts,0.142,0.000,0.038,,,1323953,balancing buffers removed; gate at the split; SRAM lead 0.22 to 0.33 ns; latest 2.99 ns; skew 0.98 ns; back-end scripts not yet committed; netlist of the RTL at 566c434 with back-end scripts of that hour (uncommitted)
route-1,2026-12-22,566c434,7_grt,-0.279,-0.863,-0.021,0,,1328572,one repair round before antennas; scheduler divider chain worst; skew 1.08 ns on global-route parasitics; netlist of the RTL at 566c434 with back-end scripts of that hour (uncommitted)
route-1,2026-12-22,566c434,final,,,,0,0,1328845,0 router markers and 0 antenna nets after the second pass; diodes needed the fill removed; GDS streamed in 9 s; netlist of the RTL at 566c434 with back-end scripts of that hour (uncommitted)
route-2,2026-12-22,e6a27e4,7_grt,0.050,0.000,0.047,0,,1327661,two global-route passes (route; repair in a fresh session); pass route alone -0.109 / hold -0.224
route-2,2026-12-22,e6a27e4,final,,,,0,0,1327874,0 router markers; antennas 33 then 2 then 0 over two diode rounds; clock report 2.49 ns latest and 0.91 ns skew extracted slow; scan shift 17 chains pass; utilisation 52.00%
signoff-1,2026-12-22,e6a27e4,signoff,-0.295,,-0.163,0,0,1327874,sign-off command in parts; slack clocks electrical fail; equiv rtl gatesim lvs routing antenna ir pass; drc not run on this GDS
cts-10,2026-12-22,5e0327d,6_cts,0.189,0.000,0.049,,,,route-2's placement; placement parasitics; skew 0.483 ns latest 2.588 ns (own script); pin buffer per SRAM and far drivers pulled
route-3,2026-12-22,5e0327d,7_grt,0.108,0.000,0.051,0,,,RTL of 946d3c6 with the clock tree script of that commit
route-3,2026-12-22,5e0327d,final,0.028,0.000,0.035,0,0,,repair after detailed routing on extracted parasitics; sign-off timing group: 40 capacitance and 9 slew misses; skew 0.710 ns (sign-off) 0.902 ns (own)
eco-2,2026-12-22,e1adf61,eco_final,-0.046,,0.053,0,0,,kit update ECO on route-2's database; late rules; 45255 swapped 300 remapped; 40 electrical misses
signoff-2,2026-12-22,fd30669,signoff,0.261,,-0.056,0,0,1293359,make signoff from a clean checkout; drc lvs equiv rtl gatesim mutants routing antenna ir pass; hold at tunnel inputs and 14 capacitance misses; own skew 0.804 ns
route-4,2026-12-22,512d033,final,0.262,0.000,0.051,0,0,,repair rerun on signoff-2's routing with the SDC read again; sign-off slack passes; 16 capacitance misses
route-5,2026-12-22,512d033,final,0.262,0.000,0.051,0,0,,overloaded drivers sized up; 9 capacitance misses
route-6,2026-12-22,512d033,final,0.260,0.000,0.056,0,0,,SRAM outputs buffered; 1 capacitance miss (318 fF); clock-pin slew 132 ps
eco-6,2026-12-22,512d033,eco_final,-0.364,,-0.049,0,0,,ECO final repair rerun on signoff-2's ECO routing; port skew 0.538 ns
route-7,2026-12-22,512d033,final,0.260,0.000,0.056,0,0,,second repair round on route-6's final database; 1 SRAM output at 71.5 fF
eco-7,2026-12-22,512d033,eco_final,-0.111,,0.052,0,0,,second ECO repair round on eco-6's final database; 1 setup endpoint; port skew 0.539 ns
grt-1,2026-12-23,072bea8,7_grt,0.079,0.000,0.050,0,,,signoff-2's clock tree database; one chain of 26 rebuffer cells removed; setup was -0.123
route-8,2026-12-23,072bea8,final,0.096,0.000,-0.054,0,0,,signoff-2's routing; clock padding 21 buffers; own skew 0.396 ns; SRAMs lag up to 0.19 ns; SRAM input hold missed after rerouting
route-9,2026-12-23,5313bf5,final,0.231,0.000,0.033,0,0,,signoff-2's routing; SRAM clock band and SRAM hold uncertainty; 20 pad buffers; own skew 0.438 ns; 0 electrical
signoff-3,2026-12-23,5313bf5,signoff,0.169,,0.045,0,0,1297940,make signoff from a clean checkout; 27 checks pass incl drc lvs slack clocks; one register output 300.7 fF over 300 fF; own skew 0.518 ns; ECO sign-off killed by out-of-memory
route-10,2026-12-23,f4b9288,signoff,0.164,,0.052,0,0,1298034,third repair round on signoff-3's database with the 5% driver load margin; SIGNOFF PASS; own skew 0.517 ns
eco-8,2026-12-23,5313bf5,signoff,0.151,,0.051,0,,,sign-off of signoff-3's ECO database run alone; SIGNOFF PASS; 29 checks pass incl drc lvs frozen slack under the late rules
eco-9,2026-12-23,5313bf5,eco,,,,,0,,trial on signoff-3's routed ECO database: clknet_5_11_0 rerouted at twice width and spacing; own skew 0.799 ns under the late rules; scratch script
eco-10,2026-12-23,5313bf5,eco,,,,,0,,trial on signoff-3's routed ECO database: buf_16 at the parity SRAM's corner on three tree nets; own skew 0.621 ns; scratch script
eco-11,2026-12-23,5313bf5,eco,,,,,0,,trial on signoff-3's routed ECO database: repair round with clock padding at 0.55 ns windows; own skew 0.609 ns; SRAM lead down to 0.07 ns
eco-12,2026-12-23,5313bf5,eco,,,,,0,,trial on signoff-3's routed ECO database: three tree buffers moved across the parity SRAM to their loads; own skew 0.419 ns; adopted in eco/eco.tcl at 0a04335
signoff-4,2026-12-23,674d128,signoff,0.163,,0.045,0,0,1297944,make signoff from a clean checkout; SIGNOFF PASS 28 checks; own skew 0.518 ns; 0 electrical; frozen inputs identical at 0a04335
signoff-4-eco,2026-12-23,0a04335,signoff,0.146,,0.050,0,0,1440947,ECO in the same make signoff with the tree buffer moves; SIGNOFF PASS 29 checks under the late rules; own skew 0.414 ns; 0 banned instances
signoff-5,2026-12-23,853ae2f,signoff,0.050,,0.023,0,0,1300263,make signoff in the project's checkout; SIGNOFF PASS 29 checks incl lock; own skew 0.475 ns; diverges from signoff-4 after one mirrored flop in CTS
signoff-5-eco,2026-12-23,853ae2f,signoff,0.207,,0.051,0,0,1442735,ECO in the same make signoff; SIGNOFF PASS 30 checks incl lock under the late rules; own skew 0.406 ns; 0 banned instances
signoff-6,2026-12-23,58ad96e,signoff,0.228,,0.047,0,0,1303989,make signoff from a clean clone; frozen outline from the settings; repair margins 0.2/0.1; SIGNOFF PASS 28 checks; own skew 0.467 ns; hold target 0.05 missed by 3 ps on two boot3 SCD pins
signoff-6-eco,2026-12-23,58ad96e,signoff,0.214,,0.100,0,0,1445059,ECO in the same make signoff; SIGNOFF PASS 29 checks under the late rules; own skew 0.380 ns; 0 banned instances
rebuild-2,2026-12-23,58ad96e,final,0.228,,0.047,0,,1303989,make gds eco-gds in a second clean clone; every stage file equal to signoff-6 at both levels
signoff-7,2026-12-23,eaa9f51,final,0.228,,0.047,0,,1303989,make signoff stopped for memory after the frozen GDS; frozen stage files equal to signoff-6
signoff-8,2026-12-24,b644a95,signoff,0.228,,0.097,0,0,1304256,make signoff from a clean clone; third repair round at the frozen level; SIGNOFF PASS 28 checks; own skew 0.467 ns; both flow margins met
signoff-8-eco,2026-12-24,b644a95,signoff,0.156,,0.102,0,0,1445747,ECO in the same make signoff; SIGNOFF PASS 29 checks under the late rules; own skew 0.383 ns; 0 banned instances; worst SRAM output 61.9 fF of 64
rebuild-3,2026-12-24,b644a95,final,0.228,,0.097,0,,1304256,make gds in a second clean clone beside signoff-8; every frozen stage file equal to signoff-8; ECO not built
signoff-9,2026-12-24,d183c16,cts,,,,,,,make signoff stopped after the clock tree when the bench changed; stage files to 5_place equal to signoff-8; 6_cts.odb differs in one flop's orientation
signoff-10,2026-12-24,f48d0be,signoff,0.215,,0.096,0,0,1303229,make signoff from a clean clone on this session's machine; SIGNOFF PASS 28 checks; own skew 0.539 ns; both flow margins met
signoff-10-eco,2026-12-24,f48d0be,signoff,0.194,,0.103,0,0,1443745,ECO in the same make signoff; SIGNOFF PASS 29 checks under the late rules; own skew 0.422 ns; 0 banned instances; worst SRAM output 48.0 fF of 64
rebuild-4,2026-12-24,f48d0be,final,0.215,,0.096,0,,1303229,make gds eco-gds in a second clean clone beside signoff-10; every stage file of both levels equal to signoff-10
gate-trial-cts,2026-12-24,08ee87a,6_cts,0.135,0.000,0.037,,,1299377,release 1.0 placement with 12 gates put in by a netlist edit; 71 clones within -0.044 to +0.087 ns of the free mean; own skew 0.493 ns on placement parasitics
gate-trial-route,2026-12-24,08ee87a,9_repair,0.214,0.000,-0.098,0,,1324390,first repair round only (rounds 2 and 3 stopped); hold -0.098 ns and TNS -0.453 ns in the flow's session; sign-off clocks and electrical pass
signoff-11,2026-12-24,686a944,8_route,,,,0,,,make signoff in a clean clone; stopped at detailed routing with one antenna violation left after three diode rounds (guard0_rdata[12] at a221oi A2; ratio 254 of 200)
signoff-11r,2026-12-24,19e9147,9_repair_2,0.203,0.000,0.054,0,0,1324441,signoff-11 resumed from global routing after the antenna buffer round; flow session figures after round 2 of 3; power 40.477 mW on round 1 (power-1)
signoff-12,2026-12-25,15cde6e,signoff,0.267,0.000,0.055,0,0,1350000,make signoff in a clean clone; SIGNOFF FAIL 25 passed; power 41.584 mW; structure fails (10 undriven gated subtree roots); clocks fail (clock-pin slew 575.4 ps at typical); electrical fails (SRAM input slew 0.611 of 0.595 ns); own clock report 3.891 ns insertion and 0.607 ns skew; flow session figures after round 3
signoff-13,2026-12-25,f7705c3,signoff,0.338,0.000,-0.017,0,0,,SIGNOFF FAIL 26 passed (DRC and LVS clean); frozen level rebuilt from signoff-12's placement with the mended tree stage (not a clean run; clone advanced before its tree and repair stages); sign-off fails hold (-0.017 ns at two scan data inputs) and clock-pin slew (421.66 ps at typical); structure and electrical pass; ECO stopped at its start
route-13,2026-12-25,f5a1c98,9_repair_4,0.338,0.000,0.086,0,,,fourth repair round without tree edits on signoff-13's database; sign-off structure electrical slack power pass (41.101 mW); clocks fail (421.35 ps); own clock report 3.101 ns insertion and 0.748 ns skew; DRC and LVS not run
route-13b,2026-12-25,b63aec0,9_repair_6,0.255,0.000,0.072,0,,,two more rounds on route-13 with the stricter slow-net split then none; sign-off structure electrical slack power clocks pass (clock slew 74.5 ps; 41.225 mW); own clock report 3.142 ns insertion and 0.611 ns skew; DRC and LVS not run
tree-14a,2026-12-25,17cc503,8_route,,,,,,,buffers for far loads of bottom-level tree nets in the tree stage; latest sink 3.037 ns and 88 registers over 2.6 ns after detailed routing before padding (2.802 ns and 78 without); taken out
tree-14b,2026-12-25,1baa33c,8_route,,,,,,,as tree-14a with loads behind an SRAM counted far and a second buffer beside the SRAM; latest sink 2.988 ns and 263 registers over 2.6 ns; taken out
route-14,2026-12-25,41d5067,final,0.252,0.000,0.100,0,0,1329703,repair stage of 41d5067 on signoff-13's stage files to 8_route; slow register pins moved to leaf buffers; SIGNOFF PASS 28 checks at the frozen level; own clock report 2.758 ns insertion and 0.548 ns skew; 40.875 mW; ECO stopped in its second repair round (RSZ-0074)
signoff-14,2026-12-25,41d5067,final,0.252,0.000,0.100,0,0,1329703,clean clone; make place at d0b3335 then make gds at 41d5067; final.odb final.def final.v final.gds equal byte for byte to route-14's; own checks and bad cases pass; ECO not built
route-14-eco,2026-12-25,e0e5c41,final,-0.180,-0.545,0.101,0,,,ECO of route-14 with eco/repair.tcl (repair again without rebuffering after RSZ-0074); sign-off fails electrical (SRAM input slew 0.634 ns; hold buffer 337 fF) slack (-0.1798 ns scheduler divider path) and clocks (port skew 0.603 ns)
grt-15a,2026-12-25,e0e5c41,eco_grt,,,,,,,route-14's ECO at global route as built (tree buffers moved); port registers up to 0.634 ns from the register mean (global-route estimate; sign-off read 0.603 ns)
grt-15b,2026-12-25,e0e5c41,eco_grt,,,,,,,as grt-15a with no tree buffer moved; port registers up to 1.175 ns from the mean
grt-15c,2026-12-25,e0e5c41,eco_grt,,,,,,,as grt-15a with only buffers whose every load lies across moved; 0.972 ns
grt-15d,2026-12-25,e0e5c41,eco_grt,,,,,,,as grt-15a with repeaters above the moved buffers; 0.778 ns (clkbuf_7_42 kept two loads across the parity SRAM without a repeater)
grt-15e,2026-12-25,a6329ad,eco_grt,,,,,,,as grt-15a with repeaters for every net across an SRAM and 4 clock pads removed; 0.445 ns
eco-15a,2026-12-25,e0e5c41,eco_repair_2,,,,,,,scripted trial of eco/repair.tcl (not committed): route-14's second ECO round with each RSZ-0074 net and its cells set dont_touch; stopped after ten such nets of the divider
eco-15b,2026-12-25,e0e5c41,eco_repair_2,,,,,,,scripted trial (not committed): as eco-15a repairing on placement estimates after RSZ-0074; -0.797 to -0.439 ns on the estimates; stopped before routing
eco-15c,2026-12-25,91807c2,eco_repair_2,-0.189,-0.512,0.101,0,0,,scripted trial (not committed) with the repair stage of 91807c2: as eco-15a without rebuffering after RSZ-0074 and a capture leaf padded after the setup repair (0.136 ns); resizer's estimate +0.199 ns; SRAM input slew and delay cell capacitance mended (2 sized up and 3 buffered)
eco-15d,2026-12-25,a6329ad,eco_repair_2,-0.096,,0.101,0,0,,as eco-15c with the padding before the setup repair on extracted parasitics and bounded by the mean plus 0.25 ns; four leaves padded 0.226 to 0.329 ns
eco-15e,2026-12-25,e152d44,eco_repair_2,0.033,,0.064,0,0,,as eco-15d bounded by the later of the mean plus 0.25 ns and the latest register; leaves padded 0.520 to 0.622 ns
signoff-15,2026-12-25,8d55290,final,0.329,0.000,0.100,0,0,1322491,clean clone; make gds at 5249e8d then the repair rounds again at 91807c2; SIGNOFF PASS 28 checks at the frozen level; 39.730 mW; clock report 2.519 ns insertion and 0.510 ns skew; own checks and hand-off views pass; mutants 27 of 30 and 18 of 20
mut-34,2026-12-25,0c97f0a,rtl,,,,,,,signoff run --only design bench mutants on the stream case with two drains ending under bb_tready back-pressure; control mutant 107 caught; survivors 22 23 29 104 (104 changes nothing that is read)
eco-15f,2026-12-25,68ca94b,eco_repair_2,,,,,,,scripted trial (not committed) on signoff-15's first ECO round: clock pads above registers later than the earliest sink plus 0.55 ns given sg13g2_buf_16; the guard2 read registers came later (2.844 against 2.838 ns) and useful-skew pads were among those sized; stopped before routing
signoff-15-eco,2026-12-25,68ca94b,final,0.120,0.000,0.100,0,0,1507427,ECO of signoff-15's frozen database (rounds at 37cbe8c); SIGNOFF PASS 29 checks under the late rules; 41.074 mW; port skew 0.409 ns; own clock report fails skew 0.644 ns (limit 0.6); scan shift utilisation and hand-off views pass
grt-16,2026-12-26,1cd3e73,eco_grt,-0.544,,0.015,,,,ECO of signoff-15's frozen database at global route with a copy left in place of the moved clkbuf_7_72 for its two other loads; own clock report at global route skew 0.571 ns (0.619 ns at 68ca94b) and latest sink 2.734 ns (2.823)
signoff-16,2026-12-26,1cd3e73,final,0.329,0.000,0.100,0,0,1322491,signoff-15's frozen build folder copied into a clean clone (stamps matched); SIGNOFF PASS 28 checks; every recorded figure equal to signoff-15's; own checks and hand-off views pass
signoff-16-eco,2026-12-26,1cd3e73,final,0.081,0.000,0.100,0,0,1506141,ECO of signoff-15's frozen database with the copy of moved tree buffers and useful skew bounded by the earliest sink plus 0.55 ns; SIGNOFF PASS 29 checks under the late rules; 41.010 mW; port skew 0.342 ns; own clock report 2.738 ns insertion and 0.573 ns skew; sign-off skew over the registers 0.528 ns
