# Functional ECO of a routed top, as templates.
#
# $(eval $(call top_eco_src,P,NAME)): the copy of the sources with the ECO's patches, in
# P_SRC (target NAME-src), from
#   P_BASE_SRC    the copy it starts from, with its patches and released files (P_STAMPED)
#   P_PATCHES     the ECO's patches, applied in order
#
# $(eval $(call top_eco,P,NAME[,PREFIX])): the ECO on a routed top, from
#   P_SRC         the patched sources, P_TOP_RTL the top's files among them
#   P_BASE        the routed top it starts from (a stage's database and DEF, no suffix)
#   P_BIAS        inputs held for part of the simulation that finds the cones
#   P_SETTINGS    the layout's settings and constraints
#   P_PARENT      the make target that builds what it starts from
#   P_TILE        the tile's routed layout (no suffix), P_TILE_DIR its folder with its
#                 views (P_TILE_VIEWS), GDS and RTL (P_TILE_RTL), P_TILE_SIGNOFF its
#                 sign-off configuration's name
#   P_SDC         the top's functional constraints, P_MACRO_LIBS the views synthesis reads
#   P_LIBS        the Liberty files of the cells the simulation meets
#   P_KIT_LEFS, P_KIT_GDS  the kit's views that the GDS merges
#   P_CHECK_ENV   the grade that checks/grade.tcl reads the layout with (CHECK_GRADE=...)
#   P_CHECK_MORE, P_HANDOFF_MORE  more settings of the own checks and the hand-off
# NAME names the build folder (build/rtu_top_NAME), the configuration
# (flow/rtu_top_NAME.cfg.tcl, signoff/rtu_top_NAME.toml) and the targets NAME-top,
# NAME-final, NAME-frozen, checks-NAME and handoff-NAME; PREFIX (NAME if not given) the
# new cells and nets.

define top_eco_src
.PHONY: $(2)-src
$(2)-src: $$($(1)_SRC)/applied

build/$(2)/stamps/src: $$($(1)_BASE_SRC)/applied $$($(1)_PATCHES) FORCE
	@$$(STAMP) $$@ $$($(1)_STAMPED) $$($(1)_PATCHES)

$$($(1)_SRC)/applied: build/$(2)/stamps/src
	rm -rf $$($(1)_SRC) && mkdir -p $$(dir $$($(1)_SRC))
	cp -r $$($(1)_BASE_SRC) $$($(1)_SRC) && rm $$($(1)_SRC)/applied
	for patch in $$($(1)_PATCHES); do test -s $$$$patch || continue; patch -s -p1 -d $$($(1)_SRC) < $$$$patch || exit 1; done
	touch $$@
endef

define top_eco
$(1)_TOP_DIR = build/rtu_top_$(2)
$(1)_PREFIX = $(or $(3),$(2))

.PHONY: $(2)-top $(2)-final

# Synthesis of the patched top, as for the one it starts from
$$($(1)_TOP_DIR)/stamps/synth: $$($(1)_SRC)/applied $$($(1)_MACRO_LIBS) FORCE
	@$$(STAMP) $$@ $$($(1)_TOP_RTL) $$($(1)_MACRO_LIBS) $$($(1)_SDC) tools/synth.tcl flow/kit.tcl $$(SIGNOFF_SDC)

$$($(1)_TOP_DIR)/synth/synth.v: $$($(1)_TOP_DIR)/stamps/synth
	@mkdir -p $$($(1)_TOP_DIR)
	SYNTH_TOP=rtu_top SYNTH_OUT=$$($(1)_TOP_DIR)/synth SYNTH_SDC=$$($(1)_SDC) \
	SYNTH_FILES="$$($(1)_TOP_RTL)" SYNTH_BLACKBOX=rtu_tile SYNTH_MACRO_LIBS="$$($(1)_MACRO_LIBS)" \
	$$(SYNTH_RUN) > $$($(1)_TOP_DIR)/synth.log 2>&1 || (tail -20 $$($(1)_TOP_DIR)/synth.log; exit 1)

