# Release 1.3.1: the mend of the APB registers' clock-domain crossings (eco/crossings_*),
# applied after release 1.3's patches to a copy of the sources, and then to release 1.3's
# routed top as a functional ECO. The tiles are release 1.3's.

ECO2_SRC = build/eco2/src
ECO2_PATCHES = eco/crossings_rtl.patch eco/crossings_bench.patch
ECO2_TOP_DIR = build/rtu_top_eco2
ECO2_TOP_RTL = $(call design_files,designs/rtu_top_eco2.json)

.PHONY: eco2-src eco2-top eco2-final
eco2-src: $(ECO2_SRC)/applied

build/eco2/stamps/src: $(ECO1_SRC)/applied $(ECO2_PATCHES) FORCE
	@$(STAMP) $@ $(ECO1_PATCHES) $(ECO1_RELEASED) $(ECO2_PATCHES)

$(ECO2_SRC)/applied: build/eco2/stamps/src
	rm -rf $(ECO2_SRC) && mkdir -p $(dir $(ECO2_SRC))
	cp -r $(ECO1_SRC) $(ECO2_SRC) && rm $(ECO2_SRC)/applied
	for patch in $(ECO2_PATCHES); do test -s $$patch || continue; patch -s -p1 -d $(ECO2_SRC) < $$patch || exit 1; done
	touch $@

# Synthesis of the patched top, as for the released one
$(ECO2_TOP_DIR)/stamps/synth: $(ECO2_SRC)/applied $(TOP_MACRO_LIBS) FORCE
	@$(STAMP) $@ $(ECO2_TOP_RTL) $(TOP_MACRO_LIBS) constraints/rtu_top.func.sdc tools/synth.tcl flow/kit.tcl $(SIGNOFF_SDC)

$(ECO2_TOP_DIR)/synth/synth.v: $(ECO2_TOP_DIR)/stamps/synth
	@mkdir -p $(ECO2_TOP_DIR)
	SYNTH_TOP=rtu_top SYNTH_OUT=$(ECO2_TOP_DIR)/synth SYNTH_SDC=constraints/rtu_top.func.sdc \
	SYNTH_FILES="$(ECO2_TOP_RTL)" SYNTH_BLACKBOX=rtu_tile SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	$(SYNTH_RUN) > $(ECO2_TOP_DIR)/synth.log 2>&1 || (tail -20 $(ECO2_TOP_DIR)/synth.log; exit 1)

# Release 1.3's routed top as a netlist, the patched cones, and the ECO on the routed
# database, then the repair stage of the flow on what the new cells miss
$(ECO2_TOP_DIR)/released.v: $(ECO1_TOP_DIR)/13_eco.odb checks/write_netlist.tcl
	@mkdir -p $(@D)
	DEF=$(ECO1_TOP_DIR)/13_eco.def VIEWS=$(ECO1_TILE_DIR)/views/rtu_tile.lef NETLIST=$@ \
	$(VIEW_RUN) checks/write_netlist.tcl > $(ECO2_TOP_DIR)/released.log 2>&1

# The STATUS read with both BIST phase bits up, which random vectors alone do not reach:
# psel, penable, no write, STATUS's address, no wait state pending, the APB side live and
# out of reset, both phase bits synchronized high (the flops' outputs are inverted)
ECO2_BIAS = apb_psel=1 apb_penable=1 apb_pwrite=0 $(foreach bit,2 4 5 6 7 8 9 10 11,apb_paddr[$(bit)]=0) apb_paddr[3]=1 \
	u_apb_regs.pready_q:QN=1 u_apb_regs.apb_live_q:QN=0 u_apb_reset_sync.stage2_q:QN=0 \
	u_apb_regs.u_status_sync.stage2_q[0]:QN=0 u_apb_regs.u_status_sync.stage2_q[1]:QN=0

$(ECO2_TOP_DIR)/cones.tcl: $(ECO2_TOP_DIR)/released.v $(ECO2_TOP_DIR)/synth/synth.v flow/eco_cones.py
	ECO_BIAS="$(ECO2_BIAS)" python3 flow/eco_cones.py eco2 $(ECO2_TOP_DIR)/released.v $(ECO2_TOP_DIR)/synth/synth.v $@ \
	  $(ECO2_TOP_DIR)/cones.txt $(ECO1_LIBS)

ECO2_TOP_SETTINGS = flow/rtu_top_eco2.cfg.tcl flow/rtu_top_eco1.cfg.tcl flow/rtu_top.cfg.tcl $(FLOW_COMMON) \
	$(wildcard constraints/rtu_top.*.sdc) $(SIGNOFF_SDC) $(ECO1_TILE_VIEWS)

$(ECO2_TOP_DIR)/stamps/14_eco2: $(ECO1_TOP_DIR)/13_eco.odb $(ECO2_TOP_DIR)/cones.tcl FORCE
	@$(STAMP) $@ $(ECO1_TOP_DIR)/13_eco.odb $(ECO2_TOP_DIR)/cones.tcl flow/eco_cones.tcl $(ECO2_TOP_SETTINGS)

$(ECO2_TOP_DIR)/14_eco2.odb: $(ECO2_TOP_DIR)/stamps/14_eco2
	LEVEL=rtu_top_eco2 STAGE_IN=$(ECO1_TOP_DIR)/13_eco.odb STAGE_OUT=$(ECO2_TOP_DIR)/14_eco2 \
	ECO_CONES=$(ECO2_TOP_DIR)/cones.tcl ECO_NAME=eco2 \
	$(PNR_RUN) flow/eco_cones.tcl > $(ECO2_TOP_DIR)/14_eco2.log 2>&1 || (tail -20 $(ECO2_TOP_DIR)/14_eco2.log; exit 1)

