#!/bin/sh
# Mutated RTL for the equivalence proofs
# Usage: mutate.sh MUTANT OUTDIR [SOURCES]

set -e
mutant=$1
out=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
sources=$(cd "${3:-$root}" && pwd)
mkdir -p "$out"

# Find the one line of a file that reads exactly as given
locate() {
    count=$(grep -c -x -F "$2" "$sources/rtl/$1" || true)
    if [ "$count" -ne 1 ]; then
        echo "mutate: mutant $mutant found $count copies of its line in $sources/rtl/$1, expected 1" >&2
        exit 1
    fi
    grep -n -x -F "$2" "$sources/rtl/$1" | cut -d: -f1
}

# Apply a sed script to that line alone in a copy of the file
edit() {
    file=$1
    number=$(locate "$file" "$2")
    sed "${number}$3" "$sources/rtl/$file" > "$out/$file"
    if cmp -s "$sources/rtl/$file" "$out/$file"; then
        echo "mutate: mutant $mutant left line $number of $sources/rtl/$file unchanged" >&2
        exit 1
    fi
    echo "mutate: mutant $mutant changes $file line $number, written to $out/$file"
}

# Find the innermost open block of a line and check its first line
# The alloc_target edit closes that block and reopens it, so the block must
# be the condition that the mutant inverts and nothing nested in it.
opener() {
    file=$1
    number=$(locate "$file" "$2")
    found=$(awk -v target="$number" '
        /^ *end( |$)/ && depth > 0 { depth-- }
        /(^|[^A-Za-z_0-9])begin( *: *[A-Za-z_0-9]+)? *$/ { depth++; text[depth] = $0; line[depth] = NR }
        NR == target && depth > 0 { print line[depth] ":" text[depth] }
    ' "$sources/rtl/$file")
    if [ "${found#*:}" != "$3" ]; then
        echo "mutate: mutant $mutant found line $number of $sources/rtl/$file in '${found#*:}', expected '$3'" >&2
        exit 1
    fi
    echo "mutate: mutant $mutant inverts the condition on $file line ${found%%:*}"
}

enable_line='                .enable     (read_p[group] | read_d[group]),'
ce_line='                .ce   (group_write[ram_index / 4] | group_read[ram_index / 4]),'
target_line='            alloc_target <= rec_target;'
load_line='        if (alloc_load) begin'

# Final revision mutants carry the numbers of that revision's draw
case $mutant in
    # read_d[0] stuck at 1 in the group 0 data register enable
    6|final6)
        edit sfb_line_buffer.v "$enable_line" \
            's/(read_p\[group\] | read_d\[group\])/(read_p[group] | ((group == 0) ? 1'"'"'b1 : read_d[group]))/'
        ;;
    # alloc_target loads when alloc_load is low
    19|final17)
        opener sfb_ingress.v "$target_line" "$load_line"
        edit sfb_ingress.v "$target_line" '{
s/.*/        end/
a\
        if (!alloc_load) begin\
            alloc_target <= rec_target;\
        end\
        if (alloc_load) begin
}'
        ;;
    # group_read[0] stuck at 1 in the chip enable of line RAM 3
    104|final105)
        edit sfb_line_buffer.v "$ce_line" \
            's/(group_write\[ram_index \/ 4\] | group_read\[ram_index \/ 4\])/(group_write[ram_index \/ 4] | ((ram_index == 3) ? 1'"'"'b1 : group_read[ram_index \/ 4]))/'
        ;;
    # read_d[0] stuck at 0, which leaves decline reads of group 0 stale
    fault6)
        edit sfb_line_buffer.v "$enable_line" \
            's/(read_p\[group\] | read_d\[group\])/(read_p[group] | ((group == 0) ? 1'"'"'b0 : read_d[group]))/'
        ;;
    # alloc_target loads the port's target instead of the line's
    fault19|finalfault17)
        edit sfb_ingress.v "$target_line" 's/alloc_target <= rec_target;/alloc_target <= fab_req_target;/'
        ;;
    *)
        echo "mutate: unknown mutant $mutant" >&2
        exit 1
        ;;
esac
