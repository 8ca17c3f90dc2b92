# -----------------------------------------------------------------------------
# Makefile    Build of Taupe-LU, stage by stage per level
# -----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
BUILD       := build
THREADS     := 8
FLOW_HOME   ?= /opt/orfs/flow
VT_LIST     ?= L R

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
PYTHON_EXE ?= python3
YOSYS    := yosys -c

export FLOW_HOME THREADS VT_LIST
export BUILD_DIR := $(BUILD)
export TMPDIR    := /tmp
export YOSYS_MAX_THREADS := $(THREADS)

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

PACKAGES     := $(sort $(wildcard rtl/*_pkg.sv))
RTL_lu_part  ?= $(PACKAGES) rtl/lu_part.sv $(sort $(wildcard rtl/lane_*.sv)) rtl/mem_val.sv rtl/mem_acc.sv
RTL_taupe_lu ?= $(PACKAGES) rtl/taupe_lu.sv $(sort $(wildcard rtl/top_*.sv rtl/cell_*.sv)) rtl/mem_op.sv $(filter-out $(PACKAGES),$(RTL_lu_part))

LIBRARY  := flow/lib/setup.tcl flow/lib/db.tcl
# The stages read the flow constraints, the abstract the functional mode's,
# and the views carry every mode's.
SDC_lu_part  := $(wildcard constraints/lu_part/*.sdc)
SDC_taupe_lu := $(wildcard constraints/taupe_lu/*.sdc)

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stage runs again only when the content of its inputs or settings
# changes. Its stamp holds their sha256, and later stages hash that stamp.
SETTINGS = $(FLOW_HOME) $(THREADS) $(VT_LIST)

# $(call stamped,level,stage,inputs,command)
define stamped
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@inputs=$$(sha256sum $(3)) || { echo "$(1) $(2): an input is missing"; exit 1; }; \
	sum=$$( { echo "$$inputs"; echo '$(SETTINGS)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$sum" ]; then \
	    echo "$(1) $(2): inputs unchanged"; \
	else \
	    rm -f $@; echo "$(1) $(2): running, log in $(BUILD)/$(1)/logs/$(2).log"; \
	    SECONDS=0; \
	    export LEVEL=$(1) STAGE=$(2); ( $(4) ) > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	    echo "$(1) $(2): done in $$((SECONDS / 60)) min $$((SECONDS % 60)) s"; \
	    echo "$$sum" > $@; \
	fi
endef

.PHONY: FORCE
FORCE:

# -----------------------------------------------------------------------------
# Stages of each level
# -----------------------------------------------------------------------------

STAGES := synth floorplan place cts groute route finish
LEVELS := lu_part taupe_lu

$(BUILD)/%/synth.stamp: FORCE
	$(call stamped,$*,synth,$(RTL_$*) flow/lib/setup.tcl flow/lib/synth.tcl flow/$*/setup.tcl,RTL_FILES="$(RTL_$*)" $(YOSYS) flow/lib/synth.tcl)

$(BUILD)/%/floorplan.stamp: $(BUILD)/%/synth.stamp FORCE
	$(call stamped,$*,floorplan,$< $(LIBRARY) flow/lib/floorplan.tcl flow/lib/pdn.tcl flow/lib/scan.tcl flow/$*/setup.tcl flow/$*/floorplan.tcl constraints/$*/flow.sdc $(FLOOR_EXTRA_$*),$(OPENROAD) flow/lib/floorplan.tcl)

$(BUILD)/%/place.stamp: $(BUILD)/%/floorplan.stamp FORCE
	$(call stamped,$*,place,$< $(LIBRARY) flow/lib/place.tcl flow/lib/scan.tcl flow/$*/setup.tcl constraints/$*/flow.sdc,$(OPENROAD) flow/lib/place.tcl)

$(BUILD)/%/cts.stamp: $(BUILD)/%/place.stamp FORCE
	$(call stamped,$*,cts,$< $(LIBRARY) flow/lib/cts.tcl flow/lib/clock_pins.tcl flow/$*/setup.tcl flow/$*/clock.tcl flow/$*/eco.tcl constraints/$*/flow.sdc $(CTS_EXTRA_$*),$(OPENROAD) flow/lib/cts.tcl)

$(BUILD)/%/groute.stamp: $(BUILD)/%/cts.stamp FORCE
	$(call stamped,$*,groute,$< $(LIBRARY) flow/lib/groute.tcl flow/$*/setup.tcl flow/$*/eco.tcl constraints/$*/flow.sdc,$(OPENROAD) flow/lib/groute.tcl)

$(BUILD)/%/route.stamp: $(BUILD)/%/groute.stamp FORCE
	$(call stamped,$*,route,$< $(LIBRARY) flow/lib/route.tcl flow/$*/setup.tcl constraints/$*/flow.sdc,$(OPENROAD) flow/lib/route.tcl)

# The top routes one round only, as the ECO stage routes every net again
# (flow/taupe_lu/route.tcl).
$(BUILD)/taupe_lu/route.stamp: $(BUILD)/taupe_lu/groute.stamp FORCE
	$(call stamped,taupe_lu,route,$< $(LIBRARY) flow/taupe_lu/route.tcl flow/taupe_lu/setup.tcl constraints/taupe_lu/flow.sdc,$(OPENROAD) flow/taupe_lu/route.tcl)

# Layouts merged into each level's GDS, beside the cells'
LAYOUT_lu_part  := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
LAYOUT_taupe_lu := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(BUILD)/lu_part/abstract/lu_part.lef $(BUILD)/lu_part/final.gds

# The top repairs the timing of its routed parasitics in an ECO stage of two
# passes, each on the parasitics extracted from the database before it, and
# finishes from that. Each pass has a stamp of its own, and only the second
# reads the repairs of flow/lib/eco_repair.tcl and the clock balance's
# inputs.
ECO_INPUTS := $(LIBRARY) flow/lib/extract.tcl flow/lib/eco.tcl flow/lib/crossings.tcl flow/taupe_lu/setup.tcl constraints/taupe_lu/flow.sdc
$(BUILD)/taupe_lu/eco1.stamp: $(BUILD)/taupe_lu/route.stamp FORCE
	$(call stamped,taupe_lu,eco1,$< $(ECO_INPUTS),\
	    ROUTED=route $(OPENROAD) flow/lib/extract.tcl && ECO_PASS=1 $(OPENROAD) flow/lib/eco.tcl)

$(BUILD)/taupe_lu/eco.stamp: $(BUILD)/taupe_lu/eco1.stamp FORCE
	$(call stamped,taupe_lu,eco,$< $(ECO_INPUTS) flow/lib/eco_repair.tcl flow/taupe_lu/balance.tcl $(BUILD)/lu_part/reports/latency.txt,\
	    ROUTED=eco1 $(OPENROAD) flow/lib/extract.tcl && ECO_PASS=2 $(OPENROAD) flow/lib/eco.tcl)

# The patch stage mends on the ECO stage's routed database what its repair
# leaves, and routes only the nets that it changes (flow/lib/patch.tcl).
$(BUILD)/taupe_lu/patch.stamp: $(BUILD)/taupe_lu/eco.stamp FORCE
	$(call stamped,taupe_lu,patch,$< $(LIBRARY) flow/lib/extract.tcl flow/lib/patch.tcl flow/lib/crossings.tcl flow/taupe_lu/setup.tcl flow/taupe_lu/patch.tcl constraints/taupe_lu/flow.sdc,\
	    ROUTED=eco $(OPENROAD) flow/lib/extract.tcl && $(OPENROAD) flow/lib/patch.tcl)

FINISH_FROM_lu_part  := route
FINISH_FROM_taupe_lu := patch
FINISH_TCL_lu_part   := flow/lib/finish.tcl
FINISH_TCL_taupe_lu  := flow/taupe_lu/finish.tcl

.SECONDEXPANSION:
$(BUILD)/%/finish.stamp: $(BUILD)/%/$$(FINISH_FROM_$$*).stamp FORCE
	$(call stamped,$*,finish,$< $(LIBRARY) flow/lib/finish.tcl flow/lib/clock_pins.tcl flow/lib/gds.sh flow/$*/setup.tcl constraints/$*/flow.sdc $(FINISH_EXTRA_$*),\
	    $(OPENROAD) $(FINISH_TCL_$*) && flow/lib/gds.sh $* $(LAYOUT_$*))

# The top floorplan reads the partition's abstract, and its GDS the
# partition's layout.
FLOOR_EXTRA_taupe_lu  := $(BUILD)/lu_part/abstract.stamp flow/lib/cluster.tcl
FINISH_EXTRA_taupe_lu := $(BUILD)/lu_part/finish.stamp flow/taupe_lu/finish.tcl
CTS_EXTRA_taupe_lu    := $(BUILD)/lu_part/reports/latency.txt flow/taupe_lu/balance.tcl flow/lib/cluster.tcl
$(BUILD)/taupe_lu/floorplan.stamp: $(BUILD)/lu_part/abstract.stamp
$(BUILD)/taupe_lu/finish.stamp: $(BUILD)/lu_part/finish.stamp

# Bump sites on the top's M9 straps, the sign-off's power sources
$(BUILD)/taupe_lu/bumps.stamp: $(BUILD)/taupe_lu/floorplan.stamp FORCE
	$(call stamped,taupe_lu,bumps,$< flow/lib/setup.tcl flow/taupe_lu/bumps.tcl scripts/bump_sources.py,\
	    $(OPENROAD) flow/taupe_lu/bumps.tcl && $(PYTHON_EXE) scripts/bump_sources.py $(BUILD)/taupe_lu/reports/bump_straps.txt $(BUILD)/taupe_lu/power.toml)

# The committed sources must match the floorplan's.
.PHONY: power-sources
power-sources: $(BUILD)/taupe_lu/bumps.stamp
	diff -q $(BUILD)/taupe_lu/power.toml signoff/taupe_lu.power.toml || \
	    { echo "signoff/taupe_lu.power.toml is stale: copy $(BUILD)/taupe_lu/power.toml over it"; exit 1; }

# Abstract: LEF and Liberty, a corner a session. ABSTRACT_FROM=place lets
# the top start on a placed partition, and the views then refuse it.
ABSTRACT_FROM    ?= finish
ABSTRACT_CORNERS := ss tt ff
$(BUILD)/%/abstract.stamp: $(BUILD)/%/$(ABSTRACT_FROM).stamp FORCE
	$(call stamped,$*,abstract,$< $(LIBRARY) flow/lib/abstract.tcl constraints/$*/func.sdc,\
	    for corner in $(ABSTRACT_CORNERS); do CORNER=$$corner SOURCE=$(ABSTRACT_FROM) $(OPENROAD) flow/lib/abstract.tcl || exit 1; done)

# Hand-off views: GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode
# and the scan definition
$(BUILD)/%/views.stamp: $(BUILD)/%/finish.stamp $(BUILD)/%/abstract.stamp FORCE
	$(call stamped,$*,views,$(BUILD)/$*/finish.stamp $(BUILD)/$*/abstract.stamp flow/lib/views.sh scripts/scan_chains.py $(SDC_$*),flow/lib/views.sh $*)
$(BUILD)/taupe_lu/views.stamp: $(BUILD)/lu_part/views.stamp

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),\
    $(eval .PHONY: $(level)-$(stage))\
    $(eval $(level)-$(stage): $(BUILD)/$(level)/$(stage).stamp)))

