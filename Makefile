SIGNOFF_CONFIG := signoff/wenchi_rtr.toml
PYTHON ?= /usr/bin/python3
JOBS ?= 4

include flow/flow.mk
-include model/murphi/model.mk

.DEFAULT_GOAL := test

.PHONY: test function model-tests xcheck xcheck-bad listed-bad early flow-checks scan-shift scan-shift-bad

# every landing: function on the RTL, the reference model, the four-state
# check, and the flow through global placement with its own checks
test: function model-tests xcheck xcheck-bad listed-bad flow-checks

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/function

model-tests:
	$(PYTHON) -m pytest -q tests/test_model.py

xcheck:
	tests/listed.sh xcheck bash tests/xcheck.sh

# rst_n left floating must make the four-state check fail
xcheck-bad:
	@if bash tests/xcheck.sh -DXCHECK_FLOAT_RESET > build/xcheck_bad.log 2>&1; then \
	  echo "xcheck-bad: a floating reset passed"; exit 1; \
	else echo "xcheck-bad: a floating reset was caught"; fi

# an unlisted failing check must stop the landing, and a listed passing one too
listed-bad:
	@if tests/listed.sh no_such_key false > /dev/null; then \
	  echo "listed-bad: an unlisted failure passed"; exit 1; fi
	@if tests/listed.sh listed_demo true --pending tests/cases/pending_demo > /dev/null; then \
	  echo "listed-bad: a listed pass was not flagged"; exit 1; fi
	@echo "listed-bad: both bad cases were caught"

# the checks read the placed database, so they follow the flow one by one
flow-checks: ci-place
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-bad
	$(MAKE) --no-print-directory early

early: $(PLACED_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(JOBS) --out build/signoff/early

scan-shift: place
	tests/listed.sh scan_shift bash tests/scan_shift.sh

scan-shift-bad: place
	@if bash tests/scan_shift.sh --break > build/scan_shift_bad.log 2>&1; then \
	  echo "scan-shift-bad: a broken chain passed"; exit 1; \
	else echo "scan-shift-bad: a broken chain was caught"; fi

