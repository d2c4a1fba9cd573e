#!/bin/sh
# Placed cells by origin

set -eu

# sort the standard cells of each routed netlist by the prefix of their instance names
for netlist in "$@"; do
  [ -f "$netlist" ] || { echo "placed cells: $netlist is missing"; exit 1; }
  echo "placed cells: $netlist"
  awk '
    /^ +[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ / {
      name = $2
      gsub(/\\/, "", name)
      origin = "synthesis"
      if (name ~ /^hold[0-9]/) origin = "hold"
      else if (name ~ /^(clkbuf|clkload|clock_|htree_)/) origin = "clock"
      else if (name ~ /^(rebuffer|input|output|load_slew|max_length|wire|split)[0-9]/) origin = "repair"
      count[origin]++
      total++
    }
    END {
      if (total == 0) { print "placed cells: no standard cell found"; exit 1 }
      printf "  %-10s %7d\n", "synthesis", count["synthesis"]
      printf "  %-10s %7d\n", "repair", count["repair"]
      printf "  %-10s %7d\n", "hold", count["hold"]
      printf "  %-10s %7d\n", "clock", count["clock"]
      printf "  %-10s %7d\n", "total", total
    }' "$netlist"
done
