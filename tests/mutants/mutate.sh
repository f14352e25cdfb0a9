#!/bin/sh
# Mutated RTL for the equivalence proofs
# Usage: mutate.sh MUTANT OUTDIR [SOURCES]

set -e
mutant=$1
out=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
sources=$(cd "${3:-$root}" && pwd)
mkdir -p "$out"

# Apply one edit to a copy, where the line to change occurs exactly once
edit() {
    file=$1
    line=$2
    script=$3
    count=$(grep -c -x -F "$line" "$sources/rtl/$file" || true)
    if [ "$count" -ne 1 ]; then
        echo "mutate: mutant $mutant found $count copies of its line in $sources/rtl/$file, expected 1" >&2
        exit 1
    fi
    sed "$script" "$sources/rtl/$file" > "$out/$file"
    if cmp -s "$sources/rtl/$file" "$out/$file"; then
        echo "mutate: mutant $mutant left $sources/rtl/$file unchanged" >&2
        exit 1
    fi
    echo "mutate: mutant $mutant written to $out/$file"
}

enable_line='                .enable     (read_p[group] | read_d[group]),'
ce_line='                .ce   (group_write[ram_index / 4] | group_read[ram_index / 4]),'
target_line='            alloc_target <= rec_target;'

# Final revision mutants carry the numbers of that revision's draw
case $mutant in
    # read_d[0] stuck at 1 in the group 0 data register enable
    6|final6)
        edit sfb_line_buffer.v "$enable_line" \
            's/(read_p\[group\] | read_d\[group\])/(read_p[group] | ((group == 0) ? 1'"'"'b1 : read_d[group]))/'
        ;;
    # alloc_target loads when alloc_load is low
    18|final16)
        edit sfb_ingress.v "$target_line" '/^ *alloc_target <= rec_target;$/{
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
    fault18|finalfault16)
        edit sfb_ingress.v "$target_line" 's/alloc_target <= rec_target;/alloc_target <= fab_req_target;/'
        ;;
    *)
        echo "mutate: unknown mutant $mutant" >&2
        exit 1
        ;;
esac
