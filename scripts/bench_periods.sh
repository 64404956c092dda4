#!/bin/sh
# ============================================================================
# bench_periods.sh : the testbench's runs of a design file at one period
# ============================================================================

# bench_periods.sh OUT_DIR SOURCE_DIR DESIGN_JSON PERIOD_NS [PLUSARG...]
#
# Runs every run that DESIGN_JSON's bench lists ("plusargs"), on RTL with the
# simulator, with the RTL and testbench files taken from SOURCE_DIR/rtl and
# SOURCE_DIR/tb (a file's path is kept from its rtl/ or tb/ on), at
# +period_ns=PERIOD_NS and any further plusargs given. Four runs go side by
# side (BENCH_JOBS). Each run's output is kept as OUT_DIR/RUN.log, and as
# OUT_DIR/RUN.out without the simulator's own lines (its banner, warnings
# and run time), which is what two builds are compared on. The last line
# of OUT_DIR/summary.txt is PASS only if every run printed BENCH PASS, ended
# with status 0 and printed no ERROR line.
CHECK_NAME=bench_periods
. "$(dirname "$0")/sim_common.sh"

[ $# -ge 4 ] || fail - "usage: bench_periods.sh OUT_DIR SOURCE_DIR DESIGN_JSON PERIOD_NS [PLUSARG...]"
out=$1
source_dir=$(cd "$2" && pwd) || fail - "no source folder $2"
design=$3
period=$4
shift 4
need_file "$design"
need_simulator
SIM_FILTER=${SIM_FILTER:-$ROOT/tools/sim_filter.sh}
[ -x "$SIM_FILTER" ] || fail - "no log filter at $SIM_FILTER (set SIM_FILTER)"
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.out "$out"/summary.txt

# File list: the design's RTL, then its bench, from the source folder
list=$out/files.f
: > "$list"
prepare_cells "$out/cells" "$list"
python3 - "$design" "$source_dir" >> "$list" <<'EOF' || fail - "cannot read the file lists of $design"
import json, sys
design = json.load(open(sys.argv[1]))
for path in design["files"] + design["bench"]["files"]:
    parts = path.split("/")
    for top in ("rtl", "tb"):
        if top in parts:
            print(sys.argv[2] + "/" + "/".join(parts[parts.index(top):]))
            break
    else:
        sys.exit("no rtl/ or tb/ in " + path)
EOF
while read -r file; do need_file "$file"; done < "$list"

# One line a run: its name, then its plusargs
python3 - "$design" > "$out/runs.txt" <<'EOF' || fail - "no bench runs in $design"
import json, sys
for plusargs in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    name = "_".join(arg.lstrip("+").replace("test=", "").replace("=", "") for arg in plusargs.split())
    print(name, plusargs)
EOF
[ -s "$out/runs.txt" ] || fail - "no bench runs in $design"

top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
export SIM_RUN
export OUT="$out" LIST="$list" TOP="$top" PERIOD="$period" EXTRA="$*"
< "$out/runs.txt" xargs -P "${BENCH_JOBS:-4}" -L 1 sh -c '
    name=$1; shift
    "$SIM_RUN" "$LIST" "$TOP" 1 "$@" +period_ns=$PERIOD $EXTRA > "$OUT/$name.log" 2>&1
    echo $? > "$OUT/$name.status"
' run
status=0
while read -r name plusargs; do
    log=$out/$name.log
    "$SIM_FILTER" "$log" > "$out/$name.out"
    run_status=$(cat "$out/$name.status" 2>/dev/null || echo none)
    if [ "$run_status" = 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q '^ERROR' "$log"; then
        echo "pass $name ($plusargs +period_ns=$period $*)" >> "$out/summary.txt"
    else
        echo "FAIL $name ($plusargs +period_ns=$period $*): exit $run_status, $(grep -m1 -E '^(ERROR|BENCH FAIL)' "$log")" >> "$out/summary.txt"
        status=1
    fi
done < "$out/runs.txt"
if [ $status = 0 ]; then
    echo "PASS $CHECK_NAME $(grep -c '^pass' "$out/summary.txt") runs at $period ns" | tee -a "$out/summary.txt"
else
    echo "FAIL $CHECK_NAME $(grep -c '^FAIL' "$out/summary.txt") of $(wc -l < "$out/runs.txt") runs at $period ns" | tee -a "$out/summary.txt"
    exit 1
fi
