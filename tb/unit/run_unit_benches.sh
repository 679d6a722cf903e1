#!/bin/bash
# Unit testbench runs

set -u

# Run from the repository root, where the testbenches find tests/cases
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root" || exit 1

build_root=${UNIT_BUILD:-build/unit}
parallel_runs=${UNIT_JOBS:-4}
build_limit=${UNIT_BUILD_LIMIT:-300}
run_limit=${UNIT_RUN_LIMIT:-60}
selection=${UNIT_SELECT:-.}
cases=${UNIT_CASES:-tests/cases}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}

# Source groups
cell_dir=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
kit_cells="$cell_dir/primitives.v $cell_dir/sky130_fd_sc_hd.v"
lane_rtl="rtl/mac_lane.sv rtl/booth_multiplier.sv rtl/carry_save_adder.sv rtl/prefix_adder.sv"
array_rtl="rtl/mac_array.sv rtl/lane_operands.sv rtl/array_lane.sv $lane_rtl rtl/clock_gate.sv"
sequencer_rtl="rtl/loop_sequencer.sv rtl/block_table.sv rtl/column_store.sv rtl/back_substitution.sv"
sequencer_rtl="$sequencer_rtl rtl/power_scaler.sv rtl/entry_scaler.sv rtl/lane_drain.sv rtl/residual_format.sv"
sequencer_rtl="$sequencer_rtl rtl/operand_bus.sv rtl/read_stage.sv"
model_512=tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
model_256=tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v

# Sequencer run with the fitted signal saturated, at every lane count from 6 to 10
range_case="+config=$cases/sequencer_range.cfg.hex +events=$cases/sequencer_range.event.hex"
range_case="$range_case +expected=$cases/sequencer_range.exp.hex"

# Runs, longest first: name, top module, lanes (blank for none), plusargs
runs=(
  "sequencer_tb_lanes6|sequencer_tb|6|+expected=$cases/sequencer.exp.hex"
  "sequencer_tb_lanes8|sequencer_tb|8|+expected=$cases/sequencer.exp.hex"
  "sequencer_tb_lanes10|sequencer_tb|10|+expected=$cases/sequencer.exp.hex"
  "sequencer_range_tb_lanes6|sequencer_tb|6|$range_case"
  "sequencer_range_tb_lanes7|sequencer_tb|7|$range_case"
  "sequencer_range_tb_lanes8|sequencer_tb|8|$range_case"
  "sequencer_range_tb_lanes9|sequencer_tb|9|$range_case"
  "sequencer_range_tb_lanes10|sequencer_tb|10|$range_case"
  "pivot_latency_tb_lanes6|pivot_latency_tb|6|+limit=16"
  "pivot_latency_tb_lanes8|pivot_latency_tb|8|+limit=16"
  "pivot_latency_tb_lanes10|pivot_latency_tb|10|+limit=16"
  "mac_array_tb_lanes6|mac_array_tb|6|+vectors=$cases/weight_vectors.hex"
  "mac_array_tb_lanes8|mac_array_tb|8|+vectors=$cases/weight_vectors.hex"
  "mac_array_tb_lanes10|mac_array_tb|10|+vectors=$cases/weight_vectors.hex"
  "ingress_tb|ingress_tb||+seed=1 +gaps=25"
  "result_fifo_tb|result_fifo_tb||+seed=1"
  "weight_unit_tb|weight_unit_tb||+vectors=$cases/weight_vectors.hex"
  "recip_unit_tb|recip_unit_tb||+vectors=$cases/recip_vectors.hex"
  "mac_lane_tb|mac_lane_tb||"
)

# Keep the runs whose names match the selection
selected=()
for run in "${runs[@]}"; do
  if [[ ${run%%|*} =~ $selection ]]; then
    selected+=("$run")
  fi
done
runs=("${selected[@]}")
if [ ${#runs[@]} -eq 0 ]; then
  echo "unit: no run matches $selection"
  echo "0 passed, 0 failed"
  exit 1
fi

# List the sources of one testbench, kit cell models last
bench_sources() {
  case $1 in
    mac_lane_tb) echo "$lane_rtl" ;;
    recip_unit_tb) echo "rtl/recip_unit.sv" ;;
    weight_unit_tb) echo "rtl/weight_unit.sv rtl/clock_gate.sv $kit_cells" ;;
    mac_array_tb) echo "$array_rtl $kit_cells" ;;
    ingress_tb) echo "rtl/ingress.sv rtl/reset_sync.sv rtl/sync_bit.sv rtl/sram_512x32.sv $model_512" ;;
    result_fifo_tb) echo "rtl/result_formatter.sv rtl/result_reader.sv rtl/reset_sync.sv rtl/sync_bit.sv rtl/sram_256x32.sv $model_256" ;;
    pivot_latency_tb | sequencer_tb)
      echo "$sequencer_rtl $array_rtl rtl/recip_unit.sv rtl/weight_unit.sv rtl/sram_512x32.sv rtl/sram_256x32.sv"
      echo "$model_512 $model_256 $kit_cells" ;;
  esac
}

