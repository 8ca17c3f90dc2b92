#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# scan_shift.sh    Scan shift simulation through every chain
# -----------------------------------------------------------------------------
set -u -o pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: scripts/scan_shift.sh lu_part [PART_NETLIST]"
    echo "       scripts/scan_shift.sh taupe_lu [TOP_NETLIST [PART_NETLIST]]"
    echo "       scripts/scan_shift.sh all"
    echo "  Traces the chains with scripts/scan_chains.py, writes the scan definition"
    echo "  and simulates a shift through every chain in Verilator. The top also runs"
    echo "  the capture-to-shift and shift-to-capture switches. The netlists default to"
    echo "  build/LEVEL/final.v. Outputs go to SCAN_WORK (build/scan); SIM_ARGS passes"
    echo "  plusargs to the bench (for example +axi_divided)."
}

case "${1:-}" in
    lu_part | taupe_lu) levels="$1" ;;
    all) levels="lu_part taupe_lu" ;;
    -h | --help) usage; exit 0 ;;
    *) usage; exit 2 ;;
esac
if [ "$levels" = "lu_part taupe_lu" ] && [ $# -gt 1 ]; then
    usage
    exit 2
fi

work=${SCAN_WORK:-build/scan}
threads=${THREADS:-2}
export TMPDIR=${TMPDIR:-/tmp}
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
cell_files=$(ls "$cell_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v "$cell_dir"/empty.v 2>/dev/null)
seq_file=$(ls "$cell_dir"/asap7sc7p5t_SEQ_RVT_TT_*.v 2>/dev/null)
for tool in verilator python3 timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "FAIL $tool not on PATH"
        echo "SCAN_SHIFT FAIL"
        exit 1
    fi
done
if [ "$(echo "$cell_files" | wc -w)" -ne 5 ] || [ -z "$seq_file" ] || [ -z "$macro_files" ]; then
    echo "FAIL cell models in $cell_dir or macro models in tb/macros missing"
    echo "SCAN_SHIFT FAIL"
    exit 1
fi

# Verilator runs the kit's sequential tables as level-sensitive code, so a
# flop can see the new output of a flop on the same edge. Each flop table
# becomes an edge-triggered process and each latch table a latch process,
# with the kit's own input logic around them.
models="$work/models"
mkdir -p "$models"
sed -E \
    -e '/^\s*altos_dff_err /d' \
    -e 's/^(\s*)altos_dff \((\w+), \w+, (\w+), (\w+), \w+\);/\1reg \2_state;\n\1always @(posedge \3) \2_state <= \4;\n\1assign \2 = \2_state;/' \
    -e 's/^(\s*)altos_latch \((\w+), \w+, (\w+), (\w+)\);/\1reg \2_state;\n\1always_latch if (\3) \2_state = \4;\n\1assign \2 = \2_state;/' \
    "$seq_file" >"$models/cells_seq.v"
if grep -qE '^\s*altos_(dff|latch) \(' "$models/cells_seq.v"; then
    echo "FAIL sequential tables left in $models/cells_seq.v"
    echo "SCAN_SHIFT FAIL"
    exit 1
fi

cells="$models/cells.v"
cat $cell_files "$models/cells_seq.v" >"$cells"
flavor_copies $cell_files "$models/cells_seq.v" >>"$cells"

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

# The stitcher names each scan enable buffer after its own output net.
# Verilog keeps nets and instances in one name space and Verilator rejects
# the pair, so the simulation copy renames such instances.
rename_clashes() {
    local netlist=$1
    awk '
        FNR == NR && /^ wire / { name = $NF; sub(/;$/, "", name); net[name] = 1; next }
        FNR == NR { next }
        /^ [A-Za-z0-9_]+ [A-Za-z0-9_]+ \(/ && ($2 in net) { sub(" " $2 " \\(", " " $2 "_cell ("); renamed++ }
        { print }
        END { print renamed + 0 > "/dev/stderr" }
    ' "$netlist" "$netlist" >"$netlist.renamed" 2>"$netlist.clashes" && mv "$netlist.renamed" "$netlist"
}

# Bench headers from the scan definition: lengths, inversions and, for each
# chain position, the value its flop takes at a capture pulse.
write_headers() {
    local view=$1 directory=$2
    python3 - "$view" "$directory" <<'EOF'
import json
import sys

view = json.load(open(sys.argv[1]))
directory = sys.argv[2]
chains = view["chains"]
longest = max(chain["length"] for chain in chains)
with open(directory + "/scan_chains.svh", "w") as handle:
    handle.write("localparam int CHAINS = %d;\n" % len(chains))
    handle.write("localparam int MAX_LENGTH = %d;\n" % longest)
    handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n"
                 % ", ".join(str(chain["length"]) for chain in chains))
    handle.write("localparam bit CHAIN_INVERSION [CHAINS] = '{%s};\n"
                 % ", ".join("1'b%d" % chain["inversion"] for chain in chains))
    count = max(len(chain["segments"]) for chain in chains)
    names = []
    ends = []
    for chain in chains:
        segments = chain["segments"] + [{"instance": "", "length": 0}] * (count - len(chain["segments"]))
        names.append("'{%s}" % ", ".join('"%s"' % segment["instance"] for segment in segments))
        total = 0
        row = []
        for segment in segments:
            total += segment["length"]
            row.append(str(total))
        ends.append("'{%s}" % ", ".join(row))
    handle.write("localparam int SEGMENTS = %d;\n" % count)
    handle.write("localparam string SEGMENT_NAME [CHAINS][SEGMENTS] = '{%s};\n" % ", ".join(names))
    handle.write("localparam int SEGMENT_END [CHAINS][SEGMENTS] = '{%s};\n" % ", ".join(ends))

# A flop captures QN = !D, and the bit that the model holds for it is QN
# with the inversion from scan_in to that QN.
with open(directory + "/scan_capture.svh", "w") as handle:
    for chain in chains:
        terms = ["%d'd0" % (longest - chain["length"])] if chain["length"] < longest else []
        for flop in reversed(chain["flops"]):
            local = flop["name"]
            path = "dut."
            if flop["segment"] != view["design"]:
                local = local[len(flop["segment"]) + 1:]
                path += flop["segment"] + "."
            flip = 1 - flop["parity_from_scan_in"]
            terms.append("(%s\\%s .D ^ 1'b%d)" % (path, local, flip))
        handle.write("assign capture_bits[%d] = {\n  %s\n};\n" % (chain["chain"], ",\n  ".join(terms)))
EOF
}

# -----------------------------------------------------------------------------
# One level
# -----------------------------------------------------------------------------

run_level() {
    local level=$1
    local netlist=$2
    local part=${3:-}
    local directory="$work/$level"
    local start=$SECONDS
    mkdir -p "$directory"
    for file in "$netlist" $part; do
        if [ ! -r "$file" ]; then
            fail "$level  netlist $file not found"
            return
        fi
    done

    local sources=()
    local defines=()
    local others=$macro_files
    if [ "$level" = taupe_lu ]; then
        strip_modules "$part" "$directory/lu_part.v" $(module_names $macro_files)
        others="$others $directory/lu_part.v"
        defines+=(-DLEVEL_TOP)
    fi
    strip_modules "$netlist" "$directory/$level.v" $(module_names $others)

    # The partition netlist has no parameters left, so overrides that
    # synthesis writes on its instances in the top are dropped.
    if [ "$level" = taupe_lu ]; then
        awk '
            /^ *lu_part #\($/ { sub(/#\($/, ""); printf "%s", $0; skip = 1; next }
            skip && /^ *\) / { sub(/^ *\)/, ""); print; skip = 0; next }
            skip == 0 { print }
        ' "$directory/$level.v" >"$directory/$level.unparameterized.v"
        mv "$directory/$level.unparameterized.v" "$directory/$level.v"
        sources=("$directory/$level.v" "$directory/lu_part.v")
    else
        sources=("$directory/$level.v")
    fi

    # Trace and scan definition
    local trace_options=(--shift-clock clk=clk)
    if [ "$level" = taupe_lu ]; then
        trace_options=(--func-clock clk=clk --func-clock s_axi_aclk=s_axi_aclk --shift-value u_scan_enable.u_gate=1)
        for phase in 0 1 2 3; do
            trace_options+=(--shift-clock "clk_shift$phase=u_phase.g_phase[$phase].u_buffer.u_buffer")
        done
    fi
    rm -f "$directory/scan_chains.json"
    python3 scripts/scan_chains.py "$netlist" $part --top "$level" "${trace_options[@]}" \
        --json "$directory/scan_chains.json" --text "$directory/scan_chains.txt" >"$directory/trace.log" 2>&1
    local traced=$?
    grep -E '^(ERROR|WARNING|SCAN_CHAINS)' "$directory/trace.log" | head -20 | sed "s/^/  $level  /"
    if [ "$traced" -ne 0 ]; then
        fail "$level  chain trace (see $directory/trace.log)"
    fi
    if [ ! -s "$directory/scan_chains.json" ] ||
        ! python3 -c 'import json, sys; v = json.load(open(sys.argv[1])); sys.exit(0 if len(v["chains"]) == 8 and all(c["complete"] for c in v["chains"]) else 1)' \
            "$directory/scan_chains.json"; then
        fail "$level  no complete set of chains to simulate"
        return
    fi
    write_headers "$directory/scan_chains.json" "$directory"
    for file in "${sources[@]}"; do
        rename_clashes "$file"
    done
    echo "  $level  instances renamed where a net has the same name: $(cat "${sources[@]/%/.clashes}" | paste -sd' ')"

    # Build
    local log="$directory/sim.log"
    local build_start=$SECONDS
    rm -rf "$directory/obj"
    if ! timeout 3600 verilator --binary --timing -j "$threads" --timescale 1ns/10ps \
            -Wno-fatal -Wno-SPECIFYIGN \
            --top-module scan_shift_tb "${defines[@]}" -I"$directory" -Mdir "$directory/obj" -o scan_shift_tb \
            tests/scan/scan_shift_tb.sv "${sources[@]}" $macro_files "$cells" \
            >"$directory/build.log" 2>&1; then
        fail "$level  Verilator could not build the bench (see $directory/build.log)"
        grep -m 5 -E '%Error' "$directory/build.log"
        return
    fi
    local build_time=$((SECONDS - build_start))
    echo "  $level  Verilator warnings: $(grep -c '^%Warning' "$directory/build.log") (path delays of the kit models are ignored)"

    # Run
    local run_start=$SECONDS
    if ! timeout 3600 "$directory/obj/scan_shift_tb" ${SIM_ARGS:-} >"$log" 2>&1; then
        fail "$level  simulation did not finish (see $log)"
        tail -5 "$log"
        return
    fi
    local run_time=$((SECONDS - run_start))
    grep -E '^(SESSION|CAPTURE|UNLOAD|CHAIN|CHECKED|MISMATCH|ERROR)' "$log" | head -80 | sed "s/^/  $level  /"
    if ! grep -q '^SCAN_SHIFT_BENCH PASS$' "$log" || grep -q '^SCAN_SHIFT_BENCH FAIL$' "$log"; then
        fail "$level  scan shift bench failed ($netlist, build $build_time s, run $run_time s)"
        return
    fi
    if [ "$traced" -ne 0 ]; then
        fail "$level  shift passed on a netlist whose trace failed ($netlist)"
        return
    fi
    echo "PASS $level  $(grep -m1 '^CHECKED' "$log" | cut -d, -f1 | sed 's/^CHECKED //'), build $build_time s, run $run_time s, $((SECONDS - start)) s in all ($netlist)"
}

for level in $levels; do
    if [ "$level" = taupe_lu ]; then
        run_level taupe_lu "${2:-build/taupe_lu/final.v}" "${3:-build/lu_part/final.v}"
    else
        run_level lu_part "${2:-build/lu_part/final.v}"
    fi
done

if [ "$failed" -eq 0 ]; then
    echo "SCAN_SHIFT PASS"
    exit 0
fi
echo "SCAN_SHIFT FAIL ($failed)"
exit 1
