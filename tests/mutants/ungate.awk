# Clock gates as clock enables
# Each sfb_clock_gate instance is dropped, and every always block on its
# gated clock becomes a block on the gate's clock under its enable.

function flush_gate(    clock, enable, test, gated) {
    clock = gate_text; sub(/.*\.clk *\(/, "", clock); sub(/\),.*/, "", clock)
    enable = gate_text; sub(/.*\.enable *\(/, "", enable); sub(/\), *\.test_enable.*/, "", enable)
    test = gate_text; sub(/.*\.test_enable *\(/, "", test); sub(/\),.*/, "", test)
    gated = gate_text; sub(/.*\.gated_clk *\(/, "", gated); sub(/\).*/, "", gated)
    gate_clock[gated] = clock
    gate_enable[gated] = "(" enable ") | (" test ")"
    gates++
}

/^ *sfb_clock_gate [A-Za-z_0-9]+ *\($/ {
    in_gate = 1
    gate_text = ""
    next
}

in_gate {
    gate_text = gate_text " " $0
    if ($0 ~ /^ *\); *$/) {
        in_gate = 0
        flush_gate()
    }
    next
}

/^ *always @\(posedge [A-Za-z_0-9]+\) begin *$/ {
    name = $0
    sub(/.*posedge /, "", name)
    sub(/\).*/, "", name)
    if (name in gate_enable) {
        indent = $0
        sub(/always.*/, "", indent)
        print indent "always @(posedge " gate_clock[name] ") if (" gate_enable[name] ") begin"
        used[name] = 1
        blocks++
        next
    }
}

{ print }

END {
    if (in_gate) {
        print "ungate: unterminated clock gate in " FILENAME > "/dev/stderr"
        exit 1
    }
    for (name in gate_enable) {
        if (!(name in used)) {
            print "ungate: clock " name " in " FILENAME " drives no always block" > "/dev/stderr"
            exit 1
        }
    }
    printf "ungate: %s, %d clock gates, %d gated blocks\n", FILENAME, gates, blocks > "/dev/stderr"
}
