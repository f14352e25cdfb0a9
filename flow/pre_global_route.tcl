# Global route setup

# Keep a share of each layer for pin access and vias
# The first routed run left M2 at 53% and M3 at 48% of their tracks with no
# derate, yet its first detailed routing round ended with 423,187 violations,
# most of them on M2 to M4 near cell pins. A derate steers the global routes
# away from the tiles that the detailed router cannot finish.
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4-M7 0.10
set_routing_layers -signal M2-M7

source $::env(SFB_FLOW_DIR)/clock_rules.tcl

# Scale the signal layers' capacitance per um by SFB_GRT_CAP_SCALE
# The figures read back from the estimator are in farads and ohms per metre;
# set_layer_rc takes the Liberty units (fF and kohm per um), so each layer's
# figures are checked after they are set.
set cap_scale [expr {[env_var_exists_and_non_empty SFB_GRT_CAP_SCALE] ? $::env(SFB_GRT_CAP_SCALE) : 1.0}]
set tech [[ord::get_db] getTech]
set scene [sta::cmd_scene]
foreach layer_name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    set res [est::layer_resistance $layer $scene]
    set cap [est::layer_capacitance $layer $scene]
    set_layer_rc -layer $layer_name -resistance [expr {$res * 1e-9}] -capacitance [expr {$cap * 1e9 * $cap_scale}]
    set res_now [est::layer_resistance $layer $scene]
    set cap_now [est::layer_capacitance $layer $scene]
    if {abs($res_now - $res) > 1e-6 * $res || abs($cap_now - $cap * $cap_scale) > 1e-6 * $cap} {
        error "Layer $layer_name: set to $res_now ohm/m and $cap_now F/m, expected $res and [expr {$cap * $cap_scale}]"
    }
}
puts "Global-route wire capacitance on M2 to M7: the platform's figures times $cap_scale"
