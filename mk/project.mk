# -----------------------------------------------------------------------------
# project.mk    Test, model and sign-off targets
# -----------------------------------------------------------------------------

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8
PYTHON       ?= python3
CI_FUNCTION  ?= lock,design,bench,mutants

.PHONY: ci test model-check cases function-lu_part function-taupe_lu early-lu_part early-taupe_lu floorplan-rules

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

# Every step runs, and the closing line counts the steps that passed
CI_STEPS := model-check function-lu_part function-taupe_lu ci-place early-lu_part early-taupe_lu floorplan-rules

ci:
	@passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); missed="$$missed $$step"; \
	    fi; \
	done; \
	[ -z "$$missed" ] || echo "ci: failed steps:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

test: ci
