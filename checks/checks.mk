# The project's own checks beside sign-off, included by the top Makefile after flow/flow.mk

include tools/checks.mk

CHECKS = build/checks
CHECK_KIT_LEFS = $(shell tclsh <<<'source flow/kit.tcl; puts [concat $$kit_cell_lefs [list $$kit_ram_lef]]')
TILE_LEF = build/rtu_tile/views/rtu_tile.lef
SUPPLY_VOLTS = 0.7
# The grade whose layouts the checks read (checks/grade.tcl); empty for the release
CHECK_GRADE ?=
export CHECK_GRADE

# The layout of each level is the one its sign-off configuration names.
signoff_file = $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"].get(sys.argv[2], ""))' signoff/$(1).toml $(2))
TILE_DEF ?= $(call signoff_file,rtu_tile,def)
TOP_DEF ?= $(call signoff_file,rtu_top,def)
TILE_SIGNOFF ?= build/signoff/rtu_tile
TOP_SIGNOFF ?= build/signoff/rtu_top

# A missing input fails the check that needs it with one line, instead of make's message.
need = @for file in $(2); do test -f $$file || { echo "$(1): FAIL, missing: $$file"; exit 1; }; done

.PHONY: checks check-slvt check-cell-count check-floorplan-targets check-clock-tree check-xcheck \
	check-scan check-ir check-tile-ir check-flat-timing equiv-tile hold-table tile-bench mutant-proofs census

# With -k every check runs, whatever the others give.
CHECK_TARGETS ?= check-slvt check-cell-count check-floorplan-targets check-clock-tree check-xcheck check-scan \
	check-ir check-flat-timing equiv-tile hold-table tile-bench mutant-proofs census
checks: $(CHECK_TARGETS)

# Netlists of the layouts. No rule here names a file that the flow builds, so a check
# never starts a layout stage; a netlist is written again when its DEF is newer or
# the sign-off configuration names another DEF.
LAYOUT_rtu_tile = $(TILE_DEF)
LAYOUT_rtu_top = $(TOP_DEF)
VIEWS_rtu_top = $(TILE_LEF)
NETLISTS = $(CHECKS)/netlist/rtu_tile.v $(CHECKS)/netlist/rtu_top.v

.PHONY: $(NETLISTS)
$(NETLISTS): $(CHECKS)/netlist/%.v:
	$(call need,netlist $*,$(LAYOUT_$*) $(VIEWS_$*))
	@mkdir -p $(@D)
	@if [ ! -f $@ ] || [ $(LAYOUT_$*) -nt $@ ] || [ "$$(cat $(@D)/$*.source 2>/dev/null)" != "$(LAYOUT_$*)" ]; then \
	  DEF=$(LAYOUT_$*) VIEWS="$(VIEWS_$*)" NETLIST=$@ $(VIEW_RUN) checks/write_netlist.tcl > $(@D)/$*.log 2>&1 \
	    || { rm -f $@; echo "netlist $*: FAIL, see $(@D)/$*.log"; exit 1; }; \
	  echo "$(LAYOUT_$*)" > $(@D)/$*.source; \
	fi

$(CHECKS)/cells/asap7_cells.v: checks/cell_models.py
	@mkdir -p $(@D)
	@python3 checks/cell_models.py $@

# Vt share and cell count
# A grade's Vt plan reports, which name the unit behind each SLVT cell of the flat top
SLVT_PLAN_REPORTS ?=
check-slvt: $(NETLISTS)
	@python3 checks/slvt_share.py $(NETLISTS) $(SLVT_PLAN_REPORTS)

check-cell-count: $(NETLISTS)
	@python3 checks/cell_count.py $(NETLISTS)

# Tile utilization and channel widths
check-floorplan-targets:
	$(call need,floorplan,$(TILE_DEF) $(TOP_DEF) $(TILE_LEF))
	@python3 checks/floorplan_targets.py $(TILE_DEF) $(TOP_DEF) $(CHECK_KIT_LEFS) $(TILE_LEF)

