# Two scan links swapped in chain 5
# Swap the scan inputs of the flops at positions 10 and 20 of chain 5. Positions 10 to 19 then close on
# themselves, and the chain reaches scan_out[5] ten flops short.
chain=5
first=$(awk -v chain=$chain '$1 == chain && $2 == 10 {gsub(/\\/, "", $3); print $3}' "$chains")
second=$(awk -v chain=$chain '$1 == chain && $2 == 20 {gsub(/\\/, "", $3); print $3}' "$chains")
[ -n "$first" ] && [ -n "$second" ] || return 1
echo "scan_flush: swapping the scan inputs of $first and $second"

# Read both nets on the first pass and write them crossed on the second
awk -v first="$first" -v second="$second" '
  FNR == 1 {pass++}
  /^ *SDFH/ {
    name = $2
    sub(/^\\/, "", name)
    current = (name == first || name == second) ? name : ""
  }
  current != "" && index($0, ".SI(") {
    start = index($0, ".SI(") + 4
    length_of_net = index(substr($0, start), ")") - 1
    if (pass == 1) {
      net[current] = substr($0, start, length_of_net)
    } else {
      other = current == first ? second : first
      $0 = substr($0, 1, start - 1) net[other] substr($0, start + length_of_net)
      swapped++
    }
    current = ""
  }
  pass == 2 {print}
  END {exit swapped == 2 ? 0 : 1}
' "$netlist_copy" "$netlist_copy" > "$netlist_copy.swapped" || return 1
mv "$netlist_copy.swapped" "$netlist_copy"
