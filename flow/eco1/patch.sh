#!/bin/sh
# The patch for the routed database, proved before layout. Each round compares the patched netlist
# with the new one and proves every point equal. Simulation missed rare conditions (write buffer rows
# behind a compare of wide fields), so the points that a round's proof finds unequal are rebuilt
# from leaves in the next, with no database net taken by its simulated value.
# Usage: patch.sh FOLDER LAYOUT.v NEW.v POINTS.json LIBRARIES CELL_CACHE PATCH.tcl
set -e
folder=$1
layout=$2
new=$3
points=$4
libraries=$5
cache=$6
patch=$7

rm -rf "$folder"
mkdir -p "$folder"
strict=""
for round in 1 2 3 4; do
  python3 flow/eco1/rectify.py --layout "$layout" --new "$new" --points "$points" --libraries "$libraries" \
    --cache "$cache" --out "$folder/patch.tcl" --netlist "$folder/patched.v" $strict > "$folder/rectify.$round.txt"
  tail -1 "$folder/rectify.$round.txt"
  python3 flow/eco1/diff.py --old "$folder/patched.v" --new "$new" --libraries "$libraries" --cache "$cache" \
    --out "$folder/check$round" > "$folder/check$round.txt"
  head -1 "$folder/check$round.txt"
  status=0
  tools/eco1_prove.sh "$folder/check$round/proof" "$folder/check$round/old_cut.v" "$folder/check$round/new_cut.v" \
    "$libraries" 'scan_en: 0' || status=$?
  if [ $status -eq 0 ]; then
    echo "patch proved in round $round"
    cp "$folder/patch.tcl" "$patch"
    exit 0
  fi
  if [ $status -ne 2 ]; then
    exit $status
  fi
  strict="$strict --strict $folder/check$round"
done
echo "patch not proved after $round rounds"
exit 1
