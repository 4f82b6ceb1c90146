# DW SLICES
# The line registers of every queue and the rotated segments are kept in
# narrow fences over the column that writes their DW, as the floorplan's north
# band has them. Left free, the placer packs them into one block over the
# middle columns, and the congestion sits there. The database keeps the
# brackets of the names escaped.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [$core xMin]
set core_top [$core yMax]
set macro_top [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
    }
}
set slice_pitch [expr {([$core xMax] - $core_left) / 16}]
set fence_width [expr {int($::env(DW_FENCE_WIDTH) * $dbu)}]
set fence_bottom [expr {$macro_top + int(10 * $dbu)}]
set fence_top [expr {min($core_top - int(10 * $dbu), $fence_bottom + int($::env(DW_FENCE_HEIGHT) * $dbu))}]

for {set dw 0} {$dw < 16} {incr dw} {
    set centre [expr {$core_left + $slice_pitch * $dw + $slice_pitch / 2}]
    set region [odb::dbRegion_create $block dw_slice_$dw]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {$centre - $fence_width / 2}] $fence_bottom \
        [expr {$centre + $fence_width / 2}] $fence_top
    set group($dw) [odb::dbGroup_create $region dw_slice_$dw]
}

set members 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_alloc\.gen_queue_line\\?\[\d+\\?\]\.gen_half\\?\[\d+\\?\]\.gen_dw\\?\[(\d+)\\?\]\.} $name -> dw]} {
        $group($dw) addInst $inst
        incr members
    } elseif {[regexp {^u_alloc\.a1_rotated\\?\[(\d+)\\?\]_reg} $name -> bit]} {
        $group([expr {($bit / 33) % 16}]) addInst $inst
        incr members
    }
}
puts "dw slices: $members registers in 16 fences of [expr {$fence_width / $dbu}] by [expr {($fence_top - $fence_bottom) / $dbu}] um"
