#!/usr/bin/env bash
# Kit cell models for Icarus
# Usage: scripts/cell_models.sh NETLIST FOLDER, from the project's root. Writes the primitives and one file of cells
# for each threshold flavour that NETLIST uses into FOLDER, and fails if a cell of NETLIST has no model.

set -u
netlist=$1
folder=$2

fail() {
  echo "cell_models: $*"
  exit 1
}

# Find the kit's RVT models
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models=$(ls "$kit"/asap7sc7p5t_*_RVT_TT_*.v 2> /dev/null)
[ -n "$models" ] || fail "no cell models in $kit"
[ -f "$kit/empty.v" ] || fail "$kit/empty.v not found"
[ -f "$netlist" ] || fail "$netlist not found"
mkdir -p "$folder"

# Write the primitives once
awk '/^primitive/ {keep = !($2 in seen); seen[$2] = 1} keep {print} /^endprimitive/ {keep = 0}' $models \
  > "$folder/primitives.v"

# Rename the RVT cells for each flavour that the netlist uses
# The cells have no delays, and a flop behind a lane clock gate or a clock buffer sees its edge a few delta
# cycles after its neighbour on the free clock. A 10 ps clock-to-output delay on every flop keeps such a race out
# of the simulation. The timing sections are dropped and the delayed pins tied to the real ones, because Icarus
# runs no timing checks and their condition gates only cost time.
flavours=$(grep -oE "_ASAP7_75t_(L|R|SL) " "$netlist" | sort -u | sed 's/_ASAP7_75t_//')
[ -n "$flavours" ] || fail "$netlist uses no kit cells"
for flavour in $flavours; do
  sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" $models "$kit/empty.v" | awk '
    /^primitive/ {skip = 1}
    skip {if (/^endprimitive/) skip = 0; next}
    /^[ \t]*\/\/ Timing/ {timing = 1}
    timing {if (/endspecify/) timing = 0; next}
    {gsub(/delayed_/, "")}
    /^module/ {inside = 1; count = 0; sequential = 0}
    !inside {print; next}
    /altos_dff/ {sequential = 1}
    {lines[++count] = $0}
    /^endmodule/ {
      for (i = 1; i <= count; i++) {
        if (sequential) sub(/^[ \t]*buf \(/, "\tbuf #(0.01) (", lines[i])
        print lines[i]
      }
      inside = 0
    }
  ' > "$folder/cells_$flavour.v"
  echo "cell_models: $flavour cells in $folder/cells_$flavour.v"
done

# Every cell of the netlist needs a model
missing=0
for cell in $(grep -oE "^ *[A-Za-z0-9]+_ASAP7_75t_(L|R|SL) " "$netlist" | sort -u); do
  if ! grep -q "^module $cell\b" "$folder"/cells_*.v; then
    echo "cell_models: no model for $cell"
    missing=1
  fi
done
[ $missing -eq 0 ] || fail "cells without a model"
