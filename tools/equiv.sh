#!/bin/sh
# Proves a netlist of metadata_unit equal to the RTL with eqcheck.
#   tools/equiv.sh NETLIST OUT_DIR FILE_LIST KIT_DIR HINTS_DIR [scan]
# With "scan" the netlist has stitched chains: scan_en is held at 0 and the
# scan outputs are taken off both sides.
set -eu

netlist=$1
out=$2
file_list=$3
kit=$4
hints=$5
scan=${6:-}
top=metadata_unit
threads=${THREADS:-8}
nldm=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM

[ -s "$netlist" ] || { echo "equiv: no netlist at $netlist" >&2; exit 1; }
[ -s "$file_list" ] || { echo "equiv: no file list at $file_list" >&2; exit 1; }

# eqcheck refuses links in its paths and inputs in its working folder, so it
# runs in the resolved folder with its inputs one level below.
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

libs=""
for group in SIMPLE INVBUF AO OA SEQ; do
    for flavour in LVT SLVT; do
        for lib in "$nldm"/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*; do
            libs="$libs $lib"
        done
    done
done
libs="$libs $(cat "$kit/lib.list")"
lib_args=""
for lib in $libs; do lib_args="$lib_args --lib $lib"; done

# Reference from the RTL
sources=$(sed -e 's,//.*,,' -e 's,#.*,,' "$file_list")
remove=""
[ "$scan" = scan ] && remove="--remove-port scan_out"
"${SYNTH:-gatesyn}" ref --top $top $lib_args $remove --threads "$threads" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $sources

# Netlist copy, without the scan outputs where the chains are stitched
if [ "$scan" = scan ]; then
    perl -0pe 's/(module\s+'$top'\s*\([^;]*?)\s*,\s*scan_out\b/$1/s;
               s/^(\s*)output(\s+\[\d+:0\])?\s+scan_out\s*;/$1wire$2 scan_out;/m' \
        "$netlist" > "$work/in/netlist.v"
    grep -q 'output.*scan_out' "$work/in/netlist.v" && {
        echo "equiv: scan_out is still an output of the netlist copy" >&2; exit 1; }
else
    cp "$netlist" "$work/in/netlist.v"
fi

if [ -d "$hints" ]; then
    cp -rL "$hints" "$work/in/hints"
    hint_line="hints: ['in/hints']"
else
    hint_line=""
fi

# The job keeps golden_x: free, the stronger claim, so the netlist must agree
# whatever an x of the reference holds. The findings name every such x.
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    echo "equiv: the reference has x or undriven values, see in/ref.findings" >&2
fi

lib_list=$(printf "'%s', " $libs | sed 's/, $//')
constants=""
[ "$scan" = scan ] && constants="constants: {scan_en: 0}"

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
$constants
$hint_line
threads: $threads
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
status=0
"${EQUIV:-eqcheck}" --config job.yaml || status=$?
case $status in
    0) echo "equiv: $netlist is equivalent to the RTL" ;;
    1) echo "equiv: $netlist differs from the RTL (report.json)" >&2 ;;
    *) echo "equiv: no answer for $netlist (exit $status, eqcheck.log)" >&2 ;;
esac
exit $status
