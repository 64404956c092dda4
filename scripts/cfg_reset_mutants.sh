#!/bin/bash
# ============================================================================
# cfg_reset_mutants.sh : AXI4-Lite reset term mutants against the resets run
# ============================================================================

# cfg_reset_mutants.sh [SOURCE_DIR [OUT_DIR]]   (from the project's root)
# SOURCE_DIR holds the patched rtl/ and tb/ of ECO 3 (default build/eco3).
# Each mutant is one sed edit of one RTL file, which must change exactly one
# line, in a copy under OUT_DIR/NAME with a bench of its own. A mutant is
# caught when its run ends without BENCH PASS, or with an ERROR or BENCH
# FAIL line, or with a non-zero status. Every survivor fails the script.
set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT" || exit 1
SOURCE=${1:-build/eco3}
OUT=${2:-build/eco3/cfg_reset_mutants}
DESIGN=${DESIGN:-eco/eco3/design.json}
BENCH_BUILD=${BENCH_BUILD:-$ROOT/tools/bench_build.sh}
CELLS=${CELL_MODEL:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
RUN_SECONDS=${RUN_SECONDS:-120}
JOBS=${JOBS:-4}
RUNS=${RUNS:-+test=resets}
PERIOD=${PERIOD:-1.111}

fail() {
    echo "FAIL cfg_reset_mutants $1"
    exit 1
}

[ -d "$SOURCE/rtl" ] && [ -d "$SOURCE/tb" ] || fail "no rtl/ and tb/ in $SOURCE (run make eco3-sources)"
[ -r "$DESIGN" ] || fail "cannot read $DESIGN"
[ -r "$CELLS" ] || fail "no clock gate model at $CELLS (set CELL_MODEL)"
[ -x "$BENCH_BUILD" ] || fail "no bench build hook at $BENCH_BUILD"
mkdir -p "$OUT"
OUT=$(cd "$OUT" && pwd)
SOURCE=$(cd "$SOURCE" && pwd)

# ----------------------------------------------------------------------------
# Mutants: name, file, sed edit
# ----------------------------------------------------------------------------

# Each edit touches one of the five assignments that AND an output with the
# cfg_rst_n pin. The synchronised and core-clock terms are the resets that
# the registers behind the port already see, so only the pin closes the port
# at the first edge after the fall.
read -r -d '' MUTANTS <<'LIST'
awready_term_dropped      diver_mmu.sv  s/= cfg_awready_inside & cfg_rst_n;/= cfg_awready_inside;/
wready_term_dropped       diver_mmu.sv  s/= cfg_wready_inside & cfg_rst_n;/= cfg_wready_inside;/
bvalid_term_dropped       diver_mmu.sv  s/= cfg_bvalid_inside & cfg_rst_n;/= cfg_bvalid_inside;/
arready_term_dropped      diver_mmu.sv  s/= cfg_arready_inside & cfg_rst_n;/= cfg_arready_inside;/
rvalid_term_dropped       diver_mmu.sv  s/= cfg_rvalid_inside & cfg_rst_n;/= cfg_rvalid_inside;/
awready_synchronised      diver_mmu.sv  s/= cfg_awready_inside & cfg_rst_n;/= cfg_awready_inside \& cfg_reset_n;/
wready_synchronised       diver_mmu.sv  s/= cfg_wready_inside & cfg_rst_n;/= cfg_wready_inside \& cfg_reset_n;/
bvalid_synchronised       diver_mmu.sv  s/= cfg_bvalid_inside & cfg_rst_n;/= cfg_bvalid_inside \& cfg_reset_n;/
arready_synchronised      diver_mmu.sv  s/= cfg_arready_inside & cfg_rst_n;/= cfg_arready_inside \& cfg_reset_n;/
rvalid_synchronised       diver_mmu.sv  s/= cfg_rvalid_inside & cfg_rst_n;/= cfg_rvalid_inside \& cfg_reset_n;/
bvalid_core_synchronised  diver_mmu.sv  s/= cfg_bvalid_inside & cfg_rst_n;/= cfg_bvalid_inside \& cfg_reset_core_n;/
wready_core_synchronised  diver_mmu.sv  s/= cfg_wready_inside & cfg_rst_n;/= cfg_wready_inside \& cfg_reset_core_n;/
arready_core_pin          diver_mmu.sv  s/= cfg_arready_inside & cfg_rst_n;/= cfg_arready_inside \& rst_n;/
rvalid_term_inverted      diver_mmu.sv  s/= cfg_rvalid_inside & cfg_rst_n;/= cfg_rvalid_inside \& ~cfg_rst_n;/
bvalid_term_ored          diver_mmu.sv  s/= cfg_bvalid_inside & cfg_rst_n;/= cfg_bvalid_inside | cfg_rst_n;/
awready_from_arready      diver_mmu.sv  s/= cfg_awready_inside & cfg_rst_n;/= cfg_arready_inside \& cfg_rst_n;/
wready_from_awready       diver_mmu.sv  s/= cfg_wready_inside & cfg_rst_n;/= cfg_awready_inside \& cfg_rst_n;/
arready_from_awready      diver_mmu.sv  s/= cfg_arready_inside & cfg_rst_n;/= cfg_awready_inside \& cfg_rst_n;/
bvalid_from_rvalid        diver_mmu.sv  s/= cfg_bvalid_inside & cfg_rst_n;/= cfg_rvalid_inside \& cfg_rst_n;/
rvalid_from_bvalid        diver_mmu.sv  s/= cfg_rvalid_inside & cfg_rst_n;/= cfg_bvalid_inside \& cfg_rst_n;/
LIST

# ----------------------------------------------------------------------------
# Copies and edits
# ----------------------------------------------------------------------------

# Every edit is made before any bench is built, so that a changed RTL stops
# the script at once.
names=()
while read -r name file edit; do
    dir=$OUT/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    cp -R "$SOURCE/rtl" "$dir/rtl"
    [ -r "$dir/rtl/$file" ] || fail "$name: no $file in $SOURCE/rtl"
    sed -e "$edit" "$SOURCE/rtl/$file" > "$dir/rtl/$file" || fail "$name: sed rejected its edit"
    diff "$SOURCE/rtl/$file" "$dir/rtl/$file" > "$dir/edit.diff"
    removed=$(grep -c '^<' "$dir/edit.diff")
    added=$(grep -c '^>' "$dir/edit.diff")
    [ "$removed:$added" = 1:1 ] || fail "$name: the edit of $file changed $removed lines, not one (RTL changed?)"
    names+=("$name")
done <<< "$MUTANTS"
rm -rf "$OUT/original"
mkdir -p "$OUT/original"
cp -R "$SOURCE/rtl" "$OUT/original/rtl"

# ----------------------------------------------------------------------------
# Build and run one copy
# ----------------------------------------------------------------------------

# The verdict file holds: caught, survived or error, then the cause.
judge() {
    dir=$OUT/$1

    python3 - "$DESIGN" "$dir" "$SOURCE" > "$dir/files.f" <<'PYTHON' || { echo "error no file list" > "$dir/verdict"; return; }
import json, sys
design = json.load(open(sys.argv[1]))
for path in design["files"] + design["bench"]["files"]:
    parts = path.split("/")
    if "rtl" in parts:
        print(sys.argv[2] + "/" + "/".join(parts[parts.index("rtl"):]))
    elif "tb" in parts:
        print(sys.argv[3] + "/" + "/".join(parts[parts.index("tb"):]))
    else:
        sys.exit("no rtl/ or tb/ in " + path)
PYTHON

    if ! sh "$BENCH_BUILD" "$dir/obj" diver_mmu_tb "$dir/files.f" "$CELLS" > "$dir/build.log" 2>&1 \
       || [ ! -x "$dir/obj/bench" ]; then
        echo "error bench build failed, see $dir/build.log" > "$dir/verdict"
        return
    fi

    causes=""
    for run in $RUNS; do
        log=$dir/${run#+test=}.log
        timeout "$RUN_SECONDS" "$dir/obj/bench" "$run" +period_ns="$PERIOD" > "$log" 2>&1
        status=$?
        if [ $status = 124 ]; then
            causes="$causes; $run: no end within $RUN_SECONDS s"
        elif grep -q '^ERROR\|^BENCH FAIL' "$log"; then
            causes="$causes; $run: $(grep -m 1 '^ERROR\|^BENCH FAIL' "$log" | cut -c 1-150)"
        elif [ $status != 0 ] || ! grep -q '^BENCH PASS' "$log"; then
            causes="$causes; $run: exit $status without BENCH PASS"
        fi
    done
    if [ -n "$causes" ]; then
        echo "caught ${causes#; }" > "$dir/verdict"
    else
        echo "survived $RUNS ended with BENCH PASS" > "$dir/verdict"
    fi
}

# ----------------------------------------------------------------------------
# Unmutated copy
# ----------------------------------------------------------------------------

judge original
read -r verdict cause < "$OUT/original/verdict"
[ "$verdict" = survived ] || fail "the unmutated copy does not pass: $cause"
echo "pass     original                  $RUNS at $PERIOD ns"

# ----------------------------------------------------------------------------
# Mutants, JOBS at a time
# ----------------------------------------------------------------------------

for name in "${names[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
        wait -n
    done
    judge "$name" &
done
wait

caught=0
survivors=""
errors=""
summary=$OUT/summary.txt
: > "$summary"
for name in "${names[@]}"; do
    verdict=error
    cause="no verdict written"
    [ -r "$OUT/$name/verdict" ] && read -r verdict cause < "$OUT/$name/verdict"
    case $verdict in
        caught)   caught=$((caught + 1)) ;;
        survived) survivors="$survivors $name" ;;
        *)        errors="$errors $name" ;;
    esac
    printf '%-8s %-25s %s\n' "$verdict" "$name" "$cause" | tee -a "$summary"
done

total=${#names[@]}
if [ -z "$survivors" ] && [ -z "$errors" ]; then
    echo "PASS cfg_reset_mutants $caught of $total caught" | tee -a "$summary"
    exit 0
fi
line="FAIL cfg_reset_mutants $caught of $total caught"
[ -z "$survivors" ] || line="$line, survived:$survivors"
[ -z "$errors" ] || line="$line, not judged:$errors"
echo "$line" | tee -a "$summary"
exit 1
