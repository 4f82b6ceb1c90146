source $::env(FLOW_DIR)/common.tcl

read_db $build/global_place.odb
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The root clock of a flop: its clock net traced back through clock gates and
# buffers to a port.
proc clock_root {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set mterm [$iterm getMTerm]
                if {[$mterm getName] eq "CLK" || [$mterm getName] eq "A"} {
                    set input $iterm
                }
            }
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return unknown
}

# FLOPS BY CLOCK
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    switch [clock_root $inst] {
        clk {lappend core_flops $inst}
        pclk {lappend apb_flops $inst}
        default {error "scan flop [$inst getName] has no clock port"}
    }
}
puts "scan_stitch: [llength $core_flops] clk flops, [llength $apb_flops] pclk flops"

# CHAIN MEMBERS
# Chains 0 to 14 take the clk flops in vertical strips from west to east, and
# chain 15 takes every pclk flop.
set core_chains [expr {$chains - 1}]
set by_x {}
foreach flop $core_flops {
    lappend by_x [list [lindex [flop_center $flop] 0] $flop]
}
set by_x [lsort -integer -index 0 $by_x]
set total [llength $by_x]
set members {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    set strip {}
    foreach item [lrange $by_x $first $last] {
        lappend strip [lindex $item 1]
    }
    dict set members $chain [snake_order [lmap flop $strip {concat [flop_center $flop] [list $flop]}]]
}
dict set members [expr {$chains - 1}] [snake_order [lmap flop $apb_flops {concat [flop_center $flop] [list $flop]}]]

dict for {chain flops} $members {
    dict set members $chain [end_on_ordinary_flop $chain $flops]
}

# STITCH
set dead_drivers {}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $build/reports/scan_chains.txt w]
puts $report [format "%-6s %-5s %7s %10s  %-40s %s" chain clock flops "link (um)" first last]
dict for {chain flops} $members {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "no scan ports for chain $chain"
    }

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach flop $flops {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$flop findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_qn"]
            $qn connect $previous
        }
    }

    # The RTL ties scan_out low: the tie's path is cut and a buffer from the
    # last flop drives the port.
    set out_net [$scan_out getNet]
    if {$out_net eq "NULL" || [llength [$out_net getBTerms]] > 1} {
        if {$out_net ne "NULL"} {
            $scan_out disconnect
        }
        set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
        $scan_out connect $out_net
    } else {
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend dead_drivers [$iterm getInst]
            }
            $iterm disconnect
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set last_flop [lindex $flops end]
    set box [$last_flop getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED

    puts $report [format "%-6d %-5s %7d %10.0f  %-40s %s" $chain [clock_root [lindex $flops 0]] \
        [llength $flops] [chain_length $flops] [[lindex $flops 0] getName] [$last_flop getName]]
}
close $report

# CLEAN UP
# Drivers left without loads (the scan input tie, scan_out ties and their
# buffers) are removed with their nets.
lappend dead_drivers [$block findInst scan_si_tie]
while {[llength $dead_drivers] > 0} {
    set inst [lindex $dead_drivers 0]
    set dead_drivers [lrange $dead_drivers 1 end]
    if {$inst eq "NULL"} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"
            && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            set used 1
        }
    }
    if {$used} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        $iterm disconnect
        if {[$iterm isInputSignal]} {
            set driver [driver_of $net]
            if {$driver ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                lappend dead_drivers [$driver getInst]
            }
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    puts "scan_stitch: removed [$inst getName]"
    odb::dbInst_destroy $inst
}

global_connect

write_db $build/scan_stitch.odb
