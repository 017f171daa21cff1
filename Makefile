SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

export TMPDIR := /tmp
THREADS ?= 8
SIGNOFF := signoff
CONFIG := signoff/jd_top.toml
ECO_CONFIG := signoff/jd_top_eco.toml

include flow/flow.mk
include flow/backend.mk
include flow/eco.mk

.PHONY: all vectors unit bench ci signoff signoff-early check-own

all: place

# reference model vectors, regenerated from the model
vectors:
	python3 model/gen_cases.py --out tests/cases

# unit benches of the datapath and control units
unit:
	for module in jd_lane jd_rsqrt jd_chip_buffer jd_cmd_decoder jd_formatter; do bash tests/unit/run.sh $$module; done

# top-level testbench, every run, as the sign-off tool builds it
bench:
	bash tb/run.sh

PLACED_ODB := build/flow/place.odb

# the landing checks: function, the flow through placement with its constraint and floorplan
# checks, and the early sign-off on the placed database
ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci-function
	$(MAKE) ci-flow
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) -j $(THREADS) --out build/signoff/ci-early

signoff-early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) -j $(THREADS) --out build/signoff/early

# both steppings from a clean checkout to GDS, the sign-off command on each and the project's own
# checks on both final layouts. Every check runs even after one fails, and the target fails at the
# end if any did.
signoff: gds eco-gds
	status=0; \
	$(MAKE) check-scan || status=1; \
	$(MAKE) check-xprop || status=1; \
	$(MAKE) check-antenna || status=1; \
	CHECK_DB=build/flow/final.odb CHECK_FINAL=1 openroad -no_init -no_splash -exit -threads $(THREADS) -log build/flow/check_final_floorplan.log flow/scripts/check_floorplan.tcl || status=1; \
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --out build/signoff/jd_top || status=1; \
	$(MAKE) check-eco || status=1; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(THREADS) --out build/signoff/jd_top_eco || status=1; \
	exit $$status
