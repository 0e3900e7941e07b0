# Oland-OCT build: reference model, cases, flow stages and sign-off runs.
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 4

.PHONY: all ci model-test cases cases-check function early check-floorplan clean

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

clean:
	rm -rf build/*
