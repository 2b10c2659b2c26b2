#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equiv_synth.sh: eqcheck of the sky130 netlist against the RTL
# ----------------------------------------------------------------------------
# tools/equiv_synth.sh WORK_DIR
set -euo pipefail

threads=${THREADS:-8}

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$1")
mkdir -p "$work/in"

# Netlist and reference come from one copy of the RTL, which may change
# under a running check
rm -rf "$work/rtl"
cp -r rtl "$work/rtl"
synth_dir=$work/synth
gatesyn tools/synth_sky130.tcl "$synth_dir" "$work/rtl" > "$work/synth.log" 2>&1
grep -h 'FLOW-040' "$work/synth.log" || true

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
libs=("$cells" build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
      build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib)
sources=("$work/rtl/mcdi_pkg.sv" $(ls "$work"/rtl/*.sv | grep -v mcdi_pkg.sv) "$work"/rtl/kit/sky130/*.sv)

# ----------------------------------------------------------------------------
# Reference and inputs
# ----------------------------------------------------------------------------

gatesyn ref --top mcdi $(printf -- '--lib %s ' "${libs[@]}") --threads "$threads" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1
cp "$synth_dir/mcdi.v" "$work/in/net.v"
rm -rf "$work/in/stages"
cp -r "$synth_dir/stages" "$work/in/stages"
for lib in "${libs[@]}"; do
  cp "$lib" "$work/in/"
done
lib_list=$(for lib in "${libs[@]}"; do printf "'in/%s', " "$(basename "$lib")"; done | sed 's/, $//')

# ----------------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------------

# Registers are left free, not paired. Synthesis still drops unread bits and
# joins equal ones under the keep policy, and a paired job can't let the x of
# a read past an end (SV-276) take the value that the netlist chose.
# The reset job claims equality from reset. The settled job makes no reset
# assumption and allows four unseen ticks after power-up.
write_job() {
  local name=$1 mode_lines=$2
  cat > "$work/$name.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'mcdi'
verilog_design2_top: 'mcdi'
liberty_files: [$lib_list]
$mode_lines
golden_x: dont_care
coarse_cells: true
clock: ['core_clk', 'fabric_clk']
control_rule: off
hints: ['in/stages']
threads: $threads
budget_wall_s: 420
report_json: '$name.json'
log_file: '$name.log'
JOB
}

write_job reset "mode: reset
reset: {core_rst_n: 0, fabric_rst_n: 0}
reset_cycles: 2"
write_job settled "mode: settled"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# A faulty netlist mostly ends as exit 2 at the end of the budget, so the
# second job is skipped once the first has failed.
cd "$work"
for job in reset settled; do
  start=$(date +%s)
  result=0
  eqcheck --config "$job.yaml" > "$job.out" 2>&1 || result=$?
  echo "$job: exit $result after $(( $(date +%s) - start )) s"
  grep -h 'Verdict:' "$job.out" || tail -n 5 "$job.out"
  if [ "$result" -ne 0 ]; then
    exit 1
  fi
done
