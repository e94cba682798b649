# Release 1.4: the 1.2 GHz grade of release 1.3.1. Both levels are implemented again from
# the patched sources of release 1.3.1 (build/eco2/src, flow/eco2.mk; the tile's files are
# release 1.3's, build/eco1/src) by the same stage scripts, with the grade's settings
# (flow/rtu_tile_1200.cfg.tcl, flow/rtu_top_1200.cfg.tcl) and constraints, in build
# folders of their own. The released levels stay as they are.

GRADE_TILE_DIR = build/rtu_tile_1200
GRADE_TOP_DIR = build/rtu_top_1200
GRADE_TILE_RTL = $(call design_files,designs/rtu_tile_1200.json)
GRADE_TOP_RTL = $(call design_files,designs/rtu_top_1200.json)

# The grade's settings read the release's and the SLVT views, its scan shift constraints
# are the release's, and its tree and global-route stages apply the Vt plan.
GRADE_COMMON = flow/kit_slvt.tcl flow/vt_plan.tcl
STAGE_DEPS_rtu_tile_1200 = flow/rtu_tile.cfg.tcl constraints/rtu_tile.shift.sdc $(GRADE_COMMON)
STAGE_DEPS_rtu_top_1200 = flow/rtu_top.cfg.tcl constraints/rtu_top.shift.sdc $(GRADE_COMMON)

# Synthesis of the patched tile and top at the grade's period
$(GRADE_TILE_DIR)/stamps/synth: $(ECO1_SRC)/applied FORCE
	@$(STAMP) $@ $(GRADE_TILE_RTL) constraints/rtu_tile_1200.func.sdc tools/synth.tcl flow/kit.tcl $(SIGNOFF_SDC)

$(GRADE_TILE_DIR)/synth/synth.v: $(GRADE_TILE_DIR)/stamps/synth
	@mkdir -p $(GRADE_TILE_DIR)
	SYNTH_TOP=rtu_tile SYNTH_OUT=$(GRADE_TILE_DIR)/synth SYNTH_SDC=constraints/rtu_tile_1200.func.sdc \
	SYNTH_FILES="$(GRADE_TILE_RTL)" SYNTH_BLACKBOX= SYNTH_MACRO_LIBS= \
	$(SYNTH_RUN) > $(GRADE_TILE_DIR)/synth.log 2>&1 || (tail -20 $(GRADE_TILE_DIR)/synth.log; exit 1)

# Tile stages, as for the release
$(eval $(call stage,rtu_tile_1200,1_floorplan,floorplan_tile,$(GRADE_TILE_DIR)/synth/synth.v))
$(eval $(call stage,rtu_tile_1200,3_pins,pins_tile,$(GRADE_TILE_DIR)/1_floorplan.odb))
$(eval $(call stage,rtu_tile_1200,4_taps,taps,$(GRADE_TILE_DIR)/3_pins.odb))
$(eval $(call stage,rtu_tile_1200,5_grid,grid_tile,$(GRADE_TILE_DIR)/4_taps.odb))
$(eval $(call stage,rtu_tile_1200,6_scan,scan_swap,$(GRADE_TILE_DIR)/5_grid.odb))
$(eval $(call stage,rtu_tile_1200,7_gplace,global_place,$(GRADE_TILE_DIR)/6_scan.odb))
$(eval $(call stage,rtu_tile_1200,8_stitch,scan_stitch,$(GRADE_TILE_DIR)/7_gplace.odb))
$(eval $(call stage,rtu_tile_1200,9_place,place,$(GRADE_TILE_DIR)/8_stitch.odb))
$(eval $(call stage,rtu_tile_1200,10_cts,cts,$(GRADE_TILE_DIR)/9_place.odb,flow/gate_copies.tcl flow/port_buffers.tcl))
$(eval $(call stage,rtu_tile_1200,11_groute,groute,$(GRADE_TILE_DIR)/10_cts.odb,flow/port_buffers.tcl))
$(eval $(call stage,rtu_tile_1200,12_route,route,$(GRADE_TILE_DIR)/11_groute.odb))
$(eval $(call stage,rtu_tile_1200,13_eco,eco,$(GRADE_TILE_DIR)/12_route.odb))

