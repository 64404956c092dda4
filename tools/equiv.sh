#!/bin/sh
# ============================================================================
# equiv.sh : eqcheck of a layout netlist against the RTL
# ============================================================================

# equiv.sh NETLIST SYNTH_DIR WORK_DIR
# SYNTH_DIR holds 1_synth.v and the stages of the synthesis that the layout
# started from.
set -u

netlist=$1
synth_dir=$2
work=$3

top=${DESIGN_TOP:?}
platform=${PLATFORM_DIR:?}
threads=${THREADS:-8}
budget=${EQUIV_BUDGET:-900}
tools_dir=$(cd "$(dirname "$0")" && pwd)

fail() {
    echo "FAIL netlist_equiv $*"
    exit 1
}

for file in "$netlist" "$synth_dir/1_synth.v" "$synth_dir/stages/hints.lec"; do
    [ -r "$file" ] || fail "cannot read $file"
done

# ----------------------------------------------------------------------------
# Real folder, inputs one below
# ----------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link and inputs in the folder it
# runs in, and build/ is a link.
mkdir -p "$work" || fail "cannot make $work"
work=$(realpath "$work")
root=$(pwd)
rm -rf "$work/in" "$work"/*.yaml "$work"/*.json "$work"/*.log
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------

lib_dir=$(realpath "$platform/lib/NLDM")
libraries=""
for flavor in LVT RVT SLVT; do
    for group in INVBUF_${flavor}_SS_nldm_220122.lib.gz SIMPLE_${flavor}_SS_nldm_211120.lib.gz \
                 AO_${flavor}_SS_nldm_211120.lib.gz OA_${flavor}_SS_nldm_211120.lib.gz \
                 SEQ_${flavor}_SS_nldm_220123.lib; do
        libraries="$libraries $lib_dir/asap7sc7p5t_$group"
    done
done
for macro in ${MACROS:?}; do
    libraries="$libraries $lib_dir/$macro.lib"
done
lib_options=""
lib_list=""
for library in $libraries; do
    [ -r "$library" ] || fail "cannot read $library"
    lib_options="$lib_options --lib $library"
    lib_list="$lib_list${lib_list:+, }'$library'"
done

# ----------------------------------------------------------------------------
# Reference, without the scan outputs
# ----------------------------------------------------------------------------

sources=""
for file in ${RTL_FILES:?}; do
    case $file in
        /*) sources="$sources $file" ;;
        *)  sources="$sources $root/$file" ;;
    esac
done
parameters=""
if [ -n "${WALK_ENTRIES:-}" ]; then
    parameters="-G WALK_ENTRIES=$WALK_ENTRIES"
fi
gatesyn ref --top "$top" $lib_options $parameters --remove-port scan_out --threads "$threads" \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" $sources > "$work/ref.out" 2>&1 \
    || { tail -5 "$work/ref.out"; fail "no reference written, see $work/ref.out"; }

# ----------------------------------------------------------------------------
# Netlists, without the scan outputs
# ----------------------------------------------------------------------------

# The port becomes a wire in a copy, so that its drivers stay and nothing
# else of the netlist changes.
remove_port() {
    python3 - "$1" "$2" "$3" <<'EOF' || fail "cannot take $1 off $2"
import re, sys
port, source, target = sys.argv[1:]
text = open(source).read()
end = text.index(");")
head, body = text[:end], text[end:]
if re.search(r"\b%s\s*$" % port, head):
    head, found = re.subn(r",\s*\b%s\s*$" % port, "", head)
else:
    head, found = re.subn(r"\b%s\b\s*,\s*" % port, "", head, count=1)
body, declared = re.subn(r"^(\s*)output(\s*\[[^\]]*\])?\s+%s\s*;" % port, r"\1wire\2 %s;" % port,
                         body, count=1, flags=re.M)
if not found or not declared:
    sys.exit(f"no output {port} in {source}")
open(target, "w").write(head + body)
EOF
}
remove_port scan_out "$synth_dir/1_synth.v" "$work/in/synth.v"
remove_port scan_out "$netlist" "$work/in/layout.v"
cp -R "$synth_dir/stages" "$work/in/stages"

# ----------------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------------

write_job() {
    sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|$lib_list|" -e "s|@THREADS@|$threads|" \
        -e "s|@BUDGET@|$budget|" "$tools_dir/$1.yaml" > "$work/$1.yaml"
    # EQUIV_NO_GUESS=1: the layout job stops at any register it would pair
    # or drop by default, so a spare flop left under its own name fails
    if [ "$1" = equiv_layout ] && [ "${EQUIV_NO_GUESS:-0}" = 1 ]; then
        echo "no_guess: true" >> "$work/$1.yaml"
    fi
}

# Only exit 0 passes. A real fault can end as 2 (no answer), so 2 fails
# like 1.
run_job() {
    write_job "$1"
    start=$(date +%s)
    (cd "$work" && eqcheck --config "$1.yaml") > "$work/$1.out" 2>&1
    status=$?
    verdict=$(grep -h "Verdict:" "$work/$1.out" | tail -n 1 | sed 's/.*Verdict: //')
    echo "eqcheck $1: exit $status in $(( $(date +%s) - start )) s: ${verdict:-no verdict, see $work/$1.out}"
    return $status
}

# The RTL against the synthesized netlist with the stages as hints, then
# that netlist against the layout's, register by register
cd "$work" || fail "cannot enter $work"
run_job equiv_rtl    || fail "RTL against the synthesized netlist, see $work/equiv_rtl.out"
run_job equiv_layout || fail "synthesized netlist against $netlist, see $work/equiv_layout.out"
echo "PASS netlist_equiv $netlist equal to the RTL with scan_en held at 0"
