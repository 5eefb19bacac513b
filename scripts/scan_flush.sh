#!/usr/bin/env bash
# Scan shift simulation
# Usage: scripts/scan_flush.sh, from the project's root. NETLIST names the gate netlist, CHAINS the chain report
# written with it, WORK the run folder, TIMEOUT the seconds that the simulation may take, and CASE a bash file that
# edits the copied netlist before it is compiled.

set -u
netlist=${NETLIST:-build/deframer/6_final.v}
chains=${CHAINS:-build/deframer/reports/scan_chains.txt}
work=${WORK:-build/checks/scan_flush}
limit=${TIMEOUT:-900}

fail() {
  echo "scan_flush: FAIL $*"
  exit 1
}

# Find the tools
for tool in iverilog vvp awk timeout stdbuf; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
echo "scan_flush: $(iverilog -V 2>&1 | head -1)"

# Check the inputs
for file in "$netlist" "$chains" sim/fakeregfile_128x64.sv scripts/xcheck_monitor_pkg.sv scripts/scan_flush_tb.sv \
    scripts/cell_models.sh; do
  [ -f "$file" ] || fail "$file not found"
done
grep -q "^module deframer\b" "$netlist" || fail "$netlist has no module deframer"
echo "scan_flush: netlist $netlist"
echo "scan_flush: chains $chains"

rm -rf "$work"
sources=$work/sources
mkdir -p "$sources/cells" "$sources/sim"
netlist_copy=$sources/netlist.v
cp "$netlist" "$netlist_copy"

# Read each chain's domain and length, and count its position lines
plusargs=()
total=0
for chain in 0 1 2 3 4 5 6 7; do
  header=$(awk -v chain="$chain" '$1 == "chain" && $2 == chain {print $3, $4}' "$chains")
  [ "$(echo "$header" | grep -c .)" -eq 1 ] || fail "$chains has no single line for chain $chain"
  read -r domain length <<< "$header"
  [[ "$length" =~ ^[0-9]+$ ]] && [ "$length" -gt 0 ] || fail "$chains gives chain $chain no length"
  positions=$(awk -v chain="$chain" '$1 == chain && $2 ~ /^[0-9]+$/ {count++} END {print count + 0}' "$chains")
  [ "$positions" -eq "$length" ] || fail "$chains lists $positions flops in chain $chain of length $length"
  plusargs+=("+length$chain=$length" "+domain$chain=$domain")
  total=$((total + length))
  echo "scan_flush: chain $chain in $domain, $length flops"
done

# Hold the report to the netlist
# A report left over from an older database would test the wrong lengths.
# Spare flops (instances spare_*) are tied, on no chain, and left out of the count.
flops=$(grep -E "^ *SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ " "$netlist_copy" | grep -cvE "^ *SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ spare_") || true
spares=$(grep -cE "^ *SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ spare_" "$netlist_copy") || true
[ "$flops" -eq "$total" ] || fail "$netlist has $flops scan flops besides spares and $chains lists $total"
echo "scan_flush: $flops scan flops in the netlist and the report, $spares spare flops left out"

# Copy the SRAM model with its monitor calls unqualified
# Icarus can not call a package function as a statement, but it can call an imported one.
{
  echo "import memory_monitor_pkg::*;"
  sed 's/memory_monitor_pkg:://g' sim/fakeregfile_128x64.sv
} > "$sources/sim/fakeregfile_128x64.sv"

# Write the cell models from the kit
scripts/cell_models.sh "$netlist_copy" "$sources/cells" || fail "no cell models for $netlist"

# Let a bad case damage the copy
if [ -n "${CASE:-}" ]; then
  echo "scan_flush: applying $CASE"
  [ -f "$CASE" ] || fail "$CASE not found"
  source "$CASE" || fail "$CASE did not apply"
fi

# Compile
echo "scan_flush: compiling"
start=$(date +%s)
if ! iverilog -g2012 -o "$work/scan_flush.vvp" -s scan_flush_tb scripts/xcheck_monitor_pkg.sv \
    "$sources/sim/fakeregfile_128x64.sv" "$sources"/cells/*.v "$netlist_copy" scripts/scan_flush_tb.sv \
    > "$work/compile.log" 2>&1; then
  tail -20 "$work/compile.log"
  fail "compilation failed, log in $work/compile.log"
fi
echo "scan_flush: compiled in $(( $(date +%s) - start )) s, log in $work/compile.log"

# Simulate
echo "scan_flush: simulating, at most $limit s"
start=$(date +%s)
timeout "$limit" stdbuf -oL vvp -n "$work/scan_flush.vvp" "${plusargs[@]}" 2>&1 | tee "$work/simulation.log"
status=${PIPESTATUS[0]}
[ $status -ne 124 ] || fail "simulation timed out after $limit s"
[ $status -eq 0 ] || fail "simulation stopped with status $status"
echo "scan_flush: simulated in $(( $(date +%s) - start )) s"

# Judge by every chain's line and the bench's verdict
passed=$(grep -cE "^scan_flush: chain [0-7] .*, PASS$" "$work/simulation.log")
failed=$(grep -E "^scan_flush: chain [0-7] .*, FAIL$" "$work/simulation.log" | awk '{print $3}' | tr '\n' ' ')
verdict=$(grep -E "^scan_flush: bench (PASS|FAIL)$" "$work/simulation.log" | awk '{print $3}')
[ -z "$failed" ] || fail "chains ${failed% }"
[ "$verdict" = PASS ] || fail "bench verdict ${verdict:-missing}"
[ "$passed" -eq 8 ] || fail "$passed of 8 chains passed"
echo "scan_flush: PASS"
