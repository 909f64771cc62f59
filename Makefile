SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/balcarce_cf.toml

RUN ?= build/flow/main
include tools/tools.mk

.DEFAULT_GOAL := ci
.PHONY: ci cases model-test bench early place route check-floorplan layout-check signoff

# generated test inputs (committed)
cases:
	$(PYTHON) model/gen_coef.py
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_edge_cases.py

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

# testbench, mutants and coverage on the rtl
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# layout through placement
place: flow-place

# clock tree, routing, fill and GDS
route: flow-route

early: flow-place
	$(SIGNOFF) run $(CONFIG) --early $(RESULTS)/placed.def --out build/signoff/early

check-floorplan: flow-place
	$(MAKE) flow-check

# routed layout: router violations, opens, slack and electrical limits
layout-check: route
	$(SIGNOFF) run $(CONFIG) --only routing,slack,electrical --out build/signoff/layout

ci: model-test bench place early check-floorplan route checks layout-check

# complete sign-off, outside ci
signoff:
	$(SIGNOFF) run $(CONFIG) --out build/signoff/full
