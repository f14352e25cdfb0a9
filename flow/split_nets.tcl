# Split a net's loads into groups, each under a buffer at its centre
# The loads are sorted along the longer side of their spread and cut into
# groups of at most group_size; each group gets a buffer_cell at the mean
# place of its cells, named prefix_N and driving prefix_N_net. Used by the
# clock stage for the scan enable nets and by the routed repair for nets still
# over the slew limit. Returns the number of buffers added.
proc sfb_split_net {name group_size buffer_cell prefix first} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        lassign [$inst getLocation] x y
        lappend loads [list $x $y $pin]
    }
    set groups [expr {int(ceil([llength $loads] / double($group_size)))}]
    if {$groups < 2} {
        return 0
    }
    set xs [lmap l $loads {lindex $l 0}]
    set ys [lmap l $loads {lindex $l 1}]
    set wide [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set loads [lsort -integer -index [expr {$wide ? 0 : 1}] $loads]
    set per [expr {int(ceil([llength $loads] / double($groups)))}]
    set added 0
    for {set i 0} {$i < [llength $loads]} {incr i $per} {
        set part [lrange $loads $i [expr {$i + $per - 1}]]
        set cx [expr {[tcl::mathop::+ {*}[lmap l $part {lindex $l 0}]] / double([llength $part]) / $dbu}]
        set cy [expr {[tcl::mathop::+ {*}[lmap l $part {lindex $l 1}]] / double([llength $part]) / $dbu}]
        set buffer_name ${prefix}_[expr {$first + $added}]
        insert_buffer -buffer_cell $buffer_cell -net $name -load_pins [lmap l $part {lindex $l 2}] \
            -location [list $cx $cy] -buffer_name $buffer_name -net_name ${buffer_name}_net
        incr added
    }
    return $added
}
