#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ir_both_loads.sh    Static IR at both loads on both levels
# -----------------------------------------------------------------------------
set -u -o pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: scripts/ir_both_loads.sh [PART_STAGE [TOP_STAGE]]"
    echo "  Static IR drop of lu_part and taupe_lu at 1.25 times the functional and"
    echo "  the shift load, VDD and VSS, against each level's share and the 3% total."
    echo "  Reads build/LEVEL/STAGE.odb and .v (default final for both, the top's"
    echo "  stage defaults to the partition's), .spef where it exists, and the"
    echo "  top's bump sites in build/taupe_lu/reports/bumps.txt. Writes build/ir/."
    echo "  IR_TOP_DIR reads the top from another build folder (build/eco/taupe_lu"
    echo "  after an ECO)."
    echo "  Environment: THREADS (2), IR_SCALE (1.25, never less),"
    echo "  IR_BUMPS (another bump list, lines NET LAYER X Y in um), IR_KEEP=1 (judge"
    echo "  the copies that the last run took again)."
    echo "  Exits 0 when every figure is within its limit, 1 on a miss, 2 when"
    echo "  anything cannot run."
}

case "${1:-final}" in
    -h | --help) usage; exit 0 ;;
esac
part_stage=${1:-final}
top_stage=${2:-$part_stage}
for name in "$part_stage" "$top_stage"; do
    case $name in
        place | cts | groute | route | final) ;;
        *) usage; exit 2 ;;
    esac
done
declare -A stage=([lu_part]=$part_stage [taupe_lu]=$top_stage)

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export THREADS=${THREADS:-2}
export IR_SCALE=${IR_SCALE:-1.25}
export TMPDIR=/tmp
work=build/ir
snapshot=$work/db
sim=$work/sim
run=$work/$part_stage-$top_stage
start=$SECONDS

abort() {
    echo "IR ERROR $*"
    echo "IR_BOTH_LOADS FAIL (cannot run)"
    exit 2
}

step() {
    printf "IR step %-34s %5d s\n" "$1" $((SECONDS - start))
}

for tool in openroad verilator yosys perl awk sha256sum; do
    command -v $tool >/dev/null || abort "$tool not on PATH"
done
awk -v scale="$IR_SCALE" 'BEGIN { exit !(scale ~ /^[0-9.]+$/ && scale >= 1.25) }' ||
    abort "IR_SCALE $IR_SCALE is below the 1.25 of the specification"
mkdir -p "$snapshot" "$sim" "$run"