.PHONY: taupe_lu-eco1 taupe_lu-eco taupe_lu-patch
taupe_lu-eco1: $(BUILD)/taupe_lu/eco1.stamp
taupe_lu-eco: $(BUILD)/taupe_lu/eco.stamp
taupe_lu-patch: $(BUILD)/taupe_lu/patch.stamp

.PHONY: synth floorplan place cts groute route finish abstract views
synth:     lu_part-synth taupe_lu-synth
floorplan: lu_part-floorplan taupe_lu-floorplan
place:     lu_part-place taupe_lu-place
cts:       lu_part-cts taupe_lu-cts
groute:    lu_part-groute taupe_lu-groute
route:     lu_part-route taupe_lu-route
finish:    lu_part-finish taupe_lu-finish
abstract:  $(BUILD)/lu_part/abstract.stamp $(BUILD)/taupe_lu/abstract.stamp
views:     $(BUILD)/lu_part/views.stamp $(BUILD)/taupe_lu/views.stamp

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# make report LEVEL=lu_part STAGE=place MODE=func
LEVEL ?= lu_part
STAGE ?= place
MODE  ?= func

.PHONY: report image
report: $(BUILD)/$(LEVEL)/$(STAGE).stamp
	LEVEL=$(LEVEL) STAGE=$(STAGE) MODE=$(MODE) $(OPENROAD) flow/lib/report.tcl \
	    > $(BUILD)/$(LEVEL)/logs/report_$(STAGE)_$(MODE).log 2>&1 \
	    || { tail -30 $(BUILD)/$(LEVEL)/logs/report_$(STAGE)_$(MODE).log; exit 1; }
	@cat $(BUILD)/$(LEVEL)/reports/$(STAGE)_$(MODE).txt

