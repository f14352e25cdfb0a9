# Threshold-voltage mix check

# Load the database, and apply a test edit if one is given
puts "Checking [file tail $::env(CHECK_VT_ODB)]"
read_db $::env(CHECK_VT_ODB)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_VT_EDIT)] && $::env(CHECK_VT_EDIT) ne ""} {
    puts "Applying [file tail $::env(CHECK_VT_EDIT)]"
    source $::env(CHECK_VT_EDIT)
}

# Count standard cells by threshold voltage
# Taps, fillers and decaps carry no logic and are left out. Tie cells stay in.
puts "Counting standard cells by threshold voltage"
set counts [dict create L 0 R 0 SL 0]
set skipped {}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        dict incr skipped $name
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        dict incr counts $vt
    } else {
        lappend unknown "[$inst getName] ($name)"
    }
}

# Report the mix
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
dict for {name count} $skipped {
    puts "  left out: $count $name"
}
puts [format "  %-6s %8s %8s" Vt cells share]
foreach vt {L R SL} {
    set count [dict get $counts $vt]
    puts [format "  %-6s %8d %7.2f%%" $vt $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
puts [format "  %-6s %8d" total $total]

# Judge the SLVT share
set limit $::env(CHECK_VT_MAX_SLVT)
set problems {}
foreach item [lrange $unknown 0 9] {
    lappend problems "no threshold voltage in the master name of $item"
}
if {$total == 0} {
    lappend problems "no standard cells found"
    set share 0.0
} else {
    set share [expr {double([dict get $counts SL]) / $total}]
}
if {$share > $limit} {
    lappend problems [format "SLVT share is %.2f%%, above %.2f%%" [expr {100 * $share}] [expr {100 * $limit}]]
}
foreach problem $problems {
    puts "  slvt_share: $problem"
}
puts [format "%s slvt_share: %d of %d cells are SLVT (%.2f%%, at most %.2f%%)" \
    [expr {[llength $problems] == 0 ? "PASS" : "FAIL"}] [dict get $counts SL] $total \
    [expr {100 * $share}] [expr {100 * $limit}]]

# Summarize
puts "Vt check: [expr {[llength $problems] == 0 ? 1 : 0}] of 1 checks passed"
if {[llength $problems] > 0} {
    exit 1
}
