#!/bin/sh
set -e
folder=$1
reference=$2
netlist=$3
libraries=$4
stages=$5
scan=$6

# The checker refuses paths through links and inputs beside its job, so it
# runs in the resolved folder with copies one level below.
rm -rf "$folder"
mkdir -p "$folder/in"
folder=$(realpath "$folder")
cp "$reference" "$folder/in/reference.v"
cp "$reference.boxes" "$folder/in/reference.v.boxes"
cp -r "$stages" "$folder/in/stages"

# Scan outputs are rewired by the stitched chains and are not compared.
# Tap and filler cells have no pins and no function, so they are dropped.
if [ "$scan" = scan ]; then
  sed -e '/^ *\(TAPCELL\|FILLER\|DECAP\)[A-Za-z0-9_]* [^ ]* ();$/d' \
      -e 's/^\( *\)output \(\[[0-9]*:0\] \)\{0,1\}scan_out\(\[[0-9]*\]\)\{0,1\} *;/\1wire \2scan_out\3;/' \
      -e '/^module /,/);/s/\([(, ]\)\\\{0,1\}scan_out\(\[[0-9]*\]\)\{0,1\} *,/\1/' \
      "$netlist" > "$folder/in/netlist.v"
else
  cp "$netlist" "$folder/in/netlist.v"
fi

{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: 'violane_rfr'"
  echo "verilog_design2_top: 'violane_rfr'"
  printf "liberty_files: ["
  sep=""
  while read -r library; do
    [ -n "$library" ] && printf "%s'%s'" "$sep" "$library" && sep=", "
  done < "$libraries"
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'pclk']"
  echo "control_rule: off"
  if [ "$scan" = scan ]; then
    echo "constants: {scan_en: 0}"
  fi
  echo "hints: ['in/stages']"
  echo "threads: ${EQUIV_THREADS:-4}"
  echo "budget_wall_s: 1800"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$folder/job.yaml"
