#!/bin/sh
# Proves two cut netlists equal at every output port, or lists the ports that differ.
# Usage: eco1_prove.sh FOLDER GOLDEN.v CANDIDATE.v LIBRARIES [CONSTANTS]
set -e
folder=$1
golden=$2
candidate=$3
libraries=$4
constants=$5

rm -rf "$folder"
mkdir -p "$folder/in"
folder=$(realpath "$folder")
cp "$golden" "$folder/in/golden.v"
cp "$candidate" "$folder/in/candidate.v"

{
  echo "input_paths: ['in/golden.v', 'in/candidate.v']"
  echo "verilog_design1_top: 'cut'"
  echo "verilog_design2_top: 'cut'"
  printf "liberty_files: ["
  sep=""
  while read -r library; do
    [ -n "$library" ] && printf "%s'%s'" "$sep" "$library" && sep=", "
  done < "$libraries"
  echo "]"
  echo "registers: paired"
  echo "control_rule: off"
  if [ -n "$constants" ]; then
    echo "constants: {$constants}"
  fi
  echo "search: points"
  echo "max_reported_differences: 100000"
  echo "threads: ${EQUIV_THREADS:-4}"
  echo "budget_wall_s: 1800"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$folder/job.yaml"

cd "$folder"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep 'Verdict' run.log || tail -5 run.log
exit $status
