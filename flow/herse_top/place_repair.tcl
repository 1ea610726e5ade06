# After resizing: buffer tree on test_mode, then the common placed repair

# test_mode is held by case analysis in every mode, and repair_design leaves a
# constant net alone, so its 163 pins hung straight on the port (12.8 ns of slew
# on the routed top). We lift the case for one repair of that net.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]

source $::env(HERSE_ROOT)/flow/common/place_repair.tcl
