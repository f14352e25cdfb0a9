# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Snap x up to the site and M5 grids, y to the M4 pin grid
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Find a master's instances, ordered by the index in their names
proc find_rams {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
            error "[$inst getName] has no index in its name."
        }
        if {[dict exists $found $index]} {
            error "Two $master_name instances have index $index."
        }
        dict set found $index $inst
    }
    return $found
}

proc place_ram {inst x y orient} {
    set y [snap $y 0.048]
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "Placed %-40s %-8s at %8.3f %8.3f (%s)" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# Place the tag RAMs in the west, pins facing the fabric pins
set setback 20.0
set tag_rams [find_rams $block fakeram7_64x256]
if {[lsort -integer [dict keys $tag_rams]] ne {0 1}} {
    error "Expected tag RAMs 0 and 1, found [dict keys $tag_rams]."
}
set tag_master [[dict get $tag_rams 0] getMaster]
set tag_width [ord::dbu_to_microns [$tag_master getWidth]]
set tag_height [ord::dbu_to_microns [$tag_master getHeight]]
set tag_x [snap_up [expr {$core_left + $setback}] 0.432]
place_ram [dict get $tag_rams 0] $tag_x [expr {$core_top - $tag_height}] R0
place_ram [dict get $tag_rams 1] $tag_x $core_bottom R0

# Place the line RAMs in two rows of two facing pairs, centred between the
# tag RAMs and the east core edge
# MY turns a RAM's pins east. Within a pair the pins face a shared channel,
# and neighbouring pairs stand back to back.
set channel 10.0
set line_rams [find_rams $block fakeram_256x64]
if {[lsort -integer [dict keys $line_rams]] ne {0 1 2 3 4 5 6 7}} {
    error "Expected line RAMs 0 to 7, found [dict keys $line_rams]."
}
set line_master [[dict get $line_rams 0] getMaster]
set line_width [ord::dbu_to_microns [$line_master getWidth]]
set line_height [ord::dbu_to_microns [$line_master getHeight]]
set core_right [ord::dbu_to_microns [$core xMax]]
set row_width [expr {4 * $line_width + 2 * $channel}]
set gap [expr {($core_right - $tag_x - $tag_width - $row_width) / 2}]
set column_x [snap_up [expr {$tag_x + $tag_width + $gap}] 0.432]
lappend column_x [snap_up [expr {[lindex $column_x end] + $line_width + $channel}] 0.432]
lappend column_x [snap_up [expr {[lindex $column_x end] + $line_width}] 0.432]
lappend column_x [snap_up [expr {[lindex $column_x end] + $line_width + $channel}] 0.432]
set column_orient {MY R0 MY R0}
dict for {index inst} $line_rams {
    set column [expr {$index % 4}]
    if {$index < 4} {
        set y [expr {$core_top - $line_height}]
    } else {
        set y $core_bottom
    }
    place_ram $inst [lindex $column_x $column] $y [lindex $column_orient $column]
}

# Keep logic out of the pin channels
# Soft blockages let repair buffers in but keep the placer from filling the
# channel mouths, which global routing needs for the RAM pins.
foreach pair {0 2} {
    set left [expr {[lindex $column_x $pair] + $line_width}]
    set right [lindex $column_x [expr {$pair + 1}]]
    foreach y [list [expr {$core_top - $line_height}] $core_bottom] {
        set blockage [odb::dbBlockage_create $block \
            [ord::microns_to_dbu $left] [ord::microns_to_dbu $y] \
            [ord::microns_to_dbu $right] [ord::microns_to_dbu [expr {$y + $line_height}]]]
        $blockage setSoft
    }
}
