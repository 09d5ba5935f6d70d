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

# The layout that the checks and sign-off judge: the ECO stage's with the
# block's own metal and Activ fill.
BACKEND_LAYOUT  ?= $(BACKEND_DIR)/fill

CLOCK_MODES     := func shift
CLOCK_CORNERS   := slow typical fast
CLOCK_REPORTS   := $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(BACKEND_DIR)/clocks/$(mode)_$(corner).txt))

SCAN_DIR        := $(BACKEND_DIR)/scan
SCAN_CORNERS    := slow typical fast
SCAN_LOGS       := $(foreach corner,$(SCAN_CORNERS),$(SCAN_DIR)/shift_$(corner).log)
SCAN_INPUTS     := scripts/scan_chains.tcl flow/settings.tcl constraints/shift.sdc
SCAN_BENCH      := tests/scan/tb_scan_shift.sv
SRAM_VERILOG    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_VERILOG    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_MODELS     := $(CELL_VERILOG)/sg13g2_udp.v $(CELL_VERILOG)/sg13g2_stdcell.v \
                   $(SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                   $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   $(SRAM_VERILOG)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                   $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: cts route finish eco fill backend check-clocks scan-shift layout-image signoff-slack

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

fill: $(BACKEND_DIR)/fill.gds

$(BACKEND_DIR)/fill.stamp: FORCE $(BACKEND_DIR)/eco.stamp
	@$(STAMP) $@ flow/fill.tcl flow/fill_rules.json flow/fill_activ.py flow/gds_merge.py $(BACKEND_COMMON) $(BACKEND_DIR)/eco.stamp

$(BACKEND_DIR)/fill.odb $(BACKEND_DIR)/fill.def $(BACKEND_DIR)/fill.v $(BACKEND_DIR)/fill.gds &: \
        $(BACKEND_DIR)/fill.stamp | $(BACKEND_DIR)/eco.odb
	$(call run_backend,flow/fill.tcl,$(BACKEND_LOGS)/fill.log)

backend: fill check-clocks scan-shift layout-image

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
# Every corner runs, also after one has failed, and any failure fails the
# target. The layout is made first, so that the inner make only judges it.
scan-shift: $(BACKEND_LAYOUT).def $(BACKEND_LAYOUT).v
	@$(MAKE) --no-print-directory -k $(SCAN_LOGS); status=$$?; \
	for corner in $(SCAN_CORNERS); do \
	    if [ -f $(SCAN_DIR)/shift_$$corner.log ]; then \
	        grep -E '^(chain|scan shift)' $(SCAN_DIR)/shift_$$corner.log | sed "s/^/$$corner /"; \
	    else \
	        echo "$$corner scan shift: FAIL"; \
	    fi; \
	done; \
	exit $$status

# The typical session also traces the chains, which are the same at every
# corner.
$(SCAN_DIR)/chains.args $(SCAN_DIR)/shift_typical.sdf &: $(BACKEND_LAYOUT).def $(SCAN_INPUTS)
	$(call run_openroad,scripts/scan_chains.tcl,$(BACKEND_LOGS)/scan_chains_typical.log,\
	    LAYOUT_DEF=$(BACKEND_LAYOUT).def SCAN_DIR=$(SCAN_DIR) SCAN_CORNER=typical)

$(SCAN_DIR)/shift_slow.sdf $(SCAN_DIR)/shift_fast.sdf: $(SCAN_DIR)/shift_%.sdf: $(BACKEND_LAYOUT).def $(SCAN_INPUTS)
	$(call run_openroad,scripts/scan_chains.tcl,$(BACKEND_LOGS)/scan_chains_$*.log,\
	    LAYOUT_DEF=$(BACKEND_LAYOUT).def SCAN_DIR=$(SCAN_DIR) SCAN_CORNER=$*)

$(SCAN_DIR)/files.f: $(BACKEND_LAYOUT).v $(SCAN_BENCH)
	@mkdir -p $(SCAN_DIR)
	printf '%s\n' $(SCAN_MODELS) $(BACKEND_LAYOUT).v $(SCAN_BENCH) > $@

# Hold is judged on the early delays at the fast corner, setup on the late
# ones elsewhere.
scan_values = $(if $(filter fast,$(1)),MINIMUM,MAXIMUM)

# poppy reports a failed timing check and an SDF entry that matches no cell
# as warnings and still exits 0, so the log is searched for both. It prints
# at most 100 warnings of one check in one cell, so the count is a floor.
# The bench's closing line must be there too.
$(SCAN_DIR)/shift_%.log: $(SCAN_DIR)/files.f $(SCAN_DIR)/chains.args $(SCAN_DIR)/shift_%.sdf
	@rm -f $@ $@.run
	poppy sim -f $(SCAN_DIR)/files.f -f $(SCAN_DIR)/chains.args +sdf=$(SCAN_DIR)/shift_$*.sdf \
	    +sdf_values=$(call scan_values,$*) --top tb_scan_shift --seed 1 --threads $(BACKEND_THREADS) \
	    > $@.run 2>&1; status=$$?; \
	violations=$$(grep -c 'warning: timing check .* failed' $@.run); \
	unapplied=$$(grep -c 'entries were not applied' $@.run); \
	if [ $$status -ne 0 ] || [ $$violations -ne 0 ] || [ $$unapplied -ne 0 ] || ! grep -q '^scan shift: ' $@.run; then \
	    grep -m 10 -E 'timing check .* failed|not applied' $@.run; \
	    tail -n 15 $@.run; \
	    echo "scan shift $*: exit $$status, $$violations timing checks failed, $$unapplied SDF warnings"; exit 1; \
	fi
	@mv $@.run $@

# ----------------------------------------------------------------------------
# Picture and sign-off timing of the routed layout
# ----------------------------------------------------------------------------
layout-image: $(BACKEND_DIR)/layout.png

# The picture shows the routed layout before fill, whose shapes would hide
# the wiring.
$(BACKEND_DIR)/layout.png: $(BACKEND_DIR)/eco.def flow/final_image.tcl
	$(call run_openroad,flow/final_image.tcl,$(BACKEND_LOGS)/layout_image.log,\
	    QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BACKEND_DIR)/eco.def LAYOUT_IMAGE=$@)

signoff-slack: $(BACKEND_LAYOUT).def
	signoff run signoff/rooibos_bdp.toml --only slack --out build/signoff/only-slack
