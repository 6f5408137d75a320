run,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,cell area (um2)
r01_synthesis_lanes3,synthesis,+31 (estimate),,,,,8386.0
r01_synthesis_lanes4,synthesis,+28 (estimate),,,,,10069.3
r01_placement_lanes4,placement,+26.1,0.0,+10.5,,,12004.0
r02_first_placement,placement,+56.0,0.0,+7.8,,,9963.8
r03_early_ir_fixed_split,early IR (VDD 17.53 mV FAIL),,,,,,
r03_early_ir_bump_split,early IR (VDD 10.50 mV / VSS 10.10 mV),+56.0,0.0,+7.8,,,9963.8
r04_macro_pins_turned,pin access (1974 pins without access),+56.0,0.0,+7.8,,,9963.8
r05_macro_pins_upright,trial detailed route,+14.6,0.0,+4.9,0,1220,9969.4
r06_constraints_by_mode,sign-off early checks (PASS),+56.0,0.0,+7.8,,,9963.8
r07_derived_abstracts_turned,trial detailed route (0 markers),+19.9,0.0,+8.5,0,0,9962.5
r07_derived_abstracts_upright,trial detailed route (0 markers),+9.8,0.0,+5.3,0,0,9960.9
r08_cts_sram_pins_held,clock tree (SRAM gate 255 to 283 ps),-236.1,,-281.6,,,
r08_cts_hold_margin_40,clock tree (hold repair at buffer limit),+19.9,0.0,+10.0,,,11221.9
r09_global_route_reserve_025,global route (14 edges over),+63.7,0.0,+10.0,14,,10608.6
r09_route_macro_grid_stacks,detailed route (141 markers left),,,,0,141,
r10_layout_r1,sign-off slack (shift hold FAIL),+63.0,0.0,-210.7,0,0,10515.5
r10_layout_r2,sign-off slack/electrical/clocks (PASS),+40.4,0.0,+9.1,0,0,10688.7
r10_layout_r3,sign-off slack/electrical (slew and shift hold FAIL),+70.4,0.0,-20.5,0,0,10801.4
r11_frozen_outline_layout_r4,sign-off slack/electrical/clocks (PASS),+70.4,0.0,+9.2,0,0,10851.1
r12_rtl_freeze,RTL freeze and outline 421.20 x 70.20 um,+70.4,0.0,+9.2,0,0,10851.1
r13_signoff_whole,whole sign-off (all pass but record),+70.4,0.0,+9.2,0,0,10851.1
r14_signoff_clean,make signoff from a clean checkout: SIGNOFF PASS,+70.4,0.0,+9.2,0,0,10851.1
r15_signoff_repeat,make signoff repeated from a clean checkout: SIGNOFF PASS,+70.4,0.0,+9.2,0,0,10851.1
r16_peak_window,sign-off power and IR on the peak window (59.1 mW; VDD 1.15% / VSS 1.21%),,,,,,
r17_timing_exceptions,excepted endpoints of r14 counted by exception and mode (10888 pairs; none hides a func path),,,,,,
r18_cell_count,placed cells of r14 by kind (73532; 13421 hold cells),,,,,,10851.1
r19_handoff_views,hand-off views of r14 checked: abstract against DEF; Liberty within 0.8 ps of flat,,,,,,
r20_clock_trunk,trunk rule on the r15 placement (flow timing; 229 nets on M5-M7),+54.6,0.0,+9.6,0,0,10829.0
r21_unit_zones,unit zones in placement and shift ECO kept off func paths (flow timing),+35.9,0.0,+9.7,0,0,10621.0
r22_signoff_final,make signoff of the final layout from a clean checkout: SIGNOFF PASS,+57.5,0.0,+9.7,0,0,10829.0
r23_release,sign-off release run on the build of r22: SIGNOFF PASS (29 passed),+57.5,0.0,+9.7,0,0,10829.0
r24_eco_first_layouts,first ECO layout: event and adder in one cycle (flow timing after the release flow's repair),-148.1,-894.9,+9.7,0,0,
r24_eco_first_layouts,ECO layout with early clock leaves: SIGNOFF PASS with 72 ps of skew (sign-off timing),+57.3,0.0,+9.7,0,0,10887.6
r25_eco_signoff,make signoff of release 1.0 and the ECO from a clean checkout: SIGNOFF PASS for both (ECO figures),+55.8,0.0,+9.7,0,0,10883.9
r26_release_1_1,sign-off release run of fast_decoder_eco on the build of r25: SIGNOFF PASS (30 passed),+55.8,0.0,+9.7,0,0,10883.9
r27_grade_probe,probe of release 1.1's final database timed as at 909 ps (SS; setup uncertainty raised by 91 ps),-41.6,-664.4,+27.6 (SS),,,10884
r28_grade_eco,grade layout 1: threshold swaps and the repair's upsizing and buffering (1523 buffers; over the area; flow timing),-8.7,-19.3,+8.8,0,0,
r28_grade_eco,grade layout 2: with register swaps and side-input sizing (1153 buffers; over the area; flow timing),-6.0,-7.0,+9.5,0,0,
r28_grade_eco,grade layout 3: buffering on failing paths only (313 buffers; flow timing; sign-off setup -1.6),-8.0,-9.1,+9.5,0,0,10912
r28_grade_eco,grade layout 4 kept: hold cells on swapped registers' scan hops (355 buffers; flow timing; sign-off setup +3.4),-3.3,-3.3,+9.5,0,0,10915
r29_grade_signoff,sign-off of release 1.1 again on its rebuilt DEF: SIGNOFF PASS (29 passed),+55.8,0.0,+9.7,0,0,10883.9
r29_grade_signoff,make signoff-grade of the fourth grade layout: SIGNOFF PASS (29 passed); hand-off failed at rsd_tready through the SS model,+3.4,0.0,+9.7,0,0,10915.5
r29_grade_signoff,make signoff-grade of the fifth grade layout: SIGNOFF PASS (29 passed) with equivalence and every own check and hand-off check passed,+3.4,0.0,+9.7,0,0,10915.3
r29_grade_signoff,sign-off release run of fast_decoder_1g1 on the same build: SIGNOFF PASS (30 passed),+3.4,0.0,+9.7,0,0,10915.3
r29_grade_signoff,sign-off of release 1.0 again on its rebuilt DEF: SIGNOFF PASS (29 passed),+57.5,0.0,+9.7,0,0,10829.0
r30_4lane_synthesis,synthesis of the four-lane derivative (63045 cells; 17369 registers),+31 (estimate),,,,,9705.0
r31_4lane_outline,early IR of the placed derivative on its derived outline (VDD 1.43% / VSS 1.28%),,,,,,
r32_4lane_T1,global route without spares at the release's skew bound (port registers 38.1 ps off the mean),+33.3,0.0,+10.0,1,,
r32_4lane_T2,global route with a 20 ps skew bound (port registers 15.5 ps off the mean at the tree),+39.2,0.0,+10.0,0,,
r32_4lane_L1,global route with spares at density 0.60,,,,1,,
r32_4lane_L2,global route with 0.05 of M4 in reserve,+33.3,0.0,+10.0,4,,12847.4
r32_4lane_L3,final stage at density 0.55 (52.3%; 16582 hold cells),+45.0,0.0,+9.2,0,0,13054.4
r32_4lane_L5,final stage with the APB stitch rule (51.9%; 16023 hold cells),+16.6,0.0,+9.7,0,0,12946.2
r33_4lane_signoff,sign-off of L4: SIGNOFF FAIL (23 passed; crossings and three bench-bound checks failed),+50.9,0.0,+9.1,0,0,13054.4
r33_4lane_signoff,clean-checkout make signoff: fast_decoder_4lane SIGNOFF OPEN (24 passed; bench; coverage; mutants; gatesim open),+20.2,0.0,+9.2,0,0,12946.2
r33_4lane_signoff,clean-checkout make signoff: fast_decoder SIGNOFF PASS (28 passed),+57.5,0.0,+9.7,0,0,10829.0
r33_4lane_signoff,clean-checkout make signoff: fast_decoder_eco SIGNOFF PASS (29 passed),+55.8,0.0,+9.7,0,0,10884.2
r33_4lane_signoff,clean-checkout make signoff: fast_decoder_1g1 SIGNOFF PASS (29 passed),+3.4,0.0,+9.7,0,0,10915.3
r34_ingress_feed,ingress feed rates at four lanes (long_packets 0.9213 with the grant cycle and 0.9318 without; short_messages 0.7500 and 0.9375; bar 0.98),,,,,,
r34_ingress_feed,clean-checkout make signoff exit 0 (2 h 28 min): fast_decoder_4lane SIGNOFF OPEN (24 passed; bench; coverage; mutants; gatesim open),+20.2,0.0,+9.2,0,0,12946.2
r34_ingress_feed,release run of fast_decoder_4lane: SIGNOFF FAIL (25 passed; bench; coverage; mutants; gatesim failed on the two ingress-bound runs),+20.2,0.0,+9.2,0,0,12946.2
r35_4lane_release,derived bars at four lanes (long_packets 0.903 and short_messages 3-field items 0.735 against 0.9397 and 0.7500 measured; every other bar unchanged),,,,,,
r35_4lane_release,make signoff-4lane with --record: fast_decoder_4lane SIGNOFF PASS (28 passed),+20.2,0.0,+9.2,0,0,12946.2
r35_4lane_release,release run of fast_decoder_4lane: SIGNOFF PASS (29 passed),+20.2,0.0,+9.2,0,0,12946.2
r35_4lane_release,clean-checkout make signoff exit 0 (1 h 23 min): fast_decoder SIGNOFF PASS (28 passed),+57.5,0.0,+9.7,0,0,10829.0
r35_4lane_release,clean-checkout make signoff: fast_decoder_4lane SIGNOFF PASS (28 passed),+20.2,0.0,+9.2,0,0,12946.2
r35_4lane_release,clean-checkout make signoff: fast_decoder_eco SIGNOFF PASS (29 passed),+55.8,0.0,+9.7,0,0,10883.9
r35_4lane_release,clean-checkout make signoff: fast_decoder_1g1 SIGNOFF PASS (29 passed),+3.4,0.0,+9.7,0,0,10915.3
