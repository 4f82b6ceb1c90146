source $::env(FLOW_DIR)/common.tcl

read_db $build/cts_tree.odb
read_timing
set ::clock_tree_built 1
read_constraints
set_parasitics
set_dont_use_cells
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
set reports $build/reports

# SETUP REPAIR
# Setup is repaired in the functional mode, as func.sdc holds it. With scan_en
# free, the flow SDC times the scan enable tree at the core period, which only
# the functional mode would need, and no mode does.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# The last-gasp phase retimes the whole design after every trial move, which at
# this size took more than 15 minutes without a gain, so it is skipped.
repair_timing -setup -setup_margin 0 -max_passes $::env(SETUP_REPAIR_PASSES) \
    -repair_tns $::env(SETUP_REPAIR_TNS_PCT) -max_utilization $::env(MAX_UTILIZATION) \
    -skip_last_gasp
report_worst_slack -max -digits 1

# HOLD REPAIR
# Hold is repaired with scan_en free, so that shift and capture paths are both
# seen, at SS and FF. Setup is already missed on many paths, and a hold miss
# is fixed even where the buffer costs some of that setup slack.
# The repair retimes the whole design for every endpoint. With 16,726 endpoints
# on this tree it reported no progress in 25 minutes, so HOLD_REPAIR = 0 leaves
# hold unrepaired until the causes are removed.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
if {$::env(HOLD_REPAIR)} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -allow_setup_violations \
        -max_utilization $::env(MAX_UTILIZATION)
}

detailed_placement
check_placement -verbose
global_connect
write_db $build/cts.odb

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/cts_wns.txt
report_tns -digits 1 > $reports/cts_tns.txt
report_worst_slack -min -digits 1 > $reports/cts_hold.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
    > $reports/cts_hold_paths.txt
tee -file $reports/cts_area.txt {report_design_area}
lassign [count_slvt] slvt cells
set vt_report [open $reports/cts_vt.txt w]
puts $vt_report [format "cells %d slvt %d share_pct %.1f limit_pct %s" $cells $slvt \
    [expr {100.0 * $slvt / $cells}] $::env(SLVT_LIMIT_PCT)]
close $vt_report