# The routed top it starts from as a netlist, the patched cones, and the ECO on the routed
# database, then the repair stage of the flow on what the new cells miss
$$($(1)_TOP_DIR)/released.v: $$($(1)_BASE).odb checks/write_netlist.tcl
	@mkdir -p $$(@D)
	DEF=$$($(1)_BASE).def VIEWS=$$($(1)_TILE_DIR)/views/rtu_tile.lef NETLIST=$$@ $$($(1)_CHECK_ENV) \
	$$(VIEW_RUN) checks/write_netlist.tcl > $$($(1)_TOP_DIR)/released.log 2>&1

$$($(1)_TOP_DIR)/cones.tcl: $$($(1)_TOP_DIR)/released.v $$($(1)_TOP_DIR)/synth/synth.v flow/eco_cones.py
	ECO_BIAS="$$($(1)_BIAS)" python3 flow/eco_cones.py $$($(1)_PREFIX) $$($(1)_TOP_DIR)/released.v $$($(1)_TOP_DIR)/synth/synth.v $$@ \
	  $$($(1)_TOP_DIR)/cones.txt $$($(1)_LIBS)

$$($(1)_TOP_DIR)/stamps/14_$(2): $$($(1)_BASE).odb $$($(1)_TOP_DIR)/cones.tcl FORCE
	@$$(STAMP) $$@ $$($(1)_BASE).odb $$($(1)_TOP_DIR)/cones.tcl flow/eco_cones.tcl $$($(1)_SETTINGS)

$$($(1)_TOP_DIR)/14_$(2).odb: $$($(1)_TOP_DIR)/stamps/14_$(2)
	LEVEL=rtu_top_$(2) STAGE_IN=$$($(1)_BASE).odb STAGE_OUT=$$($(1)_TOP_DIR)/14_$(2) \
	ECO_CONES=$$($(1)_TOP_DIR)/cones.tcl ECO_NAME=$$($(1)_PREFIX) \
	$$(PNR_RUN) flow/eco_cones.tcl > $$($(1)_TOP_DIR)/14_$(2).log 2>&1 || (tail -20 $$($(1)_TOP_DIR)/14_$(2).log; exit 1)

$$($(1)_TOP_DIR)/stamps/15_eco: $$($(1)_TOP_DIR)/14_$(2).odb FORCE
	@$$(STAMP) $$@ $$($(1)_TOP_DIR)/14_$(2).odb flow/eco.tcl $$(LAYOUT_FROZEN) $$($(1)_SETTINGS)

$$($(1)_TOP_DIR)/15_eco.odb: $$($(1)_TOP_DIR)/stamps/15_eco
	LEVEL=rtu_top_$(2) STAGE_IN=$$($(1)_TOP_DIR)/14_$(2).odb STAGE_OUT=$$($(1)_TOP_DIR)/15_eco ECO_FROZEN=$$(LAYOUT_FROZEN) \
	$$(PNR_RUN) flow/eco.tcl > $$($(1)_TOP_DIR)/15_eco.log 2>&1 || (tail -20 $$($(1)_TOP_DIR)/15_eco.log; exit 1)

$(2)-top: $$($(1)_TOP_DIR)/15_eco.odb

# GDS of the ECO top with its tile
$$($(1)_TOP_DIR)/stamps/gds: $$($(1)_TOP_DIR)/15_eco.odb $$($(1)_TILE_DIR)/rtu_tile.gds FORCE
	@$$(STAMP) $$@ $$($(1)_TOP_DIR)/15_eco.def flow/gds.py $$($(1)_KIT_LEFS) $$($(1)_KIT_GDS) $$(KIT_LYT) $$($(1)_TILE_DIR)/views/rtu_tile.lef $$($(1)_TILE_DIR)/rtu_tile.gds

$$($(1)_TOP_DIR)/rtu_top.gds: $$($(1)_TOP_DIR)/stamps/gds
	$$(GDS_RUN) flow/gds.py -rd def_path=$$($(1)_TOP_DIR)/15_eco.def -rd out=$$@ -rd top=rtu_top -rd lyt=$$(KIT_LYT) \
	  -rd lefs="$$(abspath $$($(1)_KIT_LEFS) $$($(1)_TILE_DIR)/views/rtu_tile.lef $$(KIT_DIR)/lef/fakeram7_64x256.lef)" \
	  -rd gds="$$(abspath $$($(1)_KIT_GDS) $$($(1)_TILE_DIR)/rtu_tile.gds)" -rd allow_empty="$$(GDS_ALLOW_EMPTY_rtu_top)" \
	  > $$($(1)_TOP_DIR)/gds.log 2>&1 || (tail -20 $$($(1)_TOP_DIR)/gds.log; exit 1)

