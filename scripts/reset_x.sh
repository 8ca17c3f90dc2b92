#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# reset_x.sh    Four-state reset simulation of the netlists
# -----------------------------------------------------------------------------
set -u -o pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: scripts/reset_x.sh [lu_part|taupe_lu|all] [NETLIST]"
    echo "  Simulates build/LEVEL/synth.v (or NETLIST for one level) in Icarus from"
    echo "  all flops X, applies both resets for their minimum length with idle inputs,"
    echo "  and fails if a control output is X or Z afterwards."
    echo "  The top also reads build/lu_part/synth.v, or PART_NETLIST if set."
}

case "${1:-all}" in
    lu_part | taupe_lu) levels="$1" ;;
    all) levels="lu_part taupe_lu" ;;
    -h | --help) usage; exit 0 ;;
    *) usage; exit 2 ;;
esac
if [ $# -ge 2 ] && [ "$levels" = "lu_part taupe_lu" ]; then
    usage
    exit 2
fi

work=build/checks/reset_x
mkdir -p "$work"
failed=0

fail() {
    echo "FAIL $*"
    failed=$((failed + 1))
}

# -----------------------------------------------------------------------------
# Tools and models
# -----------------------------------------------------------------------------

source scripts/netlist_models.sh
cell_files=$(ls "$cell_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v "$cell_dir"/asap7sc7p5t_SEQ_RVT_TT_*.v 2>/dev/null)
if ! command -v iverilog >/dev/null || ! command -v vvp >/dev/null; then
    echo "FAIL iverilog or vvp not on PATH"
    echo "RESET_X FAIL"
    exit 1
fi
if [ "$(echo "$cell_files" | wc -w)" -ne 5 ] || [ -z "$macro_files" ]; then
    echo "FAIL cell models in $cell_dir or macro models in tb/macros missing"
    echo "RESET_X FAIL"
    exit 1
fi

flavors="$work/cells_flavors.v"
flavor_copies $cell_files >"$flavors"

# -----------------------------------------------------------------------------
# One level
# -----------------------------------------------------------------------------

run_level() {
    local level=$1 netlist=$2
    local defines=()
    local others=$macro_files
    if [ ! -r "$netlist" ]; then
        fail "$level  netlist $netlist not found"
        return
    fi
    local part=""
    if [ "$level" = taupe_lu ]; then
        part="${PART_NETLIST:-build/lu_part/synth.v}"
        if [ ! -r "$part" ]; then
            fail "$level  partition netlist $part not found"
            return
        fi
        strip_modules "$part" "$work/lu_part_for_top.v" $(module_names $macro_files)
        part="$work/lu_part_for_top.v"
        others="$others $part"
        defines+=(-DLEVEL_TOP)
    fi
    strip_modules "$netlist" "$work/$level.v" $(module_names $others)

    # The partition netlist has no parameters left, so the overrides that
    # synthesis writes on its instances in the top are dropped.
    if [ "$level" = taupe_lu ]; then
        awk '
            /^ *lu_part #\($/ { sub(/#\($/, ""); printf "%s", $0; skip = 1; next }
            skip && /^ *\) / { sub(/^ *\)/, ""); print; skip = 0; next }
            skip == 0 { print }
        ' "$work/$level.v" >"$work/$level.unparameterized.v"
        mv "$work/$level.unparameterized.v" "$work/$level.v"
    fi
    local sources=("$work/$level.v" $part)

    local binary="$work/$level.vvp"
    local log="$work/$level.log"
    local start=$SECONDS
    if ! iverilog -g2005 -o "$binary" -s reset_x_tb "${defines[@]}" \
            tests/reset_x_tb.v "${sources[@]}" $macro_files $cell_files "$flavors" \
            >"$log.compile" 2>&1; then
        fail "$level  iverilog could not build $netlist (see $log.compile)"
        grep -m 5 -i error "$log.compile"
        return
    fi
    if ! timeout 240 vvp -n "$binary" >"$log" 2>&1; then
        fail "$level  simulation did not finish (see $log)"
        return
    fi

    local outputs passes
    outputs=$(grep -cE '^(PASS|FAIL) ' "$log")
    passes=$(grep -cE '^PASS ' "$log")
    grep -E '^(PASS|FAIL) ' "$log" | sed "s/^\(PASS\|FAIL\) /\1 $level  /"
    if ! grep -q '^RESET_X_BENCH PASS$' "$log" || [ "$outputs" -ne 9 ] || [ "$passes" -ne 9 ]; then
        fail "$level  $passes of 9 control outputs known after reset ($netlist)"
    else
        echo "PASS $level  9 of 9 control outputs known after reset, $((SECONDS - start)) s ($netlist)"
    fi
}

for level in $levels; do
    run_level "$level" "${2:-build/$level/synth.v}"
done

if [ "$failed" -eq 0 ]; then
    echo "RESET_X PASS"
    exit 0
fi
echo "RESET_X FAIL ($failed)"
exit 1
