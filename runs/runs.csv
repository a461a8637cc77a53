run,cells_synthesized,stage_reached,placed_wns_ns,placed_tns_ns,placed_hold_ns,routed_wns_ns,routed_tns_ns,overflow_tracks,overflow_note,drc,std_cell_area_um2,utilization_pct,record,change
00,130609,synthesis,,,,,,,,not run,1098940,,run00_first_synthesis.rst,first synthesis of the full RTL
01,134253,global route,0.000,0.000,0.241,-2.413,-830.939,1929032,router widened upper tracks as a last resort,not run,1374073,57.4,run01_scan_order.rst,scan chains ordered along the die
02,118271,global route,0.000,0.000,0.229,-2.197,-46.734,36404,router widened upper tracks as a last resort,not run,1142155,47.7,run02_channel_fill.rst,scan chains ordered by band
03,121953,global route,0.000,0.000,0.161,-2.421,-56.865,18106,router widened upper tracks as a last resort,not run,,,run02_channel_fill.rst,channels and strips at 20% density in global placement
04,98488,global route,0.000,0.000,0.180,-3.383,-227.389,10520,router widened upper tracks as a last resort,not run,1027479,42.9,run04_column_gaps.rst,40 um gaps between macros and 20 um to the east edge
05,98488,global route,0.000,0.000,0.281,-2.762,-112.869,7149,router widened upper tracks as a last resort,not run,1030570,43.1,run04_column_gaps.rst,no cells in the gaps and thinner channel mouths
06,98488,global route,0.000,0.000,0.302,-1.465,-38.761,23891,against adjusted capacity; every gcell edge has free tracks,not run,1025306,45.0,run04_column_gaps.rst,rows stop 20 um beside macros; channels at 10%
07,98488,global route,0.000,0.000,0.377,-3.714,-899.705,31984,against adjusted capacity; every gcell edge has free tracks,not run,,,run07_route_repair.rst,capacity held to the real tracks
08,98488,global route,0.000,0.000,0.377,-0.956,-53.630,31984,against adjusted capacity; every gcell edge has free tracks,not run,,,run07_route_repair.rst,repair on global-route parasitics
09,98488,global route,0.000,0.000,0.375,-0.795,-129.092,25979,against adjusted capacity; every gcell edge has free tracks,not run,,,run07_route_repair.rst,scan ports constrained for the early sign-off
10,98488,global route,0.000,0.000,0.375,0.000,0.000,28685,against adjusted capacity; every gcell edge has free tracks,not run,1025505,45.0,run07_route_repair.rst,scan outputs gated by scan_en; clean rebuild by make ci-flow
11,91404,synthesis,,,,,,,,not run,,,run11_forty_links.rst,NUM_LINKS 40 in the RTL; floorplan stopped on the missing u_bucket_5
12,91404,global route,0.000,0.000,0.163,-1.685,-42.728,,26487 gcell edges short of real tracks,not run,929438,35.8,run11_forty_links.rst,empty bucket slot kept; capture registers moved beside the SRAM pins
13,91404,global route,0.000,0.000,0.319,0.000,0.000,7422,against adjusted capacity; no edge short of real tracks,not run,932287,35.9,run11_forty_links.rst,no cells in the empty bucket slot
14,91404,global route,0.000,0.000,,-1.864,-36.103,16607,against adjusted capacity; no edge short of real tracks,not run,,,run11_forty_links.rst,60 um gaps between the columns (reverted)
15,91404,global route,0.000,0.000,0.319,0.000,0.000,7422,against adjusted capacity; no edge short of real tracks,not run,932287,35.9,run15_placed_timing.rst,run 13 rebuilt from an empty build folder by make ci-flow
16,91404,global route,0.000,0.000,0.301,0.000,0.000,13446,placed design against adjusted capacity; 4052 in channels after repair,not run,,,run16_channel_overflow.rst,capture registers placed beside their pins before global placement
17,91404,global route,0.000,0.000,0.377,0.000,0.000,19950,placed design against adjusted capacity; 300 in channels after repair,not run,,,run16_channel_overflow.rst,no cells in channels and strips in global placement
18,91404,global route,0.000,0.000,0.283,0.000,0.000,21143,placed design against adjusted capacity,not run,,,run16_channel_overflow.rst,placer given the route's layer adjustments (taken back)
19,91404,global route,0.000,0.000,0.164,0.000,0.000,3243,placed design against adjusted capacity; 374 in channels after repair,not run,,,run16_channel_overflow.rst,placement density 0.50
20,91404,global route,0.000,0.000,0.309,0.000,0.000,20253,placed design against adjusted capacity; 8 in channels after repair,not run,,,run16_channel_overflow.rst,u_profile mirrored (MX)
21,91404,global route,0.000,0.000,0.163,0.000,0.000,5391,placed design against adjusted capacity; 6 in channels after repair,not run,,,run16_channel_overflow.rst,placement by wire length alone
22,91404,global route,0.000,0.000,0.277,0.000,0.000,4050,placed design against adjusted capacity; 7 in channels after repair,not run,,,run16_channel_overflow.rst,channel blockages from the westmost macro over the full height
23,91404,global route,0.000,0.000,0.277,0.000,0.000,9245,placed design against adjusted capacity; 2 in channels after repair,not run,,,run16_channel_overflow.rst,cells over macros and channels moved to the band (taken back)
24,91404,global route,0.000,0.000,0.167,-0.513,-0.513,10949,placed design against adjusted capacity; 8 in channels after repair,not run,,,run16_channel_overflow.rst,buffers at the channel mouths behind capture registers (taken back)
25,91404,global route,0.000,0.000,0.273,0.000,0.000,5108,placed design against adjusted capacity; 7 in channels; 6856 after repair,not run,930705,35.9,run16_channel_overflow.rst,global placement down to 5% overflow
26,91404,clock tree,0.000,0.000,0.037,,,,clock tree on run 25's placement; setup +0.746 at ss and hold at ff; skew 0.372 ns over the 0.25 ns target,not run,,,run26_clock_tree.rst,clock trees and repair at both corners (make clock-tree)
27,91404,global route,0.000,0.000,0.273,-0.425,-0.669,8982,placed design against adjusted capacity; 1371 in channels after repair,not run,,,run16_channel_overflow.rst,exclusive region over the channels after global placement (taken back)
28,91404,global route,0.000,0.000,0.163,0.000,0.000,7087,placed design against adjusted capacity; 2 in channels; 7893 after repair,not run,930714,35.9,run16_channel_overflow.rst,gap beside the empty bucket slot blocked in global placement
29,91404,detailed route,0.000,0.000,0.035,0.000,0.000,9128,route of the clock trees against adjusted capacity; 8612 after repair; routed +0.547 ns setup and +0.109 ns hold on extracted parasitics,0,,,run29_detailed_route.rst,global route and repair at both corners on the clock trees; antennas; detailed route and fill (make detail-route)
30,91392,sign-off,,,,+0.129,0.000,,whole sign-off in both modes on the routed layout of run 29,8 (npc.2),915830,,run30_first_signoff.rst,first whole sign-off run: 24 passed; crossings drc clocks electrical record failed; mutants open
31,93736,sign-off (partial),0.000,0.000,0.392,+0.421,0.000,,flow extraction; sign-off slack -0.346 ns setup and -0.020 ns shift hold,not run,,,run31_rebuilt_layout.rst,held request registered in clk_cfg; and2_0 kept out; every port buffered; slew repair after the antenna cure; tree leaves aimed at 0.22 ns
32,93736,sign-off (partial),0.000,0.000,0.392,+0.937,0.000,,flow extraction; sign-off slack +0.871 ns setup and +0.077 ns hold; clock-pin slew 152.1 ps at tt,not run,,,run31_rebuilt_layout.rst,scan paths get hold repair in the flow; 0.5 ns setup margin in repair; port buffers kept
33,93736,sign-off,0.000,0.000,0.392,+0.665,0.000,17928,placed design against adjusted capacity; 1 in channels; routed with no router violation,0,984699,37.9,run33_signoff.rst,tree leaves aimed at 0.20 ns; whole sign-off recorded: 28 passed; mutants open
34,93736,sign-off,0.000,0.000,0.392,+0.754,0.000,17928,placed design of run 33; balance ECO routed with no router violation,0,985977,38.0,run34_balanced_signoff.rst,clk_core tree balanced by ECO on the routed design (256 buffers); whole sign-off recorded: 28 passed; mutants open at 25 of 30
35,93736,global route,,,,,,247913,adjusted capacity; 94.1% used; 1945 x 2723 um,not run,,59.1,run35_outline_attempts.rst,five macro rows with the next-pointer stack in the band (estimate of utilization from run 34's cell area)
36,93736,global route,,,,-2.139,-825.913,174772,adjusted capacity; 85.0% used; 1945 x 2723 um,not run,,59.1,run35_outline_attempts.rst,next-pointer macros in the band's north-west and south-west corners
37,93736,global route,,,,-1.164,-301.406,140587,adjusted capacity; 84.9% used; 1945 x 2723 um,not run,,59.1,run35_outline_attempts.rst,read ports facing narrow channels and write ports wide channels
38,93736,global route,0.000,0.000,,-2.838,-1040.553,54422,adjusted capacity; 63.0% used; 2040 x 2856 um,not run,,44.8,run35_outline_attempts.rst,run 37's arrangement on a 5.83 mm2 outline
39,93736,global route,,,,-2.107,-144.457,61427,adjusted capacity; 69.0% used; 2040 x 2856 um,not run,,44.8,run35_outline_attempts.rst,placement density 0.52
40,93736,detailed route (failed),,,,-2.013,-53.699,74975,adjusted capacity 63.8% used; 2018 against the real tracks,16014,,44.8,run35_outline_attempts.rst,60 um column gap; router ended with 16014 violations and extraction refused the layout
41,93736,global route,0.000,0.000,,,,17928,run 34's placement rebuilt; 0 against the real tracks (34.5% used),not run,,,run35_outline_attempts.rst,run 34's layout rebuilt from the first outline; DEF identical to run 34
42,93724,sign-off,,,,+0.605,0.000,17928,placed design of run 34; balance rounds extracted by sign-off,0,986912,38.0,run42_signoff_balance.rst,clock tree balanced on sign-off's extraction (452 buffers; skew 0.222 ns); whole sign-off recorded: 29 passed; open: die-area goal
43,93724,sign-off (B0),,,,+0.614,0.000,,B0 ECO on run 42's database; 2646 nets routed again,0,988350,38.1,run43_b0_eco.rst,"B0 by ECO: 335 cells added, 183 resized, 8 moved; hold +0.057 ns at 60 ps; data slew 0.852 ns; whole sign-off recorded: 29 passed; die-area goal open"
44,93724,extraction comparison,,,,+0.605,0.000,,run 42's routed layout extracted three ways,,,,run44_extraction.rst,flow extraction traced against sign-off's: platform rules and cut resistances and the layout tool's extractor; every routed layout now extracted with sign-off's extractor and the kit's rules
45,93724,detailed route,,,,,,,three designed clk_core trees on run 42's stitched placement,,,,run45_clock_tree.rst,designed trees compared at ss on the kit's extraction: mean 3.254/3.055/3.012 ns; skew before balance 0.635/1.206/0.960 ns; worst tree-pin slew 0.782/0.720/0.686 ns; third kept
46,93724,sign-off,,,,+1.021,0.000,,placed design of run 42; balance rounds on the flow's kit extraction,0,1019325,39.3,run46_designed_tree_signoff.rst,designed tree 3 signed off: clock latency 2.896 ns; clock power 38.86 mW; power 248.13 mW; own skew 0.481 ns with 61 balance buffers; A0 only
47,93724,detailed route,,,,,,,run 46's stitched placement; one trial routed and balanced,,,,run47_leaf_cells.rst,lighter leaf cells below the taps: 3.5 mW less clock power but 0.10 ns more insertion and 0.739 ns tree-pin slew; tree 3 kept
48,93724,sign-off,,,,+1.021,0.000,17583,placed design of runs 34 to 47 against adjusted capacity; 1 in channels; routed with no router violation,0,1019325,39.3,run48_release_1_1.rst,release 1.1 from a clean checkout of 04710ff by make signoff in one go (8377 s): A0 repeats run 46; SIGNOFF OPEN on die area; clock power and power; 28 passed (lock N/A outside the project folder)
49,93724,sign-off (B0),,,,+0.723,0.000,,B0 ECO on run 48's database; 1045 nets routed again,0,1019575,39.3,run48_release_1_1.rst,B0 of release 1.1: 75 cells added (78 with 3 router diodes); 44 resized; 2 moved; hold +0.057 ns at 60 ps; data slew 0.847 ns; SIGNOFF OPEN on die area alone; 28 passed
50,93724,power table,,,,,,,,,,,run50_power_table.rst,"register and SRAM power of run 48 by group: link tiles 7,160 registers and 52.2 mW with leaves; occupancy loads on about 1.3% of cycles per link, cursor and lag on 20 to 40%; SRAM clock power follows edges, ports selected on 0.3 to 47% of cycles"
51,88676,clock tree,,,,,,,,,,,run51_gated_tree.rst,16 clk_core trees around the 212 clock gates at the tree stage: compact lines with spine buffers bring the band's halves within 0.2 ns; no tree meets 3.0 ns mean insertion with a narrow spread
52,88676,sign-off,,,,+0.703,0.000,15702,placed design of the gated RTL against adjusted capacity,0,,,run52_gated_layouts.rst,"first routed layouts of the gated RTL: power 153.8 mW (goal 223.0 passes), clock network 32.4 mW, latency 3.34 ns, own skew 0.612 ns with 124 balance buffers and 227 resized stages (tree e24)"
53,88676,sign-off,,,,+0.703,0.000,15702,placed design of the gated RTL against adjusted capacity; 16 in channels,0,1006767,38.8,run53_release_1_2.rst,"release 1.2 from a clean clone of 31a605a beside the locked files (lock passes): A0 SIGNOFF OPEN on die area, clock power 32.43 mW and clock latency 3.340 ns; power 153.78 mW passes 223.0; 29 passed"
54,88676,sign-off (B0),,,,+0.611,0.000,,B0 ECO on run 53's database; 540 nets routed again,0,,,run53_release_1_2.rst,"B0 of release 1.2: 252 cells added (254 by the ECO's count), 36 resized, 1 moved; hold +0.056 ns at 60 ps; hold buffers 0.321%; SIGNOFF OPEN on die area alone; 29 passed; lock passes"
55,88676,sign-off,,,,+0.703,0.000,15702,placed design of the gated RTL against adjusted capacity; 16 in channels,0,1006767,38.8,run55_release_1_2_rerun.rst,"release 1.2 run again from a clean clone of 09ce1ee beside the locked files (lock passes): A0 DEF equal to run 53's; SIGNOFF OPEN on die area, clock power and clock latency; flow_read survivor proved by k-induction, the checker's job undecided; 11,232 s"
56,88676,sign-off (B0),,,,+0.611,0.000,,B0 ECO on run 55's database,0,,,run55_release_1_2_rerun.rst,"B0 of the second release run: DEF equal to run 54's; 254 cells added, 36 resized, 1 moved; hold +0.056 ns at 60 ps; SIGNOFF OPEN on die area alone; lock passes"
57,88676,sign-off (parts),,,,+0.612,0.000,,tree trials at the tree stage; four trees routed in the working copy,0,1006508,38.8,run57_inverter_tree.rst,"inverter stages above the taps, channel lines cut in two, tree roots out behind taps, leaves aimed at 0.22 ns from the tt slew limit, balance to the 95th percentile, hold stage after the balance: clock latency 2.950 ns (goal met), clock power 30.94 mW, tt clock-pin slew 148.3 ps; gate copies tried and taken out"
58,88676,sign-off,,,,+0.612,0.000,15702,placed design against adjusted capacity; 16 in channels,0,1006508,38.8,run58_release_1_2_tree.rst,"release 1.2 with the inverter tree, from a clean clone of 9a8b430 beside the locked files (lock passes): A0 SIGNOFF OPEN on die area and clock power 30.94 mW; clock latency 2.950 ns meets 3.0; power 152.13 mW; A0 DEF equal to run 57's; 29 passed; 10,276 s"
59,88676,sign-off (B0),,,,+0.630,0.000,,B0 ECO on run 58's database; 323 nets routed again,0,1007023,,run58_release_1_2_tree.rst,"B0 of release 1.2 with the inverter tree: 130 cells added, 59 resized, 4 moved; hold +0.056 ns at 60 ps; hold buffers 0.514%; SIGNOFF OPEN on die area alone; 29 passed; lock passes"
60,88676,global route,,,,-0.776,-137.038,12877,release 1.2's route stage before repair (15702 after); 52.5% of 1.816 M adjusted tracks; route demand by net class and cuts; run 37's arrangement rebuilt: 110183 (76.5%),not run,,38.8,run60_route_demand.rst,route demand of release 1.2 measured by net class and across the band's and channels' cuts
61,88676,global route,,,,-3.574,-78.820,148578,adjusted capacity; 81.4% used; 38339 against the real tracks; 1945 x 2723 um,not run,,60.9,run61_rotated_row.rst,rotated row: four rows at R0 or MX and one row of three rotated bucket macros with no macro in the band (utilization from release 1.2's cell area)
62,88676,global route,,,,-2.175,-1769.858,260751,adjusted capacity; 91.9% used; 109526 against the real tracks; 1945 x 2723 um,not run,,63.1,run62_columns.rst,columns: nine rotated macros in three columns with logic columns between them (utilization from release 1.2's cell area)
63,88676,global route,,,,-19.838,-1028.390,89464,adjusted capacity; 71.5% used; 10185 against the real tracks; 1945 x 2723 um; with u_link moved: 131367,not run,,61.8,run63_frame.rst,frame: a logic region framed by rotated macros with the small macros as islands; demand 5% below release 1.2's (utilization from release 1.2's cell area)
64,88676,sign-off checks (B0),,,,+0.630,0.000,,B0 repair round and spare step; 1902 nets routed again around the islands,0,979304,,run64_spare_islands.rst,"132 spare islands in B0 (1,980 cells, 1.97%, worst reach 149.8 um); setup +0.630 ns, hold +0.055 ns at 60 ps, data slew 0.916 ns on the kit's extraction; 4 cells moved"
65,88676,detailed route (B1),,,,+0.630,0.000,,B1 ECO: 66 nets routed in full on met1 to met3; 40 held nets let go; 5 branches on nets with met4,0,979304,,run65_b1_eco.rst,"B1 metal-only ECO: 41 spares and the flag's flop in 9 islands with 14 repeaters; B0's compare and decodes reused; terms merged at gate inputs with 4.5 ns of slack; hold +0.055 ns at 60 ps, data slew 0.925 ns, no router or antenna violation"
66,88676,sign-off (B0 and B1),,,,+0.629,0.000,,B0 with spares and B1 signed off from the working tree,0,979304,,run66_b0_b1_signoff.rst,"B0: SIGNOFF OPEN on the die area alone (30 passed); B1: SIGNOFF OPEN on the die area alone (29 passed), frozen against B0 with no change in base layers, pins, outline, clock tree, met4, via3, via4 or met5; B1's own equivalence proof ends with no answer in 3,000 s (pending)"
67,88676,"sign-off (A0, B0 and B1)",,,,+0.612,0.000,,not measured in this run,0,1006508,38.8,run67_release_1_3.rst,"release 1.3 from a clean clone of 9c7f1d8 beside the locked files (lock passes), 12,622 s: A0 SIGNOFF OPEN on die area and clock power 30.94 mW (DEF equal to run 58's); B0 with 132 spare islands SIGNOFF OPEN on die area alone, setup +0.629 ns, hold +0.056 ns at 60 ps (DEF equal to run 64's); B1 SIGNOFF OPEN on die area alone, frozen against B0 with no change (DEF equal to run 65's); B1's own equivalence proof in two steps passes in 25 s"
68,88713,detailed route,+0.280,,,-0.757,-9.572,,placed = after the tree; routed figures from the flow's report,0,,,run68_mended_rtl.rst,first layout of the mended RTL (G1 to G4): setup missed after routing on the cursor hold from the offset adder (-0.757 ns at a cursor gate) and on the in-flight slot decoded in every tile (-0.61 to -0.68 ns); stopped after routing
69,88713,hold ECO (A0),,,,+0.126,0.000,,route checks after the last ECO,0,,,run69_mended_layout.rst,"enqueue paths off the tiles' critical paths; last ECO repairs slew, setup and hold in up to three rounds (55/7/1 cells added, 26/2/6 resized); setup +0.126 ns, hold +0.084 ns; function checks pass (mutants 26 of 30, 18 of 20; faults 20 of 20)"
70,88701,sign-off (A0 and B0),,,,+0.126,0.000,23407,"placed design, make pictures",0,1002954,40.4,run70_release_1_4.rst,"release 1.4 in the working copy, steps in parts side by side: A0 SIGNOFF FAIL on the clock latency goal (3.053 ns; now pending) besides die area and clock power 31.36 mW; B0 setup +0.176 ns, hold +0.071 ns at 60 ps after 4 ECO rounds, SIGNOFF FAIL on 2 slew pins at 1.346 ns (now pending); B1 not built: its reuse step finds no admission test in the new netlist"
71,88701,"sign-off (B0 and B1), trial of the balance",,,,+0.179,0.000,,,2,1065162,40.4,run71_release_1_4.rst,"B0 from run 70's ECO with the spare stage's slew round: setup +0.179 ns, hold +0.071 ns at 60 ps, worst data slew 0.896 ns, SIGNOFF FAIL on 2 DRC markers of rule ct.1_b (now pending) besides the die area; B1 rebuilt (46 spares and the flag in 11 islands, router check clean), its sign-off run not finished in the session; balance to the 85th percentile met the clock latency goal on A0 (2.972 ns) but left B0's ECO at -0.595 ns and was taken back"
72,88701,"sign-off (A0, B0 and B1), via step",,,,+0.179,0.000,,,0,1021054,,run72_release_1_4.rst,"router via beside a cut inside an sdfstp_1 (ct.1_b) traced and replaced by a met1 patch in a new step after the spare stage and B1's ECO; taking the via out alone opened a met1 notch (m1.2); B0 DRC clean, SIGNOFF FAIL only on the stale pending row, which was taken out, and on a repeated run SIGNOFF OPEN on the die area alone; B1 SIGNOFF OPEN on the die area alone, 29 checks passed, DRC and LVS clean; A0 on run 70's layout SIGNOFF OPEN on die area, clock power and clock latency"
73,88701,"sign-off (A0), tree rebuilt",,,,+0.055,0.000,,,0,1006673,40.5,run73_clock_tree.rst,"clk_core tree rebuilt for the mended netlist: channel line drivers at the feed's end, the two far feeds on the north and south trunks, long trunk nets held to met3 and met4, balance window 0.30 ns with a skew floor and buffer chains, and a leaf stage after a tt clock-pin slew miss (154.28 ps); 25 trees tried at the tree stage and 11 routed; A0 SIGNOFF OPEN on die area, clock latency 3.048 ns and clock power 31.31 mW; own clock check: worst tree pin 0.648 ns, none over 0.75 ns, skew 0.504 ns, 97 balance buffers; B0 and B1 not built again on it"
