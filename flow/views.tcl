source $::env(FLOW_DIR)/common.tcl

read_db $build/final.odb
set views $build/views
file mkdir $views

# ONE CORNER
# Each corner's timing model comes from a session of its own. With both corners
# loaded, the fast model takes the slow clock-to-output and hides hold at the top.
set corner $::env(VIEW_CORNER)
set code [dict get {ss SS ff FF} $corner]
source $platform/liberty_suppressions.tcl
define_corners $corner
foreach vt $vt_names {
    foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${code}_nldm_2*.lib*] {
        read_liberty $lib
    }
}
foreach lib $macro_libs {
    read_liberty $lib
}

# PARASITICS
set_parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
if {$corner eq "ss"} {
    write_spef $views/$top.spef
}

# CONSTRAINTS
# The functional constraints without the input driving cell. The model would
# otherwise count that cell into every input arc, and the top gives the real one.
set sdc_text [read [open constraints/saltbush_fcm.sdc]]
set sdc_text [regsub -line {^set_driving_cell .*$} $sdc_text ""]
set view_sdc [open $views/view_$corner.sdc w]
puts $view_sdc "set sdc_mode func"
puts $view_sdc $sdc_text
close $view_sdc
set ::clock_tree_built 1
read_sdc $views/view_$corner.sdc

# VIEWS
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
if {$corner eq "ss"} {
    write_sdc -no_timestamp $views/$top.sdc
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    file copy -force $build/final.v $views/$top.v
    file copy -force $build/final.gds $views/$top.gds
}
report_checks -path_delay min_max -format end -group_path_count 3
