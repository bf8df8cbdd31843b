#!/bin/sh
# scripts/scan_shift.sh [database] [netlist], from the repository's root
# A second argument names a netlist, such as the hand-off one, to be checked against the chains
# traced in the database.
set -u
database=${1:-build/flow/results/asap7/mrt/base/6_final.odb}
netlist=${2:-}
work=${SCAN_WORK:-build/scan}
cpus=${SCAN_CPUS:-12-14}
threads=${SCAN_THREADS:-3}
simulator=${SCAN_SIMULATOR:-verilator}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
repository=$(pwd)

fail() {
  echo "scan shift: FAIL, $*"
  exit 1
}

for tool in openroad yosys $simulator taskset; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$database" ] || fail "no database $database"
[ -z "$netlist" ] || [ -f "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$work"
rm -f "$work/mrt.v" "$work/chains.txt" "$work/run.log"

# netlist and chain table from the database
if ! SCAN_DB="$database" SCAN_WORK="$work" taskset -c "$cpus" \
    openroad -no_init -no_splash -threads "$threads" -exit scripts/scan_shift.tcl > "$work/openroad.log" 2>&1; then
  tail -n 20 "$work/openroad.log"
  fail "the chains of $database cannot be traced"
fi
[ -n "$netlist" ] || netlist=$work/mrt.v
awk '$2 < 0 { reason = $0; sub(/^[^ ]+ [^ ]+ [^ ]+ /, "", reason); print "chain " $1 " cannot be traced: " reason }' "$work/chains.txt"

# cell models from the kit's Liberty files, which leave out the clock gates
libraries=
for threshold in LVT RVT SLVT; do
  for group in AO OA INVBUF SIMPLE SEQ; do
    for library in "$platform"/lib/NLDM/asap7sc7p5t_${group}_${threshold}_TT_nldm_*.lib*; do
      [ -f "$library" ] || fail "no Liberty file for $group $threshold in $platform"
      libraries="$libraries $library"
    done
  done
done
if ! taskset -c "$cpus" yosys -q -p "read_liberty -ignore_miss_func $libraries; write_verilog -noattr $work/cells.v" \
    > "$work/yosys.log" 2>&1; then
  tail -n 20 "$work/yosys.log"
  fail "the cell models cannot be written"
fi

# a latch-based model for each clock gate in the netlist
# The functional enable is taken as low, the worst case in shift, so that a gate clocks its registers through
# its test enable alone and a gate whose test enable is lost stops its chain.
: > "$work/gates.v"
for gate in $(grep -o '^ *ICG[A-Za-z0-9_]*' "$netlist" | sort -u); do
  cat >> "$work/gates.v" <<EOF
module $gate (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always_latch
    if (!CLK)
      enable = SE;
  assign GCLK = CLK & enable;
endmodule

EOF
done

sources="$repository/tb/mrt_scan_tb.sv $netlist $work/cells.v $work/gates.v $repository/tb/macros/*.sv"
case $simulator in
  verilator)
    rm -rf "$work/verilator"
    # An unconnected input is left to the simulation to judge, where Verilator reads it as 0.
    if ! taskset -c "$cpus" verilator --binary --timing -j "$threads" --top-module mrt_scan_tb -Wno-PINMISSING \
        -Mdir "$work/verilator" -o mrt_scan $sources > "$work/build.log" 2>&1; then
      grep -m 20 '^%' "$work/build.log"
      fail "the netlist does not build in Verilator"
    fi
    # random start values, so that no chain passes on a reset state
    taskset -c "$cpus" timeout 600 "$work/verilator/mrt_scan" +chains="$work/chains.txt" \
      +verilator+rand+reset+2 +verilator+seed+7 > "$work/run.log" 2>&1
    ;;
  iverilog)
    if ! taskset -c "$cpus" iverilog -g2012 -o "$work/mrt_scan.vvp" -s mrt_scan_tb $sources > "$work/build.log" 2>&1; then
      head -n 20 "$work/build.log"
      fail "the netlist does not build in Icarus"
    fi
    taskset -c "$cpus" timeout 1200 vvp -n "$work/mrt_scan.vvp" +chains="$work/chains.txt" > "$work/run.log" 2>&1
    ;;
  *)
    fail "unknown simulator $simulator"
    ;;
esac

# the verdict is read from the log, since both simulators exit 0 after $finish
grep '^SCAN chain' "$work/run.log"
if ! grep -q '^SCAN PASS' "$work/run.log"; then
  grep -m 1 '^SCAN FAIL' "$work/run.log" || tail -n 20 "$work/run.log"
  fail "see $work/run.log"
fi
grep '^SCAN PASS' "$work/run.log"
echo "scan shift: pass, $database"