# Two runs in one folder would delete each other's results.
exec 9>"$work/.lock"
flock -n 9 || abort "another run holds $work/.lock"
rm -f "$run"/*.tsv "$run"/*.log

# -----------------------------------------------------------------------------
# Snapshot of both levels
# -----------------------------------------------------------------------------

stage_note() {
    local name=${stage[$1]}
    case $name in
        route | final) echo "IR note: $1 is judged on the $2 $name database" ;;
        *) echo "IR note: $1 is judged on the $2 $name database, so without routing, with estimated parasitics" ;;
    esac
}

# The flow rewrites build/LEVEL while it runs, so a copy is judged.
if [ "${IR_KEEP:-0}" = 1 ]; then
    for level in lu_part taupe_lu; do
        [ -r "$snapshot/$level/${stage[$level]}.odb" ] || abort "no kept copy of $level ${stage[$level]}"
        stage_note "$level" "kept copy ($(stat -c %y "$snapshot/$level/${stage[$level]}.odb" | cut -c1-16)) of its"
    done
    bumps=${IR_BUMPS:-$snapshot/taupe_lu/bumps.txt}
    [ -r "$bumps" ] || abort "$bumps not found"
    [ -n "${IR_BUMPS:-}" ] && echo "IR note: bump sites from $bumps"
else
    # The bump list must be the floorplan's own, or one named on purpose.
    if [ -n "${IR_BUMPS:-}" ]; then
        bumps=$IR_BUMPS
        echo "IR note: bump sites from $bumps"
    else
        bumps=build/taupe_lu/reports/bumps.txt
        [ -r "$bumps" ] || abort "$bumps not found"
        [ "$bumps" -nt build/taupe_lu/floorplan.odb ] || abort "$bumps is older than the top's floorplan; run its bumps stage"
    fi
    [ -r "$bumps" ] || abort "$bumps not found"

    declare -A from=([lu_part]=build/lu_part [taupe_lu]=${IR_TOP_DIR:-build/taupe_lu})
    for level in lu_part taupe_lu; do
        name=${stage[$level]}
        folder=${from[$level]}
        for file in "$name.odb" "$name.v"; do
            [ -r "$folder/$file" ] || abort "$folder/$file not found"
        done
        if [ $(($(stat -c %Y "$folder/$name.odb") - $(stat -c %Y "$folder/$name.v"))) -gt 300 ]; then
            abort "$folder/$name.v is older than its database"
        fi
        rm -rf "$snapshot/$level"
        mkdir -p "$snapshot/$level"
        cp -p "$folder/$name.odb" "$folder/$name.v" "$snapshot/$level/"
        if [ "$name" = final ] && [ -r "$folder/final.spef" ]; then
            cp -p "$folder/final.spef" "$snapshot/$level/"
        fi
        stage_note "$level" "copy of $folder's"
    done
    [ -d build/lu_part/abstract ] || abort "build/lu_part/abstract not found"
    cp -rp build/lu_part/abstract "$snapshot/lu_part/abstract"

    cp -p "$bumps" "$snapshot/taupe_lu/bumps.txt"
    bumps=$snapshot/taupe_lu/bumps.txt
fi
step "snapshot"

# -----------------------------------------------------------------------------
# Gate-level models and netlists
# -----------------------------------------------------------------------------

# Cell models come from the typical Liberty of every flavor the flow uses.
libs=""
for vt in ${VT_LIST:-L R}; do
    case $vt in L) flavor=LVT ;; R) flavor=RVT ;; SL) flavor=SLVT ;; *) abort "unknown flavor $vt" ;; esac
    for group in AO_${flavor}_TT_nldm_211120 INVBUF_${flavor}_TT_nldm_220122 OA_${flavor}_TT_nldm_211120 SIMPLE_${flavor}_TT_nldm_211120; do
        zcat "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_$group.lib.gz" >"$sim/$group.lib" || abort "no Liberty $group"
        libs="$libs $sim/$group.lib"
    done
    cp "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_TT_nldm_220123.lib" "$sim/SEQ_$flavor.lib" || abort "no Liberty SEQ $flavor"
    libs="$libs $sim/SEQ_$flavor.lib"
done
yosys -q -p "read_liberty -ignore_miss_func $libs; write_verilog -noattr $sim/cells.v" >"$sim/cells.log" 2>&1 ||
    abort "yosys could not model the cells (see $sim/cells.log)"

# Verilator refuses an instance named like a net, which the flow's repair
# buffers are, so such nets are renamed. It also leaves instances whose
# names start with an underscore out of the SAIF, so those take a prefix
# that the SAIF loses again. Cells without signal pins go.
prefix=irU
for level in lu_part taupe_lu; do
    perl -e '
        my ($in, $out, $prefix) = @ARGV;
        open(my $f, "<", $in) or die "$in: $!";
        my @lines = grep { !/^\s*\w+\s+\S+\s+\(\);\s*$/ } <$f>;
        close $f;
        my (%wires, %insts);
        for (@lines) {
            $wires{$1} = 1 if /^\s*wire\s+(\w+)\s*;/;
            $insts{$2} = 1 if /^\s*(\w+)\s+(\S+)\s+\(/ && $1 ne "module";
        }
        die "an instance already starts with $prefix\n" if grep { /^$prefix/ } keys %insts;
        my @clash = sort { length($b) <=> length($a) } grep { $wires{$_} } keys %insts;
        my $names = join("|", map { quotemeta } @clash);
        open(my $o, ">", $out) or die "$out: $!";
        for (@lines) {
            if (/^(\s*\w+\s+)(\S+)(\s+\(.*)$/s && $1 !~ /^\s*module\s/) {
                my ($head, $name, $tail) = ($1, $2, $3);
                $tail =~ s/\b($names)\b/${1}_net/g if @clash;
                $name = $prefix . $name if $name =~ /^_/;
                $_ = $head . $name . $tail;
            } elsif (@clash) {
                s/\b($names)\b/${1}_net/g;
            }
            print $o $_;
        }
        close $o;
    ' "$snapshot/$level/${stage[$level]}.v" "$sim/$level.v" "$prefix" || abort "could not prepare the $level netlist"
done

# -----------------------------------------------------------------------------
# Simulation top: the workload bench and a scan shift of its own
# -----------------------------------------------------------------------------

# The workload window runs from the last value beat to the last factor,
# the cycles of the bench's update rate. The shift run clears the phase
# generator, sets scan_en with the clock stopped, and shifts random data
# through the whole chain before its window opens.
cat >"$sim/ir_sim.sv" <<'EOF'
`timescale 1ns/1ps
module ir_sim;

  taupe_lu_tb taupe_lu_tb ();

  logic         clk       = 1'b0;
  logic         running   = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [7:0]   scan_in   = 8'd0;
  wire  [7:0]   scan_out;
  int           edges     = 0;
  string        saif;
  longint       start_ps;
  int           warmup_ns;
  int           window_ns;

  taupe_lu dut (
    .clk (clk), .rst_n (1'b1), .s_axi_aclk (1'b0), .s_axi_aresetn (1'b1),
    .val_valid (1'b0), .val_last (1'b0), .val_data (128'd0), .val_ready (),
    .fac_valid (), .fac_last (), .fac_data (), .fac_ready (1'b0),
    .s_axi_awvalid (1'b0), .s_axi_awready (), .s_axi_awaddr (16'd0), .s_axi_awprot (3'd0),
    .s_axi_wvalid (1'b0), .s_axi_wready (), .s_axi_wdata (32'd0), .s_axi_wstrb (4'd0),
    .s_axi_bvalid (), .s_axi_bready (1'b0), .s_axi_bresp (),
    .s_axi_arvalid (1'b0), .s_axi_arready (), .s_axi_araddr (16'd0), .s_axi_arprot (3'd0),
    .s_axi_rvalid (), .s_axi_rready (1'b0), .s_axi_rdata (), .s_axi_rresp (),
    .irq_repivot (), .test_mode (test_mode), .scan_en (scan_en),
    .scan_in (scan_in), .scan_out (scan_out)
  );

  always #1.0 if (running) clk = ~clk;

  // New scan data once a shift period, on a falling edge of clk
  always @(negedge clk) begin
    edges = edges + 1;
    if (scan_en && edges % 5 == 0)
      scan_in = 8'($urandom);
  end

  initial begin
    if (!$value$plusargs("ir_saif=%s", saif))
      $fatal(1, "IR_SIM no +ir_saif");
    if ($test$plusargs("ir_shift")) begin
      if (!$value$plusargs("ir_warmup_ns=%d", warmup_ns) || !$value$plusargs("ir_window_ns=%d", window_ns))
        $fatal(1, "IR_SIM no +ir_warmup_ns or +ir_window_ns");
      running = 1'b1;
      #40.0;
      wait (!clk);
      running   = 1'b0;
      test_mode = 1'b1;
      #4.0;
      scan_en = 1'b1;
      #4.0;
      running = 1'b1;
      #(warmup_ns * 1.0);
      start_ps = longint'($realtime * 1000.0);
      $dumpfile(saif);
      $dumpvars(0, dut);
      #(window_ns * 1.0);
      $display("IR_WINDOW %0d %0d %0d", start_ps, longint'($realtime * 1000.0), window_ns / 10);
      $finish;
    end else begin
      wait (taupe_lu_tb.val_last_edge != 0);
      start_ps = longint'($realtime * 1000.0);
      $dumpfile(saif);
      $dumpvars(0, taupe_lu_tb.dut);
      wait (taupe_lu_tb.fac_last_edge != 0);
      $display("IR_WINDOW %0d %0d %0d", start_ps, longint'($realtime * 1000.0),
               taupe_lu_tb.fac_last_edge - taupe_lu_tb.val_last_edge);
      $finish;
    end
  end

endmodule
EOF

# The model is rebuilt only when a source changes.
sources="$sim/cells.v tb/macros/fakeram7_256x256.v tb/macros/fakeram_256x64.v tb/macros/fakeregfile_128x64.v $sim/lu_part.v $sim/taupe_lu.v tb/taupe_lu_tb.sv $sim/ir_sim.sv"
sum=$(cat $sources | sha256sum | cut -c1-64)
if [ -x "$sim/obj/ir_sim" ] && [ "$(cat "$sim/obj/sources.sha256" 2>/dev/null)" = "$sum" ]; then
    echo "IR note: simulation model unchanged, not rebuilt"
else
    rm -rf "$sim/obj"
    verilator --binary --timing --trace-saif --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
        --x-initial unique --x-assign unique --top-module ir_sim -j "$THREADS" \
        --output-split 20000 --output-split-cfuncs 1000 --Mdir "$sim/obj" -o ir_sim \
        -Itb $sources >"$sim/build.log" 2>&1 || abort "Verilator could not build the netlists (see $sim/build.log)"
    echo "$sum" >"$sim/obj/sources.sha256"
fi
step "simulation model"

# -----------------------------------------------------------------------------
# Activity runs
# -----------------------------------------------------------------------------

# Verilator counts from the dump start but gives the whole run as DURATION,
# so the window length replaces it.
simulate() {
    local load=$1
    shift
    local saif=$run/$load.saif log=$run/$load.sim.log
    if [ -s "$saif" ] && [ "$(cat "$saif.sha256" 2>/dev/null)" = "$sum $*" ]; then
        echo "IR note: $load activity of the same model and settings kept"
        return
    fi
    rm -f "$saif" "$saif.sha256"
    timeout 5400 "$sim/obj/ir_sim" +verilator+seed+1 +test=workload +period_ns=1.25 "+ir_saif=$saif" "$@" \
        >"$log" 2>&1 || abort "the $load simulation did not finish (see $log)"
    grep -q "BENCH FAIL" "$log" && abort "the bench failed during the $load simulation (see $log)"
    local window
    window=$(grep "^IR_WINDOW " "$log") || abort "no activity window in $log"
    read -r _ first last cycles <<<"$window"
    [ "$last" -gt "$first" ] && [ "$cycles" -gt 0 ] || abort "empty activity window in $log"
    [ -s "$saif" ] || abort "no SAIF from the $load simulation"
    sed -i -e "0,/^(DURATION [0-9]*)/s//(DURATION $((last - first)))/" -e "s/(INSTANCE $prefix/(INSTANCE /" "$saif"
    grep -q "^(DURATION $((last - first)))" "$saif" || abort "could not set the window in $saif"
    echo "$sum $*" >"$saif.sha256"
    printf "IR %-10s activity window %.3f to %.3f us, %d cycles\n" "$load" \
        "$(awk -v t="$first" 'BEGIN { print t / 1e6 }')" "$(awk -v t="$last" 'BEGIN { print t / 1e6 }')" "$cycles"
}

simulate functional
step "workload simulation"

# Eight balanced chains run through the top's segment and then every
# partition, so the warm-up covers the longest chain and a tenth more.
top_flops=$(grep -c "^ *SDFH" "$sim/taupe_lu.v")
part_flops=$(grep -c "^ *SDFH" "$sim/lu_part.v")
stages=$(( (top_flops + 7) / 8 + 4 * ((part_flops + 7) / 8) ))
[ "$stages" -gt 0 ] || abort "no scan flops in the netlists"
echo "IR shift warm-up over $stages chain stages, window of 1000 shift cycles"
simulate shift +ir_shift "+ir_warmup_ns=$((stages * 11))" +ir_window_ns=10000
step "shift simulation"

# -----------------------------------------------------------------------------
# IR sessions
# -----------------------------------------------------------------------------

session() {
    local level=$1 load=$2 scope=$3
    local log=$run/${level}_$load.log
    local name=${stage[$level]}
    local spef=""
    [ -r "$snapshot/$level/$name.spef" ] && spef=$snapshot/$level/$name.spef
    LEVEL=$level LOAD=$load BUILD_DIR=$snapshot IR_OUT=$run \
        IR_DB=$snapshot/$level/$name.odb IR_SPEF=$spef \
        IR_TOP_DB=$snapshot/taupe_lu/$top_stage.odb IR_BUMPS=$bumps \
        IR_SAIF=$run/$load.saif IR_SCOPE=$scope IR_FEEDS=$run/feeds_$load.tsv \
        timeout 3600 openroad -no_init -no_splash -threads "$THREADS" -exit scripts/ir_both_loads.tcl \
        >"$log" 2>&1
    local status=$?
    grep -E "^IR " "$log"
    if [ $status -eq 1 ] && grep -q "^IR FAIL" "$log"; then
        # A level that finished with a miss still gives its figures.
        if grep -q "^IR $level $load done in" "$log"; then
            misses=$((misses + 1))
            return
        fi
        echo "IR_BOTH_LOADS FAIL"
        exit 1
    fi
    [ $status -eq 0 ] || abort "$level $load did not finish (status $status, see $log)"
}

misses=0

session lu_part  functional ir_sim/taupe_lu_tb/dut
step "lu_part functional"
session lu_part  shift      ir_sim/dut
step "lu_part shift"
session taupe_lu functional ir_sim/taupe_lu_tb/dut
step "taupe_lu functional"
session taupe_lu shift      ir_sim/dut
step "taupe_lu shift"

# -----------------------------------------------------------------------------
# Figures side by side
# -----------------------------------------------------------------------------

share() {
    local value
    value=$(sed -n 's/^ir_drop_pct *= *\([0-9.]*\).*/\1/p' "signoff/$1.limits.toml")
    [ -n "$value" ] || abort "no ir_drop_pct in signoff/$1.limits.toml"
    echo "$value"
}

