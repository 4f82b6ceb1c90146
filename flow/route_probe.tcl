source $::env(FLOW_DIR)/common.tcl

# A global route estimate of any database of the flow, with the flow's layer
# adjustments and few congestion iterations, to compare placements.
read_db $::env(PROBE_DB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_macro_extension 2
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
file mkdir $::env(PROBE_OUT)
global_route -allow_congestion -congestion_iterations $::env(PROBE_ITERATIONS) \
    -congestion_report_file $::env(PROBE_OUT)/congestion.rpt -verbose
save_image -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Routing Congestion} true} $::env(PROBE_OUT)/congestion.png
