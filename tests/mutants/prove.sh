#!/bin/sh
# Mutant equivalence proof
# Usage: prove.sh MUTANT WORKDIR [SOURCES]

set -e
mutant=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mkdir -p "$2" && cd "$2" && pwd)
sources=$(cd "${3:-$root}" && pwd)
here=$root/tests/mutants
seconds=${PROOF_SECONDS:-600}

# Pick the unit, its RAM model and the miter setting of each mutant
# The final revision's ingress has one more output, which its miter compares too.
defines=
case $mutant in
    6|fault6|final6)
        unit=line_buffer
        file=sfb_line_buffer.v
        models="$sources/tb/models/fakeram_256x64.v $sources/rtl/sfb_line_ram.v"
        setting="-chparam DATA_WHEN_VALID 1"
        ;;
    104|final105)
        unit=line_buffer
        file=sfb_line_buffer.v
        models="$sources/tb/models/fakeram_256x64.v $sources/rtl/sfb_line_ram.v"
        setting="-chparam DATA_WHEN_VALID 0"
        ;;
    19|fault19)
        unit=ingress
        file=sfb_ingress.v
        models="$sources/tb/models/fakeram7_64x256.v $sources/rtl/sfb_tag_ram.v"
        setting="-chparam TARGET_WHEN_VALID 1"
        ;;
    final17|finalfault17)
        unit=ingress
        file=sfb_ingress.v
        models="$sources/tb/models/fakeram7_64x256.v $sources/rtl/sfb_tag_ram.v"
        setting="-chparam TARGET_WHEN_VALID 1"
        defines="-DFINAL_REVISION"
        ;;
    *)
        echo "mutant $mutant: UNDECIDED, no proof set up for it"
        exit 1
        ;;
esac
module=sfb_$unit

# Write the mutated unit and ungate both copies
echo "prove: mutant $mutant, $module of $sources against its mutant, in $work"
"$here/mutate.sh" "$mutant" "$work/mutated" "$sources"
awk -f "$here/ungate.awk" "$sources/rtl/$file" > "$work/gold_$file"
awk -f "$here/ungate.awk" "$work/mutated/$file" > "$work/gate_$file"

# Build the miter with every flop and RAM bit at 0 to start
cat > "$work/miter.ys" <<SCRIPT
read_verilog -sv $models $work/gold_$file
rename $module gold_$unit
read_verilog -sv $work/gate_$file
rename $module gate_$unit
read_verilog -sv $defines $here/${unit}_miter.v
hierarchy -check -top ${unit}_miter $setting
proc
flatten
chformal -remove
memory_map
opt_clean
setundef -zero -init
opt -fast
techmap
dffunmap
aigmap
setundef -zero
opt_clean
stat
write_aiger -zinit $work/miter.aig
SCRIPT
echo "prove: building the miter with yosys"
start=$(date +%s)
yosys -q -l "$work/miter.log" "$work/miter.ys" > /dev/null

# Merge equivalent flops, then prove that differ never rises
echo "prove: running latch correspondence and PDR with yosys-abc, $seconds s limit"
status=0
timeout $((seconds + 60)) yosys-abc -c "read_aiger $work/miter.aig; strash; print_stats; fraig; scleanup; lcorr; scleanup; print_stats; pdr -T $seconds" \
    > "$work/abc.log" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
grep -E "i/o =|Invariant|Property proved|was asserted|Reached|timeout" "$work/abc.log" | sed 's/\x1b\[[0-9;]*m//g; s/^/prove:   /'

if [ $status -eq 0 ] && grep -q "^Property proved" "$work/abc.log"; then
    echo "mutant $mutant: PROVED, no compared output of $module differs from its mutant, from an all-zero start ($elapsed s)"
elif grep -q "was asserted in frame" "$work/abc.log"; then
    frame=$(sed -n 's/.*was asserted in frame \([0-9]*\).*/\1/p' "$work/abc.log" | head -1)
    echo "mutant $mutant: FAILED, $module differs from its mutant in cycle $frame ($elapsed s)"
else
    echo "mutant $mutant: UNDECIDED, no proof within $seconds s, see $work/abc.log ($elapsed s)"
fi
