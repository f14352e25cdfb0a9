# Hand-off views

# Load the corner's libraries and the database
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)

if {$::env(VIEWS_STEP) eq "physical"} {
    # Write the netlist without fill, taps and decaps
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set type [$master getType]
            if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
                lappend physical_only [$master getName]
            }
        }
    }
    puts "Leaving out [llength $physical_only] physical-only masters"
    write_verilog -remove_cells $physical_only $::env(VIEWS_NETLIST)

    # Write the abstract with the signal pins and the M9 supply pins
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

    # Extract the routed design where the flow left no SPEF
    if {[info exists ::env(VIEWS_SPEF_OUT)]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $::env(VIEWS_SPEF_OUT)
    }
}

if {$::env(VIEWS_STEP) eq "timing"} {
    # Load the parasitics before the constraints pick their reference pins
    # A global-route estimate stands in for the SPEF only in the test on a
    # database that has no detailed routes.
    if {$::env(VIEWS_PARASITICS) eq "global_routing"} {
        source $::env(SET_RC_TCL)
        estimate_parasitics -global_routing
    } else {
        read_spef $::env(VIEWS_PARASITICS)
    }

    # Read the functional constraints on the built tree
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]

    # Write the corner's timing model
    write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $::env(DESIGN_NAME) $::env(VIEWS_LIBERTY)
}