# Give the line that each testbench prints only when it passes
pass_pattern() {
  case $1 in
    ingress_tb | result_fifo_tb) echo '^BENCH PASS$' ;;
    pivot_latency_tb | sequencer_tb) echo '^1 passed, 0 failed$' ;;
    *) echo "^$1: PASS\$" ;;
  esac
}

# Mark a failure by any of these lines. The simulator only warns of a missing $readmemh file and goes on with
# zeros, which some checks would take as data.
failure_pattern='%Error|%Fatal|^ERROR|BENCH FAIL|: FAIL$|[0-9]+ passed, [1-9][0-9]* failed|^timeout|\$readmem file not found'

# Pick the summary line of a run's log
summary_line() {
  grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -1
  grep -E '^(ingress_tb|result_fifo_tb): .* errors$' "$1" | tail -1
}

# Print seconds since a start time
seconds_since() {
  awk -v start="$1" -v now="$EPOCHREALTIME" 'BEGIN { printf "%.1f", now - start }'
}

# Build and run one testbench, then judge its output
run_one() {
  local name top lanes plusargs
  IFS='|' read -r name top lanes plusargs <<< "$1"
  local folder=$build_root/$name
  local parameters=()
  local start verdict build_seconds run_seconds status

  # Start from an empty folder, so that no earlier binary is run
  rm -rf "$folder"
  mkdir -p "$folder"
  if [ -n "$lanes" ]; then
    parameters=(-GLANES="$lanes")
  fi

  # Build
  echo "unit: $name building"
  start=$EPOCHREALTIME
  timeout -k 10 "$build_limit" verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
    --top-module "$top" "${parameters[@]}" -Mdir "$folder" \
    "tb/unit/$top.sv" $(bench_sources "$top") > "$folder/build.log" 2>&1
  status=$?
  build_seconds=$(seconds_since "$start")
  if [ $status -ne 0 ] || [ ! -x "$folder/V$top" ]; then
    verdict="fail|build failed (exit $status), see $folder/build.log"
    echo "$verdict|$build_seconds|0.0|" > "$folder/verdict"
    echo "unit: $name fail, build failed after $build_seconds s (exit $status)"
    tail -5 "$folder/build.log" | sed "s|^|unit: $name: |"
    return
  fi

  # Run
  echo "unit: $name running (built in $build_seconds s)"
  start=$EPOCHREALTIME
  timeout -k 10 "$run_limit" "$folder/V$top" $plusargs > "$folder/run.log" 2>&1
  status=$?
  run_seconds=$(seconds_since "$start")

  # Judge the run from its exit status and its own pass and failure lines
  if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    verdict="fail|timed out after $run_limit s"
  elif [ $status -gt 128 ]; then
    verdict="fail|stopped by signal $((status - 128))"
  elif [ $status -ne 0 ]; then
    verdict="fail|exit $status"
  elif grep -qE "$failure_pattern" "$folder/run.log"; then
    verdict="fail|failure reported"
  elif ! grep -qE "$(pass_pattern "$top")" "$folder/run.log"; then
    verdict="fail|no pass line"
  else
    verdict="pass|"
  fi
  local summary
  summary=$(summary_line "$folder/run.log" | paste -sd ';' -)
  echo "$verdict|$build_seconds|$run_seconds|$summary" > "$folder/verdict"
  local result=${verdict%%|*}
  local reason=${verdict#*|}
  echo "unit: $name ${result}${reason:+, $reason} (build $build_seconds s, run $run_seconds s) $summary"
  if [ "$result" = fail ]; then
    grep -E "$failure_pattern" "$folder/run.log" | head -5 | sed "s|^|unit: $name: |"
  fi
}

# Check the tools and kit models before any build
for needed in verilator timeout awk; do
  if ! command -v "$needed" > /dev/null; then
    echo "unit: $needed not found"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
done
for model in $kit_cells; do
  if [ ! -f "$model" ]; then
    echo "unit: kit cell model $model not found"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
done

# Run the testbenches, a few at a time
mkdir -p "$build_root"
echo "unit: ${#runs[@]} runs, $parallel_runs at a time, in $build_root ($(verilator --version))"
total_start=$EPOCHREALTIME
for run in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$parallel_runs" ]; do
    wait -n
  done
  run_one "$run" &
done
wait

# Collect the verdicts
passed=0
failed=0
echo "unit: results"
printf 'unit:   %-26s %-6s %8s %8s  %s\n' run result build_s run_s summary
for run in "${runs[@]}"; do
  name=${run%%|*}
  result=fail
  reason="no verdict"
  build_seconds=-
  run_seconds=-
  summary=
  if [ -f "$build_root/$name/verdict" ]; then
    IFS='|' read -r result reason build_seconds run_seconds summary < "$build_root/$name/verdict"
  fi
  if [ "$result" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    summary="$reason${summary:+; $summary}"
  fi
  printf 'unit:   %-26s %-6s %8s %8s  %s\n' "$name" "$result" "$build_seconds" "$run_seconds" "$summary"
done
echo "unit: total $(seconds_since "$total_start") s"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
