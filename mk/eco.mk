# -----------------------------------------------------------------------------
# eco.mk    Functional ECO on the routed top
# -----------------------------------------------------------------------------

# The frozen top (build/taupe_lu) is built from rtl/ and tb/ as they stand.
# An ECO's RTL and bench changes are a patch in eco/, applied to a copy
# under build/eco/src, and its layout is a script on the frozen top's final
# database. Its results go to build/eco/taupe_lu and are signed off by
# signoff/taupe_lu_eco.toml.
ECO         := $(BUILD)/eco
ECO_PATCHES := eco/val_ready.patch
ECO_SOURCES := $(RTL_taupe_lu) $(wildcard tb/*.sv tb/macros/*.v) design.json

# Patched sources and their design file
$(ECO)/source.stamp: FORCE
	$(call stamped,eco,source,$(ECO_SOURCES) $(ECO_PATCHES),\
	    rm -rf $(ECO)/src && mkdir -p $(ECO)/src && ln -sfn ../lu_part $(ECO)/lu_part && cp -r rtl tb $(ECO)/src/ && \
	    for file in $(ECO_PATCHES); do patch -d $(ECO)/src -p1 --no-backup-if-mismatch < $$file || exit 1; done && \
	    sed -e 's#"rtl/#"$(ECO)/src/rtl/#' -e 's#"tb/#"$(ECO)/src/tb/#' design.json > $(ECO)/design.json)

ECO_RTL := $(subst rtl/,$(ECO)/src/rtl/,$(RTL_taupe_lu))

# Synthesis of the patched RTL, the reference of the ECO's equivalence
$(ECO)/taupe_lu/synth.stamp: $(ECO)/source.stamp FORCE
	$(call stamped,eco/taupe_lu,synth,$< flow/lib/setup.tcl flow/lib/synth.tcl flow/taupe_lu/setup.tcl,\
	    LEVEL=taupe_lu BUILD_DIR=$(ECO) RTL_FILES="$(ECO_RTL)" $(YOSYS) flow/lib/synth.tcl)

# Layout: the script edits the frozen top's final database and routes the
# nets that it changes, and the level's finish fills, extracts and streams.
$(ECO)/taupe_lu/eco.stamp: $(ECO)/taupe_lu/synth.stamp $(BUILD)/taupe_lu/finish.stamp FORCE
	$(call stamped,eco/taupe_lu,eco,$(BUILD)/taupe_lu/finish.stamp $(LIBRARY) flow/lib/crossings.tcl flow/lib/eco_route.tcl flow/taupe_lu/setup.tcl constraints/taupe_lu/func.sdc eco/val_ready.tcl,\
	    export LEVEL=taupe_lu BUILD_DIR=$(ECO) START_DB=$(BUILD)/taupe_lu/final.odb START_SPEF=$(BUILD)/taupe_lu/final.spef && \
	    $(OPENROAD) eco/val_ready.tcl && $(OPENROAD) flow/lib/eco_route.tcl)

$(ECO)/taupe_lu/finish.stamp: $(ECO)/taupe_lu/eco.stamp FORCE
	$(call stamped,eco/taupe_lu,finish,$< $(LIBRARY) flow/lib/finish.tcl flow/lib/clock_pins.tcl flow/lib/gds.sh flow/taupe_lu/setup.tcl constraints/taupe_lu/flow.sdc $(BUILD)/lu_part/finish.stamp,\
	    export LEVEL=taupe_lu BUILD_DIR=$(ECO) && $(OPENROAD) flow/lib/finish.tcl && flow/lib/gds.sh taupe_lu $(LAYOUT_taupe_lu))

$(ECO)/taupe_lu/abstract.stamp: $(ECO)/taupe_lu/finish.stamp FORCE
	$(call stamped,eco/taupe_lu,abstract,$< $(LIBRARY) flow/lib/abstract.tcl constraints/taupe_lu/func.sdc,\
	    for corner in $(ABSTRACT_CORNERS); do LEVEL=taupe_lu BUILD_DIR=$(ECO) CORNER=$$corner SOURCE=finish $(OPENROAD) flow/lib/abstract.tcl || exit 1; done)

$(ECO)/taupe_lu/views.stamp: $(ECO)/taupe_lu/abstract.stamp $(BUILD)/lu_part/views.stamp FORCE
	$(call stamped,eco/taupe_lu,views,$< flow/lib/views.sh scripts/scan_chains.py $(SDC_taupe_lu),\
	    LEVEL=taupe_lu BUILD_DIR=$(ECO) flow/lib/views.sh taupe_lu)

.PHONY: eco eco-source
eco-source: $(ECO)/source.stamp
eco: $(ECO)/taupe_lu/views.stamp