# Partition q shifts 2 ns after partition q-1 and its logic settles within
# about one 1.25 ns functional cycle, so the phases draw at different times.
# A static figure averages over the 10 ns shift period all the same.
echo
echo "IR shift phases do not overlap in time (2 ns apart, logic settles in about 1.25 ns);"
echo "IR the static shift load is their average over 10 ns, so at the top all four partitions"
echo "IR and the top's own phase-0 segment add."

# Shares hold at 1.00 times the load, so at 1.25 times they grow by 1.25
# and add up to the 3% of the requirements.
awk -F'\t' -v part_share="$(share lu_part)" -v top_share="$(share taupe_lu)" -v total=3.0 \
    -v stages="lu_part $part_stage, taupe_lu $top_stage" -v misses="$misses" '
    FNR == 1 { next }
    {
        key = $1 SUBSEP $2 SUBSEP $4
        drop = $5 * 1000.0
        if (!(key in worst) || drop > worst[key]) { worst[key] = drop; copy[key] = $3 }
        supply = $6 * 1000.0
        seen[$1] = 1
    }
    END {
        if (!("lu_part" in seen) || !("taupe_lu" in seen)) { print "IR ERROR results missing"; exit 2 }
        limit["lu_part"] = part_share * 1.25
        limit["taupe_lu"] = top_share * 1.25
        printf "\nIR static drop at 1.25 times each load (%s databases), %.2f V supply\n", stages, supply / 1000.0
        printf "IR %-9s %-4s %-22s %-22s %s\n", "level", "net", "functional mV (%)", "shift mV (%)", "limit"
        missed = 0
        for (l = 1; l <= 2; l++) {
            level = (l == 1) ? "lu_part" : "taupe_lu"
            for (n = 1; n <= 2; n++) {
                net = (n == 1) ? "VDD" : "VSS"
                line = sprintf("IR %-9s %-4s", level, net)
                for (d = 1; d <= 2; d++) {
                    load = (d == 1) ? "functional" : "shift"
                    key = level SUBSEP load SUBSEP net
                    if (!(key in worst)) { print "IR ERROR no figure for " level " " load " " net; exit 2 }
                    pct = 100.0 * worst[key] / supply
                    mark = (pct > limit[level]) ? "!" : " "
                    line = line sprintf(" %6.2f (%5.2f%%)%s %-6s", worst[key], pct, mark, copy[key])
                    if (pct > limit[level]) missed++
                    if (worst[key] > level_worst[level, load]) level_worst[level, load] = worst[key]
                }
                printf "%s %.2f%%\n", line, limit[level]
            }
        }
        for (d = 1; d <= 2; d++) {
            load = (d == 1) ? "functional" : "shift"
            sum = level_worst["lu_part", load] + level_worst["taupe_lu", load]
            pct = 100.0 * sum / supply
            printf "IR sum      %-10s %6.2f mV (%5.2f%%) against %.1f%%%s\n", load, sum, pct, total, (pct > total) ? " !" : ""
            if (pct > total) missed++
        }
        if (missed > 0 || misses > 0) {
            printf "IR_BOTH_LOADS FAIL (%d figures over their limits, %d sessions with a miss)\n", missed, misses
            exit 1
        }
        print "IR_BOTH_LOADS PASS"
    }
' "$run/lu_part_functional.tsv" "$run/lu_part_shift.tsv" "$run/taupe_lu_functional.tsv" "$run/taupe_lu_shift.tsv"
status=$?
step "total"
exit $status
