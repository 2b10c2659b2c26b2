#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equiv_synth.sh: eqcheck of the sky130 netlist against the RTL
# ----------------------------------------------------------------------------
# tools/equiv_synth.sh WORK_DIR
set -euo pipefail

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$1")
mkdir -p "$work/in"

# Netlist and reference come from one copy of the RTL, which may change
# under a running check
rm -rf "$work/rtl"
cp -r rtl "$work/rtl"
synth_dir=$work/synth
gatesyn tools/synth_sky130.tcl "$synth_dir" "$work/rtl" > "$work/synth.log" 2>&1

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
libs=("$cells" build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
      build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib)
sources=("$work/rtl/mcdi_pkg.sv" $(ls "$work"/rtl/*.sv | grep -v mcdi_pkg.sv) "$work"/rtl/kit/sky130/*.sv)

# Reference
gatesyn ref --top mcdi $(printf -- '--lib %s ' "${libs[@]}") --threads 4 \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]}"
cp "$synth_dir/mcdi.v" "$work/in/net.v"
rm -rf "$work/in/stages"
cp -r "$synth_dir/stages" "$work/in/stages"
for lib in "${libs[@]}"; do
  cp "$lib" "$work/in/"
done

# Registers keep their RTL names in synthesis, so they are paired one to one.
# Both clocks are listed, so pulses on crossings are not judged here.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'mcdi'
verilog_design2_top: 'mcdi'
liberty_files: [$(for lib in "${libs[@]}"; do printf "'in/%s', " "$(basename "$lib")"; done | sed 's/, $//')]
registers: paired
golden_x: free
coarse_cells: true
clock: ['core_clk', 'fabric_clk']
control_rule: off
hints: ['in/stages']
threads: 4
budget_wall_s: 1500
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
