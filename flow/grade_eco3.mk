# Release 1.4.1: release 1.3.2's ECO (flow/eco3.mk, its patched sources) on the routed top
# of the 1.2 GHz grade, release 1.4 (flow/grade.mk), with the grade's tile, constraints
# and SLVT cells (flow/top_eco.mk).

GRADE3_SRC = $(ECO3_SRC)
GRADE3_TOP_RTL = $(call design_files,designs/rtu_top_1200_eco3.json)
GRADE3_BASE = $(GRADE_TOP_DIR)/13_eco
GRADE3_PARENT = grade-final
GRADE3_BIAS = $(ECO3_BIAS)
GRADE3_SETTINGS = flow/rtu_top_1200_eco3.cfg.tcl flow/rtu_top_1200.cfg.tcl flow/rtu_top.cfg.tcl $(GRADE_COMMON) \
	$(FLOW_COMMON) $(wildcard constraints/rtu_top_1200.*.sdc) constraints/rtu_top.shift.sdc $(SIGNOFF_SDC) $(GRADE_TILE_VIEWS)
GRADE3_TILE = $(GRADE_TILE_DIR)/13_eco
GRADE3_TILE_DIR = $(GRADE_TILE_DIR)
GRADE3_TILE_VIEWS = $(GRADE_TILE_VIEWS)
GRADE3_TILE_RTL = $(GRADE_TILE_RTL)
GRADE3_TILE_SIGNOFF = rtu_tile_1200
GRADE3_SDC = constraints/rtu_top_1200.func.sdc
GRADE3_MACRO_LIBS = $(GRADE_TOP_MACRO_LIBS)
GRADE3_LIBS = $(shell tclsh <<<'source flow/kit.tcl; source flow/kit_slvt.tcl; puts $$kit_libs(slow)')
GRADE3_KIT_LEFS = $(GRADE_KIT_LEFS)
GRADE3_KIT_GDS = $(GRADE_KIT_GDS)
GRADE3_CHECK_ENV = CHECK_GRADE=1200
GRADE3_CHECK_MORE = $(GRADE3_CHECK_ENV) IR_TOP_CONFIG=signoff/rtu_top_1200_eco3.toml \
	CHECK_KIT_LEFS="$(CHECK_KIT_LEFS) $(GRADE_SL_LEF)" \
	SLVT_PLAN_REPORTS="$(GRADE_TOP_DIR)/reports/vt_plan_10_cts.txt $(GRADE_TOP_DIR)/reports/vt_plan_11_groute.txt"
GRADE3_HANDOFF_MORE = HANDOFF_TOP_SDC="constraints/rtu_top_1200.func.sdc constraints/rtu_top.shift.sdc" \
	HANDOFF_TILE_SDC="constraints/rtu_tile_1200.func.sdc constraints/rtu_tile.shift.sdc"

$(eval $(call top_eco,GRADE3,1200_eco3,eco3))
