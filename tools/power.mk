# ============================================================================
# power.mk: workload power of the final layout at every corner
# ============================================================================
# Included by the top Makefile after tools/backend.mk. The workload run of
# the bench is simulated on the final netlist in poppy, and its dump is read
# in openroad, one session a Liberty corner. Stamps hold the checksums of
# every input, so a rebuilt layout or reading is picked up by its content.

POWER_DIR      ?= $(BACKEND_DIR)/power
POWER_LAYOUT   ?= $(BACKEND_LAYOUT)
POWER_READINGS ?= $(READING_DIR)
POWER_THREADS  := 1
POWER_SIM_THREADS := 4
POWER_SCOPE    := tb_rooibos_bdp/dut
POWER_MIN_ANNOTATED := 0.95

# The first three corners are the block's own 1.2 V supply, the last three
# the kit's 1.5 V cell sets.
POWER_SUPPLY_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
POWER_CORNERS        := $(POWER_SUPPLY_CORNERS) slow_1p35V_125C typ_1p50V_25C fast_1p65V_m40C
POWER_REPORTS        := $(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/$(corner).txt)
POWER_SPEFS          := $(foreach corner,slow typical fast,$(POWER_READINGS)/filled_$(corner).spef)

POWER_CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
POWER_SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
POWER_MODELS := $(POWER_CELL_VERILOG)/sg13g2_udp.v $(POWER_CELL_VERILOG)/sg13g2_stdcell.v \
                $(POWER_SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                $(POWER_SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(POWER_SRAM_VERILOG)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                $(POWER_SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
POWER_BENCH  := $(BENCH_SOURCE)/model/bdp_model_pkg.sv $(BENCH_SOURCE)/tb/bdp_bench_pkg.sv \
                $(BENCH_SOURCE)/tb/tb_rooibos_bdp.sv scripts/power_dump.sv
POWER_COMMON := scripts/power_corners.tcl flow/settings.tcl constraints/func.sdc constraints/limits.sdc

.PHONY: power-corners power-damaged

# ----------------------------------------------------------------------------
# Workload run on the final netlist
# ----------------------------------------------------------------------------
# poppy runs the netlist from X with the kit's cell models, without delays.
# The dump is kept only when the bench passes.
$(POWER_DIR)/workload.stamp: FORCE $(POWER_LAYOUT).v $(BENCH_SOURCE)/patched.txt
	@$(STAMP) $@ $(POWER_LAYOUT).v $(POWER_MODELS) $(POWER_BENCH)

$(POWER_DIR)/workload.vcd: $(POWER_DIR)/workload.stamp
	@rm -f $@ $(POWER_DIR)/workload.run.vcd $(POWER_DIR)/workload.log
	printf '%s\n' $(POWER_MODELS) $(POWER_LAYOUT).v $(POWER_BENCH) > $(POWER_DIR)/files.f
	start=$$(date +%s); \
	poppy sim -f $(POWER_DIR)/files.f --top tb_rooibos_bdp --top power_dump -nospecify \
	    +test=workload +power_vcd=$(POWER_DIR)/workload.run.vcd --seed 1 --threads $(POWER_SIM_THREADS) \
	    > $(POWER_DIR)/workload.run.log 2>&1; status=$$?; \
	echo "simulation: exit $$status, $$(( $$(date +%s) - start )) s" >> $(POWER_DIR)/workload.run.log; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS$$' $(POWER_DIR)/workload.run.log \
	        || grep -q -E 'BENCH (FAIL|ERROR)' $(POWER_DIR)/workload.run.log; then \
	    tail -n 15 $(POWER_DIR)/workload.run.log; echo "workload run on the final netlist: FAIL"; exit 1; \
	fi
	@mv $(POWER_DIR)/workload.run.log $(POWER_DIR)/workload.log
	@mv $(POWER_DIR)/workload.run.vcd $@

# ----------------------------------------------------------------------------
# Power, one openroad session a corner
# ----------------------------------------------------------------------------
# The report is written before the session judges, so a failed session
# leaves its line and reasons; the log says the rest.
# $(call power_session,CORNER,LAYOUT DEF,READING DIR,DUMP,REPORT,LOG)
define power_session
POWER_CORNER=$(1) POWER_LAYOUT=$(2) POWER_READING_DIR=$(3) POWER_VCD=$(4) POWER_REPORT=$(5) \
    POWER_SCOPE=$(POWER_SCOPE) POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) POWER_THREADS=$(POWER_THREADS) \
    openroad -threads $(POWER_THREADS) -no_splash -exit scripts/power_corners.tcl > $(6) 2>&1
endef

define power_corner
$(POWER_DIR)/$(1).stamp: FORCE $(POWER_DIR)/workload.stamp $(POWER_LAYOUT).def $(POWER_SPEFS)
	@$$(STAMP) $$@ $(POWER_COMMON) $(POWER_LAYOUT).def $(POWER_SPEFS) $(POWER_DIR)/workload.stamp

$(POWER_DIR)/$(1).txt: $(POWER_DIR)/$(1).stamp $(POWER_DIR)/workload.vcd
	@rm -f $$@ $$@.run
	@$$(call power_session,$(1),$(POWER_LAYOUT).def,$(POWER_READINGS),$(POWER_DIR)/workload.vcd,$$@.run,$(POWER_DIR)/$(1).log); \
	status=$$$$?; \
	if [ $$$$status -ne 0 ] || ! grep -q ' PASS$$$$' $$@.run; then tail -n 5 $(POWER_DIR)/$(1).log; exit 1; fi
	@mv $$@.run $$@
endef
$(foreach corner,$(POWER_CORNERS),$(eval $(call power_corner,$(corner))))

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
# Every corner runs, also after one has failed, and any failure fails the
# target.
POWER_GROUPS  := "%-42s %-35s   %-35s   %-17s\n"
POWER_COLUMNS := "%-16s %-16s %-8s %8s %8s %8s %8s   %8s %8s %8s %8s   %8s %8s   %6s %7s %5s\n"

power-corners:
	@mkdir -p $(POWER_DIR)
	@$(MAKE) --no-print-directory -k $(POWER_REPORTS); status=$$?; \
	{ \
	echo "Workload power of rooibos_bdp, mode func, $(POWER_LAYOUT).def with the filled reading"; \
	grep -h '^simulation:' $(POWER_DIR)/workload.log 2>/dev/null || echo "simulation: no result"; \
	echo; \
	echo "Power in mW, leakage in uW, share of pins with activity from the dump, dump length and session time"; \
	printf $(POWER_GROUPS) "" "cells" "memories" "block"; \
	printf $(POWER_COLUMNS) "Liberty corner" "memory corner" "SPEF" internal switch leakage total \
	    internal switch leakage total total leakage dumped us s; \
	for corner in $(POWER_CORNERS); do \
	    report=$(POWER_DIR)/$$corner.txt; \
	    if [ -f $$report ]; then cat $$report; \
	    elif [ -f $$report.run ]; then cat $$report.run; \
	    else printf "%-16s no result, FAIL\n" $$corner; fi; \
	done; \
	echo; \
	for set in "$(POWER_CORNERS)" "$(POWER_SUPPLY_CORNERS)"; do \
	    for corner in $$set; do cat $(POWER_DIR)/$$corner.txt 2>/dev/null | head -n 1; done \
	    | awk -v set="$$set" '$$NF == "PASS" && $$13 > best { best = $$13; name = $$1 } \
	        END { if (name == "") print "highest leakage: no result"; \
	              else printf "highest leakage of %s: %s, %.2f uW\n", set, name, best }'; \
	done; \
	} | tee $(POWER_DIR)/power.txt; \
	exit $$status

# ----------------------------------------------------------------------------
# Damaged inputs
# ----------------------------------------------------------------------------
# Both sessions must fail: the dump with every cell's scope taken out, which
# leaves only the block's ports annotated, and a reading folder without its
# parasitics.
POWER_DAMAGED_CORNER := typ_1p20V_25C
POWER_DAMAGED        := $(POWER_DIR)/damaged

power-damaged: $(POWER_DIR)/workload.vcd
	@mkdir -p $(POWER_DAMAGED)/reading
	awk 'done { print; next } /^\$$enddefinitions/ { done = 1; print; next } \
	    /^\$$scope/ { depth++; if (depth >= 3) skip++ } { if (!skip) print } \
	    /^\$$upscope/ { if (depth >= 3) skip--; depth-- }' \
	    $(POWER_DIR)/workload.vcd > $(POWER_DAMAGED)/ports_only.vcd
	@result=0; \
	$(call power_session,$(POWER_DAMAGED_CORNER),$(POWER_LAYOUT).def,$(POWER_READINGS),$(POWER_DAMAGED)/ports_only.vcd,$(POWER_DAMAGED)/ports_only.txt,$(POWER_DAMAGED)/ports_only.log) \
	    && { echo "power passed a dump without cell pins"; result=1; }; \
	cat $(POWER_DAMAGED)/ports_only.txt; \
	$(call power_session,$(POWER_DAMAGED_CORNER),$(POWER_LAYOUT).def,$(POWER_DAMAGED)/reading,$(POWER_DIR)/workload.vcd,$(POWER_DAMAGED)/no_reading.txt,$(POWER_DAMAGED)/no_reading.log) \
	    && { echo "power passed without parasitics"; result=1; }; \
	cat $(POWER_DAMAGED)/no_reading.txt; \
	grep -q ' FAIL$$' $(POWER_DAMAGED)/ports_only.txt || result=1; \
	grep -q ' FAIL$$' $(POWER_DAMAGED)/no_reading.txt || result=1; \
	rm -f $(POWER_DAMAGED)/ports_only.vcd; \
	if [ $$result -eq 0 ]; then echo "power damaged: PASS, both sessions failed"; fi; \
	exit $$result
