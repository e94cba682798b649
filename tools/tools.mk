# Tool invocations, included by flow/flow.mk

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

# Synthesis reads SYNTH_TOP, SYNTH_OUT, SYNTH_FILES, SYNTH_SDC, SYNTH_BLACKBOX and
# SYNTH_MACRO_LIBS from the environment.
SYNTH_RUN = SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl

# Place and route: one stage script, which reads LEVEL, STAGE_IN and STAGE_OUT.
LAYOUT_OPTIONS = tools/layout_options.tcl
# Repair options of a layout that an ECO may not move
LAYOUT_FROZEN = tools/layout_frozen.tcl
PNR_RUN = FLOW_THREADS=$(PNR_THREADS) LAYOUT_OPTIONS=$(LAYOUT_OPTIONS) laypnr -exit

# Pictures and DEF checks run in OpenROAD itself.
VIEW_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash

# GDS stream and merge in KLayout, in batch mode
GDS_RUN = klayout -b -zz -r
