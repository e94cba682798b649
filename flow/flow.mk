# Layout flow through placement for the tile and the top

# A stage is redone only when the content of an input changes: it depends on a stamp
# that holds the hash of its inputs, which make compares by date.

include tools/tools.mk

STAMP = python3 flow/stamp.py
# Sign-off writes its own copy of a DEF; this compares the layouts.
SAME_DEF = python3 flow/same_def.py
TILE_DIR = build/rtu_tile
TOP_DIR = build/rtu_top

# Sources as the design descriptions list them, once they exist
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
ifneq ($(wildcard designs/rtu_tile.json),)
TILE_RTL = $(call design_files,designs/rtu_tile.json)
else
TILE_RTL = rtl/rtu_pkg.sv rtl/rtu_clock_gate.sv $(sort $(wildcard rtl/rtu_fp32_*.sv rtl/rtu_err_*.sv)) rtl/rtu_tile.sv
endif
ifneq ($(wildcard designs/rtu_top.json),)
TOP_RTL = $(call design_files,designs/rtu_top.json)
else
TOP_RTL = rtl/rtu_pkg.sv $(sort $(filter-out rtl/rtu_pkg.sv,$(wildcard rtl/*.sv)))
endif

SIGNOFF_SDC = /opt/signoff/sdc.tcl
FLOW_COMMON = flow/open.tcl flow/kit.tcl flow/options.tcl $(LAYOUT_OPTIONS)

.PHONY: FORCE flow-tile flow-top tile-views ci-flow flow-check top-picture \
	tile-cts tile-groute tile-route tile-eco tile-gds tile-final top-cts top-groute top-route top-eco top-gds top-final

# Kit views for the GDS stream
KIT_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LYT = $(KIT_DIR)/KLayout/asap7.lyt
KIT_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
KIT_GDS = $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# Synthesis: $(call synthesize,LEVEL,TOP,FILES,BLACKBOXES,MACRO_LIBS)
define synthesize
build/$(1)/stamps/synth: $(3) $(5) FORCE
	@$$(STAMP) $$@ $(3) $(5) constraints/$(1).func.sdc tools/synth.tcl flow/kit.tcl $$(SIGNOFF_SDC)

build/$(1)/synth/synth.v: build/$(1)/stamps/synth
	@mkdir -p build/$(1)
	SYNTH_TOP=$(2) SYNTH_OUT=build/$(1)/synth SYNTH_SDC=constraints/$(1).func.sdc \
	SYNTH_FILES="$(3)" SYNTH_BLACKBOX="$(4)" SYNTH_MACRO_LIBS="$(5)" \
	$$(SYNTH_RUN) > build/$(1)/synth.log 2>&1 || (tail -20 build/$(1)/synth.log; exit 1)
endef

# Layout stage: $(call stage,LEVEL,STAGE,SCRIPT,INPUT[,MORE_SCRIPTS])
# LAYOUT_VIEWS_LEVEL and STAGE_DEPS_LEVEL add the views and settings that a level reads.
define stage
build/$(1)/stamps/$(2): $(4) FORCE
	@$$(STAMP) $$@ $(4) flow/$(3).tcl $(5) flow/$(1).cfg.tcl $$(FLOW_COMMON) $$(wildcard constraints/$(1).*.sdc) $$(SIGNOFF_SDC) $$(LAYOUT_VIEWS_$(1)) $$(STAGE_DEPS_$(1))

build/$(1)/$(2).odb: build/$(1)/stamps/$(2)
	LEVEL=$(1) STAGE_IN=$(4) STAGE_OUT=build/$(1)/$(2) \
	$$(PNR_RUN) flow/$(3).tcl > build/$(1)/$(2).log 2>&1 || (tail -20 build/$(1)/$(2).log; exit 1)
endef

# GDS of a routed level, the cells' layouts merged in: $(call gds,LEVEL,STAGE)
# GDS_MACRO_LEFS_LEVEL, GDS_MACRO_GDS_LEVEL and GDS_ALLOW_EMPTY_LEVEL add the macros.
# The reader takes relative LEF paths from the DEF's folder, so all paths go absolute.
define gds
build/$(1)/stamps/gds: $(2).odb $$(GDS_MACRO_GDS_$(1)) FORCE
	@$$(STAMP) $$@ $(2).def flow/gds.py $$(KIT_LEFS) $$(KIT_GDS) $$(KIT_LYT) $$(GDS_MACRO_LEFS_$(1)) $$(GDS_MACRO_GDS_$(1))

build/$(1)/$(1).gds: build/$(1)/stamps/gds
	$$(GDS_RUN) flow/gds.py -rd def_path=$(2).def -rd out=$$@ -rd top=$(1) -rd lyt=$$(KIT_LYT) \
	  -rd lefs="$$(abspath $$(KIT_LEFS) $$(GDS_MACRO_LEFS_$(1)))" -rd gds="$$(abspath $$(KIT_GDS) $$(GDS_MACRO_GDS_$(1)))" \
	  -rd allow_empty="$$(GDS_ALLOW_EMPTY_$(1))" > build/$(1)/gds.log 2>&1 || (tail -20 build/$(1)/gds.log; exit 1)
endef

# Tile
$(eval $(call synthesize,rtu_tile,rtu_tile,$(TILE_RTL),,))
$(eval $(call stage,rtu_tile,1_floorplan,floorplan_tile,$(TILE_DIR)/synth/synth.v))
$(eval $(call stage,rtu_tile,3_pins,pins_tile,$(TILE_DIR)/1_floorplan.odb))
$(eval $(call stage,rtu_tile,4_taps,taps,$(TILE_DIR)/3_pins.odb))
$(eval $(call stage,rtu_tile,5_grid,grid_tile,$(TILE_DIR)/4_taps.odb))
$(eval $(call stage,rtu_tile,6_scan,scan_swap,$(TILE_DIR)/5_grid.odb))
$(eval $(call stage,rtu_tile,7_gplace,global_place,$(TILE_DIR)/6_scan.odb))
$(eval $(call stage,rtu_tile,8_stitch,scan_stitch,$(TILE_DIR)/7_gplace.odb))
$(eval $(call stage,rtu_tile,9_place,place,$(TILE_DIR)/8_stitch.odb))

$(eval $(call stage,rtu_tile,10_cts,cts,$(TILE_DIR)/9_place.odb,flow/gate_copies.tcl flow/port_buffers.tcl))
$(eval $(call stage,rtu_tile,11_groute,groute,$(TILE_DIR)/10_cts.odb,flow/port_buffers.tcl))
$(eval $(call stage,rtu_tile,12_route,route,$(TILE_DIR)/11_groute.odb))
$(eval $(call stage,rtu_tile,13_eco,eco,$(TILE_DIR)/12_route.odb))
$(eval $(call gds,rtu_tile,$(TILE_DIR)/13_eco))

flow-tile: $(TILE_DIR)/9_place.odb
tile-cts: $(TILE_DIR)/10_cts.odb
tile-groute: $(TILE_DIR)/11_groute.odb
tile-route: $(TILE_DIR)/12_route.odb
tile-eco: $(TILE_DIR)/13_eco.odb
tile-gds: $(TILE_DIR)/rtu_tile.gds
tile-final: tile-gds tile-views

# Tile views for the top, from the repaired tile: abstract LEF and one Liberty view a
# corner, each corner in a session of its own so that no view takes another corner's
# delays. The power estimate and the tile's own IR run go with them, for the top's IR run.
TILE_VIEWS = $(TILE_DIR)/views/rtu_tile.lef $(foreach corner,slow typical fast,$(TILE_DIR)/views/rtu_tile_$(corner).lib) \
	$(TILE_DIR)/views/rtu_tile_power.txt

$(TILE_DIR)/stamps/views: $(TILE_DIR)/13_eco.odb FORCE
	@$(STAMP) $@ $< flow/views_tile.tcl flow/power_tile.tcl $(FLOW_COMMON) flow/rtu_tile.cfg.tcl constraints/rtu_tile.func.sdc $(SIGNOFF_SDC)

$(TILE_VIEWS) &: $(TILE_DIR)/stamps/views
	for corner in slow typical fast; do \
	  LEVEL=rtu_tile STAGE_IN=$(TILE_DIR)/13_eco.odb VIEW_CORNER=$$corner \
	  $(PNR_RUN) flow/views_tile.tcl > $(TILE_DIR)/views_$$corner.log 2>&1 || exit 1; \
	done
	LEVEL=rtu_tile STAGE_IN=$(TILE_DIR)/13_eco.odb STAGE_OUT=$(TILE_DIR)/power \
	$(PNR_RUN) flow/power_tile.tcl > $(TILE_DIR)/power.log 2>&1

tile-views: $(TILE_VIEWS)

# Top: tiles and memories as macros
LAYOUT_VIEWS_rtu_top = $(TILE_VIEWS)
TOP_MACRO_LIBS = $(TILE_DIR)/views/rtu_tile_slow.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib

$(eval $(call synthesize,rtu_top,rtu_top,$(TOP_RTL),rtu_tile,$(TOP_MACRO_LIBS)))
$(eval $(call stage,rtu_top,1_floorplan,floorplan_top,$(TOP_DIR)/synth/synth.v))
$(eval $(call stage,rtu_top,2_macros,macros_top,$(TOP_DIR)/1_floorplan.odb))
$(eval $(call stage,rtu_top,3_pins,pins_top,$(TOP_DIR)/2_macros.odb))
$(eval $(call stage,rtu_top,4_taps,taps,$(TOP_DIR)/3_pins.odb))
$(eval $(call stage,rtu_top,5_grid,grid_top,$(TOP_DIR)/4_taps.odb))
$(eval $(call stage,rtu_top,6_scan,scan_swap,$(TOP_DIR)/5_grid.odb))
$(eval $(call stage,rtu_top,7_gplace,global_place,$(TOP_DIR)/6_scan.odb))
$(eval $(call stage,rtu_top,8_stitch,scan_stitch,$(TOP_DIR)/7_gplace.odb))
$(eval $(call stage,rtu_top,9_place,place,$(TOP_DIR)/8_stitch.odb,flow/broadcast.tcl))
$(eval $(call stage,rtu_top,ir,ir_top,$(TOP_DIR)/9_place.odb))
$(eval $(call stage,rtu_top,groute,global_route,$(TOP_DIR)/9_place.odb))

$(eval $(call stage,rtu_top,10_cts,cts,$(TOP_DIR)/9_place.odb,flow/tree_detach.tcl flow/gate_copies.tcl flow/port_buffers.tcl))
$(eval $(call stage,rtu_top,11_groute,groute,$(TOP_DIR)/10_cts.odb,flow/port_buffers.tcl))
$(eval $(call stage,rtu_top,12_route,route,$(TOP_DIR)/11_groute.odb))
$(eval $(call stage,rtu_top,13_eco,eco,$(TOP_DIR)/12_route.odb))
GDS_MACRO_LEFS_rtu_top = $(TILE_DIR)/views/rtu_tile.lef $(KIT_DIR)/lef/fakeram7_64x256.lef
GDS_MACRO_GDS_rtu_top = $(TILE_DIR)/rtu_tile.gds
# The memory is the kit's and has no layout.
GDS_ALLOW_EMPTY_rtu_top = fakeram7_64x256
$(eval $(call gds,rtu_top,$(TOP_DIR)/13_eco))

flow-top: $(TOP_DIR)/ir.odb $(TOP_DIR)/groute.odb $(TOP_DIR)/rtu_top_placed.png
top-cts: $(TOP_DIR)/10_cts.odb
top-groute: $(TOP_DIR)/11_groute.odb
top-route: $(TOP_DIR)/12_route.odb
top-eco: $(TOP_DIR)/13_eco.odb
top-gds: $(TOP_DIR)/rtu_top.gds
top-final: top-gds

top-picture: $(TOP_DIR)/rtu_top_placed.png $(TOP_DIR)/rtu_top_routed.png $(TILE_DIR)/rtu_tile_routed.png

$(TOP_DIR)/rtu_top_routed.png: $(TOP_DIR)/13_eco.odb flow/picture.tcl
	DEF=$(TOP_DIR)/13_eco.def VIEWS="$(TILE_DIR)/views/rtu_tile.lef" IMAGE=$@ \
	$(VIEW_RUN) flow/picture.tcl > $(TOP_DIR)/picture_routed.log 2>&1

$(TILE_DIR)/rtu_tile_routed.png: $(TILE_DIR)/13_eco.odb flow/picture.tcl
	DEF=$(TILE_DIR)/13_eco.def VIEWS= RESOLUTION=0.08 IMAGE=$@ \
	$(VIEW_RUN) flow/picture.tcl > $(TILE_DIR)/picture_routed.log 2>&1

$(TOP_DIR)/rtu_top_placed.png: $(TOP_DIR)/9_place.odb flow/picture.tcl
	DEF=$(TOP_DIR)/9_place.def VIEWS="$(TILE_DIR)/views/rtu_tile.lef" IMAGE=$@ \
	$(VIEW_RUN) flow/picture.tcl > $(TOP_DIR)/picture.log 2>&1

# Checks of a placed level: its constraints in each mode (no query that matches nothing,
# no untimed endpoint, legal macros, connected supplies), then its floorplan and scan
# targets. CI runs the tile through placement and these.
# $(call check,LEVEL)
define check
check-$(1): build/$(1)/9_place.odb
	for mode in func shift; do \
	  LEVEL=$(1) STAGE_MODE=$$$$mode STAGE_IN=build/$(1)/9_place.odb STAGE_OUT=build/$(1)/check \
	  $$(PNR_RUN) flow/check_constraints.tcl > build/$(1)/check_constraints_$$$$mode.log 2>&1 \
	    || { grep -E "FAIL|Error" build/$(1)/check_constraints_$$$$mode.log; exit 1; }; \
	done
	LEVEL=$(1) DEF=build/$(1)/9_place.def $$(VIEW_RUN) flow/check_floorplan.tcl > build/$(1)/check_floorplan.log 2>&1 \
	  || { grep -E "FAIL|check_floorplan" build/$(1)/check_floorplan.log; exit 1; }
	@grep -h "pass" build/$(1)/check_constraints_*.log build/$(1)/check_floorplan.log
endef
$(eval $(call check,rtu_tile))
$(eval $(call check,rtu_top))

.PHONY: check-rtu_tile check-rtu_top
flow-check: check-rtu_tile check-rtu_top
ci-flow: check-rtu_tile

# Views for integration: the routed top with its tiles, Liberty a corner on sign-off's
# extraction, SDC of each mode, and the tile's own views. Sign-off of the top must have
# run on the same DEF, since its parasitics are the ones handed over.
HANDOFF_DIR = build/handoff
HANDOFF_SIGNOFF = build/signoff/rtu_top
HANDOFF_TILE_SIGNOFF = build/signoff/rtu_tile
HANDOFF_SPEF_slow = SS
HANDOFF_SPEF_typical = TT
HANDOFF_SPEF_fast = FF
# The layouts and checks handed over; the ECO of release 1.3 gives others (flow/eco1.mk).
HANDOFF_TOP_LEVEL = rtu_top
HANDOFF_TOP = $(TOP_DIR)/13_eco
HANDOFF_TOP_GDS = $(TOP_DIR)/rtu_top.gds
HANDOFF_TILE = $(TILE_DIR)/13_eco
HANDOFF_TILE_GDS = $(TILE_DIR)/rtu_tile.gds
HANDOFF_TILE_VIEWS = $(TILE_VIEWS)
HANDOFF_CHECKS = build/checks
HANDOFF_TOP_SDC = constraints/rtu_top.func.sdc constraints/rtu_top.shift.sdc
HANDOFF_TILE_SDC = constraints/rtu_tile.func.sdc constraints/rtu_tile.shift.sdc

.PHONY: handoff
handoff: top-final tile-final
	@$(SAME_DEF) $(HANDOFF_SIGNOFF)/layout/final.def $(HANDOFF_TOP).def \
	  || { echo "handoff: FAIL, sign-off of the top did not run on $(HANDOFF_TOP).def"; exit 1; }
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/rtu_tile
	for corner in slow typical fast; do \
	  case $$corner in slow) spef=$(HANDOFF_SIGNOFF)/parasitics/$(HANDOFF_SPEF_slow).spef;; \
	    typical) spef=$(HANDOFF_SIGNOFF)/parasitics/$(HANDOFF_SPEF_typical).spef;; \
	    fast) spef=$(HANDOFF_SIGNOFF)/parasitics/$(HANDOFF_SPEF_fast).spef;; esac; \
	  test -f $$spef || { echo "handoff: FAIL, missing: $$spef"; exit 1; }; \
	  cp $$spef $(HANDOFF_DIR)/rtu_top_$$corner.spef; \
	  LEVEL=$(HANDOFF_TOP_LEVEL) STAGE_IN=$(HANDOFF_TOP).odb VIEW_CORNER=$$corner SPEF=$$spef HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/views_$$corner.log 2>&1 \
	    || { echo "handoff: FAIL, see $(HANDOFF_DIR)/views_$$corner.log"; exit 1; }; \
	done
	cp $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_SDC) $(HANDOFF_DIR)/
	cp $(HANDOFF_TOP).odb $(HANDOFF_DIR)/rtu_top.odb && cp $(HANDOFF_TOP).def $(HANDOFF_DIR)/rtu_top.def
	cp $(HANDOFF_TILE_GDS) $(HANDOFF_TILE_VIEWS) $(HANDOFF_DIR)/rtu_tile/
	cp $(HANDOFF_TILE).odb $(HANDOFF_DIR)/rtu_tile/rtu_tile.odb && cp $(HANDOFF_TILE).def $(HANDOFF_DIR)/rtu_tile/rtu_tile.def
	@# The tile's netlist and parasitics as its sign-off extracted them from the same layout
	@$(SAME_DEF) $(HANDOFF_TILE_SIGNOFF)/layout/final.def $(HANDOFF_TILE).def \
	  || { echo "handoff: FAIL, sign-off of the tile did not run on $(HANDOFF_TILE).def"; exit 1; }
	cp $(HANDOFF_TILE_SIGNOFF)/layout/final.v $(HANDOFF_DIR)/rtu_tile/rtu_tile.v
	cp $(HANDOFF_TILE_SIGNOFF)/parasitics/$(HANDOFF_SPEF_slow).spef $(HANDOFF_DIR)/rtu_tile/rtu_tile_slow.spef
	cp $(HANDOFF_TILE_SIGNOFF)/parasitics/$(HANDOFF_SPEF_typical).spef $(HANDOFF_DIR)/rtu_tile/rtu_tile_typical.spef
	cp $(HANDOFF_TILE_SIGNOFF)/parasitics/$(HANDOFF_SPEF_fast).spef $(HANDOFF_DIR)/rtu_tile/rtu_tile_fast.spef
	cp $(HANDOFF_TILE_SDC) $(HANDOFF_DIR)/rtu_tile/
	@test -f $(HANDOFF_CHECKS)/scan/rtu_top_chains.txt || { echo "handoff: FAIL, no scan chain table (make check-scan)"; exit 1; }
	mkdir -p $(HANDOFF_DIR)/scan && cp $(HANDOFF_CHECKS)/scan/rtu_top_chains.txt $(HANDOFF_CHECKS)/scan/rtu_tile_chains.txt $(HANDOFF_DIR)/scan/
	@# The BIST runs of sign-off's gate-level simulation on the final netlist
	ls $(HANDOFF_SIGNOFF)/gatesim/final/run.test=bist*.log > /dev/null || { echo "handoff: FAIL, no BIST run on the final netlist"; exit 1; }
	mkdir -p $(HANDOFF_DIR)/bist && cp $(HANDOFF_SIGNOFF)/gatesim/final/run.test=bist*.log $(HANDOFF_DIR)/bist/
	@test -f $(HANDOFF_CHECKS)/ir/summary.txt || { echo "handoff: FAIL, no IR maps of the tile positions (make check-ir)"; exit 1; }
	mkdir -p $(HANDOFF_DIR)/ir && cp $(HANDOFF_CHECKS)/ir/*.png $(HANDOFF_CHECKS)/ir/summary.txt $(HANDOFF_DIR)/ir/
	@# The file list: size in bytes, SHA-256 and path of every file
	cd $(HANDOFF_DIR) && find . -type f ! -name '*.log' ! -name MANIFEST | sort | \
	  while read -r file; do printf '%s  %s  %s\n' "$$(stat -c %s "$$file")" "$$(sha256sum < "$$file" | cut -c1-64)" "$$file"; done > MANIFEST
	@echo "handoff: $$(wc -l < $(HANDOFF_DIR)/MANIFEST) files in $(HANDOFF_DIR), listed in MANIFEST"

# Pictures committed with the documents, at a coarser grid and in 32 colours
.PHONY: doc-images
doc-images: $(TOP_DIR)/13_eco.odb $(TILE_DIR)/13_eco.odb $(TOP_DIR)/9_place.odb
	DEF=$(TOP_DIR)/9_place.def VIEWS="$(TILE_DIR)/views/rtu_tile.lef" RESOLUTION=0.4 IMAGE=$(TOP_DIR)/doc_placed.png \
	  $(VIEW_RUN) flow/picture.tcl > $(TOP_DIR)/doc_images.log 2>&1
	DEF=$(TOP_DIR)/13_eco.def VIEWS="$(TILE_DIR)/views/rtu_tile.lef" RESOLUTION=0.4 IMAGE=$(TOP_DIR)/doc_routed.png \
	  $(VIEW_RUN) flow/picture.tcl >> $(TOP_DIR)/doc_images.log 2>&1
	DEF=$(TILE_DIR)/13_eco.def VIEWS= RESOLUTION=0.15 IMAGE=$(TILE_DIR)/doc_routed.png \
	  $(VIEW_RUN) flow/picture.tcl >> $(TOP_DIR)/doc_images.log 2>&1
	convert $(TOP_DIR)/doc_placed.png -colors 32 doc/images/rtu_top_placed.png
	convert $(TOP_DIR)/doc_routed.png -colors 32 doc/images/rtu_top_routed.png
	convert $(TILE_DIR)/doc_routed.png -colors 32 doc/images/rtu_tile_routed.png
	@# The tiles of a row share their feed points: one IR map a row and rail (make check-tile-ir)
	for map in u_tile_0_VDD u_tile_0_VSS u_tile_4_VDD u_tile_4_VSS; do \
	  convert build/checks/ir/$$map.png -resize 40% -colors 16 doc/images/ir_$$map.png || exit 1; \
	done

# The flow's slack against sign-off's on the top's 50 worst setup endpoints, on the
# routed top that sign-off read (run 20, run 23)
.PHONY: flow-correlation
flow-correlation: $(TOP_DIR)/13_eco.odb
	@test -f build/signoff/rtu_top/timing/func/SS/sta.tsv || { echo "correlation: FAIL, no sign-off run of the top"; exit 1; }
	@$(SAME_DEF) build/signoff/rtu_top/layout/final.def $(TOP_DIR)/13_eco.def \
	  || { echo "correlation: FAIL, sign-off of the top did not read $(TOP_DIR)/13_eco.def"; exit 1; }
	@LEVEL=rtu_top STAGE_IN=$(TOP_DIR)/13_eco.odb STAGE_OUT=$(TOP_DIR)/correlation \
	  SIGNOFF_STA_TSV=build/signoff/rtu_top/timing/func/SS/sta.tsv CORRELATION_OUT=$(TOP_DIR)/reports/correlation.tsv \
	  $(PNR_RUN) flow/correlation.tcl > $(TOP_DIR)/correlation.log 2>&1 \
	  || { tail -5 $(TOP_DIR)/correlation.log; exit 1; }
	@grep "^correlation:" $(TOP_DIR)/correlation.log
