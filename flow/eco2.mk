# Release 1.3.1: the mend of the APB registers' clock-domain crossings (eco/crossings_*),
# applied after release 1.3's patches to a copy of the sources, and then to release 1.3's
# routed top as a functional ECO (flow/top_eco.mk). The tiles are release 1.3's.

ECO2_SRC = build/eco2/src
ECO2_BASE_SRC = $(ECO1_SRC)
ECO2_STAMPED = $(ECO1_PATCHES) $(ECO1_RELEASED)
ECO2_PATCHES = eco/crossings_rtl.patch eco/crossings_bench.patch
ECO2_TOP_RTL = $(call design_files,designs/rtu_top_eco2.json)
ECO2_BASE = $(ECO1_TOP_DIR)/13_eco
ECO2_PARENT = eco1-final

# A STATUS read, which random vectors alone do not reach: psel, penable, no write,
# STATUS's address, no wait state pending, the APB side live and out of reset (the flops'
# outputs are inverted). Release 1.3.1's ECO also holds both phase bits synchronized high.
ECO_STATUS_READ = apb_psel=1 apb_penable=1 apb_pwrite=0 $(foreach bit,2 4 5 6 7 8 9 10 11,apb_paddr[$(bit)]=0) apb_paddr[3]=1 \
	u_apb_regs.pready_q:QN=1 u_apb_regs.apb_live_q:QN=0 u_apb_reset_sync.stage2_q:QN=0
ECO2_BIAS = $(ECO_STATUS_READ) u_apb_regs.u_status_sync.stage2_q[0]:QN=0 u_apb_regs.u_status_sync.stage2_q[1]:QN=0

ECO2_SETTINGS = flow/rtu_top_eco2.cfg.tcl flow/rtu_top_eco1.cfg.tcl flow/rtu_top.cfg.tcl $(FLOW_COMMON) \
	$(wildcard constraints/rtu_top.*.sdc) $(SIGNOFF_SDC) $(ECO1_TILE_VIEWS)

$(eval $(call top_eco_src,ECO2,eco2))
$(eval $(call top_eco_release,ECO2))
$(eval $(call top_eco,ECO2,eco2))
