#!/bin/sh
# Changed endpoints of two synthesized netlists. Simulation picks the candidates, and the
# equivalence checker proves every other point equal on cut copies of both netlists. The points
# that it finds unequal join the changed ones and the proof runs again.
# Usage: eco1_diff.sh FOLDER OLD.v NEW.v LIBRARIES CELL_CACHE
set -e
folder=$1
old=$2
new=$3
libraries=$4
cache=$5

mkdir -p "$folder"
rm -f "$folder/unequal.txt"
touch "$folder/unequal.txt"
for round in 1 2 3; do
  python3 flow/eco1/diff.py --old "$old" --new "$new" --libraries "$libraries" --cache "$cache" \
    --out "$folder" --extra "$folder/unequal.txt" > "$folder/points.txt"
  head -1 "$folder/points.txt"
  status=0
  tools/eco1_prove.sh "$folder/proof" "$folder/old_cut.v" "$folder/new_cut.v" "$libraries" || status=$?
  if [ $status -eq 0 ]; then
    echo "every other point proved equal in round $round"
    exit 0
  fi
  if [ $status -ne 2 ]; then
    exit $status
  fi
  python3 flow/eco1/diff.py --old "$old" --new "$new" --libraries "$libraries" --cache "$cache" \
    --out "$folder" --extra "$folder/unequal.txt" --proof "$folder/proof/report.json" > /dev/null
done
echo "points still unequal after three rounds"
exit 1
