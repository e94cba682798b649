# Release 1.3.2: the BIST phase in STATUS at a core reset (eco/phase_*), applied after
# release 1.3.1's patches to a copy of the sources, and then to release 1.3.1's routed top
# as a functional ECO (flow/top_eco.mk). The tiles are release 1.3's.

ECO3_SRC = build/eco3/src
ECO3_BASE_SRC = $(ECO2_SRC)
ECO3_STAMPED = $(ECO2_STAMPED) $(ECO2_PATCHES)
ECO3_PATCHES = eco/phase_rtl.patch eco/phase_bench.patch
ECO3_TOP_RTL = $(call design_files,designs/rtu_top_eco3.json)
ECO3_BASE = $(ECO2_TOP_DIR)/15_eco
ECO3_PARENT = eco2-final

# A STATUS read (flow/eco2.mk), and in a second set a write of CONTROL with BIST_START,
# whose start and snapshot checks read the phase: psel, penable, a write, CONTROL's
# address, bit 0 of the data, no wait state pending, the APB side live and out of reset.
# The phase flags and their readings of the edge before stay random.
ECO_CONTROL_WRITE = apb_psel=1 apb_penable=1 apb_pwrite=1 $(foreach bit,3 4 5 6 7 8 9 10 11,apb_paddr[$(bit)]=0) apb_paddr[2]=1 \
	apb_pwdata[0]=1 u_apb_regs.pready_q:QN=1 u_apb_regs.apb_live_q:QN=0 u_apb_reset_sync.stage2_q:QN=0
ECO3_BIAS = $(ECO_STATUS_READ) ; $(ECO_CONTROL_WRITE)

ECO3_SETTINGS = flow/rtu_top_eco3.cfg.tcl flow/rtu_top_eco2.cfg.tcl flow/rtu_top_eco1.cfg.tcl flow/rtu_top.cfg.tcl \
	$(FLOW_COMMON) $(wildcard constraints/rtu_top.*.sdc) $(SIGNOFF_SDC) $(ECO1_TILE_VIEWS)

$(eval $(call top_eco_src,ECO3,eco3))
$(eval $(call top_eco_release,ECO3))
$(eval $(call top_eco,ECO3,eco3))

# The top of release 1.3.2 with the cells that its ECO added in red
.PHONY: eco3-images
eco3-images: $(ECO3_TOP_DIR)/15_eco.odb
	python3 flow/eco1_picture.py $(ECO3_BASE).def $(ECO3_TOP_DIR)/15_eco.def $(ECO3_TOP_DIR)/doc_cells.svg $(KIT_LEFS)
	convert $(ECO3_TOP_DIR)/doc_cells.svg -resize 800x -colors 16 doc/images/rtu_top_eco3_cells.png
