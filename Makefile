# Aldeyjarfoss-RTU: every result is rebuilt from the committed files.
# Layout stages are in flow/flow.mk, the project's own checks in checks/checks.mk,
# and the tool command lines in tools/.

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
include checks/checks.mk
include flow/eco1.mk
include flow/top_eco.mk
include flow/eco2.mk
include flow/eco3.mk
include flow/grade.mk
include flow/grade_eco3.mk

SIGNOFF_JOBS ?= 8

.PHONY: help model-test bench early ci signoff

help:
	@echo "make ci          the checks of every landing"
	@echo "make model-test  unit tests of the reference model"
	@echo "make bench       sign-off's design and bench checks on the RTL"
	@echo "make flow-tile   the tile through placement; tile-route, tile-eco, tile-final after it"
	@echo "make flow-top    the top through placement; top-route, top-eco, top-final after it"
	@echo "make checks      the project's own checks beside sign-off (make -k)"
	@echo "make signoff     every level from a clean checkout: release 1.2, its ECO (release 1.3), the"
	@echo "                 ECOs of its top (releases 1.3.1 and 1.3.2), the 1.2 GHz grade (release 1.4)"
	@echo "                 and its ECO (release 1.4.1), sign-off of all nine, own checks and hand-off"
	@echo "                 views of releases 1.3, 1.3.1, 1.3.2, 1.4 and 1.4.1"
	@echo "make unit-benches the unit benches of the APB registers and of the spine"
	@echo "make eco1-final  the ECO of release 1.3 on the routed tile, and the top with it (flow/eco1.mk)"
	@echo "make eco2-final  the ECO of release 1.3.1 on the routed top of release 1.3 (flow/eco2.mk)"
	@echo "make eco3-final  the ECO of release 1.3.2 on the routed top of release 1.3.1 (flow/eco3.mk)"
	@echo "make 1200_eco3-final  the same ECO on the grade's routed top, release 1.4.1 (flow/grade_eco3.mk)"
	@echo "make grade-final both levels of the 1.2 GHz grade to GDS (flow/grade.mk)"
	@echo "make handoff     views for integration from the signed-off top (build/handoff)"
	@echo "make doc-images  the layout pictures of the documents"

# Reference model, released and patched (the patched copy comes from flow/eco1.mk)
model-test: eco1-src
	python3 -m pytest -q tests

# Function checks on the RTL
bench:
	signoff run signoff/rtu_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

# The DEF is written beside each stage's database
$(TILE_DIR)/9_place.def: $(TILE_DIR)/9_place.odb

# Constraints and taps of each level before routing: the placed tile, the synthesized top
early: $(TILE_DIR)/9_place.def $(TOP_DIR)/synth/synth.v
	signoff run signoff/rtu_tile.toml --early $(TILE_DIR)/9_place.def -j $(SIGNOFF_JOBS) --out build/signoff/early_tile
	signoff run signoff/rtu_top.toml --early $(TOP_DIR)/synth/synth.v -j $(SIGNOFF_JOBS) --out build/signoff/early_top

ci: model-test
	signoff run signoff/rtu_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_function
	$(MAKE) eco1-src
	signoff run signoff/rtu_tile_eco1.toml --only design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci_eco1_tile
	signoff run signoff/rtu_top_eco1.toml --only design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci_eco1_top
	$(MAKE) eco2-src
	signoff run signoff/rtu_top_eco2.toml --only design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci_eco2_top
	$(MAKE) eco3-src
	signoff run signoff/rtu_top_eco3.toml --only design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci_eco3_top
	$(MAKE) unit-benches
	$(MAKE) phase-bench-released
	$(MAKE) phase-mutants
	$(MAKE) ci-flow
	$(MAKE) equiv-tile
	$(MAKE) tile-bench
	$(MAKE) early
	$(MAKE) grade-early
	@echo "ci: 14 passed, 0 failed"

# Every level of release 1.2 to GDS, its ECO (release 1.3), the ECOs of its top (releases
# 1.3.1 and 1.3.2), the 1.2 GHz grade (release 1.4) and its ECO (release 1.4.1), then
# sign-off of the tile and the top of each, then the own checks and the hand-off views of
# releases 1.3, 1.3.1, 1.3.2, 1.4 and 1.4.1.
# A release run: nothing may be open, and the figures must match runs/signoff.csv.
# SIGNOFF_PARALLEL sign-off runs go side by side, each on SIGNOFF_JOBS threads; the top
# of release 1.3 starts from what sign-off of release 1.2's top wrote out, so it follows
# that run.
SIGNOFF_BARS ?= --release
SIGNOFF_PARALLEL ?= 1
SIGNOFF_CONFIGS = rtu_tile rtu_top rtu_tile_eco1 rtu_top_eco1 rtu_top_eco2 rtu_top_eco3 rtu_tile_1200 rtu_top_1200 \
	rtu_top_1200_eco3
.PHONY: signoff signoff-runs $(addprefix signoff-,$(SIGNOFF_CONFIGS))
signoff: tile-final top-final eco1-final eco2-final eco3-final grade-final 1200_eco3-final
	$(MAKE) -j $(SIGNOFF_PARALLEL) signoff-runs
	$(MAKE) -k checks-eco1
	$(MAKE) handoff-eco1
	$(MAKE) -k checks-eco2
	$(MAKE) handoff-eco2
	$(MAKE) -k checks-eco3
	$(MAKE) handoff-eco3
	$(MAKE) -k checks-grade
	$(MAKE) handoff-grade
	$(MAKE) -k checks-1200_eco3
	$(MAKE) handoff-1200_eco3

signoff-runs: $(addprefix signoff-,$(SIGNOFF_CONFIGS))
# A top's sign-off reads its tile's own run (levels) when it starts, so each top follows
# its tile; the top of release 1.3 also starts from what release 1.2's top run wrote out.
signoff-rtu_top: signoff-rtu_tile
signoff-rtu_top_eco1: signoff-rtu_top signoff-rtu_tile_eco1
signoff-rtu_top_eco2: signoff-rtu_tile_eco1
signoff-rtu_top_eco3: signoff-rtu_tile_eco1
signoff-rtu_top_1200: signoff-rtu_tile_1200
signoff-rtu_top_1200_eco3: signoff-rtu_tile_1200
$(addprefix signoff-,$(SIGNOFF_CONFIGS)): signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_BARS) --out build/signoff/$* > build/signoff_$*.log 2>&1; \
	status=$$?; tail -n 3 build/signoff_$*.log; exit $$status
