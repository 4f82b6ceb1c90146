yosys -import

set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set top $::env(TOP)
set lib_dir $platform/lib/NLDM

# MACRO LIST
# The withdrawn shape is left out of the list, so an instance of it stays an
# unknown module and elaboration stops.
set macros {}
foreach lef [lsort [glob $platform/lef/fakeram*.lef]] {
    set name [file rootname [file tail $lef]]
    if {[lsearch -exact $::env(WITHDRAWN_MACROS) $name] >= 0} {
        puts "withdrawn macro left out: $name"
        continue
    }
    if {![file exists $lib_dir/$name.lib]} {
        continue
    }
    lappend macros $name
}
set listing [open $build/macros.txt w]
foreach name $macros {
    puts $listing "$name $platform/lef/$name.lef $lib_dir/$name.lib"
}
close $listing

# LIBRARIES
set cell_libs {}
foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
set seq_lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
lappend cell_libs $seq_lib

foreach lib $cell_libs {
    read_liberty -lib -overwrite -setattr liberty_cell $lib
}
foreach name $macros {
    read_liberty -lib -overwrite -setattr liberty_cell $lib_dir/$name.lib
}

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $pattern
}

# READ RTL
read_slang --keep-hierarchy --ignore-assertions -D SYNTHESIS \
    --blackboxed-module fcm_clock_gate \
    -G HDR_SLOTS=$::env(HDR_SLOTS) \
    --top $top {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# CLOCK GATES
techmap -map $::env(FLOW_DIR)/clock_gate_map.v t:fcm_clock_gate
hierarchy -check -top $top

# UNITS
# The top's own children stay modules until mapping, so that cells can be
# counted by unit. Read with --keep-hierarchy, every instance is a module
# named TYPE$TOP.PATH, and deeper modules are flattened into their unit.
set modules [tee -q -s result.string select -list-mod =A:blackbox %n]
foreach module [split [string trim $modules] "\n"] {
    set path [lindex [split $module \$] end]
    if {[regexp "^$top\\.\[^.\]+\$" $path]} {
        setattr -mod -set keep_hierarchy 1 $module
    }
}

flatten
hierarchy -top $top

# NO REGISTER MERGING
# Registers with equal inputs stay apart. The RTL copies some registers to cut
# the load of a long path, and the RTL comparison needs a partner in the netlist
# for every register. Constant and unread registers are still removed.
setattr -set keep 1 t:\$dff

# GENERIC SYNTHESIS
# FSM recoding stays off. It made one-hot registers of the egress's flight queue
# numbers, which have no partner in the RTL, so the RTL comparison could match
# neither them nor the registers and macro addresses that they feed.
synth -top $top -noabc -nofsm
chformal -remove
delete t:\$print

# REGISTER NAMES
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt_clean

# FLOPS
dfflibmap -liberty $seq_lib {*}$dont_use
opt

# LOGIC
setundef -zero
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints
set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}
abc -D $::env(CLOCK_PERIOD_PS) -constr $build/abc.constr {*}$liberty_args {*}$dont_use
splitnets
opt_clean -purge

# CONSTANTS AND FEEDTHROUGHS
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# CELLS BY UNIT
tee -o $build/reports/synth_cells.txt stat {*}$liberty_args

# FLAT NETLIST
setattr -mod -unset keep_hierarchy
flatten
hierarchy -top $top
opt_clean -purge
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args
tee -o $build/reports/synth_check.txt check -mapped
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