# Clock tree of each routed level, with the sign-off SPEF where sign-off read the same DEF
check-clock-tree:
	@rm -rf $(CHECKS)/clock && mkdir -p $(CHECKS)/clock
	@status=0; \
	for level in rtu_tile rtu_top; do \
	  def=$$( [ $$level = rtu_tile ] && echo $(TILE_DEF) || echo $(TOP_DEF) ); \
	  signoff=$$( [ $$level = rtu_tile ] && echo $(TILE_SIGNOFF) || echo $(TOP_SIGNOFF) ); \
	  if [ ! -f "$$def" ]; then echo "clock tree $$level: FAIL, missing: $$def"; status=1; continue; fi; \
	  spef=$$signoff/parasitics/SS.spef; $(SAME_DEF) $$signoff/layout/final.def $$def && [ -f $$spef ] || spef=none; \
	  LEVEL=$$level DEF=$$def SPEF=$$spef VIEWS=$(TILE_LEF) OUT=$(CHECKS)/clock \
	  CHECK_THREADS=$(CHECK_THREADS) $(VIEW_RUN) checks/clock_tree.tcl > $(CHECKS)/clock/$$level.log 2>&1 || status=1; \
	  grep -h "^clock tree" $(CHECKS)/clock/$$level.log || { echo "clock tree $$level: FAIL, see $(CHECKS)/clock/$$level.log"; status=1; }; \
	done; \
	[ $$status = 0 ] && python3 checks/clock_tree.py $(CHECKS)/clock/rtu_tile.txt $(CHECKS)/clock/rtu_top.txt

# Four-state reset check of the top, on the RTL and on the synthesized netlists. SOURCES
# holds the RTL and benches (a patched copy for the ECO, flow/eco1.mk).
SOURCES ?= .
XCHECK_DESIGN ?= design.json
XCHECK_TOP_NETLIST ?= build/rtu_top/synth/synth.v
XCHECK_TILE_NETLIST ?= build/rtu_tile/synth/synth.v
XCHECK_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(XCHECK_DESIGN)) \
	sim/fakeram7_64x256.sv $(SOURCES)/tb/rtu_xcheck_tb.sv
XCHECK_NETLISTS = $(XCHECK_TOP_NETLIST) $(XCHECK_TILE_NETLIST) sim/fakeram7_64x256.sv $(SOURCES)/rtl/rtu_pkg.sv \
	$(SOURCES)/tb/rtu_xcheck_tb.sv

check-xcheck: $(CHECKS)/cells/asap7_cells.v
	@mkdir -p $(CHECKS)/xcheck
	@$(SIM_RUN) $(XCHECK_RTL) -v $(CHECKS)/cells/asap7_cells.v --top rtu_xcheck_tb > $(CHECKS)/xcheck/rtl.log 2>&1; \
	python3 checks/sim_result.py "xcheck rtl" $(CHECKS)/xcheck/rtl.log; status=$$?; \
	if [ -f $(XCHECK_TOP_NETLIST) ] && [ -f $(XCHECK_TILE_NETLIST) ]; then \
	  $(SIM_RUN) $(SIM_NETLIST) $(XCHECK_NETLISTS) -v $(CHECKS)/cells/asap7_cells.v --top rtu_xcheck_tb \
	    > $(CHECKS)/xcheck/netlist.log 2>&1; \
	  python3 checks/sim_result.py "xcheck netlist" $(CHECKS)/xcheck/netlist.log || status=1; \
	else \
	  echo "xcheck netlist: not run, no synthesized netlist of both levels yet"; \
	fi; \
	exit $$status

