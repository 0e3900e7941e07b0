# Oland-OCT build: reference model, cases, flow stages and sign-off runs.
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 4

.PHONY: all ci ci-mutants ci-engine ci-top model-test cases cases-check function xcheck clean

all: oct_engine-place oland_oct-place

-include flow/oct_engine.mk
-include flow/oland_oct.mk

# MODEL AND CASES
model-test:
	$(PYTHON) -m pytest -q model/tests

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

# SIGN-OFF, FUNCTION GROUP
function:
	$(SIGNOFF) run signoff/oct_engine.toml --only lock,design,bench -j $(JOBS) --out build/signoff/oct_engine.function
	$(SIGNOFF) run signoff/oland_oct.toml --only lock,design,bench -j $(JOBS) --out build/signoff/oland_oct.function

# FOUR-STATE RESET RUN
xcheck:
	bash scripts/xcheck.sh

# CONTINUOUS INTEGRATION
# The function checks, mutants and coverage, the engine's flow through global placement and the
# top's synthesis run side by side; each early run judges the SDC on what its level built.
ci:
	$(MAKE) model-test cases-check xcheck
	$(MAKE) -j 4 --output-sync=target function ci-mutants ci-engine ci-top JOBS=2

ci-mutants:
	$(SIGNOFF) run signoff/oland_oct.toml --only mutants -j 6 --out build/signoff/oland_oct.mutants
	$(SIGNOFF) run signoff/oland_oct.toml --only coverage -j 4 --out build/signoff/oland_oct.coverage

ci-engine:
	$(MAKE) oct_engine-gpl
	$(SIGNOFF) run signoff/oct_engine.toml --early build/oct_engine/3_gpl.odb -j 2 --out build/signoff/oct_engine.early

ci-top:
	$(MAKE) oland_oct-synth
	$(SIGNOFF) run signoff/oland_oct.toml --early build/oland_oct/1_synth.v -j 2 --out build/signoff/oland_oct.early

clean:
	rm -rf build/*
