run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
lane_place_01,vsu_lane,place,-0.188,-209.3,0.010,0.0999,,3645.7,16958,first synthesis; synthesis credited inputs with the clock tree's depth
lane_place_02,vsu_lane,place,-0.207,-226.3,0.017,0.0987,,3738.0,18387,synthesis without tree credit on ports; ring input paths miss by 0.21 ns
top_place_01,noyon_vsu,place,0.0398,0.0,0.0077,,,,12412,first top placement on a provisional lane abstract; the scan swap emptied the spine unit regions
top_place_02,noyon_vsu,place,0.0764,0.0,0.0077,,,,11774,scan swap keeps each flop in its region
top_place_03,noyon_vsu,place,-0.0071,-0.0435,0.0077,,,,11916,scan ports constrained in func at 0.42 ns; scan_out of lanes 3 and 4 missed
top_place_04,noyon_vsu,place,0.0970,0.0,0.0077,,,1537.9,11617,scan ports at 0.25 ns in func; spine gates in the edge channels overfill global routes there
top_place_05,noyon_vsu,place,0.1337,0.0,-0.0008,,,2048.4,16608,one spine region and an edge region for the lane port buffers; lane abstract from the lane's scan stage
top_place_06,noyon_vsu,place,0.0899,0.0,-0.0041,0.0993,,1829.8,14769,routing layers M2 to M7 set at the floorplan; global route without overflow
top_place_07,noyon_vsu,place,0.0650,0.0,-0.0054,0.1015,,1839.4,14876,no scan segment ends on a synchronizer's first stage; V6 cut pitch in the stacked grid vias; a newer lane abstract
top_place_08,noyon_vsu,place,0.0845,0.0,-0.0054,0.1015,,1854.8,14735,scan_en freed from case analysis for the electrical repair: 183 buffers under 1955 enable pins
lane_03_cts,vsu_lane,cts,0.0147,0.0,0.0069,,,4483.9,23264,macros clocked by their own buffers from the register tree; HB cells for hold; 1731 hold buffers against 3665; SS and FF estimated
lane_04_route,vsu_lane,route,0.0313,0.0,0.0084,1,0,4510.9,,overflow over the west pair from 580 edges to 1: channel blockage; read stage region; M6 straps at 10.8 um; west pins above the macros; adjustments 0.20/0.15/0.10
lane_05_route,vsu_lane,route,,,,,311,,,macro row off the M5 track phase after a smaller die: 311 markers at the channel pins; row start on a 0.432 um grid: 0
lane_06_signoff,vsu_lane,signoff,0.0415,0.0,0.0052,1,0,,,first whole sign-off: static drop 1.06 % at the east macro; sdc and record fail
lane_07_signoff,vsu_lane,signoff,0.0339,0.0,0.0061,1,0,,23714,macro M5 straps at 1.35 um: drop 0.78 %; 26 checks pass; sdc (clk driver; shift port delays) and record fail
lane_08_signoff,vsu_lane,signoff,0.0339,0.0,0.0061,1,0,,23714,clk driver and shift budgets mended in the constraints and configuration; 27 checks pass; record fails (no --record run); final files rebuilt bit for bit
top_09,noyon_vsu,place,0.0875,0.0,-0.0071,,,1866.5,15134,rebuilt on the changed lane with the placed lane's views; their 1.1 pF clock pin stops the tree (CTS -0.162 ns) so later stages use the routed lane's views
top_10,noyon_vsu,cts,0.0419,0.0,0.0063,,,1533.7,,trunk of five BUFx16f down the spine column; tree balanced to the lanes' insertion; a buffer on each lane clock pin keeps operand-output hold buffers out of the edge channels
top_11,noyon_vsu,route,0.0259,0.0,0.0053,54,298,2600.5,,first route: 7498 crosstalk buffers from repair; markers at the lanes' pins
top_12,noyon_vsu,route,0.0414,0.0,0.0044,7,288,1684.9,,crosstalk buffering off; lanes closed to global routes on M2-M6; right column mirrored on track; markers where the lane abstract's wide obstructions cover its pins
top_12_scratch,noyon_vsu,route,0.0059,0.0,0.0050,24,0,1802.2,,scratch lane abstract written from its wires and rows inset from the north and south edges: no marker
top_13,noyon_vsu,route,0.0153,0.0,0.0050,1926,12524,1704.4,,lane's outer pins moved into 22 um of each outer edge: the 3 um edge channels overflow
top_13_inline,noyon_vsu,route,0.0522,0.0,0.0052,132,1323,1648.1,13198,edge buffers in line with their ports and lane clock buffers; still does not close on the crowded lane pins
top_13_scratch,noyon_vsu,route,0.0313,0.0,0.0043,3,0,1656.9,13119,same flow on the lane whose outer pins span 46 um with an abstract from its wires: no marker
top_16,noyon_vsu,route,0.0835,0.0,0.0016,10,390,1620.9,12749,north pins held off the die corners; final top on the lane of that hour; all markers at the lane abstract's pin obstructions
top_17,noyon_vsu,signoff,0.0819,0.0,0.0025,10,243,1622.1,12740,whole sign-off of top_16: FAIL on routing drc lvs at the lane abstract's pin obstructions; ir 9.4% fed over M9 pins; configuration items
lane_08_signoff,vsu_lane,signoff,0.0339,0.0,0.0061,1,0,7579.3,23714,whole sign-off recorded: SIGNOFF PASS at commit 0f80a80
lane_09_signoff,vsu_lane,signoff,0.0339,0.0,0.0061,1,0,7579.3,23714,lane rebuilt from committed files in an empty folder: SIGNOFF PASS with all 31 figures of the record
top_18,noyon_vsu,signoff,0.0381,0.0,0.0063,6,4595,92937,,rebuilt on the new lane abstract with bump-fed M8/M9 at 10.8 um: lvs passes; routing (4590 end-of-line keep-out markers at lane pins) drc (5) ir (lumped lane current) record fail
lane_place_03,vsu_lane,place,,,,,,,21204,outline run at WCB_DEPTH 12: 18727 synthesized cells; figures as the specification cites them; the run's reports were not kept in the repository
top_19,noyon_vsu,route,,,,5,0,,,trial top on the lane of top_18 with the abstract's pins given their own wiring and the lane's via cuts: routing drc lvs pass
lane_10,vsu_lane,route,0.0303,0.0,0.0100,0,0,4552.1,,partial placement blockage at the east edge's middle: no global route edge over capacity; clock tree one level deeper
lane_11_signoff,vsu_lane,signoff,0.0334,0.0,0.0073,0,0,7579.3,24292,whole sign-off recorded: SIGNOFF PASS
top_20,noyon_vsu,signoff,0.0353,0.0,0.0052,16,0,92937,12673,whole sign-off recorded on the new grid: all pass but levels (lane run not yet written); power and ir read without the lanes' power and renewed in a run of their own
release_01,both,signoff,0.0353,0.0,0.0052,16,0,92937,207009,make signoff from a clean checkout of 9695a87: lane SIGNOFF PASS; top SIGNOFF OPEN (ir tool row); every own check passes; records matched; figures are the top's (wns and hold) and all cells
budgets_01_A,vsu_lane,cts,0.0156,0.0,0.0065,,,4489.7,24888,trial: budgets from both sides of each port; 2061 delay cells after CTS (2275 at 1.0)
budgets_01_B,vsu_lane,cts,0.0119,0.0,0.0071,,,4461.4,24415,trial: A with the register files clocked two tree levels up; 1736 delay cells; kept
budgets_01_C,vsu_lane,cts,0.0191,0.0,0.0064,,,4476.3,24624,trial: B with a 15 ps skew target; 1717 delay cells but more clock buffers and area; dropped
budgets_01_D,vsu_lane,cts,0.0204,0.0,0.0064,,,4476.8,24624,trial: B with the register files clocked three levels up; 1963 delay cells; dropped
budgets_01_R,vsu_lane,route,0.0215,0.0,0.0042,8,0,4464.3,,design of release 1.1: hold-cell recovery; 1638 delay cells (2746 at 1.0)
budgets_01_R,noyon_vsu,route,0.0655,0.0,0.0045,2,0,1556.1,,design of release 1.1: lanes' clock pins set against the spine's mean; 257 hold buffers (998 at 1.0); flat budgets hold at every port
release_02,both,signoff,0.0668,0.0,0.0039,2,0,92937,196977,make signoff from a clean checkout of 7aed4d9 with --record: lane SIGNOFF PASS; top SIGNOFF OPEN (ir tool row); every own check passes; figures are the top's (wns and hold) and all placed cells
mutants_01,both,bench,,,,,,,,tests for the mutants that survived 1.1: lane 30/30 and 20/20 with no survivor; top 29/30 with 26 shown by proof to reach no output
eco_01,noyon_vsu_eco,route,0.0233,0.0,0.0033,110,0,1641.3,12786,"release 1.2 change as an ECO on release 1.1's routed top: 805 cells added, 84 removed, none moved; the stage's own extraction"
release_03,both,signoff,0.0416,0.0,0.0031,110,0,92937,197698,"make signoff from a clean checkout of 7339c9e with --record: lane SIGNOFF PASS; changed top SIGNOFF OPEN (ir tool row); flat timing misses 1 slew pin and 1 lane budget; figures are the changed top's (wns and hold) and all placed cells"
eco_02,noyon_vsu_eco,route,0.0443,0.0,0.0050,82,0,1649.9,12862,"release 1.2 change, second draw: new leaf and scan enable buffers, lane-facing leaves skipped, round-local reroute; 881 cells added, 84 removed, none moved; the stage's own extraction"
release_04,both,signoff,0.0590,0.0,0.0027,82,0,92937,197774,"make signoff from a clean checkout of 78f1091 with --record: lane SIGNOFF PASS; changed top SIGNOFF OPEN (ir tool row); every own check passes, flat budgets held at all eight lanes; figures are the changed top's (wns and hold) and all placed cells"
coupling_01,noyon_vsu,route,0.0544,,0.0418,,,,,"coupling estimate of the ring hops on release 1.1's routed top: hop nets' coupling twice at SS and none at FF; wns and hold are the hops' least slacks only; every hop keeps its margin, none spaced"
spares_01_lane,vsu_lane,route,0.0259,0.0,0.0074,10,0,4501.0,23472,"spare cells: 19 clusters of 18 (342), farthest register 20.3 um from a cluster; FIRM from the clock tree on"
spares_01_top,noyon_vsu,route,0.0909,0.0,0.0040,30,0,1661.6,12411,"spare cells: 11 clusters of 18 (198, 7 in the north band), revision ties FIRM beside their gates (0x20); release 1.1's lane views"
route_hold_01_lane,vsu_lane,route,0.0404,0.0,0.0041,0,0,4455.2,,read stage gates grouped with their registers and the band's west end thinned; hold-cell recovery after the port buffers are freed: 1319 hold cells against 1643; the flow's own extraction
route_hold_01_top,noyon_vsu,route,0.0649,0.0,0.0053,2,0,1545.6,,release 1.1 top netlist on the new lane; route-stage hold recovery on global-route estimates with a 0.5 ps guard: 155 hold cells against 257 and none added after detailed routing; 2 edges remain; the flow's own extraction
route_grt_01,noyon_vsu,global route,0.0608,,-0.0045,9,,,,trial not in the release 2.0 flow: M3 and M5 closed under the spine column's M7 straps; 20 edges before; SS setup and FF hold on global routes
release_05,both,signoff,0.0788,0.0,0.0044,20,0,92937,195610,"release 2.0 candidate, make signoff from a clean checkout of 7533e7b with --record: lane SIGNOFF PASS; top SIGNOFF OPEN (ir tool row); own checks fail on the top revision-cell distance (6.8 um, limit 5) and on flat budgets (2 ring hold guarantees, 4 port hold budgets at SS); figures are the top's (wns and hold) and all routed cells with spares"
release_06_rebuild_1,noyon_vsu,route,0.0802,0.0,0.0042,28,0,1612.4,,"rebuild of both levels from synthesis at 918ab16 (revision gates held once legalized): floorplan check 20 of 20; flat timing misses lane 6's status hold budget by 5.7 ps at SS and hop 2's ring guarantee (14.6 against 15 ps at FF); lane route 1 edge"
release_06_rebuild_2,noyon_vsu,route,0.1166,0.0,0.0049,16,0,1657.4,,"rebuild at 1320b96 (ring and status outputs guarantee 20 ps): flat timing meets every lane budget; lane route 5 edges and 1624 hold cells, the routed repair set off by one end point at 3.991 ps"
release_06_rebuild_3,noyon_vsu,route,0.0869,0.0,0.0045,6,0,1665.9,,"rebuild at a983b9b (M3 and M5 closed under the spine column's M7 straps): 16 to 6 global route edges; same final DEFs as release_06"
route_hold_02_lane,vsu_lane,route,0.0342,0.0,0.0037,5,0,4485.8,,"trial not in the release 2.0 flow: the lane's repair on extracted wires at a 3 ps hold margin (4 ps before it): 1161 hold cells against 1624; the flow's own extraction"
release_06,both,signoff,0.0947,0.0,0.0035,6,0,92937,199297,"release 2.0, make signoff from a clean clone of add4404 with --record: lane SIGNOFF PASS (+29.6 / +6.5 ps); top SIGNOFF OPEN (ir tool row); every own check passes; figures are the top's (wns, hold, overflow) and all routed cells with spares"
eco_03,noyon_vsu_eco,eco,0.0582,0.0,0.0045,,0,1668.9,12441,"release 2.1 change on release 2.0's rebuilt top: 13 gates on spares within 10.0 um, 46 nets routed on M1 to M5, no cell added, removed, resized or moved; the stage's own extraction (the first mapping with the carry of bits 0 to 29 read -68.5 ps)"
release_07,both,signoff,0.0696,0.0,0.0035,,0,92937,199297,"release 2.1, make signoff from a clean clone of a5087f1 with --record: lane SIGNOFF PASS (+29.6 / +6.5 ps); changed top SIGNOFF OPEN (ir tool row); every own check passes; figures are the changed top's (wns, hold) and all routed cells with spares"
release_08,both,signoff,0.0868,0.0,0.0022,19,0,92937,157810,"release 3.0, make signoff from a clean clone of 804e1dd with --record: lane and top SIGNOFF PASS (drop check 0.951 / 1.062 %); own checks pass but flat timing (hop 3 ring guarantee 14.8 against 15 ps at SS) and the ring coupling slew (321.7 ps on one connection); figures are the top's (wns, hold, overflow) and all levels' cells"
lane_hold_02,vsu_lane,signoff,,,0.0025,,,,,"re-timing of release_08's routed lane: the sign-off's worst hold end point (ring_in_data[67] into u_wcb.gen_land[0].data_q[67], SS) reads +6.10 ps at the route stage and +2.48 ps at sign-off: reference register -2.32, parasitics -1.36, timer +0.07 ps; FF scan input +5.88 against +2.72 ps; a later release sets the route stage's hold margin from the sign-off's figure (7.6 ps for 4 ps at sign-off); nothing changed"
slew_correlation_02,both,route,,,,,,,,"slew correlation on release_08's layouts with spare tie nets left out (no timed path through them in either timer at SS): lane PASS on 364 nets, 0.977 to 1.054, 19 left out (FAIL before: spare_11_low at 0.824, 1 of 383); top PASS on 86 nets, 0.948 to 1.061, 11 left out (97 before); the fault case fails on exactly its two nets"
repeat_01,both,gds,,,,,,,,"top GDS step run twice on release_08's inputs: c3d900a944dd1af1 both times, equal to release_08's, so the step repeats and is unchanged; g5's differing GDS was g4's, left by the copy and never rebuilt; every other product of both levels equal between release_08 and g5, and the lane's with b30"
lane_tree_01,noyon_vsu,route,0.0719,0.0,0.0047,52,0,2041.4,,"release_09 (commit ecc1938, top DEF equal to build b31's rebuild) against release_08, route stage on extracted wires: lane pins 305.5 to 306.1 ps at SS late (spread 0.6, 16.8 before) and 167.7 to 168.2 ps at FF early (0.5, 7.5 before); lanes' mean 518.7 against the spine's 519.1 ps (-0.4, +5.6 before); ring hold guarantee least spare 44.4 ps at SS and 30.1 ps at FF; flat timing reads the lanes' registers at 529.0 ps; build b31 at ec1e3cf kept as the earlier candidate (0.8 ps, -0.8 ps)"
stations_01,noyon_vsu,route,0.0719,0.0,0.0047,52,0,2041.4,,"release_09 (commit ecc1938) against release_08: one BUFx12f station a bit on hops 1-2, 4-5, 6-7 and one or two on 5-6 (1,413), no bit with more cells than release_08 (hop_buffers PASS on release_09's netlist, 131 fewer), least ring setup margin 64.8 ps (48.9), worst slew with coupling doubled 301.7 ps (321.7, PASS), no hold cell on a hop bit; builds x7 and release_09 added to the builds tried"
route_grt_03,noyon_vsu,route,0.0719,0.0,0.0047,52,0,2041.4,,"top global route edges per build: release_08 19, x1 40, x2 22, x3 38/78/75, b31 with bounds 422, x4 149, x5 26, b31 (commit ec1e3cf) 41, x7 52, release_09 (commit ecc1938) 52; kept report of release_09 is a later incremental session's (203 edges, 365 tracks) in the spine column beside lanes 1, 6, 2 and 5; three track plans missed zero, edges listed; lane 0; detailed route clean"
release_09,both,signoff,0.0766,0.0,0.0020,52,0,92937,157845,"release 3.1, make signoff from a clean clone of ecc1938 with --record: lane and top SIGNOFF PASS (drop check 0.951 / 1.062 %), every own check passes (flat timing with every budget and the ring hold guarantee, ring coupling worst 301.7 ps); lane products equal release_08; a second build (rep31) repeats every product; figures are the top's (wns, hold, overflow) and all levels' cells"
core_reset_01,noyon_vsu,rtl,,,,,,,,"AHB slave's core reset crossing: split test 0 misses on 54cc34f (522 long, 2,088 short, 870 double trials, seeds 1-3); fault cases fail (release 3.1 265 + 1,279 misses, direct synchronizer alone 250, 92b0bb5 216); reset_reads fails on release 3.1's top (39 pins) and passes on the repair; narrowed crossing waiver passes on release 3.1 as well (reset-domain crossings not judged)"
release_10,both,signoff,0.0715,0.0,0.0024,19,0,92937,157827,"candidate of the AHB slave's repair, make signoff from a clean clone of 54cc34f with --record: lane and top SIGNOFF PASS (crossings 10 of 10), lane products equal release_09; own checks top-check-final (revision pair 6.4 um from its gate) and top-ring-coupling (hop 5-6 bit 61 323.5 ps) FAIL; not a release"
top_21_route,noyon_vsu,signoff,0.0546,0.0,0.0062,17,0,2029.1,13938,"HEAD 8bb219a's top (revision pairs placed again) in build fix: make signoff-top passes every design check (routing, drc, lvs, mutants, crossings 10/10, slack), fails levels and record only (no lane run in that folder, runs/signoff.csv of release 3.1); own checks pass, ring coupling worst 319.1 ps; not a release run"
release_11,both,signoff,0.0546,0.0,0.0062,17,0,92937,157827,"release 3.2, make signoff from a clean clone of ed36d1c with --record: lane and top SIGNOFF PASS (crossings 10 of 10, drop check 0.951 / 1.062 %), every own check passes (flat timing with every budget, ring coupling worst 319.1 ps, top-reset-reads, core-reset-split); --release at 5042bfc: lane 29 and top 30 passed, records 63/63 and 64/64; lane products equal release_09, top products equal build fix; figures are the top's (wns, hold, overflow) and all levels' cells"
top_22_route,noyon_vsu,route,0.0804,0.0,0.0042,56,0,2042.5,13856,"top of f2742c5 with spares on an even grid (e0b2b41) in build b40, route-stage figures; top-check-final, top-reset-reads (41 pins, 39 named), top-scan-final, reset-x, top-flat (func SS +44.5, FF hold +3.2) and top-ring-coupling (worst 290.1 ps) pass; signoff run of the top stopped after crossings 10 of 10, bench, rtl, equiv, design, structure passed; 32bbd7c's top before it failed crossings reset/hresetn on 41 pins and top_spare_reach at 51.4 um"
release_12,both,signoff,0.0772,0.0,0.0028,56,0,92937,157812,"release 3.3, make signoff from a clean clone of e0b2b41 with --record: lane and top SIGNOFF PASS (crossings 10 of 10, reset/hresetn 2 crossings, drop check 0.951 / 1.062 %), every own check passes (flat timing with every budget, ring coupling worst 290.1 ps, top-reset-reads with the fabric reset, core-reset-split with the fabric group and its release 3.2 fault case); lane products equal release_09 and release_11, top products equal build b40; lane clock pins 3.2 ps apart at FF early against the 3 ps target; --release at 395832b: lane 29 and top 30 passed, records 63/63 and 64/64; figures are the top's (wns, hold, overflow) and all levels' cells"
