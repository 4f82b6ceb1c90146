source $::env(FLOW_DIR)/common.tcl

read_db $build/detail_route.odb
set block [ord::get_db_block]
set reports $build/reports

# FILL
# Taps stay where the power grid stage put them, and fill takes every gap left.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# FINAL VIEWS
# The database and DEF are written before any parasitic extraction.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# PICTURE
save_image -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $reports/final.png