# Scan shift through every chain of the tile alone and of the top with its tiles, where a
# chain can run through a tile and on through the top's flops and lock-up latches. A
# lock-up latch must be a DLL on the same clock branch as the flop ahead of it. The chain
# table (clock, ports, length, latches, crossings between branches without a latch,
# inversion) is left in $(CHECKS)/scan/LEVEL_chains.txt.
check-scan: $(NETLISTS) $(CHECKS)/cells/asap7_cells.v
	@mkdir -p $(CHECKS)/scan
	@status=0; \
	for level in rtu_tile rtu_top; do \
	  rm -f $(CHECKS)/scan/$$level.log; \
	  netlists=$$( [ $$level = rtu_tile ] && echo $(CHECKS)/netlist/rtu_tile.v || echo "$(NETLISTS) sim/fakeram7_64x256.sv" ); \
	  tile=$$( [ $$level = rtu_tile ] || echo $(CHECKS)/netlist/rtu_tile.v ); \
	  if python3 checks/scan_chains.py $(CHECKS)/netlist/$$level.v $$tile $(CHECKS)/scan/$${level}_tb.sv \
	      > $(CHECKS)/scan/$${level}_chains.txt; then \
	    $(SIM_RUN) $(SIM_NETLIST) $$netlists $(CHECKS)/scan/$${level}_tb.sv -v $(CHECKS)/cells/asap7_cells.v --top scan_tb \
	      > $(CHECKS)/scan/$$level.log 2>&1; \
	    python3 checks/sim_result.py "scan $$level" $(CHECKS)/scan/$$level.log || status=1; \
	    echo "scan $$level: $$(tail -n 1 $(CHECKS)/scan/$${level}_chains.txt) ($(CHECKS)/scan/$${level}_chains.txt)"; \
	  else \
	    cat $(CHECKS)/scan/$${level}_chains.txt; status=1; \
	  fi; \
	done; \
	exit $$status

# Static IR drop at 1.25 times the workload's peak power, against the specification's 3%
# per rail. The top is solved on the routed database, fed at sign-off's bump points, and
# again in OpenROAD for its maps. Each tile position is then solved fed at the top's vias,
# and the top's drop at that tile is added. IR_SCALE and IR_OUT can be given on make's
# command line.
IR_SCALE ?= 1.25
IR_LIMIT_PCT = 3.0
IR_OUT ?= $(CHECKS)/ir
# The top's configuration, whose [power] sources are the bumps
IR_TOP_CONFIG ?= signoff/rtu_top.toml
TOP_LAYOUT = $(TOP_DEF:.def=.odb)
TILE_INSTANCE_POWER = $(TILE_SIGNOFF)/power/instances.tsv
TOP_INSTANCE_POWER = $(TOP_SIGNOFF)/power/instances.tsv
ir_step_failed = { grep -h "$(1): FAIL" $(2) || echo "ir: FAIL, see $(2)"; exit 1; }

