# Neiva-DET build and sign-off

PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

export TMPDIR := /tmp

.PHONY: all cases cases-check bench test signoff signoff-lane signoff-top clean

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

# The test command: benches, coverage and mutants of both levels
MUTANT_JOBS ?= 12

test:
	$(SIGNOFF) run signoff/det_lane.toml --only lock,design,bench,coverage,mutants -j $(MUTANT_JOBS) --out build/signoff/test-lane
	$(SIGNOFF) run signoff/det_top.toml --only lock,design,bench,coverage,mutants -j $(MUTANT_JOBS) --out build/signoff/test-top

include flow/flow.mk
include scripts/own/own.mk

# SIGN-OFF
signoff: signoff-lane signoff-top

signoff-lane: lane-final
	$(SIGNOFF) run signoff/det_lane.toml -j $(JOBS)

signoff-top: signoff-lane top-final
	$(SIGNOFF) run signoff/det_top.toml -j $(JOBS)

clean:
	rm -rf build/*
