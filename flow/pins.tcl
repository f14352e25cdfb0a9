# Pin placement

# Set edge layers and track grids (offset and pitch in um)
set edge_layers {
    west  {M4 0.012 0.048}
    east  {M4 0.012 0.048}
    south {M5 0.012 0.048}
    north {M5 0.012 0.048}
}

# Expand name[high:low] into single bits, low first
proc expand_pins {words} {
    set names {}
    foreach word $words {
        if {[regexp {^(.+)\[(\d+):(\d+)\]$} $word -> base high low]} {
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend names "$base\[$bit\]"
            }
        } else {
            lappend names $word
        }
    }
    return $names
}

# Read the pin order
set order_file [open $::env(SFB_PIN_ORDER)]
set spans {}
while {[gets $order_file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lappend spans [list [lindex $line 0] [lindex $line 1] [lindex $line 2] [expand_pins [lrange $line 3 end]]]
}
close $order_file

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Place each span's pins evenly, on tracks
set placed {}
foreach span $spans {
    lassign $span edge start end names
    lassign [dict get $edge_layers $edge] layer offset pitch
    set length [expr {$edge in {west east} ? $die_height : $die_width}]
    set count [llength $names]
    set index 0
    foreach name $names {
        if {[$block findBTerm $name] eq "NULL"} {
            error "Pin order names $name, which the netlist does not have."
        }
        if {[dict exists $placed $name]} {
            error "Pin order names $name twice."
        }
        set fraction [expr {$start + ($end - $start) * ($index + 0.5) / $count}]
        set along [expr {$offset + round(($fraction * $length - $offset) / $pitch) * $pitch}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $die_width $along] }
            south { set location [list $along 0] }
            north { set location [list $along $die_height] }
        }
        if {$edge in {west east}} {
            set size {0.240 0.024}
        } else {
            set size {0.024 0.240}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        dict set placed $name $edge
        incr index
    }
}

# Check that every port is placed
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $placed $name]} {
        error "Port $name is missing from the pin order."
    }
}
puts "Placed [dict size $placed] pins from [file tail $::env(SFB_PIN_ORDER)]"