.PHONY: grade-tile-place grade-tile-cts grade-tile-groute grade-tile-route grade-tile-eco grade-tile-final
grade-tile-place: $(GRADE_TILE_DIR)/9_place.odb
grade-tile-cts: $(GRADE_TILE_DIR)/10_cts.odb
grade-tile-groute: $(GRADE_TILE_DIR)/11_groute.odb
grade-tile-route: $(GRADE_TILE_DIR)/12_route.odb
grade-tile-eco: $(GRADE_TILE_DIR)/13_eco.odb

# GDS of the grade's levels, the SLVT cells' layouts merged in too; the tile's top cell
# keeps the release's name
GRADE_SL_LEF = $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
GRADE_KIT_LEFS = $(KIT_LEFS) $(GRADE_SL_LEF)
GRADE_KIT_GDS = $(KIT_GDS) $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(GRADE_TILE_DIR)/stamps/gds: $(GRADE_TILE_DIR)/13_eco.odb FORCE
	@$(STAMP) $@ $(GRADE_TILE_DIR)/13_eco.def flow/gds.py $(GRADE_KIT_LEFS) $(GRADE_KIT_GDS) $(KIT_LYT)

$(GRADE_TILE_DIR)/rtu_tile.gds: $(GRADE_TILE_DIR)/stamps/gds
	$(GDS_RUN) flow/gds.py -rd def_path=$(GRADE_TILE_DIR)/13_eco.def -rd out=$@ -rd top=rtu_tile -rd lyt=$(KIT_LYT) \
	  -rd lefs="$(abspath $(GRADE_KIT_LEFS))" -rd gds="$(abspath $(GRADE_KIT_GDS))" -rd allow_empty= \
	  > $(GRADE_TILE_DIR)/gds.log 2>&1 || (tail -20 $(GRADE_TILE_DIR)/gds.log; exit 1)

# Views of the grade's tile for its top, a corner a session, and its power and own IR run.
# Its abstract must equal the release's, so that the grade drops into the same place.
GRADE_TILE_VIEWS = $(subst $(TILE_DIR)/,$(GRADE_TILE_DIR)/,$(TILE_VIEWS))

$(GRADE_TILE_DIR)/stamps/views: $(GRADE_TILE_DIR)/13_eco.odb FORCE
	@$(STAMP) $@ $< flow/views_tile.tcl flow/power_tile.tcl $(FLOW_COMMON) flow/rtu_tile_1200.cfg.tcl flow/rtu_tile.cfg.tcl \
	  flow/kit_slvt.tcl constraints/rtu_tile_1200.func.sdc $(SIGNOFF_SDC)

$(GRADE_TILE_VIEWS) &: $(GRADE_TILE_DIR)/stamps/views $(TILE_VIEWS)
	for corner in slow typical fast; do \
	  LEVEL=rtu_tile_1200 STAGE_IN=$(GRADE_TILE_DIR)/13_eco.odb VIEW_CORNER=$$corner \
	  $(PNR_RUN) flow/views_tile.tcl > $(GRADE_TILE_DIR)/views_$$corner.log 2>&1 || exit 1; \
	done
	LEVEL=rtu_tile_1200 STAGE_IN=$(GRADE_TILE_DIR)/13_eco.odb STAGE_OUT=$(GRADE_TILE_DIR)/power \
	$(PNR_RUN) flow/power_tile.tcl > $(GRADE_TILE_DIR)/power.log 2>&1
	cmp $(TILE_DIR)/views/rtu_tile.lef $(GRADE_TILE_DIR)/views/rtu_tile.lef \
	  || { echo "grade: the grade's tile LEF differs from the release's"; exit 1; }

