#!/usr/bin/env bash
# Four-state reset check
# Usage: scripts/xcheck.sh [NETLIST], from the project's root. WORK names the run folder, TIMEOUT the seconds that the
# simulation may take, and CASE a bash file that edits the gathered sources before they are compiled.

set -u
netlist=${1:-}
label=rtl
if [ -n "$netlist" ]; then
  label=netlist
fi
work=${WORK:-build/checks/xcheck_$label}
limit=${TIMEOUT:-3600}

fail() {
  echo "xcheck $label: $*"
  echo "xcheck $label: FAIL"
  exit 1
}

# Find the tools
for tool in iverilog vvp jq timeout stdbuf; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
echo "xcheck $label: $(iverilog -V 2>&1 | head -1)"

rm -rf "$work"
sources=$work/sources
mkdir -p "$sources/rtl" "$sources/sim" "$sources/cells"
files=()

# Gather the RTL, or the netlist with the package that the bench imports
[ -f design.json ] || fail "design.json not found"
rtl=${RTL_FILES:-$(jq -r '.files[]' design.json)}
[ -n "$rtl" ] || fail "design.json lists no RTL files"
for file in $rtl; do
  [ -f "$file" ] || fail "$file not found"
  if [ -z "$netlist" ] || grep -q "^package deframer_pkg" "$file"; then
    mkdir -p "$sources/$(dirname "$file")"
    cp "$file" "$sources/$file"
    files+=("$sources/$file")
  fi
done
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "$netlist not found"
  grep -q "^module deframer\b" "$netlist" || fail "$netlist has no module deframer"
  cp "$netlist" "$sources/netlist.v"
  files+=("$sources/netlist.v")
fi
echo "xcheck $label: ${#files[@]} design files"

# Copy the SRAM model with its monitor calls unqualified
# Icarus can not call a package function as a statement, but it can call an imported one.
[ -f sim/fakeregfile_128x64.sv ] || fail "sim/fakeregfile_128x64.sv not found"
{
  echo "import memory_monitor_pkg::*;"
  sed 's/memory_monitor_pkg:://g' sim/fakeregfile_128x64.sv
} > "$sources/sim/fakeregfile_128x64.sv"
files+=(scripts/xcheck_monitor_pkg.sv "$sources/sim/fakeregfile_128x64.sv")

# Add the kit cells: the models in sim/ for the RTL, the kit's Verilog for the netlist
if [ -z "$netlist" ]; then
  for cell in ICGx2_ASAP7_75t_SL INVx1_ASAP7_75t_SL AO22x2_ASAP7_75t_SL; do
    [ -f "sim/$cell.sv" ] || fail "sim/$cell.sv not found"
    files+=("sim/$cell.sv")
  done
else
  scripts/cell_models.sh "$sources/netlist.v" "$sources/cells" || fail "no cell models for $netlist"
  files+=("$sources"/cells/*.v)
fi

# Let a bad case damage the copies
if [ -n "${CASE:-}" ]; then
  echo "xcheck $label: applying $CASE"
  source "$CASE" || fail "$CASE did not apply"
fi

# Compile
echo "xcheck $label: compiling"
if ! iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb "${files[@]}" scripts/xcheck_tb.sv > "$work/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$work/compile.log" | tail -20
  fail "compilation failed, log in $work/compile.log"
fi
echo "xcheck $label: compiled with $(grep -c "warning\|sorry" "$work/compile.log") warnings, log in $work/compile.log"

# Simulate
echo "xcheck $label: simulating, at most $limit s"
start=$(date +%s)
timeout "$limit" stdbuf -oL vvp -n "$work/xcheck.vvp" 2>&1 | tee "$work/simulation.log"
status=${PIPESTATUS[0]}
[ $status -ne 124 ] || fail "simulation timed out after $limit s"
[ $status -eq 0 ] || fail "simulation stopped with status $status"
echo "xcheck $label: simulated in $(( $(date +%s) - start )) s"

# Judge by the bench's verdict
verdict=$(grep -E "^xcheck: bench (PASS|FAIL)$" "$work/simulation.log" | awk '{print $3}')
[ "$verdict" = PASS ] || fail "bench verdict ${verdict:-missing}"
echo "xcheck $label: PASS"
