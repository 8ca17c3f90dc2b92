# -----------------------------------------------------------------------------
# netlist_models.sh    Cell models and netlist helpers for simulation
# -----------------------------------------------------------------------------

cell_dir="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
macro_files=$(ls tb/macros/*.v 2>/dev/null)

# The kit models only the RVT flavor. LVT and SLVT cells share its function,
# so their modules are renamed copies, without the primitives a second time.
flavor_copies() {
    local suffix
    for suffix in L SL; do
        awk '/^primitive/ { skip = 1 } skip == 0 { print } /^endprimitive/ { skip = 0 }' "$@" |
            sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$suffix/g"
    done
}

# Copy of a netlist without the modules that other sources define, such as
# the blackbox stubs that synthesis writes for macros and partitions. Fill,
# decap and tap cells of a layout netlist have no pins and no model.
strip_modules() {
    local netlist=$1 copy=$2
    shift 2
    awk -v names="$*" '
        BEGIN { count = split(names, list, " "); for (i = 1; i <= count; i++) drop[list[i]] = 1 }
        /^ *(FILLER|DECAP|TAPCELL)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ [^ ]+ \(\);$/ { next }
        /^module / { name = $2; sub(/\(.*/, "", name); skip = (name in drop) }
        skip == 0 { print }
        /^endmodule/ { skip = 0 }
    ' "$netlist" >"$copy"
}

module_names() {
    sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' "$@"
}