.PHONY: grade-tile-views
grade-tile-views: $(GRADE_TILE_VIEWS)
grade-tile-final: $(GRADE_TILE_DIR)/rtu_tile.gds $(GRADE_TILE_VIEWS)

# Top: the grade's tiles and the memories as macros
LAYOUT_VIEWS_rtu_top_1200 = $(GRADE_TILE_VIEWS)
GRADE_TOP_MACRO_LIBS = $(GRADE_TILE_DIR)/views/rtu_tile_slow.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib

$(GRADE_TOP_DIR)/stamps/synth: $(ECO2_SRC)/applied $(GRADE_TOP_MACRO_LIBS) FORCE
	@$(STAMP) $@ $(GRADE_TOP_RTL) $(GRADE_TOP_MACRO_LIBS) constraints/rtu_top_1200.func.sdc tools/synth.tcl flow/kit.tcl $(SIGNOFF_SDC)

$(GRADE_TOP_DIR)/synth/synth.v: $(GRADE_TOP_DIR)/stamps/synth
	@mkdir -p $(GRADE_TOP_DIR)
	SYNTH_TOP=rtu_top SYNTH_OUT=$(GRADE_TOP_DIR)/synth SYNTH_SDC=constraints/rtu_top_1200.func.sdc \
	SYNTH_FILES="$(GRADE_TOP_RTL)" SYNTH_BLACKBOX=rtu_tile SYNTH_MACRO_LIBS="$(GRADE_TOP_MACRO_LIBS)" \
	$(SYNTH_RUN) > $(GRADE_TOP_DIR)/synth.log 2>&1 || (tail -20 $(GRADE_TOP_DIR)/synth.log; exit 1)

$(eval $(call stage,rtu_top_1200,1_floorplan,floorplan_top,$(GRADE_TOP_DIR)/synth/synth.v))
$(eval $(call stage,rtu_top_1200,2_macros,macros_top,$(GRADE_TOP_DIR)/1_floorplan.odb))
$(eval $(call stage,rtu_top_1200,3_pins,pins_top,$(GRADE_TOP_DIR)/2_macros.odb))
$(eval $(call stage,rtu_top_1200,4_taps,taps,$(GRADE_TOP_DIR)/3_pins.odb))
$(eval $(call stage,rtu_top_1200,5_grid,grid_top,$(GRADE_TOP_DIR)/4_taps.odb))
$(eval $(call stage,rtu_top_1200,6_scan,scan_swap,$(GRADE_TOP_DIR)/5_grid.odb))
$(eval $(call stage,rtu_top_1200,7_gplace,global_place,$(GRADE_TOP_DIR)/6_scan.odb))
$(eval $(call stage,rtu_top_1200,8_stitch,scan_stitch,$(GRADE_TOP_DIR)/7_gplace.odb))
$(eval $(call stage,rtu_top_1200,9_place,place,$(GRADE_TOP_DIR)/8_stitch.odb,flow/broadcast.tcl))
$(eval $(call stage,rtu_top_1200,ir,ir_top,$(GRADE_TOP_DIR)/9_place.odb))
$(eval $(call stage,rtu_top_1200,10_cts,cts,$(GRADE_TOP_DIR)/9_place.odb,flow/tree_detach.tcl flow/gate_copies.tcl flow/port_buffers.tcl))
$(eval $(call stage,rtu_top_1200,11_groute,groute,$(GRADE_TOP_DIR)/10_cts.odb,flow/port_buffers.tcl))
$(eval $(call stage,rtu_top_1200,12_route,route,$(GRADE_TOP_DIR)/11_groute.odb))
$(eval $(call stage,rtu_top_1200,13_eco,eco,$(GRADE_TOP_DIR)/12_route.odb))