check-ir:
	$(call need,ir,$(TILE_DEF) $(TOP_DEF) $(TOP_LAYOUT) $(TILE_LEF) $(TILE_INSTANCE_POWER) $(TOP_INSTANCE_POWER) \
	  $(TOP_SIGNOFF)/ir/VDD.voltage.csv $(TOP_SIGNOFF)/ir/VSS.voltage.csv)
	@$(SAME_DEF) $(TILE_SIGNOFF)/layout/final.def $(TILE_DEF) || { echo "ir: FAIL, sign-off of the tile did not run on $(TILE_DEF)"; exit 1; }
	@$(SAME_DEF) $(TOP_SIGNOFF)/layout/final.def $(TOP_DEF) || { echo "ir: FAIL, sign-off of the top did not run on $(TOP_DEF)"; exit 1; }
	@rm -rf $(IR_OUT) && mkdir -p $(IR_OUT)/top $(IR_OUT)/top_maps $(IR_OUT)/feed $(IR_OUT)/tile
	@python3 checks/ir_inputs.py $(IR_TOP_CONFIG) $(TOP_INSTANCE_POWER) $(TILE_INSTANCE_POWER) $(IR_OUT)/inputs \
	  > $(IR_OUT)/inputs.log || { cat $(IR_OUT)/inputs.log; exit 1; }
	@LAYOUT=$(TOP_LAYOUT) INPUTS=$(IR_OUT)/inputs SCALES="$(IR_SCALE) 1" OUT=$(IR_OUT)/top CHECK_THREADS=$(CHECK_THREADS) \
	  $(IR_RUN) checks/top_ir.tcl > $(IR_OUT)/top/run.log 2>&1 || $(call ir_step_failed,top ir,$(IR_OUT)/top/run.log)
	@LAYOUT=$(TOP_DEF) INPUTS=$(IR_OUT)/inputs SCALES=$(IR_SCALE) MAPS=1 OUT=$(IR_OUT)/top_maps CHECK_THREADS=$(CHECK_THREADS) \
	  $(VIEW_RUN) checks/top_ir.tcl > $(IR_OUT)/top_maps/run.log 2>&1 || $(call ir_step_failed,top ir,$(IR_OUT)/top_maps/run.log)
	@python3 checks/tile_feed_points.py $(TOP_DEF) $(TILE_LEF) $(SUPPLY_VOLTS) $(IR_OUT)/top/top_$(IR_SCALE)x_VDD.csv \
	  $(IR_OUT)/top/top_$(IR_SCALE)x_VSS.csv $(IR_OUT)/feed > $(IR_OUT)/feed.log || { cat $(IR_OUT)/feed.log; exit 1; }
	@DEF=$(TILE_DEF) FEED_DIR=$(IR_OUT)/feed OUT=$(IR_OUT)/tile INSTANCE_POWER=$(TILE_INSTANCE_POWER) SCALE=$(IR_SCALE) \
	  CHECK_THREADS=$(CHECK_THREADS) $(VIEW_RUN) checks/tile_ir.tcl > $(IR_OUT)/tile/run.log 2>&1 \
	  || $(call ir_step_failed,tile ir,$(IR_OUT)/tile/run.log)
	@cp $(IR_OUT)/tile/u_tile_*.png $(IR_OUT)/top_maps/top_VDD.png $(IR_OUT)/top_maps/top_VSS.png $(IR_OUT)/
	@python3 checks/ir_summary.py $(IR_OUT) $(SUPPLY_VOLTS) $(IR_SCALE) $(IR_LIMIT_PCT) $(TOP_SIGNOFF)/ir

# The former name, which the hand-off's messages use
check-tile-ir: check-ir

# Flat timing of both routed levels with their parasitics
check-flat-timing:
	@mkdir -p $(CHECKS)/flat
	@status=0; \
	for corner in slow fast; do \
	  CORNER=$$corner TILE_SIGNOFF=$(TILE_SIGNOFF) TOP_SIGNOFF=$(TOP_SIGNOFF) OUT=$(CHECKS)/flat CHECK_THREADS=$(CHECK_THREADS) \
	    $(FLAT_RUN) checks/flat_timing.tcl > $(CHECKS)/flat/$$corner.log 2>&1 || status=1; \
	  grep -h "^flat timing" $(CHECKS)/flat/$$corner.log || { echo "flat timing $$corner: FAIL, see $(CHECKS)/flat/$$corner.log"; status=1; }; \
	done; \
	exit $$status

# Equivalence of the tile at the end of the CI flow with its RTL
# Mutants of the arithmetic that no input can reveal, each proved equal to the RTL, with
# controls that must fail (the verification document, Mutants)
MUTANT_PROOFS_WORK ?= build/mutant_proofs
mutant-proofs:
	@SOURCES=$(SOURCES) MUTANT_PROOFS_WORK=$(MUTANT_PROOFS_WORK) $(MUTANT_PROOFS_RUN)

# The tile alone against the model's vectors, with garbage on its inputs while it is idle
# and a check that its results hold while res_valid is low
TILE_BENCH_OUT ?= build/tile
tile-bench:
	@mkdir -p $(TILE_BENCH_OUT)
	@SOURCES=$(SOURCES) TILE_BENCH_OUT=$(TILE_BENCH_OUT) $(TILE_BENCH_RUN) > $(TILE_BENCH_OUT)/bench.log 2>&1; \
	python3 checks/sim_result.py "tile bench" $(TILE_BENCH_OUT)/bench.log

