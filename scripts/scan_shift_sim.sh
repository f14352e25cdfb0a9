#!/usr/bin/env bash
# Scan shift simulation

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/scan_shift
netlist=
broken=0

fail() {
  echo "FAIL scan: $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --break) broken=1 ;;
    --out) out=$2; shift ;;
    -*) fail "unknown option $1" ;;
    *) netlist=$1 ;;
  esac
  shift
done

# Check tools and inputs
[ -n "$netlist" ] || fail "usage: scan_shift_sim.sh [--break] [--out DIR] NETLIST.v|DATABASE.odb"
[ -f "$netlist" ] || fail "$netlist not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in yosys verilator python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
bench=$root/tests/scan
for file in scan_shift_tb.sv icg_cell.v break_chain.py; do
  [ -f $bench/$file ] || fail "$bench/$file not found"
done
mkdir -p $out
out=$(cd $out && pwd)
echo "scan: working in $out"

# Write the netlist of a database
if [[ $netlist == *.odb ]]; then
  command -v openroad > /dev/null || fail "openroad not found"
  echo "scan: writing the netlist of $netlist"
  printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$out/netlist.v" > $out/write_netlist.tcl
  openroad -no_init -exit $out/write_netlist.tcl > $out/write_netlist.log 2>&1 \
    || fail "openroad could not write the netlist, see $out/write_netlist.log"
  netlist=$out/netlist.v
fi

# Break one chain link on request
if [ $broken = 1 ]; then
  python3 $bench/break_chain.py $netlist $out/netlist_broken.v || fail "could not break a chain"
  netlist=$out/netlist_broken.v
fi

# Read the top, the chain count and the flop count
top=$(sed -n 's/^module \([A-Za-z_][A-Za-z0-9_$]*\).*/\1/p' $netlist | tail -1)
[ -n "$top" ] || fail "no module in $netlist"
width=$(sed -n 's/^ *input *\[\([0-9]*\):0\] *scan_in *;.*/\1/p' $netlist | head -1)
[ -n "$width" ] || fail "$top has no scan_in bus"
chains=$((width + 1))
flops=$(grep -cE '^ *SDF[HL]x[0-9]+_ASAP7' $netlist || true)
plain=$(grep -cE '^ *DFF[A-Z]*x[0-9]+_ASAP7' $netlist || true)
[ "$flops" -gt 0 ] || fail "$top has no scan flops"
[ "$plain" = 0 ] || fail "$top still has $plain flops without scan"
max_length=$((2 * ((flops + chains - 1) / chains) + 16))
echo "scan: $top has $chains chains and $flops scan flops"

# Build cell models from the kit's Liberty
# read_liberty drops the clock gates, whose function is a state table, so
# their model comes from the bench.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
if [ ! -s $out/cells.v ]; then
  echo "scan: building cell models from $lib_dir"
  mkdir -p $out/lib
  reads=
  for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
      source_lib=$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* 2> /dev/null | head -1)
      [ -n "$source_lib" ] || fail "no $group $vt Liberty in $lib_dir"
      copy=$out/lib/${group}_${vt}.lib
      case $source_lib in
        *.gz) zcat $source_lib > $copy ;;
        *) cp $source_lib $copy ;;
      esac
      reads="$reads read_liberty -ignore_miss_func $copy;"
    done
  done
  yosys -q -l $out/cells.log -p "$reads write_verilog -noattr $out/cells.v" > /dev/null \
    || fail "yosys could not model the cells, see $out/cells.log"
fi

# Model every master that the netlist uses
masters=$(sed -nE 's/^ *([A-Za-z][A-Za-z0-9_]*) +(\\[^ ]+ |[A-Za-z_][A-Za-z0-9_$]*) *\(.*/\1/p' $netlist | grep -v '^module$' | sort -u)
modeled=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $out/cells.v | sort -u)
: > $out/extra_cells.v
macro_models=
for master in $masters; do
  if grep -qx "$master" <<< "$modeled"; then
    continue
  fi
  case $master in
    ICG*)
      sed "s/ICG_CELL/$master/" $bench/icg_cell.v >> $out/extra_cells.v ;;
    TAPCELL* | FILLER* | DECAP*)
      echo "module $master; endmodule" >> $out/extra_cells.v ;;
    *)
      model=$root/tb/models/$master.v
      [ -f $model ] || fail "no model for $master"
      macro_models="$macro_models $model" ;;
  esac
done

# Compile the bench
echo "scan: compiling $top with Verilator"
verilator --binary --timing -j 4 --top-module scan_shift_tb --Mdir $out/obj \
  -DDUT=$top -GCHAINS=$chains -GFLOPS=$flops -GMAX_LENGTH=$max_length \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-PINMISSING \
  $bench/scan_shift_tb.sv $netlist $out/cells.v $out/extra_cells.v $macro_models \
  > $out/verilator.log 2>&1 || fail "Verilator failed, see $out/verilator.log"

# Shift with the clocks in phase and 2 ns apart either way
for lead in 0.0 2.0 -2.0; do
  echo "scan: shifting with reg_clk $lead ns ahead of clk"
  set +e
  $out/obj/Vscan_shift_tb +reg_clock_lead=$lead 2>&1 | tee $out/shift_$lead.log
  status=${PIPESTATUS[0]}
  set -e
  [ $status = 0 ] || fail "the shift with reg_clk $lead ns ahead exited with status $status"
  grep -q '^PASS scan' $out/shift_$lead.log || fail "the shift with reg_clk $lead ns ahead printed no PASS"
done
echo "PASS scan: every chain shifts in $top"
