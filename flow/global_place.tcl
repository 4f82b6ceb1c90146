source $::env(FLOW_DIR)/common.tcl

read_db $build/scan_replace.odb
read_timing
read_constraints
set_parasitics
set_dont_use_cells
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
# Not timing-driven: at 285,000 cells that mode spent more than 15 minutes on
# one thread in its resize-slack pass. The routability mode inflates cells
# where the wire estimate (RUDY) exceeds the tracks.
set place_args [list -density $::env(PLACE_DENSITY)]
if {$::env(PLACE_ROUTABILITY)} {
    lappend place_args -routability_driven
}
global_placement {*}$place_args

# Supply pins of any cell that placement added
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $build/global_place.odb