# The placed tile of the flow against its RTL; for the ECO, the final tile against the
# patched RTL
EQUIV_LAYOUT ?= build/rtu_tile/9_place
EQUIV_SOURCES ?= $(TILE_RTL)
EQUIV_STAGES ?= build/rtu_tile/synth/stages
EQUIV_WORK ?= build/equiv
EQUIV_JOB ?= tools/equiv_tile.yaml
equiv-tile: $(EQUIV_LAYOUT).odb
	@mkdir -p $(EQUIV_WORK)
	@DEF=$(EQUIV_LAYOUT).def VIEWS= NETLIST=$(EQUIV_WORK)/rtu_tile_layout.v $(VIEW_RUN) checks/write_netlist.tcl \
	  > $(EQUIV_WORK)/netlist.log 2>&1 || { echo "equiv-tile: FAIL, see $(EQUIV_WORK)/netlist.log"; exit 1; }
	@EQUIV_STAGES=$(EQUIV_STAGES) EQUIV_WORK=$(EQUIV_WORK) EQUIV_JOB=$(EQUIV_JOB) $(EQUIV_TILE_RUN) $(EQUIV_WORK)/rtu_tile_layout.v $(EQUIV_SOURCES)

# Hold buffers of each routed level by the class of path they pad (a report, for runs/)
hold-table:
	$(call need,hold table,$(TILE_DEF:.def=.odb) $(TOP_DEF:.def=.odb))
	@mkdir -p $(CHECKS)/hold
	@status=0; \
	for level in rtu_tile rtu_top; do \
	  layout=$$( [ $$level = rtu_tile ] && echo $(TILE_DEF:.def=.odb) || echo $(TOP_DEF:.def=.odb) ); \
	  ODB=$$layout OUT=$(CHECKS)/hold/$$level.tsv $(FLAT_RUN) checks/hold_buffers.tcl > $(CHECKS)/hold/$$level.log 2>&1 \
	    && grep -q total $(CHECKS)/hold/$$level.tsv \
	    || { echo "hold table $$level: FAIL, see $(CHECKS)/hold/$$level.log"; status=1; continue; }; \
	  awk -F '\t' '{ printf "hold buffers %s, %s: %s\n", $$1, $$2, $$3 }' $(CHECKS)/hold/$$level.tsv; \
	done; \
	exit $$status

# The top's own cells by class and net group, with sign-off's power of each group at the
# workload's activity, from the instance table of the top's sign-off run on the same DEF
census: $(CHECKS)/netlist/rtu_top.v
	$(call need,census,$(TOP_SIGNOFF)/power/instances.tsv $(TILE_LEF))
	@$(SAME_DEF) $(TOP_SIGNOFF)/layout/final.def $(TOP_DEF) \
	  || { echo "census: FAIL, sign-off of the top did not read $(TOP_DEF)"; exit 1; }
	@python3 checks/census.py $< $(CHECK_KIT_LEFS) $(TILE_LEF) --power $(TOP_SIGNOFF)/power/instances.tsv \
	  --out $(CHECKS)/census.tsv

# Unit benches on the sources of release 1.3.2: the APB registers with plain synchronizers
# and with a stand-in whose first stage takes a change at the first or the second edge,
# and the spine
UNIT_SOURCES ?= $(ECO3_SRC)
UNIT_OUT ?= build/unit
.PHONY: unit-benches
unit-benches: eco3-src
	SOURCES=$(UNIT_SOURCES) $(UNIT_BENCH_RUN) rtu_apb_tb tb/rtu_apb_tb.f $(UNIT_OUT)/apb
	SOURCES=$(UNIT_SOURCES) $(UNIT_BENCH_RUN) rtu_apb_tb tb/rtu_apb_tb_jitter.f $(UNIT_OUT)/apb_jitter
	SOURCES=$(UNIT_SOURCES) $(UNIT_BENCH_RUN) rtu_spine_tb tb/rtu_spine_tb.f $(UNIT_OUT)/spine