$(GRADE_TOP_DIR)/stamps/gds: $(GRADE_TOP_DIR)/13_eco.odb $(GRADE_TILE_DIR)/rtu_tile.gds FORCE
	@$(STAMP) $@ $(GRADE_TOP_DIR)/13_eco.def flow/gds.py $(GRADE_KIT_LEFS) $(GRADE_KIT_GDS) $(KIT_LYT) $(GRADE_TILE_DIR)/views/rtu_tile.lef $(GRADE_TILE_DIR)/rtu_tile.gds

$(GRADE_TOP_DIR)/rtu_top.gds: $(GRADE_TOP_DIR)/stamps/gds
	$(GDS_RUN) flow/gds.py -rd def_path=$(GRADE_TOP_DIR)/13_eco.def -rd out=$@ -rd top=rtu_top -rd lyt=$(KIT_LYT) \
	  -rd lefs="$(abspath $(GRADE_KIT_LEFS) $(GRADE_TILE_DIR)/views/rtu_tile.lef $(KIT_DIR)/lef/fakeram7_64x256.lef)" \
	  -rd gds="$(abspath $(GRADE_KIT_GDS) $(GRADE_TILE_DIR)/rtu_tile.gds)" -rd allow_empty="$(GDS_ALLOW_EMPTY_rtu_top)" \
	  > $(GRADE_TOP_DIR)/gds.log 2>&1 || (tail -20 $(GRADE_TOP_DIR)/gds.log; exit 1)

.PHONY: grade-top-place grade-top-cts grade-top-groute grade-top-route grade-top-eco grade-final
grade-top-place: $(GRADE_TOP_DIR)/ir.odb $(GRADE_TOP_DIR)/9_place.odb
grade-top-cts: $(GRADE_TOP_DIR)/10_cts.odb
grade-top-groute: $(GRADE_TOP_DIR)/11_groute.odb
grade-top-route: $(GRADE_TOP_DIR)/12_route.odb
grade-top-eco: $(GRADE_TOP_DIR)/13_eco.odb
grade-final: grade-tile-final $(GRADE_TOP_DIR)/rtu_top.gds

# The project's own checks on the grade: the same checks with its layouts, views, sign-off
# runs, constraints and SLVT views, in a folder of their own
GRADE_CHECKS = build/checks_1200
GRADE_CHECK_VARS = CHECKS=$(GRADE_CHECKS) CHECK_GRADE=1200 TILE_DEF=$(GRADE_TILE_DIR)/13_eco.def TOP_DEF=$(GRADE_TOP_DIR)/13_eco.def \
	TILE_LEF=$(GRADE_TILE_DIR)/views/rtu_tile.lef TILE_SIGNOFF=build/signoff/rtu_tile_1200 \
	TOP_SIGNOFF=build/signoff/rtu_top_1200 IR_OUT=$(GRADE_CHECKS)/ir IR_TOP_CONFIG=signoff/rtu_top_1200.toml \
	CHECK_KIT_LEFS="$(CHECK_KIT_LEFS) $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef" SOURCES=$(ECO2_SRC) \
	XCHECK_DESIGN=designs/rtu_top_1200.json XCHECK_TOP_NETLIST=$(GRADE_CHECKS)/netlist/rtu_top.v \
	XCHECK_TILE_NETLIST=$(GRADE_CHECKS)/netlist/rtu_tile.v TILE_BENCH_OUT=build/tile_1200 \
	EQUIV_LAYOUT=$(GRADE_TILE_DIR)/13_eco EQUIV_SOURCES="$(GRADE_TILE_RTL)" EQUIV_STAGES=$(GRADE_TILE_DIR)/synth/stages \
	EQUIV_WORK=build/equiv_1200 EQUIV_JOB=$(EQUIV_ROUTED_JOB) MUTANT_PROOFS_WORK=build/mutant_proofs_1200 \
	SLVT_PLAN_REPORTS="$(GRADE_TOP_DIR)/reports/vt_plan_10_cts.txt $(GRADE_TOP_DIR)/reports/vt_plan_11_groute.txt"

