#!/bin/bash
# ----------------------------------------------------------------------------
# sram_slew_measure.sh: SRAM input slews in both modes at both corners
# ----------------------------------------------------------------------------

# Usage: sram_slew_measure.sh DEF SLOW_SPEF FAST_SPEF FOLDER
# The timer command is taken from TIMER. Each mode and corner is read in a
# session of its own, the four side by side.
set -u
if [ $# -ne 4 ]; then
  echo "usage: $0 DEF SLOW_SPEF FAST_SPEF FOLDER" >&2
  exit 2
fi
design_def=$1
folder=$4
declare -A spef=([slow]=$2 [fast]=$3)
mkdir -p "$folder"

pids=()
for mode in func scan_shift; do
  for corner in slow fast; do
    rm -f "$folder/${mode}_$corner.tsv"
    SLEW_MODE=$mode SLEW_CORNER=$corner SLEW_DEF=$design_def SLEW_SPEF=${spef[$corner]} \
      SLEW_OUT=$folder/${mode}_$corner.tsv $TIMER scripts/sram_slew.tcl > "$folder/${mode}_$corner.log" 2>&1 &
    pids+=($!)
  done
done

status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
if [ $status -ne 0 ]; then
  grep -h '^FAIL\|^Error' "$folder"/*.log
  echo "FAIL: a timing session of the SRAM input slews did not finish"
fi
exit $status
