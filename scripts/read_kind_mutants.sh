#!/bin/bash
# ============================================================================
# read_kind_mutants.sh : READ_KIND mutants against the errors run
# ============================================================================

# read_kind_mutants.sh [SOURCE_DIR [OUT_DIR]]   (from the project's root)
# SOURCE_DIR holds the patched rtl/ and tb/ of ECO 2 (default build/eco2).
# Each mutant is one sed edit of one RTL file, which must change exactly one
# line, in a copy under OUT_DIR/NAME with a bench of its own. A mutant is
# caught when its run ends without BENCH PASS, or with an ERROR or BENCH
# FAIL line, or with a non-zero status. Every survivor fails the script.
set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT" || exit 1
SOURCE=${1:-build/eco2}
OUT=${2:-build/eco2/read_kind_mutants}
DESIGN=${DESIGN:-eco/eco2/design.json}
BENCH_BUILD=${BENCH_BUILD:-$ROOT/tools/bench_build.sh}
CELLS=${CELL_MODEL:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
RUN_SECONDS=${RUN_SECONDS:-120}
JOBS=${JOBS:-4}
RUNS=${RUNS:-+test=errors}
PERIOD=${PERIOD:-1.111}

fail() {
    echo "FAIL read_kind_mutants $1"
    exit 1
}

[ -d "$SOURCE/rtl" ] && [ -d "$SOURCE/tb" ] || fail "no rtl/ and tb/ in $SOURCE (run make eco2-sources)"
[ -r "$DESIGN" ] || fail "cannot read $DESIGN"
[ -r "$CELLS" ] || fail "no clock gate model at $CELLS (set CELL_MODEL)"
[ -x "$BENCH_BUILD" ] || fail "no bench build hook at $BENCH_BUILD"
mkdir -p "$OUT"
OUT=$(cd "$OUT" && pwd)
SOURCE=$(cd "$SOURCE" && pwd)

# ----------------------------------------------------------------------------
# Mutants: name, file, sed edit
# ----------------------------------------------------------------------------

# The two beat_kind mutants of the walk queue also change its own walks.
# The rest touch only the record, its connections and the read word.
read -r -d '' MUTANTS <<'LIST'
kind_d0_stuck0         diver_mmu_error_record.sv  s/error_kind     <= beat_kind;/error_kind     <= {beat_kind[1], 1'b0};/
kind_d0_stuck1         diver_mmu_error_record.sv  s/error_kind     <= beat_kind;/error_kind     <= {beat_kind[1], 1'b1};/
kind_d1_stuck0         diver_mmu_error_record.sv  s/error_kind     <= beat_kind;/error_kind     <= {1'b0, beat_kind[0]};/
kind_d1_stuck1         diver_mmu_error_record.sv  s/error_kind     <= beat_kind;/error_kind     <= {1'b1, beat_kind[0]};/
kind_load_always       diver_mmu_error_record.sv  s/bus_error <= error_now | (bus_error & ~clear_now);/& error_kind <= beat_kind;/
kind_load_never        diver_mmu_error_record.sv  s/error_kind     <= beat_kind;/error_kind     <= error_kind;/
kind_load_every_error  diver_mmu_error_record.sv  s/bus_error <= error_now | (bus_error & ~clear_now);/& if (error_now) error_kind <= beat_kind;/
kind_reset_lost        diver_mmu_error_record.sv  s/error_kind     <= '0;//
beat_kind_swapped      diver_mmu_walk_queue.sv    /beat_kind *= beat_kind/s/& walk_kind\[index\]);/\& {walk_kind[index][0], walk_kind[index][1]});/
beat_kind_bit1_stuck0  diver_mmu_walk_queue.sv    /beat_kind *= beat_kind/s/& walk_kind\[index\]);/\& {1'b0, walk_kind[index][0]});/
record_input_swapped   diver_mmu.sv               /u_error_record (/,/);/s/\.beat_kind\( *\)(beat_kind)/.beat_kind\1({beat_kind[0], beat_kind[1]})/
config_input_response  diver_mmu.sv               /u_config (/,/);/s/\.error_kind\( *\)(error_kind)/.error_kind\1(error_response)/
word_bit16_stuck0      diver_mmu_config.sv        s/{14'd0, error_kind, error_address\[47:32\]}/{14'd0, error_kind[1], 1'b0, error_address[47:32]}/
word_bit17_stuck1      diver_mmu_config.sv        s/{14'd0, error_kind, error_address\[47:32\]}/{14'd0, 1'b1, error_kind[0], error_address[47:32]}/
word_bits_swapped      diver_mmu_config.sv        s/{14'd0, error_kind, error_address\[47:32\]}/{14'd0, error_kind[0], error_kind[1], error_address[47:32]}/
word_bits_19_18        diver_mmu_config.sv        s/{14'd0, error_kind, error_address\[47:32\]}/{12'd0, error_kind, 2'd0, error_address[47:32]}/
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
echo "pass     original               $RUNS at $PERIOD ns"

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
    printf '%-8s %-22s %s\n' "$verdict" "$name" "$cause" | tee -a "$summary"
done

total=${#names[@]}
if [ -z "$survivors" ] && [ -z "$errors" ]; then
    echo "PASS read_kind_mutants $caught of $total caught" | tee -a "$summary"
    exit 0
fi
line="FAIL read_kind_mutants $caught of $total caught"
[ -z "$survivors" ] || line="$line, survived:$survivors"
[ -z "$errors" ] || line="$line, not judged:$errors"
echo "$line" | tee -a "$summary"
exit 1