.PHONY: checks-grade handoff-grade grade-early grade-images grade-census grade-leakage grade-tile-census
checks-grade: grade-final
	$(MAKE) -k checks $(GRADE_CHECK_VARS)

# Views of the grade for integration
handoff-grade: grade-final
	$(MAKE) handoff HANDOFF_DIR=build/handoff_1200 HANDOFF_SIGNOFF=build/signoff/rtu_top_1200 \
	  HANDOFF_TILE_SIGNOFF=build/signoff/rtu_tile_1200 HANDOFF_TOP_LEVEL=rtu_top_1200 HANDOFF_TOP=$(GRADE_TOP_DIR)/13_eco \
	  HANDOFF_TOP_GDS=$(GRADE_TOP_DIR)/rtu_top.gds HANDOFF_TILE=$(GRADE_TILE_DIR)/13_eco \
	  HANDOFF_TILE_GDS=$(GRADE_TILE_DIR)/rtu_tile.gds HANDOFF_TILE_VIEWS="$(GRADE_TILE_VIEWS)" HANDOFF_CHECKS=$(GRADE_CHECKS) \
	  HANDOFF_TOP_SDC="constraints/rtu_top_1200.func.sdc constraints/rtu_top.shift.sdc" \
	  HANDOFF_TILE_SDC="constraints/rtu_tile_1200.func.sdc constraints/rtu_tile.shift.sdc"

# Sign-off's early checks of each grade level's synthesized netlist
grade-early: $(GRADE_TILE_DIR)/synth/synth.v $(GRADE_TOP_DIR)/synth/synth.v
	signoff run signoff/rtu_tile_1200.toml --early $(GRADE_TILE_DIR)/synth/synth.v -j $(SIGNOFF_JOBS) --out build/signoff/early_tile_1200
	signoff run signoff/rtu_top_1200.toml --early $(GRADE_TOP_DIR)/synth/synth.v -j $(SIGNOFF_JOBS) --out build/signoff/early_top_1200

# Census of the endpoints under a slack, by unit and pipeline stage, at a stage of either
# level: make grade-census CENSUS_LEVEL=rtu_top_1200 CENSUS_STAGE=10_cts CENSUS_LIMIT=10
CENSUS_LEVEL ?= rtu_tile_1200
CENSUS_STAGE ?= 10_cts
CENSUS_LIMIT ?= 0
grade-census: build/$(CENSUS_LEVEL)/$(CENSUS_STAGE).odb
	@mkdir -p build/$(CENSUS_LEVEL)/census
	@after=$$(case $(CENSUS_STAGE) in 1[0-9]_*) echo 1;; *) echo 0;; esac); \
	extract=$$(case $(CENSUS_STAGE) in 12_*|13_*) echo 1;; *) echo 0;; esac); \
	CENSUS_AFTER_TREE=$$after CENSUS_EXTRACT=$$extract LEVEL=$(CENSUS_LEVEL) STAGE_IN=$< \
	  STAGE_OUT=build/$(CENSUS_LEVEL)/census/$(CENSUS_STAGE) CENSUS_OUT=build/$(CENSUS_LEVEL)/census/$(CENSUS_STAGE).tsv \
	  $(PNR_RUN) flow/endpoint_census.tcl > build/$(CENSUS_LEVEL)/census/$(CENSUS_STAGE).log 2>&1 \
	  || { tail -5 build/$(CENSUS_LEVEL)/census/$(CENSUS_STAGE).log; exit 1; }
	@python3 flow/endpoint_census.py build/$(CENSUS_LEVEL)/census/$(CENSUS_STAGE).tsv build/$(CENSUS_LEVEL)/synth/synth.v $(CENSUS_LIMIT)

