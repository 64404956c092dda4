#!/bin/sh
# ============================================================================
# workload_vcd.sh : hit-and-fill activity of the final netlist
# ============================================================================

# workload_vcd.sh OUT_DIR NETLIST VCD [+vcd_from_ns=T] [+vcd_ns=T] [+vcd_whole] [+test=NAME]
# The testbench's workload run on the netlist, its flops started at random
# values, with a window of the design's activity written as a VCD. With
# +vcd_whole the VCD holds the run from +vcd_from_ns (0 unless given) to its
# end, and the run must also end with BENCH PASS.
CHECK_NAME=workload_vcd
. "$(dirname "$0")/sim_common.sh"

[ $# -ge 3 ] || fail - "usage: workload_vcd.sh OUT_DIR NETLIST VCD [+vcd_from_ns=T] [+vcd_ns=T] [+vcd_whole] [+test=NAME]"
out=$1
netlist=$2
vcd=$3
shift 3
need_file "$netlist"
design=$ROOT/${DESIGN_JSON:-design.json}
need_file "$design"
need_file "$ROOT/tests/workload_vcd.sv"
need_simulator
mkdir -p "$out"

# Bench files from the design file, the macro models among them
bench=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
        "$design") || fail - "$design has no bench files"
list=$out/files.f
: > "$list"
prepare_cells "$out/cells" "$list"
echo "$netlist" >> "$list"
for file in $bench; do
    need_file "$ROOT/$file"
    echo "$ROOT/$file" >> "$list"
done
echo "$ROOT/tests/workload_vcd.sv" >> "$list"

test_name=+test=workload
whole=0
for option in "$@"; do
    case $option in
        +test=*) test_name=$option ;;
        +vcd_whole) whole=1 ;;
    esac
done

log=$out/workload_vcd.log
SIM_GATES=1 SIM_START=random run_list "$list" workload_vcd 1 "$log" "+vcd=$vcd" $test_name "$@"
status=$?
result=$(grep "^WORKLOAD_VCD" "$log" | tail -n 1)
errors=$(grep -cE "^(ERROR|BENCH FAIL)" "$log")
verdict=1
if [ $whole = 1 ] && ! grep -q "^BENCH PASS" "$log"; then
    verdict=0
fi
if [ $status = 0 ] && [ -n "$result" ] && [ -s "$vcd" ] && [ "$errors" = 0 ] && [ $verdict = 1 ]; then
    echo "PASS $CHECK_NAME ${result#WORKLOAD_VCD }"
else
    fail - "no clean window written (exit $status, $errors bench errors, whole run $whole, BENCH PASS seen $verdict), see $log"
fi
