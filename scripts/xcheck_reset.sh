#!/usr/bin/env bash
# Four-state reset check
set -u

usage() {
    echo "usage: $0 --id HEX [--out DIR] [--design FILE] [--define NAME]..." >&2
    exit 2
}

fail() {
    echo "xcheck: FAIL ($*)"
    exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/xcheck"
design="$root/design.json"
defines=()
expected_id=""

while [ $# -gt 0 ]; do
    case "$1" in
        --out) [ $# -ge 2 ] || usage; out=$(realpath -m "$2"); shift 2 ;;
        --design) [ $# -ge 2 ] || usage; design=$(realpath -m "$2"); shift 2 ;;
        --define) [ $# -ge 2 ] || usage; defines+=("-D$2"); shift 2 ;;
        --id) [ $# -ge 2 ] || usage; expected_id=$2; shift 2 ;;
        *) usage ;;
    esac
done

[[ "$expected_id" =~ ^[0-9A-Fa-f]{8}$ ]] || usage

# Check the tools
for tool in iverilog vvp jq timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done

# Collect sources from the design description
cd "$root" || fail "no repository root"
[ -f "$design" ] || fail "$design not found"
jq -e '.files and .macros' "$design" >/dev/null || fail "$design has no files or macros"
mapfile -t rtl < <(jq -r '.files[]' "$design")
mapfile -t macros < <(jq -r '.macros[]' "$design")
[ ${#rtl[@]} -gt 0 ] || fail "$design lists no files"
sources=()
for file in "${rtl[@]}"; do
    [ -f "$file" ] || fail "missing $file"
    sources+=("$file")
done
for macro in "${macros[@]}"; do
    [ -f "tb/models/$macro.v" ] || fail "missing tb/models/$macro.v"
    sources+=("tb/models/$macro.v")
done
bench=tests/xcheck/sfb_xcheck_tb.v
[ -f "$bench" ] || fail "missing $bench"

# Compile
mkdir -p "$out" || fail "cannot create $out"
echo "xcheck: compiling ${#sources[@]} design files into $out"
if ! iverilog -g2012 -o "$out/xcheck.vvp" -s sfb_xcheck_tb "${defines[@]}" \
        "${sources[@]}" "$bench" >"$out/compile.log" 2>&1; then
    tail -n 20 "$out/compile.log"
    fail "compile error"
fi

# Simulate
echo "xcheck: simulating $design, expecting ID $expected_id"
timeout 600 vvp -n "$out/xcheck.vvp" "+expected_id=$expected_id" 2>&1 | tee "$out/sim.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "simulator exited with $status"

# Judge by the bench verdict, listing design assertions apart
asserts=$(grep -c '^ERROR: ' "$out/sim.log")
[ "$asserts" -eq 0 ] || echo "xcheck: note: $asserts assertion messages from the design in $out/sim.log"
grep -q '^XCHECK FAIL' "$out/sim.log" && fail "bench reported failures"
grep -q '^XCHECK PASS' "$out/sim.log" || fail "no verdict in sim.log"
echo "xcheck: PASS"