image: $(BUILD)/$(LEVEL)/$(STAGE).stamp
	LEVEL=$(LEVEL) STAGE=$(STAGE) $(OPENROAD) flow/lib/image.tcl \
	    > $(BUILD)/$(LEVEL)/logs/image_$(STAGE).log 2>&1 \
	    || { tail -30 $(BUILD)/$(LEVEL)/logs/image_$(STAGE).log; exit 1; }

# -----------------------------------------------------------------------------
# CI flow check
# -----------------------------------------------------------------------------

# lu_part through global placement. Fails on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an open supply pin.
CI_DB  ?= $(BUILD)/lu_part/floorplan.odb
CI_SDC ?= constraints/lu_part/flow.sdc
CI_OUT ?= $(BUILD)/ci

.PHONY: ci-place
ci-place: $(BUILD)/lu_part/floorplan.stamp
	@mkdir -p $(CI_OUT)
	LEVEL=lu_part CI_DB=$(CI_DB) CI_SDC=$(CI_SDC) CI_OUT=$(CI_OUT) $(OPENROAD) flow/lib/ci_place.tcl \
	    2>&1 | tee $(CI_OUT)/ci_place.log | grep -E "^(CI|Error)"

# -----------------------------------------------------------------------------
# Clean
# -----------------------------------------------------------------------------

.PHONY: clean
clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS) ci eco)

include mk/project.mk
include mk/eco.mk
