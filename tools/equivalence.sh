#!/bin/bash
# ==============================================================================
# equivalence.sh  eqcheck of a netlist against the RTL
# ==============================================================================
#
# Usage: tools/equivalence.sh LEVEL NAME NETLIST "RTL FILES"
set -euo pipefail

design=$1
name=$2
netlist=$3
rtl_files=$4

# eqcheck refuses paths through links and inputs in its working folder
root=$(pwd -P)
work=$(realpath -m build/$design/equivalence/$name)
rm -rf "$work"
mkdir -p "$work/in"

# Libraries as the layout reads them, the macros' among them at a top
settings="set design $design; source flow/common/platform.tcl; source flow/$design/settings.tcl"
libs=$(tclsh <<< "$settings; puts [join \$slow_libs \n]" | xargs realpath)
lib_list=$(printf "'%s', " $libs)
lib_flags=$(printf -- "--lib %s " $libs)

# The level's module, which a speed grade's settings name
module=$(tclsh <<< "$settings; puts \$design")

# Parameters as synthesis sets them
parameter_flags=$(tclsh <<< "$settings; foreach {name value} \$synth_parameters { puts -G\$name=\$value }")

# Scan is added after synthesis: its outputs leave both sides, and the
# scan enable is held low
scan_flags=""
constants=""
if grep -q "SDFH" "$netlist"; then
    scan_flags="--remove-port scan_out"
    constants="constants: {scan_en: 0}"
    python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ";" + body)
PYTHON
else
    cp "$netlist" "$work/in/net.v"
fi

gatesyn ref --top "$module" $parameter_flags $lib_flags $scan_flags --threads 4 \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" \
    $(for file in $rtl_files; do realpath "$file"; done)
[ -d "$root/build/$design/stages" ] && cp -r "$root/build/$design/stages" "$work/in/stages"

boxes=""
[ -f "$work/in/ref.v.boxes" ] && boxes=", 'in/ref.v.boxes'"
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v'$boxes]
  - ['in/net.v'$boxes]
verilog_design1_top: '$module'
verilog_design2_top: '$module'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
$constants
threads: 4
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
