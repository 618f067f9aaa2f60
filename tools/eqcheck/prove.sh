#!/usr/bin/env bash
# Equivalence proof in its own folder

set -u
folder=$1
title=$2
golden_files=$3
candidate_files=$4
word_level_golden=$5

# Resolve the folder, since eqcheck refuses a path through a symbolic link
cd "$(realpath "$folder")" || exit 1

# Quote words as a list
quote_list() {
  local list=""
  for item in "$@"; do
    list+="${list:+, }'$item'"
  done
  echo "$list"
}

# Write the job
# The scan chains are held off by scan_en and their outputs are off both sides, because the RTL
# ties scan_out low. clk_axi is divided inside the block, so clk is the only clock input, and the
# control rule is off for the divided clock.
{
  echo "input_paths:"
  echo "  - [$(quote_list $golden_files)]"
  echo "  - [$(quote_list $candidate_files)]"
  echo "verilog_design1_top: 'iqit'"
  echo "verilog_design2_top: 'iqit'"
  echo "liberty_files: [$(quote_list $EQCHECK_LIBS)]"
  echo "coarse_cells: $word_level_golden"
  echo "mode: replace"
  echo "golden_x: free"
  echo "clock: ['clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  echo "budget_wall_s: ${EQCHECK_WALL}"
  echo "threads: ${EQCHECK_THREADS}"
} > job.yaml

# Run it; only exit 0 is a proof
echo "eqcheck: $title"
start=$(date +%s)
"${EQCHECK:-eqcheck}" --config job.yaml > run.log 2>&1
status=$?
strip_stamp='s/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'
grep -h 'Verdict' run.log | sed "$strip_stamp" > verdict.rpt
echo "eqcheck: $title, exit $status after $(( $(date +%s) - start )) s" >> verdict.rpt
cat verdict.rpt
if [ "$status" -ne 0 ]; then
  grep -h -E 'Found difference|diagnosis' run.log | sed "$strip_stamp" | cut -c1-400 | head -8
  echo "eqcheck: $title not proved"
  exit 1
fi