# The APB unit bench of release 1.3.2, with the stand-in's file list, on the RTL of release
# 1.3.1, run for the record (runs/31): it must end with its summary and fail on the BIST
# phase that STATUS shows, else this target fails.
PHASE_RELEASED = build/unit_phase_released
.PHONY: phase-bench-released
phase-bench-released: eco2-src eco3-src
	rm -rf $(PHASE_RELEASED) && mkdir -p $(PHASE_RELEASED)/src
	cp -r $(ECO2_SRC)/rtl $(ECO3_SRC)/tb $(PHASE_RELEASED)/src/
	@SOURCES=$(PHASE_RELEASED)/src $(UNIT_BENCH_RUN) rtu_apb_tb tb/rtu_apb_tb_jitter.f $(PHASE_RELEASED) \
	  > $(PHASE_RELEASED)/result.txt 2>&1; cat $(PHASE_RELEASED)/result.txt; \
	grep -q "FAIL, apb: [0-9]* passed, [1-9][0-9]* failed" $(PHASE_RELEASED)/result.txt \
	  || { echo "phase-bench-released: FAIL, the bench did not fail with its summary"; exit 1; }; \
	grep "ERROR: core resets in the first march element" $(PHASE_RELEASED)/rtu_apb_tb_jitter.log \
	  || { echo "phase-bench-released: FAIL, no case of a core reset in the first march element failed"; exit 1; }; \
	echo "phase-bench-released: pass, release 1.3.1's RTL fails the cases of release 1.3.2"

# Sign-off's mutant draw on release 1.3.2 leaves four survivors in the logic that holds a
# phase flag's fall (runs/31): with the RTL's synchronizers, which take every change at
# the first edge, none of it acts. Each is put into a copy of release 1.3.2's sources here,
# and the APB unit bench with the late-resolving stand-in must fail on it.
PHASE_MUTANTS = build/phase_mutants
PHASE_MUTANT_EDITS = \
	m2:'/assign\|draining_shown/s/phase_before_q\[1\]/1'"'"'b0/g' \
	m102:'/assign running_held/s/!running_sync/1'"'"'b1/' \
	m107:'/hold_off_q <= /s/!apb_live_q/1'"'"'b1/' \
	m109:'/assign running_held/s/!running_sync/1'"'"'b0/'
.PHONY: phase-mutants
phase-mutants: eco3-src
	@status=0; \
	for edit in $(PHASE_MUTANT_EDITS); do \
	  name=$${edit%%:*}; work=$(PHASE_MUTANTS)/$$name; \
	  rm -rf $$work && mkdir -p $$work/src && cp -r $(ECO3_SRC)/rtl $(ECO3_SRC)/tb $$work/src/; \
	  sed -i "$${edit#*:}" $$work/src/rtl/rtu_apb_regs.sv; \
	  if cmp -s $(ECO3_SRC)/rtl/rtu_apb_regs.sv $$work/src/rtl/rtu_apb_regs.sv; then \
	    echo "phase-mutants: FAIL, $$name changes nothing"; status=1; continue; \
	  fi; \
	  SOURCES=$$work/src $(UNIT_BENCH_RUN) rtu_apb_tb tb/rtu_apb_tb_jitter.f $$work > $$work/result.txt 2>&1; \
	  if grep -q "FAIL, apb: [0-9]* passed, [1-9][0-9]* failed" $$work/result.txt; then \
	    echo "phase-mutants: $$name killed, $$(grep -o 'apb: [0-9]* passed, [0-9]* failed' $$work/result.txt)"; \
	  else \
	    echo "phase-mutants: FAIL, $$name survives: $$(cat $$work/result.txt)"; status=1; \
	  fi; \
	done; \
	exit $$status
