#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equiv_final.sh: eqcheck of the routed netlist against the RTL
# ----------------------------------------------------------------------------
# tools/equiv_final.sh WORK_DIR NETLIST
set -euo pipefail

threads=${THREADS:-8}
build=${BUILD_DIR:-build}

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$1")
netlist=$2
mkdir -p "$work/in"
rm -f "$work"/*.out "$work"/*.json

# The reference is read from one copy of the RTL, which may change under a
# running check
rm -rf "$work/rtl"
cp -r rtl "$work/rtl"

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
libs=("$cells" "$build"/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
      "$build"/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib)
sources=("$work/rtl/mcdi_pkg.sv" $(ls "$work"/rtl/*.sv | grep -v mcdi_pkg.sv) "$work"/rtl/kit/sky130/*.sv)

# ----------------------------------------------------------------------------
# Reference and inputs
# ----------------------------------------------------------------------------

gatesyn ref --top mcdi $(printf -- '--lib %s ' "${libs[@]}") --threads 4 \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 \
  || { tail -n 20 "$work/ref.log"; exit 1; }
cp "$build/synth/mcdi.v" "$work/in/synth.v"
rm -rf "$work/in/stages"
cp -r "$build/synth/stages" "$work/in/stages"
for lib in "${libs[@]}"; do
  cp "$lib" "$work/in/"
done
lib_list=$(for lib in "${libs[@]}"; do printf "'in/%s', " "$(basename "$lib")"; done | sed 's/, $//')

# The RTL and the synthesized netlist tie scan_out low, while the routed
# netlist drives it from the chain ends. For the layout job both netlists are
# copied with scan_out made an inner wire, and scan_en is held at 0. scan_in
# stays a port, because no scan flop reads it while scan_en is 0.
python3 - "$work/in/synth.v" "$work/in/synth_func.v" "$netlist" "$work/in/final_func.v" <<'STRIP'
import re
import sys

for source, target in zip(sys.argv[1::2], sys.argv[2::2]):
    text = open(source).read()
    head = text.index(";")
    header, ports = re.subn(r",\s*scan_out\b", "", text[:head], count=1)
    text, outputs = re.subn(r"\boutput\s+\[7:0\]\s+scan_out\s*;", "wire [7:0] scan_out;", header + text[head:], count=1)
    if (ports, outputs) != (1, 1):
        sys.exit(f"{source}: scan_out found {ports} times in the header and {outputs} times as an output")
    open(target, "w").write(text)
STRIP

# ----------------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------------

# RTL to synthesized netlist, as for make equiv-synth. Registers are left
# free, because synthesis drops unread bits and joins equal ones.
write_job() {
  local name=$1 mode_lines=$2
  cat > "$work/$name.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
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

# Synthesized to routed netlist, register by register. A direct job from the
# RTL does not conclude, because the clock tree builder copies clock gates
# and the registers behind a copy find no partner when they are left free.
# Fill, tap and decap cells are dropped by eqcheck, and antenna diodes are let
# off as cells that only load a net, so the copy of the netlist keeps them.
cat > "$work/layout.yaml" <<JOB
input_paths:
  - ['in/synth_func.v']
  - ['in/final_func.v']
verilog_design1_top: 'mcdi'
verilog_design2_top: 'mcdi'
liberty_files: [$lib_list]
registers: paired
constants: {scan_en: 0}
cloned_gates: allow
clock: ['core_clk', 'fabric_clk']
control_rule: off
threads: $threads
budget_wall_s: 300
report_json: 'layout.json'
log_file: 'layout.log'
JOB

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The layout job runs first, because it is short and catches a faulty layout.
# eqcheck's exit code is passed on, so that a difference (1) and no answer (2)
# stay apart.
cd "$work"
for job in layout reset settled; do
  start=$(date +%s)
  result=0
  eqcheck --config "$job.yaml" > "$job.out" 2>&1 || result=$?
  echo "$job: exit $result after $(( $(date +%s) - start )) s"
  grep -h 'diagnosis: suspect\|Verdict:' "$job.out" || tail -n 5 "$job.out"
  if [ "$result" -ne 0 ]; then
    exit "$result"
  fi
done