$(2)-final: $$($(1)_PARENT) $$($(1)_TOP_DIR)/rtu_top.gds $$($(1)_TOP_DIR)/synth/synth.v

# The project's own checks on the design: its tile, the ECO top
$(1)_CHECKS = build/checks_$(2)
$(1)_CHECK_VARS = CHECKS=$$($(1)_CHECKS) TILE_DEF=$$($(1)_TILE).def TOP_DEF=$$($(1)_TOP_DIR)/15_eco.def \
	TILE_LEF=$$($(1)_TILE_DIR)/views/rtu_tile.lef TILE_SIGNOFF=build/signoff/$$($(1)_TILE_SIGNOFF) \
	TOP_SIGNOFF=build/signoff/rtu_top_$(2) IR_OUT=$$($(1)_CHECKS)/ir SOURCES=$$($(1)_SRC) \
	XCHECK_DESIGN=designs/rtu_top_$(2).json XCHECK_TOP_NETLIST=$$($(1)_CHECKS)/netlist/rtu_top.v \
	XCHECK_TILE_NETLIST=$$($(1)_CHECKS)/netlist/rtu_tile.v TILE_BENCH_OUT=build/tile_$(2) \
	EQUIV_LAYOUT=$$($(1)_TILE) EQUIV_SOURCES="$$($(1)_TILE_RTL)" EQUIV_STAGES=$$($(1)_TILE_DIR)/synth/stages \
	EQUIV_WORK=build/equiv_$(2) EQUIV_JOB=$$(EQUIV_ROUTED_JOB) MUTANT_PROOFS_WORK=build/mutant_proofs_$(2) \
	$$($(1)_CHECK_MORE)

.PHONY: checks-$(2) handoff-$(2) $(2)-frozen
checks-$(2): $(2)-final $(2)-frozen
	$$(MAKE) -k checks $$($(1)_CHECK_VARS)

# The exceptions of the top's [frozen] table against what the ECO removed and added
$(2)-frozen: $$($(1)_TOP_DIR)/14_$(2).odb
	@python3 flow/eco1_frozen.py $$($(1)_TOP_DIR)/reports/$$($(1)_PREFIX)_changes.txt signoff/rtu_top_$(2).toml

# Views of the design for integration
handoff-$(2): $(2)-final
	$$(MAKE) handoff HANDOFF_DIR=build/handoff_$(2) HANDOFF_SIGNOFF=build/signoff/rtu_top_$(2) \
	  HANDOFF_TILE_SIGNOFF=build/signoff/$$($(1)_TILE_SIGNOFF) HANDOFF_TOP_LEVEL=rtu_top_$(2) HANDOFF_TOP=$$($(1)_TOP_DIR)/15_eco \
	  HANDOFF_TOP_GDS=$$($(1)_TOP_DIR)/rtu_top.gds HANDOFF_TILE=$$($(1)_TILE) \
	  HANDOFF_TILE_GDS=$$($(1)_TILE_DIR)/rtu_tile.gds HANDOFF_TILE_VIEWS="$$($(1)_TILE_VIEWS)" HANDOFF_CHECKS=$$($(1)_CHECKS) \
	  $$($(1)_HANDOFF_MORE)
endef

# The ECOs on the 1.1 GHz top take release 1.3's tile and the release's constraints and
# kit: $(eval $(call top_eco_release,P))
define top_eco_release
$(1)_TILE = $$(ECO1_TILE_DIR)/15_eco
$(1)_TILE_DIR = $$(ECO1_TILE_DIR)
$(1)_TILE_VIEWS = $$(ECO1_TILE_VIEWS)
$(1)_TILE_RTL = $$(ECO1_TILE_RTL)
$(1)_TILE_SIGNOFF = rtu_tile_eco1
$(1)_SDC = constraints/rtu_top.func.sdc
$(1)_MACRO_LIBS = $$(TOP_MACRO_LIBS)
$(1)_LIBS = $$(ECO1_LIBS)
$(1)_KIT_LEFS = $$(KIT_LEFS)
$(1)_KIT_GDS = $$(KIT_GDS)
endef
