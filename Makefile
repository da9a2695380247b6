# Neiva-DET build and sign-off

PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

export TMPDIR := /tmp

.PHONY: all cases cases-check bench test signoff signoff-lane signoff-top signoff-own clean

all: signoff

# TEST CASES
cases:
	$(PYTHON) model/gen_cases.py

# The committed cases must be exactly what the model writes
cases-check: cases
	git diff --exit-code --stat -- tests/cases

# FUNCTION
bench:
	$(SIGNOFF) run signoff/det_lane.toml --only lock,design,bench --out build/signoff/bench-lane
	$(SIGNOFF) run signoff/det_top.toml --only lock,design,bench --out build/signoff/bench-top

# The test command: benches, coverage and mutants of both levels, and the lane bench at five MAC cells
MUTANT_JOBS ?= 12

test:
	$(SIGNOFF) run signoff/det_lane.toml --only lock,design,bench,coverage,mutants -j $(MUTANT_JOBS) --out build/signoff/test-lane
	$(SIGNOFF) run signoff/det_top.toml --only lock,design,bench,coverage,mutants -j $(MUTANT_JOBS) --out build/signoff/test-top
	tests/unit/lane/run.sh 5

include flow/flow.mk
include scripts/own/own.mk

# SIGN-OFF
signoff: signoff-lane signoff-top signoff-own

signoff-lane: lane-final
	$(SIGNOFF) run signoff/det_lane.toml -D variant=$(LANE_VARIANT) -j $(JOBS)

signoff-top: signoff-lane top-final
	$(SIGNOFF) run signoff/det_top.toml -D variant=$(TOP_VARIANT) -D lane_variant=$(LANE_VARIANT) -j $(JOBS)

# The project's own checks read both levels' final results and the parasitics that sign-off extracts,
# so they come last. Every check runs, and the target fails if any of them fails.
signoff-own: signoff-lane signoff-top
	status=0; \
	$(MAKE) --no-print-directory -k check-own || status=1; \
	$(MAKE) --no-print-directory top-check || status=1; \
	exit $$status

clean:
	rm -rf build/*
