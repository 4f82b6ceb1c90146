set site_width 0.054
set row_height 0.270

proc snap_up {value step} {
    return [expr {$step * ceil($value / $step - 1e-9)}]
}

proc snap_down {value step} {
    return [expr {$step * floor($value / $step + 1e-9)}]
}

# PIN TRACKS
# The macros' pins are small squares on the west edge in M4, which routes
# horizontally, and the router reaches them only along an M4 track. A macro
# whose pins fall between tracks is flipped about its horizontal axis, which
# moves them onto the track grid. Bank 0 at the core's bottom edge needs this.
set m4_grid [$block findTrackGrid [[$db getTech] findLayer M4]]
set m4_origin [lindex [$m4_grid getGridPatternY 0] 0]
set m4_pitch [lindex [$m4_grid getGridPatternY 0] 2]

proc pin_on_track {master y flipped} {
    global m4_origin m4_pitch
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set center [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$flipped} {
            set center [expr {[$master getHeight] - $center}]
        }
        return [expr {([dbu $y] + $center - $m4_origin) % $m4_pitch == 0}]
    }
    error "[$master getName] has no signal pin"
}

proc orientation_for {master y west_pins} {
    foreach flipped {0 1} {
        if {[pin_on_track $master $y $flipped]} {
            if {$west_pins} {
                return [expr {$flipped ? "MX" : "R0"}]
            }
            return [expr {$flipped ? "R180" : "MY"}]
        }
    }
    error "no orientation of [$master getName] at y $y puts its pins on M4 tracks"
}

# DATA MACROS
# Column J of both banks stands under the north pins of bytes 8J to 8J+7, 128
# pins. Even columns are mirrored and stand at the west end of their pair's
# span, odd columns at the east end, so that the pin edges of J and J+1 face
# each other across a channel that holds their bank mux and the buffers of
# their inputs.
set data_master [$db findMaster fakeram_256x64]
set data_width [microns [$data_master getWidth]]
set data_height [microns [$data_master getHeight]]
set bank_pitch [snap_up $data_height $row_height]
set pair_span [expr {256 * $north_pitch}]

set data_macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    set name [$inst getName]
    if {![regexp {gen_bank\\?\[(\d+)\\?\]\.gen_column\\?\[(\d+)\\?\]} $name -> bank column]} {
        error "data macro $name has no bank and column in its name"
    }
    set pair_west [expr {($column / 2) * $pair_span}]
    set y [expr {$y0 + $bank * $bank_pitch}]
    if {$column % 2 == 0} {
        set x [expr {$x0 + [snap_up $pair_west $site_width]}]
        set orientation [orientation_for $data_master $y 0]
    } else {
        set x [expr {$x0 + [snap_down [expr {$pair_west + $pair_span - $data_width}] $site_width]}]
        set orientation [orientation_for $data_master $y 1]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    incr data_macros
}
if {$data_macros != 16} {
    error "expected 16 data macros, found $data_macros"
}

set channel [expr {[snap_down [expr {$pair_span - $data_width}] $site_width] - [snap_up $data_width $site_width]}]
puts [format "floorplan: column pairs every %.3f um, channel %.3f um" $pair_span $channel]
if {$channel < $::env(MIN_CHANNEL_WIDTH)} {
    error "the channel between paired columns is under $::env(MIN_CHANNEL_WIDTH) um"
}
set data_east [expr {$x0 + 4 * $pair_span}]

# LINK AND DESCRIPTOR MACROS
# Both stand at the south-east corner, pins to the west and the control logic.
set side_master [$db findMaster fakeram7_256x34]
set side_width [microns [$side_master getWidth]]
set side_x [expr {$x0 + [snap_down [expr {$x1 - $x0 - $side_width}] $site_width]}]
set side_macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x34"} {
        continue
    }
    set name [$inst getName]
    switch -glob $name {
        u_link_ram.* {set y $y0}
        u_desc_ram.* {set y [expr {$y0 + $bank_pitch}]}
        default {error "unexpected 256x34 macro $name"}
    }
    place_macro -macro_name $name -location [list $side_x $y] \
        -orientation [orientation_for $side_master $y 1] -exact
    incr side_macros
}
if {$side_macros != 2} {
    error "expected 2 link and descriptor macros, found $side_macros"
}

set east_strip [expr {$side_x - $data_east - 2 * $::env(MACRO_HALO)}]
puts [format "floorplan: data macros end at %.3f um, logic strip to the east %.3f um" $data_east $east_strip]
if {$east_strip < 14} {
    error "the rows between the data macros and the link macros are under 14 um"
}
