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
