#!/usr/bin/env bash
# Global routing overflow check
set -u

[ $# -ge 1 ] || { echo "usage: $0 GLOBAL_ROUTE_LOG [CONGESTION_REPORT]..." >&2; exit 2; }
log=$1
shift
[ -f "$log" ] || { echo "overflow: FAIL ($log not found)"; exit 1; }

# Read the Total row of every congestion table in the log
totals=$(awk '
    /Max H \/ Max V \/ Total Overflow/ { table = 1; next }
    table && $1 == "Total" { print $NF; table = 0 }
' "$log")
[ -n "$totals" ] || { echo "overflow: FAIL (no congestion table in $log)"; exit 1; }

# Judge the last table, which follows the last route of the stage
count=$(echo "$totals" | wc -l)
last=$(echo "$totals" | tail -n 1)
[[ "$last" =~ ^[0-9]+$ ]] || { echo "overflow: FAIL (unparsed Total row: $last)"; exit 1; }
echo "overflow: $count congestion tables in $log, last total overflow $last"
if [ "$last" -ne 0 ]; then
    echo "overflow: FAIL (global routing left $last overflow, so detailed routing is not started)"
    exit 1
fi
# Read the congestion reports of incremental routes, which print no table
# The router writes such a report only when it leaves overflow.
for report in "$@"; do
    if [ -s "$report" ]; then
        echo "overflow: FAIL ($report lists $(grep -c . "$report") lines of congestion)"
        exit 1
    fi
    echo "overflow: no congestion report at $report"
done
echo "overflow: PASS"
