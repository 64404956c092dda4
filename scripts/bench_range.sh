#!/bin/sh
# ============================================================================
# bench_range.sh : bench runs at other walk queue sizes
# ============================================================================

# bench_range.sh [SIZE...]   (from the project's root; default 8 24)
# The sign-off bench sets no parameter, so each size gets a copy of the top
# with that default and a bench built with the same value, in a folder of
# its own. Every run of design.json runs, four at a time; a failing run is
# listed with its first error and the script exits 1.
ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=${BENCH_RANGE_DIR:-$ROOT/build/bench-range}
BENCH_BUILD=${BENCH_BUILD:-$ROOT/tools/bench_build.sh}
RUN_SECONDS=${RUN_SECONDS:-120}
JOBS=${JOBS:-4}
CELLS=${CELL_MODEL:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
[ $# -gt 0 ] || set -- 8 24

cd "$ROOT" || exit 1
[ -r "$CELLS" ] || { echo "FAIL bench-range: no clock gate model at $CELLS (set CELL_MODEL)"; exit 1; }
[ -x "$BENCH_BUILD" ] || { echo "FAIL bench-range: no bench build hook at $BENCH_BUILD"; exit 1; }
mkdir -p "$BUILD"
summary=$BUILD/summary.txt
commit=$(git rev-parse --short HEAD 2>/dev/null)
changed=$(git status --porcelain rtl tb 2>/dev/null | wc -l)
echo "bench-range at $commit, $changed files changed in rtl/ and tb/, sizes $*" > "$summary"
status=0

for size in "$@"; do
    dir=$BUILD/entries_$size
    rm -rf "$dir"
    mkdir -p "$dir/logs"

    # Top with its own default
    sed "s/parameter int WALK_ENTRIES = [0-9]*/parameter int WALK_ENTRIES = $size/" rtl/diver_mmu.sv > "$dir/diver_mmu.sv"
    grep -q "parameter int WALK_ENTRIES = $size\$" "$dir/diver_mmu.sv" || {
        echo "FAIL bench-range: no WALK_ENTRIES default in rtl/diver_mmu.sv"; exit 1; }

    # Sources in design.json's order, the top replaced
    python3 - "$dir" > "$dir/files.f" <<'PYTHON'
import json, sys
design = json.load(open("design.json"))
for name in design["files"] + design["bench"]["files"]:
    print(sys.argv[1] + "/diver_mmu.sv" if name == "rtl/diver_mmu.sv" else name)
PYTHON
    python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' > "$dir/runs.txt"

    if ! sh "$BENCH_BUILD" "$dir/obj" diver_mmu_tb "$dir/files.f" "$CELLS" WALK_ENTRIES="$size" \
            > "$dir/build.log" 2>&1; then
        echo "$size build FAIL see $dir/build.log" >> "$summary"
        status=1
        continue
    fi

    # Runs, four at a time
    tr ' ' '\037' < "$dir/runs.txt" | xargs -P "$JOBS" -I RUN sh -c '
        plusargs=$(echo "RUN" | tr "\037" " ")
        name=$(echo "$plusargs" | tr -d "+" | tr " " ",")
        start=$(date +%s.%N)
        timeout '"$RUN_SECONDS"' '"$dir"'/obj/bench $plusargs +period_ns=1.25 > '"$dir"'/logs/$name.log 2>&1
        echo "$?" > '"$dir"'/logs/$name.exit
        echo "$start $(date +%s.%N)" > '"$dir"'/logs/$name.time'

    while read -r plusargs; do
        name=$(echo "$plusargs" | tr -d "+" | tr " " ",")
        log=$dir/logs/$name.log
        seconds=$(awk '{ printf "%.1f", $2 - $1 }' "$dir/logs/$name.time")
        cycles=$(sed -n 's/^RESULT .*, cycle \([0-9]*\)$/\1/p' "$log")
        bound=$(sed -n 's/^INFO replay bound worst \([0-9]*\) of \([0-9]*\) cycles.*/\1 of \2/p' "$log")
        if grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL\|^ERROR' "$log" &&
           [ "$(cat "$dir/logs/$name.exit")" = 0 ]; then
            verdict=PASS
            cause=
        else
            verdict=FAIL
            cause=$(grep -m 1 '^ERROR' "$log" | cut -c 1-160)
            [ -n "$cause" ] || cause="exit $(cat "$dir/logs/$name.exit"): $(tail -n 1 "$log" | cut -c 1-120)"
            status=1
        fi
        printf '%-4s %-22s %-5s %7s cycles %5s s  bound %-12s %s\n' "$size" "$name" "$verdict" \
            "${cycles:--}" "$seconds" "${bound:--}" "$cause" >> "$summary"
    done < "$dir/runs.txt"
done

cat "$summary"
exit $status
