# port budgets now count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)

# as before the tree, scan_en stays live in the flow
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
