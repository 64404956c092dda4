#!/bin/bash
# ============================================================================
# mutant_miters.sh : walk queue entry against its surviving mutants
# ============================================================================

# mutant_miters.sh OUT_DIR
# Each case is a sed script in tests/formal that writes a mutated copy of the
# entry, and the outcome that its miter must give: the survivors 105 and 107
# are proved to change no output that the walk queue reads, and a lost
# restart of a stale leader, a bad input, must fail.
set -u

out=${1:?usage: mutant_miters.sh OUT_DIR}
root=$(cd "$(dirname "$0")/.." && pwd)
cases="105:pass:15 107:pass:9 stale_restart:fail:15"

command -v sby > /dev/null || { echo "FAIL mutant_miters - no sby on the path"; exit 1; }
mkdir -p "$out"
out=$(cd "$out" && pwd)

failures=0
for entry in $cases; do
    name=${entry%%:*}
    rest=${entry#*:}
    expect=${rest%%:*}
    index=${rest#*:}
    dir=$out/mutant_$name
    rm -rf "$dir" "$dir.work"
    mkdir -p "$dir"

    # Inputs one folder below the job, as sby copies them
    cp "$root/rtl/diver_mmu_pkg.sv" "$root/rtl/diver_mmu_walk_entry.sv" "$root/tests/formal/walk_entry_miter.sv" "$dir/"
    sed -f "$root/tests/formal/mutant_$name.sed" "$root/rtl/diver_mmu_walk_entry.sv" > "$dir/diver_mmu_walk_entry_mutant.sv"
    if ! grep -q "^module diver_mmu_walk_entry_mutant$" "$dir/diver_mmu_walk_entry_mutant.sv" \
       || cmp -s <(sed 1,5d "$root/rtl/diver_mmu_walk_entry.sv") <(sed 1,5d "$dir/diver_mmu_walk_entry_mutant.sv"); then
        echo "FAIL mutant_$name: tests/formal/mutant_$name.sed changed nothing in the entry"
        failures=$((failures + 1))
        continue
    fi

    cat > "$dir/miter.sby" <<EOF
[options]
mode prove

[engines]
abc pdr

[script]
read_slang diver_mmu_pkg.sv diver_mmu_walk_entry.sv diver_mmu_walk_entry_mutant.sv walk_entry_miter.sv --top walk_entry_miter -G INDEX=$index
prep -top walk_entry_miter
setundef -zero -init

[files]
diver_mmu_pkg.sv
diver_mmu_walk_entry.sv
diver_mmu_walk_entry_mutant.sv
walk_entry_miter.sv
EOF

    (cd "$dir" && timeout 600 sby -f -d "$dir.work" miter.sby > sby.log 2>&1)
    status=$?
    result=$(grep -o "DONE ([A-Z]*, rc=[0-9]*)" "$dir/sby.log" | tail -n 1)
    case "$expect:$result" in
        "pass:DONE (PASS, rc=0)")
            echo "ok   mutant_$name: proved, $result" ;;
        "fail:DONE (FAIL, rc=2)")
            echo "ok   mutant_$name: bad input caught, $(grep -o "failed assertion.*" "$dir/sby.log" | head -n 1)" ;;
        *)
            echo "FAIL mutant_$name: expected $expect, got ${result:-no verdict} (exit $status), see $dir/sby.log"
            failures=$((failures + 1)) ;;
    esac
done

if [ $failures -ne 0 ]; then
    echo "FAIL mutant_miters $failures of 3 cases"
    exit 1
fi
echo "PASS mutant_miters survivors 105 and 107 change no read output; the bad input fails"
