source $::env(FLOW_DIR)/common.tcl

set database $build/scan_stitch.odb
if {[info exists ::env(CI_DB)]} {
    set database $::env(CI_DB)
}
read_db $database
set block [ord::get_db_block]
read_timing
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# Every STA warning that an object was not found counts as an error.
tee -variable sdc_log {read_constraints}
set missing [regexp -all -inline -line {^.*STA-0\d+.*not found.*$} $sdc_log]
if {[llength $missing] > 0} {
    lappend failures "[llength $missing] constraints match nothing"
}

# UNCONSTRAINED ENDPOINTS
set_parasitics
estimate_parasitics -placement
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
if {[regexp {unconstrained endpoint|no clock|combinational loop|generated clock} $setup_log]} {
    lappend failures "check_setup found unconstrained endpoints, unclocked registers or loops"
}

# MACROS
set macro_errors [check_macros]
if {$macro_errors > 0} {
    lappend failures "$macro_errors macro placement errors"
}

# SUPPLIES
# Every supply pin must sit on a supply net of its own kind, and each supply
# net must pass the grid check. Cells are not legal yet, so the grid check
# judges only the grid, the macros and the taps.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ne "POWER" && $kind ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {$unconnected < 10} {
                puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    lappend failures "$unconnected supply pins unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "power grid check of $net: $message"
    }
}

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "CI FAIL: $failure"
    }
    exit 1
}
puts "CI PASS: constraints, endpoints, macros and supplies"
