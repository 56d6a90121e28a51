#!/usr/bin/env bash
set -euo pipefail
if [ $# -lt 4 ]; then
    echo "usage: tools/eqcheck.sh NETLIST STAGES_DIR OUT_DIR RTL_FILES.." >&2
    exit 2
fi

netlist=$(realpath "$1")
stages=$(realpath "$2")
# eqcheck refuses paths through the build link, so it runs in the real folder
work=$(realpath -m "$3")
shift 3
top=langur_d2h
synth=${SYNTH:-gatesyn}
equiv=${EQUIV:-eqcheck}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# LIBRARIES
libs=()
for vt in LVT SLVT; do
    libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
    libs+=("$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
libs+=("$lib_dir/fakeregfile_64x64.lib" "$lib_dir/fakeregfile_32x46.lib")

# INPUTS
# Inputs lie one folder below the working folder, which eqcheck requires
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done
$synth ref --top $top "${lib_flags[@]}" --ignore-assertions --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" 2>"$work/ref.log" || {
    cat "$work/ref.log" >&2
    exit 1
}
cp -r "$stages" "$work/in/stages"

# The scan outputs are stitched after placement, so they leave the netlist as they leave the reference
python3 - "$netlist" "$work/in/net.v" $top scan_out <<'EOF'
import re, sys
source, target, top, port = sys.argv[1:]
text = open(source).read()
head = re.search(r"module\s+%s\s*\((.*?)\);" % top, text, re.S)
if not head:
    sys.exit(f"no module {top} in {source}")
ports = [name.strip() for name in head.group(1).split(",")]
if port not in ports:
    sys.exit(f"{top} has no port {port}")
ports.remove(port)
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
text, found = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % port, r"wire\1 %s;" % port, text)
if found != 1:
    sys.exit(f"no output declaration of {port} in {source}")
open(target, "w").write(text)
EOF

# JOB
# x, undriven and case findings of the reference may take any value, so the job needs golden_x dont_care
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
    golden_x=dont_care
fi
lib_list=$(printf "'%s', " "${libs[@]}")
cat >"$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core', 'clk_axil']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: 4
budget_wall_s: 3600
EOF

# RUN
cd "$work"
set +e
$equiv --config job.yaml
status=$?
set -e
echo "eqcheck exit $status (0 equivalent, 1 not equivalent, 2 no answer)"
exit $status
