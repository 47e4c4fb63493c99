#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${XCHECK_DIR:-$root/build/xcheck}
mkdir -p "$work"
rm -f "$work/files.f" "$work/sim.log"

# FILE LIST
python3 - "$root" "${XCHECK_DESIGN:-design.json}" > "$work/files.f" <<'PY' || { echo "xcheck: FAIL (no file list)"; exit 1; }
import json, pathlib, sys
root = pathlib.Path(sys.argv[1])
design = json.loads((root / sys.argv[2]).read_text())
for model in sorted((root / "tests/models").glob("*.sv")):
    print(model)
for name in design["files"]:
    print(root / name)
print(root / "tests/xcheck_tb.sv")
PY

while read -r source; do
  if [ ! -f "$source" ]; then
    echo "xcheck: FAIL (missing $source)"
    exit 1
  fi
done < "$work/files.f"

# SIMULATION
make -s -C "$root" -f tools/xcheck.mk xcheck_sim XCHECK_DIR="$work"
status=$?

grep -E "XCHECK|Error|ERROR|error:" "$work/sim.log" | head -20
if [ $status -ne 0 ] || ! grep -q "XCHECK PASS" "$work/sim.log"; then
  echo "xcheck: FAIL (exit $status, log $work/sim.log)"
  exit 1
fi
echo "xcheck: PASS"
