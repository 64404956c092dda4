#!/bin/sh
# ============================================================================
# bench_build.sh : testbench binary from the simulator
# ============================================================================

# bench_build.sh OUT_DIR TOP FILE_LIST CELL_LIBRARY [NAME=VALUE...]
# The binary is OUT_DIR/bench. CELL_LIBRARY holds kit cells that the RTL
# instantiates; each NAME=VALUE sets a parameter of the bench top.
out=$1
top=$2
list=$3
cells=$4
shift 4

parameters=""
for setting in "$@"; do
    parameters="$parameters -G$setting"
done

mkdir -p "$out"
exec poppy verilate --binary --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --build-jobs 4 \
    --Mdir "$out" --top-module "$top" -o bench \
    -Itb -Itb/macros -Irtl -v "$cells" $parameters -f "$list"
