#!/bin/bash
# ----------------------------------------------------------------------------
# sram_slew_stage.sh: SRAM input slew ECO rounds on a routed layout
# ----------------------------------------------------------------------------

# Usage: sram_slew_stage.sh START FOLDER
# LAYOUT and TIMER give the layout and timing commands. Each round measures
# the SRAM inputs on sign-off's extraction of the layout before it, plans the
# repair of every net over the selection level, and repairs them in a layout
# session. The rounds end when no net is selected or after the last round.
# A timing repair and closing rounds follow, and the final session extracts,
# reports and writes the GDS.
set -eu
if [ $# -ne 2 ]; then
  echo "usage: $0 START FOLDER" >&2
  exit 2
fi
start=$1
folder=$2
rounds_dir=$folder/rounds

setting() {
  local value
  value=$(awk -v name="$1" '$1 == "set" && $2 == name { print $3 }' flow/sram_slew_settings.tcl)
  if [ -z "$value" ]; then
    echo "FAIL: flow/sram_slew_settings.tcl sets no $1" >&2
    exit 1
  fi
  echo "$value"
}
select=$(setting sram_slew_select)
near=$(setting sram_slew_near)
last=$(setting sram_slew_last)
segment=$(setting sram_slew_segment)
edge=$(setting sram_slew_edge)
guard=$(setting sram_slew_guard)
rounds=$(setting sram_slew_rounds)
limit=$(setting sram_slew_limit)
closing_rounds=$(setting closing_rounds)
skew_aim=$(setting closing_skew_aim)

rm -rf "$rounds_dir"
mkdir -p "$rounds_dir"

# Sign-off's extraction of a layout at both corners, and its SRAM inputs
measure() {
  local design_def=$1 out=$2 corner pids=()
  mkdir -p "$out"
  for corner in slow fast; do
    EXTRACT_DEF=$design_def EXTRACT_CORNER=$corner EXTRACT_SPEF=$out/$corner.spef \
      env $TIMER scripts/extract.tcl > "$out/extract_$corner.log" 2>&1 &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || { tail -5 "$out"/extract_*.log; echo "FAIL: extraction of $design_def"; exit 1; }
  done
  scripts/sram_slew_measure.sh "$design_def" "$out/slow.spef" "$out/fast.spef" "$out"
  rm -f "$out/slow.spef" "$out/fast.spef"
}

tables() {
  local out=$1
  echo --table func:slow=$out/func_slow.tsv --table func:fast=$out/func_fast.tsv \
       --table scan_shift:slow=$out/scan_shift_slow.tsv --table scan_shift:fast=$out/scan_shift_fast.tsv
}

input=$start
for round in $(seq 1 "$rounds"); do
  reading=$rounds_dir/measure$((round - 1))
  measure "$input/6_final.def" "$reading"
  python3 scripts/sram_slew.py check $(tables "$reading") --limit "$limit" --report "$reading/check.txt" \
    | grep '^FAIL\|^PASS\|^func\|^scan' || true
  python3 scripts/sram_slew.py plan $(tables "$reading") --def "$input/6_final.def" --select "$select" \
    --near "$near" --last "$last" --segment "$segment" --edge "$edge" --limit "$limit" --guard "$guard" --out "$reading/plan.tsv" --classes "$reading/classes.tsv"
  if [ ! -s "$reading/plan.tsv" ]; then
    break
  fi
  mkdir -p "$rounds_dir/round$round"
  FLOW_IN=$input FLOW_OUT=$rounds_dir/round$round SLEW_ROUND=$round SLEW_PLAN=$reading/plan.tsv \
    env $LAYOUT flow/sram_slew.tcl > "$rounds_dir/round$round.log" 2>&1 \
    || { tail -20 "$rounds_dir/round$round.log"; exit 1; }
  grep -h '^sram slew round' "$rounds_dir/round$round.log"
  input=$rounds_dir/round$round
  if [ "$round" -eq "$rounds" ]; then
    reading=$rounds_dir/measure$round
    measure "$input/6_final.def" "$reading"
    python3 scripts/sram_slew.py check $(tables "$reading") --limit "$limit" --report "$reading/check.txt" \
      | grep '^FAIL\|^PASS\|^func\|^scan' || true
  fi
done

# The repeaters of the rounds cost setup on paths into the SRAMs
# with little slack (0.53 ns on run grade-1), so a timing repair follows,
# and the inputs are measured again on its layout
mkdir -p "$rounds_dir/timing"
pids=()
for corner in slow fast; do
  EXTRACT_DEF=$input/6_final.def EXTRACT_CORNER=$corner EXTRACT_SPEF=$rounds_dir/timing/signoff_$corner.spef \
    env $TIMER scripts/extract.tcl > "$rounds_dir/timing/extract_$corner.log" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || { tail -5 "$rounds_dir"/timing/extract_*.log; echo "FAIL: extraction of $input"; exit 1; }
done
FLOW_IN=$input FLOW_OUT=$rounds_dir/timing env $LAYOUT flow/timing_eco.tcl > "$rounds_dir/timing.log" 2>&1 \
  || { tail -20 "$rounds_dir/timing.log"; exit 1; }
grep -h '^timing eco\|^worst slack\|^tns' "$rounds_dir/timing.log"
input=$rounds_dir/timing

# Closing rounds (flow/closing_eco.tcl) on sign-off's extraction of the layout
# before each: they repair only the setup, hold, slew and load misses that
# the extraction shows, a core_clk skew over the aim (the clock skew check's
# reading) and a low phase need of the half-cycle paths over the aim (the
# low phase check's reading), and end with the first round that finds none
for round in $(seq 1 "$closing_rounds"); do
  out=$rounds_dir/closing$round
  mkdir -p "$out"
  pids=()
  for corner in slow fast; do
    EXTRACT_DEF=$input/6_final.def EXTRACT_CORNER=$corner EXTRACT_SPEF=$out/signoff_$corner.spef \
      env $TIMER scripts/extract.tcl > "$out/extract_$corner.log" 2>&1 &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || { tail -5 "$out"/extract_*.log; echo "FAIL: extraction of $input"; exit 1; }
  done
  SKEW_DEF=$input/6_final.def SKEW_SPEF_SLOW=$out/signoff_slow.spef SKEW_SPEF_FAST=$out/signoff_fast.spef \
    SKEW_OUT=$out/clock_skew.txt SKEW_LIMIT=$skew_aim env $TIMER scripts/clock_skew.tcl > "$out/clock_skew.log" 2>&1 || true
  # The need is read against a 50/50 clock at a sharp edge and at 1.5 ns
  echo 'set core_clk_low_phase {slow {0.0 5.0 1.5 5.0}}' > "$out/half_clock.tcl"
  NEED_CORNER=slow NEED_DEF=$input/6_final.def NEED_SPEF=$out/signoff_slow.spef NEED_SETTINGS=$out/half_clock.tcl \
    env $TIMER scripts/low_phase_need.tcl > "$out/low_phase_need.log" 2>&1 || true
  CLOSING_SKEW_REPORT=$out/clock_skew.txt CLOSING_LOW_PHASE_REPORT=$out/low_phase_need.log FLOW_IN=$input FLOW_OUT=$out \
    env $LAYOUT flow/closing_eco.tcl > "$rounds_dir/closing$round.log" 2>&1 \
    || { tail -20 "$rounds_dir/closing$round.log"; exit 1; }
  rm -f "$out/signoff_slow.spef" "$out/signoff_fast.spef"
  grep -h '^closing eco' "$rounds_dir/closing$round.log" | sed "s/^/round $round: /"
  if grep -q '^closing eco: clean$' "$rounds_dir/closing$round.log"; then
    break
  fi
  input=$out
done

reading=$rounds_dir/measure_timing
measure "$input/6_final.def" "$reading"
python3 scripts/sram_slew.py check $(tables "$reading") --limit "$limit" --report "$reading/check.txt" \
  | grep '^FAIL\|^PASS\|^func\|^scan' || true

# The stage's parasitics, which its reports, views and hand-off read, are
# sign-off's own extraction of the final layout. The layout's extraction had
# read the write data path to axi_wdata[78] at -0.179 ns on release 1.3,
# which sign-off read as met.
pids=()
for corner in slow fast; do
  EXTRACT_DEF=$input/6_final.def EXTRACT_CORNER=$corner EXTRACT_SPEF=$folder/mcdi_$corner.spef \
    env $TIMER scripts/extract.tcl > "$folder/extract_$corner.log" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || { tail -5 "$folder"/extract_*.log; echo "FAIL: extraction of $input"; exit 1; }
done
FLOW_IN=$input FLOW_OUT=$folder env $LAYOUT flow/sram_slew_final.tcl > "$folder/final.log" 2>&1 \
  || { tail -20 "$folder/final.log"; exit 1; }
cp "$reading/check.txt" "$folder/sram_slew_check.txt"
cat "$folder/final.log"
