# Detailed routing of one window

# Keep the cells of the window alone
# Cells are kept when their centre lies in the window. Ports and cells outside
# it are dropped, so that the nets that cross its edge end at its cells and the
# router's time and violations belong to the window.
read_db $::env(WINDOW_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(WINDOW_BOX) x0 y0 x1 y1
foreach value {x0 y0 x1 y1} {
    set $value [expr {round([set $value] * $dbu)}]
}

set dropped 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        odb::dbInst_destroy $inst
        incr dropped
    }
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        odb::dbBTerm_destroy $bterm
    }
}

# Drop the scan or clock nets when asked
# A scan flop's scan input is disconnected, and a clock net is any net that
# reaches a clock pin.
set window_drop [expr {[info exists ::env(WINDOW_DROP)] ? $::env(WINDOW_DROP) : ""}]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {"scan" in $window_drop && $pin eq "SI" && [string match "SDF*" [[$inst getMaster] getName]]} {
            $iterm disconnect
        }
        if {"clock" in $window_drop && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            odb::dbNet_destroy $net
        }
    }
}

# Drop nets left with fewer than two pins
set nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        odb::dbNet_destroy $net
    } else {
        incr nets
    }
}
puts "Window $::env(WINDOW_BOX): [llength [$block getInsts]] cells kept, $dropped dropped, $nets nets to route"

# Route the window globally, then in detail
# No timing is loaded, so clock nets are routed on the signal layers.
set_routing_layers -signal M2-M7
foreach {layers derate} $::env(WINDOW_ADJUST) {
    set_global_routing_layer_adjustment $layers $derate
}
set_thread_count $::env(WINDOW_THREADS)
global_route -congestion_iterations 10 -allow_congestion -verbose
detailed_route -output_drc $::env(WINDOW_OUT)/drc.rpt -verbose 1 -droute_end_iter $::env(WINDOW_ITERS)
