# ============================================================================
# scan.mk: scan chains of the final layout, traced and simulated
# ============================================================================
# Included by the top Makefile after tools/backend.mk. The chain trace and
# the SDF come from openroad, the simulation from poppy.

.PHONY: scan-shift scan-capture scan-capture-damaged

SCAN_DIR        := $(BACKEND_DIR)/scan
SCAN_CORNERS    := slow typical fast
SCAN_LOGS       := $(foreach corner,$(SCAN_CORNERS),$(SCAN_DIR)/shift_$(corner).log)
CAPTURE_LOGS    := $(foreach corner,$(SCAN_CORNERS),$(SCAN_DIR)/capture_$(corner).log)
SCAN_INPUTS     := scripts/scan_chains.tcl flow/settings.tcl constraints/shift.sdc
SCAN_BENCH      := tests/scan/tb_scan_shift.sv
CAPTURE_BENCH   := tests/scan/tb_scan_capture.sv
SRAM_VERILOG    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_VERILOG    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_MODELS     := $(CELL_VERILOG)/sg13g2_udp.v $(CELL_VERILOG)/sg13g2_stdcell.v \
                   $(SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                   $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   $(SRAM_VERILOG)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                   $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# ----------------------------------------------------------------------------
# Chain trace and delays
# ----------------------------------------------------------------------------
# The layout is followed by content, so that a rebuilt layout is simulated
# again and an unchanged one is not. The stamp does not make the layout,
# which the targets below leave to the outer make.
$(SCAN_DIR)/layout.stamp: FORCE
	@$(STAMP) $@ $(BACKEND_LAYOUT).def $(BACKEND_LAYOUT).v $(SCAN_INPUTS)

# The typical session also traces the chains, which are the same at every
# corner, and writes the capture reference's delays.
$(SCAN_DIR)/chains.args $(SCAN_DIR)/shift_typical.sdf $(SCAN_DIR)/capture_reference.sdf &: $(SCAN_DIR)/layout.stamp
	$(call run_openroad,scripts/scan_chains.tcl,$(BACKEND_LOGS)/scan_chains_typical.log,\
	    LAYOUT_DEF=$(BACKEND_LAYOUT).def SCAN_DIR=$(SCAN_DIR) SCAN_CORNER=typical)

$(SCAN_DIR)/shift_slow.sdf $(SCAN_DIR)/shift_fast.sdf: $(SCAN_DIR)/shift_%.sdf: $(SCAN_DIR)/layout.stamp
	$(call run_openroad,scripts/scan_chains.tcl,$(BACKEND_LOGS)/scan_chains_$*.log,\
	    LAYOUT_DEF=$(BACKEND_LAYOUT).def SCAN_DIR=$(SCAN_DIR) SCAN_CORNER=$*)

$(SCAN_DIR)/files.f: $(SCAN_DIR)/layout.stamp $(SCAN_BENCH)
	@mkdir -p $(SCAN_DIR)
	printf '%s\n' $(SCAN_MODELS) $(BACKEND_LAYOUT).v $(SCAN_BENCH) > $@

$(SCAN_DIR)/capture_files.f: $(SCAN_DIR)/layout.stamp $(CAPTURE_BENCH)
	@mkdir -p $(SCAN_DIR)
	printf '%s\n' $(SCAN_MODELS) $(BACKEND_LAYOUT).v $(CAPTURE_BENCH) > $@

# ----------------------------------------------------------------------------
# Bench run and verdict
# ----------------------------------------------------------------------------
# Hold is judged on the early delays at the fast corner, setup on the late
# ones elsewhere.
scan_values = $(if $(filter fast,$(1)),MINIMUM,MAXIMUM)

# poppy reports a failed timing check, an SDF entry that matches no cell and
# an SDF that it could not read to the end as warnings and still exits 0, so
# the log is searched for all three. It prints at most 100 warnings of one
# check in one cell, so the count is a floor.
# The bench's closing line must be there too. The shell is left with passed
# set to 1 or 0 and the reasons in summary.
# $(call scan_bench,TOP,FILE LIST,CORNER,CLOSING LINE,RUN LOG[,PLUSARGS])
define scan_bench
poppy sim -f $(2) -f $(SCAN_DIR)/chains.args +sdf=$(SCAN_DIR)/shift_$(3).sdf \
    +sdf_values=$(call scan_values,$(3)) $(6) --top $(1) --seed 1 --threads $(BACKEND_THREADS) \
    > $(5) 2>&1; status=$$?; \
violations=$$(grep -c 'warning: timing check .* failed' $(5)); \
unapplied=$$(grep -c 'entries were not applied' $(5)); \
unparsed=$$(grep -c 'holds faults of syntax' $(5)); \
passed=0; \
if [ $$status -eq 0 ] && [ $$violations -eq 0 ] && [ $$unapplied -eq 0 ] && [ $$unparsed -eq 0 ] && grep -q '^$(4): ' $(5); then \
    passed=1; \
fi; \
summary="$(4) $(3): exit $$status, $$violations timing checks failed, $$unapplied SDF warnings, $$unparsed SDF files cut short"
endef

# $(call scan_failure,RUN LOG)
define scan_failure
grep -m 10 -E 'timing check .* failed|not applied' $(1); \
tail -n 15 $(1); \
echo "$$summary"
endef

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

$(SCAN_DIR)/shift_%.log: $(SCAN_DIR)/files.f $(SCAN_DIR)/chains.args $(SCAN_DIR)/shift_%.sdf
	@rm -f $@ $@.run
	$(call scan_bench,tb_scan_shift,$(SCAN_DIR)/files.f,$*,scan shift,$@.run); \
	if [ $$passed -ne 1 ]; then $(call scan_failure,$@.run); exit 1; fi
	@mv $@.run $@

# ----------------------------------------------------------------------------
# Scan capture simulation on the final netlist
# ----------------------------------------------------------------------------
# The same corners, each compared against the reference netlist of the
# bench, with the same verdict. The corners run side by side.
CAPTURE_INPUTS  := $(SCAN_DIR)/capture_files.f $(SCAN_DIR)/chains.args $(SCAN_DIR)/capture_reference.sdf
CAPTURE_ARGS    := +reference_sdf=$(SCAN_DIR)/capture_reference.sdf

# poppy only warns about an SDF that it could not parse to the end, and
# leaves the cells of the rest without delays. A run that read a partial
# SDF fails, so that neither copy runs on half its delays.
# $(call capture_sdf_faults,RUN LOG) leaves faults set in the shell.
define capture_sdf_faults
faults=$$(grep -c 'holds faults of syntax' $(1))
endef

# The shift run goes first. Its inner make writes the chain trace and the
# SDFs, and a second inner make started beside it would take them for made
# while they are still being written.
scan-capture: $(BACKEND_LAYOUT).def $(BACKEND_LAYOUT).v scan-shift
	@$(MAKE) --no-print-directory -k -j$(words $(SCAN_CORNERS)) $(CAPTURE_LOGS); status=$$?; \
	for corner in $(SCAN_CORNERS); do \
	    if [ -f $(SCAN_DIR)/capture_$$corner.log ]; then \
	        grep -E '^(pattern [0-9]+: |chain [0-9]+: [0-9]+ flops|outputs|memory|total|scan capture)' $(SCAN_DIR)/capture_$$corner.log | sed "s/^/$$corner /"; \
	    else \
	        echo "$$corner scan capture: FAIL"; \
	    fi; \
	done; \
	exit $$status

$(SCAN_DIR)/capture_%.log: $(CAPTURE_INPUTS) $(SCAN_DIR)/shift_%.sdf
	@rm -f $@ $@.run
	$(call scan_bench,tb_scan_capture,$(SCAN_DIR)/capture_files.f,$*,scan capture,$@.run,$(CAPTURE_ARGS)); \
	$(call capture_sdf_faults,$@.run); \
	if [ $$faults -ne 0 ]; then passed=0; summary="$$summary, $$faults SDF syntax warnings"; fi; \
	if [ $$passed -ne 1 ]; then grep -m 2 'holds faults of syntax' $@.run; $(call scan_failure,$@.run); exit 1; fi
	@mv $@.run $@

# ----------------------------------------------------------------------------
# Capture check on damaged inputs
# ----------------------------------------------------------------------------
# Each case must fail the bench for its own reason, with both SDFs read to
# the end. scan_en falls 0.2 ns before the tester's capture edge, which
# brings it into the setup window at the SCE pins of the flops and clock
# gates whose clock arrives least after scan_en, so timing checks of the
# netlist under test must fail, and none of the reference. One inverted
# expected bit in the second pattern, whose unload overlaps the third
# pattern's load, must be the only wrong bit of the run, with no unknown bit
# and no failed check.
DAMAGED_CORNER  := slow
DAMAGED_FALL_NS := 39.8
DAMAGED_PATTERN := 1
DAMAGED_CHAIN   := 3
DAMAGED_BIT     := 517

# $(call capture_counts,RUN LOG) leaves wrong and unknown set in the shell.
define capture_counts
wrong=$$(sed -n 's/^total: .*, \([0-9]*\) wrong, .*/\1/p' $(1)); \
unknown=$$(sed -n 's/^total: .*, \([0-9]*\) unknown, .*/\1/p' $(1))
endef

scan-capture-damaged: $(CAPTURE_INPUTS) $(SCAN_DIR)/shift_$(DAMAGED_CORNER).sdf
	@result=0; \
	run=$(SCAN_DIR)/damaged_late_scan_en.log; \
	$(call scan_bench,tb_scan_capture,$(SCAN_DIR)/capture_files.f,$(DAMAGED_CORNER),scan capture,$$run,$(CAPTURE_ARGS) +scan_en_fall_ns=$(DAMAGED_FALL_NS)); \
	$(call capture_counts,$$run); \
	$(call capture_sdf_faults,$$run); \
	reference_violations=$$(grep -c 'warning: timing check .* failed in tb_scan_capture\.reference\.' $$run); \
	echo "late scan_en ($(DAMAGED_FALL_NS) ns): $$summary ($$reference_violations in the reference), $$faults SDF syntax warnings, $${wrong:-no} wrong and $${unknown:-no} unknown bits"; \
	if [ $$passed -eq 1 ] || [ $$violations -eq $$reference_violations ] || [ $$reference_violations -ne 0 ] \
	        || [ $$faults -ne 0 ] || ! grep -q '^scan capture: ' $$run; then \
	    echo "late scan_en: FAIL, the bench did not fail on timing checks of the netlist under test alone"; result=1; \
	fi; \
	run=$(SCAN_DIR)/damaged_expected_bit.log; \
	$(call scan_bench,tb_scan_capture,$(SCAN_DIR)/capture_files.f,$(DAMAGED_CORNER),scan capture,$$run,$(CAPTURE_ARGS) +corrupt_pattern=$(DAMAGED_PATTERN) +corrupt_chain=$(DAMAGED_CHAIN) +corrupt_bit=$(DAMAGED_BIT)); \
	$(call capture_counts,$$run); \
	$(call capture_sdf_faults,$$run); \
	echo "inverted expected bit: $$summary, $$faults SDF syntax warnings, $${wrong:-no} wrong and $${unknown:-no} unknown bits"; \
	if [ $$passed -eq 1 ] || [ $$violations -ne 0 ] || [ $$faults -ne 0 ] || [ "$${wrong:-0}" != 1 ] || [ "$${unknown:-1}" != 0 ] \
	        || ! grep -q '^pattern $(DAMAGED_PATTERN) chain $(DAMAGED_CHAIN): unload bit $(DAMAGED_BIT) gave' $$run; then \
	    echo "inverted expected bit: FAIL, the bench did not report exactly the inverted bit"; result=1; \
	fi; \
	if [ $$result -eq 0 ]; then echo "scan capture damaged: PASS, both cases failed the bench"; fi; \
	exit $$result
