source $::env(FLOW_DIR)/common.tcl

read_db $build/place.odb
read_timing
read_constraints
set_parasitics
set_dont_use_cells
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set reports $build/reports

# MACRO CLOCK PINS
# The tree builder gives the macros a tree of their own that arrives well before
# the registers' tree. Their clock pins are taken off here and put on a leaf net
# of the register tree after it is built, so that they are clocked with it.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    dict set macro_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}

# Registers that share each macro's clock net. Their leaf nets after the tree are
# the only ones that no clock gate stops.
set ungated_flops {}
foreach net_name [lsort -unique [dict values $macro_clocks]] {
    set flops {}
    foreach iterm [[$block findNet $net_name] getITerms] {
        set inst [$iterm getInst]
        if {[string match *DF* [[$inst getMaster] getName]]} {
            lappend flops [$inst getName]
        }
    }
    dict set ungated_flops $net_name $flops
}

# CLOCK TREE
# M5 and M6 carry the tree. The platform's default clock wire is far more resistive.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load

# Each macro goes on the ungated leaf net whose buffer is nearest to its clock pin,
# through a buffer of its own beside the pin. Without it the far data macros
# took the leaf's whole wire, up to 120 um, at the end of the net and were
# clocked about 110 ps later.
proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return {}
}

set macro_buffer_master [$db findMaster $::env(CTS_BUFFERS)]
set count 0
foreach {macro net_name} $macro_clocks {
    set leaves {}
    foreach flop [dict get $ungated_flops $net_name] {
        dict set leaves [[[$block findInst $flop] findITerm CLK] getNet] 1
    }
    set pin [[$block findInst $macro] findITerm clk]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf [dict keys $leaves] {
        set location [driver_location $leaf]
        if {$location eq ""} {
            continue
        }
        lassign $location x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_buffer_$count]
    set buffered [odb::dbNet_create $block macro_clock_$count]
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $buffered
    $pin connect $buffered
    incr count

    # Beside the pin, on the side of the macro edge that carries it
    set outline [[$block findInst $macro] getBBox]
    if {$pin_x > ([$outline xMin] + [$outline xMax]) / 2} {
        set x [expr {[$outline xMax] + [dbu 1.0]}]
    } else {
        set x [expr {[$outline xMin] - [dbu 1.0] - [$macro_buffer_master getWidth]}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "macro %s clocked from %s, leaf buffer %.1f um away" $macro [$best getName] [microns $best_distance]]
}

detailed_placement
global_connect

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew.txt

write_db $build/cts_tree.odb
