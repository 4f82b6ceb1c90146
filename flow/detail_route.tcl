source $::env(FLOW_DIR)/common.tcl

read_db $build/global_route.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $build/reports

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -or_seed 1 -verbose 1
write_db $build/detail_route.odb