$(ECO2_TOP_DIR)/stamps/15_eco: $(ECO2_TOP_DIR)/14_eco2.odb FORCE
	@$(STAMP) $@ $(ECO2_TOP_DIR)/14_eco2.odb flow/eco.tcl $(LAYOUT_FROZEN) $(ECO2_TOP_SETTINGS)

$(ECO2_TOP_DIR)/15_eco.odb: $(ECO2_TOP_DIR)/stamps/15_eco
	LEVEL=rtu_top_eco2 STAGE_IN=$(ECO2_TOP_DIR)/14_eco2.odb STAGE_OUT=$(ECO2_TOP_DIR)/15_eco ECO_FROZEN=$(LAYOUT_FROZEN) \
	$(PNR_RUN) flow/eco.tcl > $(ECO2_TOP_DIR)/15_eco.log 2>&1 || (tail -20 $(ECO2_TOP_DIR)/15_eco.log; exit 1)

eco2-top: $(ECO2_TOP_DIR)/15_eco.odb

# GDS of the ECO top with release 1.3's tile
$(ECO2_TOP_DIR)/stamps/gds: $(ECO2_TOP_DIR)/15_eco.odb $(ECO1_TILE_DIR)/rtu_tile.gds FORCE
	@$(STAMP) $@ $(ECO2_TOP_DIR)/15_eco.def flow/gds.py $(KIT_LEFS) $(KIT_GDS) $(KIT_LYT) $(ECO1_TILE_DIR)/views/rtu_tile.lef $(ECO1_TILE_DIR)/rtu_tile.gds

$(ECO2_TOP_DIR)/rtu_top.gds: $(ECO2_TOP_DIR)/stamps/gds
	$(GDS_RUN) flow/gds.py -rd def_path=$(ECO2_TOP_DIR)/15_eco.def -rd out=$@ -rd top=rtu_top -rd lyt=$(KIT_LYT) \
	  -rd lefs="$(abspath $(KIT_LEFS) $(ECO1_TILE_DIR)/views/rtu_tile.lef $(KIT_DIR)/lef/fakeram7_64x256.lef)" \
	  -rd gds="$(abspath $(KIT_GDS) $(ECO1_TILE_DIR)/rtu_tile.gds)" -rd allow_empty="$(GDS_ALLOW_EMPTY_rtu_top)" \
	  > $(ECO2_TOP_DIR)/gds.log 2>&1 || (tail -20 $(ECO2_TOP_DIR)/gds.log; exit 1)

eco2-final: eco1-final $(ECO2_TOP_DIR)/rtu_top.gds $(ECO2_TOP_DIR)/synth/synth.v

# The project's own checks on the design of release 1.3.1: release 1.3's tile, the ECO top
ECO2_CHECKS = build/checks_eco2
ECO2_CHECK_VARS = CHECKS=$(ECO2_CHECKS) TILE_DEF=$(ECO1_TILE_DIR)/15_eco.def TOP_DEF=$(ECO2_TOP_DIR)/15_eco.def \
	TILE_LEF=$(ECO1_TILE_DIR)/views/rtu_tile.lef TILE_SIGNOFF=build/signoff/rtu_tile_eco1 \
	TOP_SIGNOFF=build/signoff/rtu_top_eco2 IR_OUT=$(ECO2_CHECKS)/ir SOURCES=$(ECO2_SRC) \
	XCHECK_DESIGN=designs/rtu_top_eco2.json XCHECK_TOP_NETLIST=$(ECO2_CHECKS)/netlist/rtu_top.v \
	XCHECK_TILE_NETLIST=$(ECO2_CHECKS)/netlist/rtu_tile.v TILE_BENCH_OUT=build/tile_eco2 \
	EQUIV_LAYOUT=$(ECO1_TILE_DIR)/15_eco EQUIV_SOURCES="$(ECO1_TILE_RTL)" EQUIV_STAGES=$(ECO1_TILE_DIR)/synth/stages \
	EQUIV_WORK=build/equiv_eco2 EQUIV_JOB=$(EQUIV_ROUTED_JOB) MUTANT_PROOFS_WORK=build/mutant_proofs_eco2

.PHONY: checks-eco2 handoff-eco2 eco2-frozen eco2-census
checks-eco2: eco2-final eco2-frozen
	$(MAKE) -k checks $(ECO2_CHECK_VARS)

# The exceptions of the top's [frozen] table against what the ECO removed and added
eco2-frozen: $(ECO2_TOP_DIR)/14_eco2.odb
	@python3 flow/eco1_frozen.py $(ECO2_TOP_DIR)/reports/eco2_changes.txt signoff/rtu_top_eco2.toml

# Views of the design of release 1.3.1 for integration
handoff-eco2: eco2-final
	$(MAKE) handoff HANDOFF_DIR=build/handoff_eco2 HANDOFF_SIGNOFF=build/signoff/rtu_top_eco2 \
	  HANDOFF_TILE_SIGNOFF=build/signoff/rtu_tile_eco1 HANDOFF_TOP_LEVEL=rtu_top_eco2 HANDOFF_TOP=$(ECO2_TOP_DIR)/15_eco \
	  HANDOFF_TOP_GDS=$(ECO2_TOP_DIR)/rtu_top.gds HANDOFF_TILE=$(ECO1_TILE_DIR)/15_eco \
	  HANDOFF_TILE_GDS=$(ECO1_TILE_DIR)/rtu_tile.gds HANDOFF_TILE_VIEWS="$(ECO1_TILE_VIEWS)" HANDOFF_CHECKS=$(ECO2_CHECKS)
