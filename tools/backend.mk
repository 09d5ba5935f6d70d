# ============================================================================
# backend.mk: clock tree, routing, finishing, ECO and their own checks
# ============================================================================
# Included by the top Makefile after tools/flow.mk. The layout stages run in
# laypnr on four threads, so that their results repeat; the checks run in
# openroad and the shift simulation in poppy.

BACKEND_DIR     := build/backend
BACKEND_LOGS    := $(BACKEND_DIR)/logs
BACKEND_REPORTS := $(BACKEND_DIR)/reports
BACKEND_THREADS := 4
BACKEND_COMMON  := flow/settings.tcl flow/load.tcl flow/test_nets.tcl constraints/func.sdc constraints/shift.sdc

# The layout that the checks and sign-off judge: the ECO stage's, which is
# the finished layout itself where nothing fails.
BACKEND_LAYOUT  ?= $(BACKEND_DIR)/eco

CLOCK_MODES     := func shift
CLOCK_CORNERS   := slow typical fast
CLOCK_REPORTS   := $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(BACKEND_DIR)/clocks/$(mode)_$(corner).txt))

SCAN_DIR        := $(BACKEND_DIR)/scan
SRAM_VERILOG    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_VERILOG    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_MODELS     := $(CELL_VERILOG)/sg13g2_udp.v $(CELL_VERILOG)/sg13g2_stdcell.v \
                   $(SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                   $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   $(SRAM_VERILOG)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                   $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: cts route finish eco backend check-clocks scan-shift layout-image signoff-slack

# $(call run_backend,SCRIPT,LOG[,VARIABLES])
define run_backend
@mkdir -p $(BACKEND_LOGS) $(BACKEND_REPORTS)
$(3) laypnr -threads $(BACKEND_THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# $(call run_openroad,SCRIPT,LOG[,VARIABLES])
define run_openroad
@mkdir -p $(BACKEND_LOGS)
$(3) openroad -threads $(BACKEND_THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
cts: $(BACKEND_DIR)/cts.odb
route: $(BACKEND_DIR)/route.def
finish: $(BACKEND_DIR)/final.gds
eco: $(BACKEND_DIR)/eco.gds

$(BACKEND_DIR)/cts.stamp: FORCE $(FLOW_DIR)/detail_place.stamp
	@$(STAMP) $@ flow/cts.tcl $(BACKEND_COMMON) $(FLOW_DIR)/detail_place.stamp

$(BACKEND_DIR)/cts.odb: $(BACKEND_DIR)/cts.stamp | $(FLOW_DIR)/detail_place.odb
	$(call run_backend,flow/cts.tcl,$(BACKEND_LOGS)/cts.log)

$(BACKEND_DIR)/route.stamp: FORCE $(BACKEND_DIR)/cts.stamp
	@$(STAMP) $@ flow/route.tcl $(BACKEND_COMMON) $(BACKEND_DIR)/cts.stamp

$(BACKEND_DIR)/route.odb $(BACKEND_DIR)/route.def &: $(BACKEND_DIR)/route.stamp | $(BACKEND_DIR)/cts.odb
	$(call run_backend,flow/route.tcl,$(BACKEND_LOGS)/route.log)

$(BACKEND_DIR)/finish.stamp: FORCE $(BACKEND_DIR)/route.stamp
	@$(STAMP) $@ flow/finish.tcl flow/gds_merge.py $(BACKEND_COMMON) $(BACKEND_DIR)/route.stamp

$(BACKEND_DIR)/final.odb $(BACKEND_DIR)/final.def $(BACKEND_DIR)/final.v $(BACKEND_DIR)/final.gds &: \
        $(BACKEND_DIR)/finish.stamp | $(BACKEND_DIR)/route.odb
	$(call run_backend,flow/finish.tcl,$(BACKEND_LOGS)/finish.log)

$(BACKEND_DIR)/eco.stamp: FORCE $(BACKEND_DIR)/finish.stamp
	@$(STAMP) $@ flow/eco.tcl flow/gds_merge.py $(BACKEND_COMMON) $(BACKEND_DIR)/finish.stamp

$(BACKEND_DIR)/eco.odb $(BACKEND_DIR)/eco.def $(BACKEND_DIR)/eco.v $(BACKEND_DIR)/eco.gds &: \
        $(BACKEND_DIR)/eco.stamp | $(BACKEND_DIR)/final.odb
	$(call run_backend,flow/eco.tcl,$(BACKEND_LOGS)/eco.log)

backend: eco check-clocks scan-shift layout-image

# ----------------------------------------------------------------------------
# Clock trees on the final layout
# ----------------------------------------------------------------------------
check-clocks: $(CLOCK_REPORTS)
	@cat $(CLOCK_REPORTS) | grep -E '^(core_clk|cfg_clk|both|FAIL|PASS)|mode'

$(BACKEND_DIR)/clocks/%.txt: $(BACKEND_LAYOUT).def scripts/check_clocks.tcl $(BACKEND_COMMON)
	$(call run_openroad,scripts/check_clocks.tcl,$(BACKEND_LOGS)/clocks_$*.log,\
	    MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	    LAYOUT_DEF=$(BACKEND_LAYOUT).def CLOCKS_DIR=$(BACKEND_DIR)/clocks)

# ----------------------------------------------------------------------------
# Scan shift simulation on the final netlist
# ----------------------------------------------------------------------------
scan-shift: $(SCAN_DIR)/shift.log

$(SCAN_DIR)/chains.args $(SCAN_DIR)/shift_typical.sdf &: $(BACKEND_LAYOUT).def scripts/scan_chains.tcl
	$(call run_openroad,scripts/scan_chains.tcl,$(BACKEND_LOGS)/scan_chains.log,\
	    LAYOUT_DEF=$(BACKEND_LAYOUT).def SCAN_DIR=$(SCAN_DIR))

$(SCAN_DIR)/shift.log: $(BACKEND_LAYOUT).v $(SCAN_DIR)/chains.args $(SCAN_DIR)/shift_typical.sdf tests/scan/tb_scan_shift.sv
	printf '%s\n' $(SCAN_MODELS) $(BACKEND_LAYOUT).v tests/scan/tb_scan_shift.sv > $(SCAN_DIR)/files.f
	poppy sim -f $(SCAN_DIR)/files.f -f $(SCAN_DIR)/chains.args +sdf=$(SCAN_DIR)/shift_typical.sdf \
	    --top tb_scan_shift --seed 1 > $@.run 2>&1 || { grep -v 'timing check' $@.run | tail -n 30; exit 1; }
	@mv $@.run $@
	@grep -E '^(chain|scan shift)' $@

# ----------------------------------------------------------------------------
# Picture and sign-off timing of the routed layout
# ----------------------------------------------------------------------------
layout-image: $(BACKEND_DIR)/layout.png

$(BACKEND_DIR)/layout.png: $(BACKEND_LAYOUT).def flow/final_image.tcl
	$(call run_openroad,flow/final_image.tcl,$(BACKEND_LOGS)/layout_image.log,\
	    QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BACKEND_LAYOUT).def LAYOUT_IMAGE=$@)

signoff-slack: $(BACKEND_LAYOUT).def
	signoff run signoff/rooibos_bdp.toml --only slack --out build/signoff/only-slack
