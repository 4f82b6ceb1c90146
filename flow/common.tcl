set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set build $::env(FLOW_BUILD)
set top $::env(TOP)
set db [ord::get_db]
set_thread_count $::env(THREADS)

# MACRO LIST
# Written by synthesis from the kit, without the withdrawn shape.
set macro_lefs {}
set macro_libs {}
set listing [open $build/macros.txt]
foreach line [split [string trim [read $listing]] "\n"] {
    lassign $line name lef lib
    lappend macro_lefs $lef
    lappend macro_libs $lib
}
close $listing

# Vt flavours: LVT takes flops, clock buffers and synthesis, SLVT is for repair.
set vt_tags {L SL}
set vt_names {LVT SLVT}

proc read_physical {} {
    global platform vt_tags macro_lefs
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach tag $vt_tags {
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach lef $macro_lefs {
        read_lef $lef
    }
}

# Setup at SS with the platform's RC, hold at FF. The fakeram views are typical
# only, so they are read at both corners and derated by 10% after the SDC.
proc read_timing {} {
    global lib_dir vt_names macro_libs platform
    source $platform/liberty_suppressions.tcl
    set used {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set used [[$inst getMaster] getName] 1
        }
    }
    define_corners ss ff
    foreach {corner code} {ss SS ff FF} {
        foreach vt $vt_names {
            foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${code}_nldm_2*.lib*] {
                read_liberty -corner $corner $lib
            }
        }
        foreach lib $macro_libs {
            if {[dict exists $used [file rootname [file tail $lib]]]} {
                read_liberty -corner $corner $lib
            }
        }
    }
}

proc read_constraints {} {
    read_sdc $::env(SDC)
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
}

# M8 and M9 have no resistance in the platform, which stops drop analysis
proc set_parasitics {} {
    global platform
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
}

proc set_dont_use_cells {} {
    foreach pattern $::env(DONT_USE_CELLS) {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells] > 0} {
            set_dont_use $cells
        }
    }
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Used by the floorplan and by CI: every macro is placed, fixed, inside the
# core, on the site grid and clear of every other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set x0 [$core xMin]
    set y0 [$core yMin]
    set errors 0
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            puts "macro $name is not fixed: [$inst getPlacementStatus]"
            incr errors
        }
        if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "macro $name lies outside the core"
            incr errors
        }
        lassign [$inst getLocation] x y
        if {($x - $x0) % $site_width != 0 || ($y - $y0) % $row_height != 0} {
            puts "macro $name is off the site grid at [microns $x] [microns $y]"
            incr errors
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
                && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                puts "macro $name overlaps $other"
                incr errors
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $errors
}

proc count_slvt {} {
    set total 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        incr total
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $slvt $total]
}

# SCAN ORDER
# Used by the stitch after placement and by the reorder after the tree
proc flop_center {flop} {
    set box [$flop getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Items {x y payload} in snake order: bands of ten microns from south to north,
# walked east and west in turn.
proc snake_order {items} {
    set band [dbu 10.0]
    set keyed {}
    foreach item $items {
        lassign $item x y payload
        set row [expr {$y / $band}]
        set along [expr {$row % 2 == 0 ? $x : -$x}]
        lappend keyed [list $row $along $payload]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# A chain must not end on a synchroniser's first stage, so such a flop is
# moved ahead of the last ordinary flop of its chain.
proc end_on_ordinary_flop {chain flops} {
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match *meta_q* [[lindex $flops $index] getName]]} {
            break
        }
    }
    if {$index < 0} {
        error "chain $chain holds only synchroniser flops"
    }
    if {$index != $last} {
        set ordinary [lindex $flops $index]
        set flops [lreplace $flops $index $index]
        lappend flops $ordinary
    }
    return $flops
}

proc chain_length {flops} {
    set link 0
    set from [flop_center [lindex $flops 0]]
    foreach flop [lrange $flops 1 end] {
        set to [flop_center $flop]
        set link [expr {$link + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        set from $to
    }
    return [microns $link]
}