# Pictures of the grade for the documents: the routed tile and top, and each level's cells
# with the SLVT ones marked
grade-images: $(GRADE_TILE_DIR)/13_eco.odb $(GRADE_TOP_DIR)/13_eco.odb
	python3 flow/slvt_picture.py $(GRADE_TILE_DIR)/13_eco.def $(GRADE_TILE_DIR)/doc_slvt.svg 8 $(GRADE_KIT_LEFS)
	python3 flow/slvt_picture.py $(GRADE_TOP_DIR)/13_eco.def $(GRADE_TOP_DIR)/doc_slvt.svg 2.5 $(GRADE_KIT_LEFS) \
	  $(GRADE_TILE_DIR)/views/rtu_tile.lef $(KIT_DIR)/lef/fakeram7_64x256.lef
	convert $(GRADE_TILE_DIR)/doc_slvt.svg -resize 600x -colors 16 doc/images/rtu_tile_1200_slvt.png
	convert $(GRADE_TOP_DIR)/doc_slvt.svg -resize 800x -colors 16 doc/images/rtu_top_1200_slvt.png
	DEF=$(GRADE_TILE_DIR)/13_eco.def VIEWS="$(GRADE_SL_LEF)" RESOLUTION=0.15 IMAGE=$(GRADE_TILE_DIR)/doc_routed.png \
	  $(VIEW_RUN) flow/picture.tcl > $(GRADE_TILE_DIR)/doc_images.log 2>&1
	DEF=$(GRADE_TOP_DIR)/13_eco.def VIEWS="$(GRADE_SL_LEF) $(GRADE_TILE_DIR)/views/rtu_tile.lef" RESOLUTION=0.4 IMAGE=$(GRADE_TOP_DIR)/doc_routed.png \
	  $(VIEW_RUN) flow/picture.tcl > $(GRADE_TOP_DIR)/doc_images.log 2>&1
	convert $(GRADE_TILE_DIR)/doc_routed.png -colors 32 doc/images/rtu_tile_1200_routed.png
	convert $(GRADE_TOP_DIR)/doc_routed.png -colors 32 doc/images/rtu_top_1200_routed.png

# Leakage that each grade level's SLVT cells cost, at the typical corner (sign-off's power
# corner) and the slow one (flow/slvt_leakage.tcl)
grade-leakage: $(GRADE_TILE_DIR)/13_eco.odb $(GRADE_TOP_DIR)/13_eco.odb
	@for level in rtu_tile_1200 rtu_top_1200; do for corner in typical slow; do \
	  mkdir -p build/$$level/leakage; \
	  LEVEL=$$level STAGE_IN=build/$$level/13_eco.odb STAGE_OUT=build/$$level/leakage/$$corner LEAKAGE_CORNER=$$corner \
	    LEAKAGE_OUT=build/$$level/leakage/$$corner.tsv $(PNR_RUN) flow/slvt_leakage.tcl > build/$$level/leakage/$$corner.log 2>&1 \
	    || { tail -5 build/$$level/leakage/$$corner.log; exit 1; }; \
	  grep "^slvt leakage" build/$$level/leakage/$$corner.log | sed "s/^/$$level: /"; \
	done; done

# The grade's tile cells by class beside release 1.3's (checks/census.py on each tile's
# final netlist and its sign-off's instance power; make checks-eco1 and checks-grade first)
grade-tile-census:
	python3 checks/census.py $(ECO1_CHECKS)/netlist/rtu_tile.v $(CHECK_KIT_LEFS) \
	  --power build/signoff/rtu_tile_eco1/power/instances.tsv --out $(GRADE_CHECKS)/tile_census_eco1.tsv
	python3 checks/census.py $(GRADE_CHECKS)/netlist/rtu_tile.v $(CHECK_KIT_LEFS) $(GRADE_SL_LEF) \
	  --power build/signoff/rtu_tile_1200/power/instances.tsv --out $(GRADE_CHECKS)/tile_census.tsv
