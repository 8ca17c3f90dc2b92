# -----------------------------------------------------------------------------
# project.mk    Test, model and sign-off targets
# -----------------------------------------------------------------------------

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8
PYTHON       ?= python3
CI_FUNCTION  ?= lock,design,bench,mutants,coverage

.PHONY: ci test model-check cases function-lu_part function-taupe_lu function-taupe_lu_eco early-lu_part early-taupe_lu floorplan-rules

# -----------------------------------------------------------------------------
# Reference model and cases
# -----------------------------------------------------------------------------

model-check:
	$(PYTHON) model/selftest.py

# The cases are committed; this rewrites them and fails if any byte moved
cases:
	$(PYTHON) model/gen_cases.py
	git diff --exit-code -- tests/cases

# -----------------------------------------------------------------------------
# Function checks of both levels
# -----------------------------------------------------------------------------

function-lu_part:
	$(SIGNOFF) run signoff/lu_part.toml -j $(SIGNOFF_JOBS) --only $(CI_FUNCTION) --out $(CI_OUT)/lu_part-function

function-taupe_lu:
	$(SIGNOFF) run signoff/taupe_lu.toml -j $(SIGNOFF_JOBS) --only $(CI_FUNCTION) --out $(CI_OUT)/taupe_lu-function

# The top's ECO: its patched RTL and bench
function-taupe_lu_eco: eco-source
	$(SIGNOFF) run signoff/taupe_lu_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(CI_OUT)/taupe_lu_eco-function

# -----------------------------------------------------------------------------
# Early constraint checks and floorplan rules
# -----------------------------------------------------------------------------

early-lu_part:
	$(SIGNOFF) run signoff/lu_part.toml -j $(SIGNOFF_JOBS) --early $(CI_OUT)/global.odb --out $(CI_OUT)/lu_part-early

early-taupe_lu: taupe_lu-synth
	$(SIGNOFF) run signoff/taupe_lu.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/taupe_lu/synth.v --out $(CI_OUT)/taupe_lu-early

floorplan-rules:
	LEVEL=lu_part ODB=$(CI_OUT)/global.odb openroad -exit -no_init scripts/check_floorplan.tcl

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Every step runs, and the closing line counts the steps that passed.
# $(call run_steps,name,steps)
define run_steps
@passed=0; failed=0; missed=""; \
for step in $(2); do \
    echo "=== $$step"; \
    if $(MAKE) --no-print-directory $$step; then \
        passed=$$((passed + 1)); \
    else \
        failed=$$((failed + 1)); missed="$$missed $$step"; \
    fi; \
done; \
[ -z "$$missed" ] || echo "$(1): failed steps:$$missed"; \
echo "$$passed passed, $$failed failed"; \
[ $$failed -eq 0 ]
endef

CI_STEPS := model-check function-lu_part function-taupe_lu function-taupe_lu_eco ci-place early-lu_part early-taupe_lu floorplan-rules

ci:
	$(call run_steps,ci,$(CI_STEPS))

test: ci

# -----------------------------------------------------------------------------
# Full sign-off
# -----------------------------------------------------------------------------

# Every level from RTL to GDS with its views and the top's ECO, the
# sign-off command at the partition and on the top after the ECO, then the
# project's own checks on the final netlists and layouts. The frozen top's
# own run is make signoff-taupe_lu.
SIGNOFF_OUT   := $(BUILD)/signoff
SIGNOFF_STEPS := signoff-lu_part signoff-taupe_lu_eco power-sources \
                 check-reset-x check-scan-shift check-flat-timing check-clock-skew \
                 check-slvt check-ir check-floorplan-lu_part check-floorplan-taupe_lu

# The delivered top
TOP_FINAL := $(BUILD)/eco/taupe_lu
TOP_RUN   := $(SIGNOFF_OUT)/taupe_lu_eco

.PHONY: signoff signoff-taupe_lu $(SIGNOFF_STEPS)

signoff: views eco
	$(call run_steps,signoff,$(SIGNOFF_STEPS))

# The top's levels check reads the partition's run, so it goes first.
signoff-lu_part: views
	$(SIGNOFF) run signoff/lu_part.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/lu_part

signoff-taupe_lu: views
	$(SIGNOFF) run signoff/taupe_lu.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/taupe_lu

signoff-taupe_lu_eco: eco
	$(SIGNOFF) run signoff/taupe_lu_eco.toml -j $(SIGNOFF_JOBS) --out $(TOP_RUN)

check-reset-x: views eco
	scripts/reset_x.sh lu_part $(BUILD)/lu_part/final.v
	PART_NETLIST=$(BUILD)/lu_part/final.v scripts/reset_x.sh taupe_lu $(TOP_FINAL)/final.v

check-scan-shift: views eco
	scripts/scan_shift.sh lu_part $(BUILD)/lu_part/final.v
	scripts/scan_shift.sh taupe_lu $(TOP_FINAL)/final.v $(BUILD)/lu_part/final.v

# Both read the sign-off run's netlists and parasitics.
check-flat-timing: views eco
	scripts/flat_timing.sh --top-netlist $(TOP_RUN)/layout/final.v --top-spef $(TOP_RUN)/parasitics/CORNER.spef

check-clock-skew: views eco
	scripts/clock_skew.sh --top-netlist $(TOP_RUN)/layout/final.v --top-spef $(TOP_RUN)/parasitics/CORNER.spef

check-slvt: views eco
	$(PYTHON) scripts/slvt_share.py --partition $(BUILD)/lu_part/final.v --top $(TOP_FINAL)/final.v

check-ir: views eco
	IR_TOP_DIR=$(TOP_FINAL) scripts/ir_both_loads.sh

# The partition's utilization rule is its placement target (53%), which
# the tree, repair and fill then raise, so the partition is judged on its
# placed database, where its chains are already stitched, as CI judges it
# at global placement.
check-floorplan-lu_part: views
	LEVEL=lu_part ODB=$(BUILD)/lu_part/place.odb openroad -exit -no_init scripts/check_floorplan.tcl

check-floorplan-taupe_lu: views eco
	LEVEL=taupe_lu ODB=$(TOP_FINAL)/final.odb openroad -exit -no_init scripts/check_floorplan.tcl
