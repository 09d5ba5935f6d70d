# ============================================================================
# backend.mk: clock tree, routing, finishing, ECO and their own checks
# ============================================================================
# Included by the top Makefile after tools/flow.mk. The layout stages run in
# laypnr on four threads, so that their results repeat; the checks run in
# openroad and the shift simulation in poppy.

BACKEND_DIR     := $(BUILD)/backend
BACKEND_LOGS    := $(BACKEND_DIR)/logs
BACKEND_REPORTS := $(BACKEND_DIR)/reports
BACKEND_THREADS := 4
BACKEND_COMMON  := flow/settings.tcl $(if $(LAYOUT_VARIANT),flow/$(LAYOUT_VARIANT).tcl) flow/load.tcl flow/spare_cells.tcl flow/test_nets.tcl flow/tie_nets.tcl constraints/func.sdc constraints/shift.sdc constraints/limits.sdc

# The layout that the checks and sign-off judge: the ECO stage's with the
# block's own metal and Activ fill.
BACKEND_LAYOUT  ?= $(BACKEND_DIR)/fill

CLOCK_MODES     := func shift
CLOCK_CORNERS   := slow typical fast
CLOCK_REPORTS   := $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(BACKEND_DIR)/clocks/$(mode)_$(corner).txt))

.PHONY: cts route finish eco fill backend check-clocks layout-image signoff-slack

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
	@$(STAMP) $@ flow/cts.tcl flow/select_delay.tcl $(BACKEND_COMMON) $(FLOW_DIR)/detail_place.stamp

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

# Three ECO rounds, each timed with the fill stage's fill drawn as ground
# wires: the fill is drawn on a copy (laypnr), both readings are extracted
# (openroad, as sign-off extracts), and the round repairs on them (laypnr).
ECO_DIR    := $(BACKEND_DIR)/eco_rounds
ECO_INPUTS := flow/eco.tcl flow/eco_fill.tcl flow/fill_shapes.tcl $(wildcard flow/fill_rules*.json) \
              flow/rc_extract.tcl flow/gds_merge.py scripts/slew_pins.tcl $(BACKEND_COMMON)

# openroad's slew above which a cell input's driver is upsized in a round
ECO_SLEW_LIMIT := 0.9

# $(call eco_round,LABEL,INPUT_PREFIX,OUTPUT_PREFIX)
define eco_round
@mkdir -p $(ECO_DIR) $(BACKEND_LOGS)
$(call run_backend,flow/eco_fill.tcl,$(BACKEND_LOGS)/$(1)_fill.log,\
    ECO_INPUT=$(2).odb ECO_GROUNDED=$(ECO_DIR)/$(1)_grounded.def)
$(call run_openroad,flow/rc_extract.tcl,$(BACKEND_LOGS)/$(1)_rc_filled.log,\
    LAYOUT_DEF=$(ECO_DIR)/$(1)_grounded.def SPEF_PREFIX=$(ECO_DIR)/$(1)_filled)
$(call run_openroad,flow/rc_extract.tcl,$(BACKEND_LOGS)/$(1)_rc_bare.log,\
    LAYOUT_DEF=$(2).def SPEF_PREFIX=$(ECO_DIR)/$(1)_bare)
$(call run_openroad,scripts/slew_pins.tcl,$(BACKEND_LOGS)/$(1)_slew_pins.log,\
    LAYOUT_DEF=$(2).def SPEF=$(ECO_DIR)/$(1)_filled_slow.spef LIMIT=$(ECO_SLEW_LIMIT) OUT=$(ECO_DIR)/$(1)_slew_pins.txt)
$(call run_backend,flow/eco.tcl,$(BACKEND_LOGS)/$(1).log,\
    ECO_INPUT=$(2).odb ECO_RC=$(ECO_DIR)/$(1) ECO_OUTPUT=$(3) ECO_LABEL=$(1) ECO_SLEW_PINS=$(ECO_DIR)/$(1)_slew_pins.txt)
rm -f $(ECO_DIR)/$(1)_*.spef $(ECO_DIR)/$(1)_grounded.def
endef

$(BACKEND_DIR)/eco1.stamp: FORCE $(BACKEND_DIR)/finish.stamp
	@$(STAMP) $@ $(ECO_INPUTS) $(BACKEND_DIR)/finish.stamp

$(BACKEND_DIR)/eco1.odb $(BACKEND_DIR)/eco1.def $(BACKEND_DIR)/eco1.v $(BACKEND_DIR)/eco1.gds &: \
        $(BACKEND_DIR)/eco1.stamp | $(BACKEND_DIR)/final.odb
	$(call eco_round,eco1,$(BACKEND_DIR)/final,$(BACKEND_DIR)/eco1)

$(BACKEND_DIR)/eco2.stamp: FORCE $(BACKEND_DIR)/eco1.stamp
	@$(STAMP) $@ $(ECO_INPUTS) $(BACKEND_DIR)/eco1.stamp

$(BACKEND_DIR)/eco2.odb $(BACKEND_DIR)/eco2.def $(BACKEND_DIR)/eco2.v $(BACKEND_DIR)/eco2.gds &: \
        $(BACKEND_DIR)/eco2.stamp | $(BACKEND_DIR)/eco1.odb
	$(call eco_round,eco2,$(BACKEND_DIR)/eco1,$(BACKEND_DIR)/eco2)

$(BACKEND_DIR)/eco.stamp: FORCE $(BACKEND_DIR)/eco2.stamp
	@$(STAMP) $@ $(ECO_INPUTS) $(BACKEND_DIR)/eco2.stamp

$(BACKEND_DIR)/eco.odb $(BACKEND_DIR)/eco.def $(BACKEND_DIR)/eco.v $(BACKEND_DIR)/eco.gds &: \
        $(BACKEND_DIR)/eco.stamp | $(BACKEND_DIR)/eco2.odb
	$(call eco_round,eco3,$(BACKEND_DIR)/eco2,$(BACKEND_DIR)/eco)

fill: $(BACKEND_DIR)/fill.gds

$(BACKEND_DIR)/fill.stamp: FORCE $(BACKEND_DIR)/eco.stamp
	@$(STAMP) $@ flow/fill.tcl $(wildcard flow/fill_rules*.json) flow/fill_activ.py flow/gds_merge.py $(BACKEND_COMMON) $(BACKEND_DIR)/eco.stamp

$(BACKEND_DIR)/fill.odb $(BACKEND_DIR)/fill.def $(BACKEND_DIR)/fill.v $(BACKEND_DIR)/fill.gds $(BACKEND_DIR)/fill_grounded.def &: \
        $(BACKEND_DIR)/fill.stamp | $(BACKEND_DIR)/eco.odb
	$(call run_backend,flow/fill.tcl,$(BACKEND_LOGS)/fill.log)

# ----------------------------------------------------------------------------
# Fill reading: the filled layout timed on both extractions
# ----------------------------------------------------------------------------
# filled: the fill stage's grounded copy, extracted as sign-off extracts
# (openroad); bare: the layout itself, whose fill that extraction skips.
# Every mode, corner and reading is timed in a session of its own, each runs
# also after another has failed, and any failure fails the target. The
# sessions run in openroad: laypnr's timer gives a cell whose input is
# constant no output slew, so the trees behind tie cells break the slew
# limit unseen there (tools/README.rst).
READING_DIR      := $(BACKEND_DIR)/reading
READING_MODES    := func shift
READING_CORNERS  := slow typical fast
READING_KINDS    := filled bare
READING_REPORTS  := $(foreach m,$(READING_MODES),$(foreach c,$(READING_CORNERS),$(foreach r,$(READING_KINDS),$(READING_DIR)/$(m)_$(c)_$(r).txt)))
READING_SPEFS    := $(foreach r,$(READING_KINDS),$(foreach c,$(READING_CORNERS),$(READING_DIR)/$(r)_$(c).spef))

.PHONY: fill-reading fill-reading-damaged reading-parasitics

reading-parasitics: $(READING_SPEFS)

$(READING_DIR)/filled_slow.spef $(READING_DIR)/filled_typical.spef $(READING_DIR)/filled_fast.spef &: \
        $(BACKEND_LAYOUT)_grounded.def flow/rc_extract.tcl flow/settings.tcl
	@mkdir -p $(READING_DIR)
	$(call run_openroad,flow/rc_extract.tcl,$(BACKEND_LOGS)/reading_rc_filled.log,\
	    LAYOUT_DEF=$(BACKEND_LAYOUT)_grounded.def SPEF_PREFIX=$(READING_DIR)/filled)

$(READING_DIR)/bare_slow.spef $(READING_DIR)/bare_typical.spef $(READING_DIR)/bare_fast.spef &: \
        $(BACKEND_LAYOUT).def flow/rc_extract.tcl flow/settings.tcl
	@mkdir -p $(READING_DIR)
	$(call run_openroad,flow/rc_extract.tcl,$(BACKEND_LOGS)/reading_rc_bare.log,\
	    LAYOUT_DEF=$(BACKEND_LAYOUT).def SPEF_PREFIX=$(READING_DIR)/bare)

# The report is written before the session judges, so a failed session
# leaves its line; the log says why.
# $(call reading_session,MODE,CORNER,READING)
define reading_session
$(READING_DIR)/$(1)_$(2)_$(3).txt: $(READING_DIR)/$(3)_$(2).spef $(BACKEND_LAYOUT).def scripts/fill_reading.tcl \
        flow/settings.tcl constraints/$(1).sdc constraints/limits.sdc
	@rm -f $$@ $$@.run
	MODE=$(1) CORNER=$(2) READING=$(3) LAYOUT_DEF=$(BACKEND_LAYOUT).def SPEF=$$< REPORT=$$@.run \
	    openroad -threads $(BACKEND_THREADS) -no_splash -exit scripts/fill_reading.tcl \
	    > $(READING_DIR)/$(1)_$(2)_$(3).log 2>&1; status=$$$$?; \
	    if [ $$$$status -ne 0 ] || ! grep -q ' PASS$$$$' $$@.run; then tail -n 5 $(READING_DIR)/$(1)_$(2)_$(3).log; exit 1; fi
	@mv $$@.run $$@
endef
$(foreach m,$(READING_MODES),$(foreach c,$(READING_CORNERS),$(foreach r,$(READING_KINDS),$(eval $(call reading_session,$(m),$(c),$(r))))))

fill-reading: $(BACKEND_LAYOUT).def $(BACKEND_LAYOUT)_grounded.def
	@$(MAKE) --no-print-directory -k $(READING_REPORTS); status=$$?; \
	for report in $(READING_REPORTS); do \
	    if [ -f $$report ]; then cat $$report; \
	    elif [ -f $$report.run ]; then cat $$report.run; \
	    else echo "$$(basename $$report .txt): no result, FAIL"; fi; \
	done; \
	exit $$status

# A copy of the slow filled parasitics with 2.5 times the capacitance must
# fail the reading.
fill-reading-damaged: $(READING_DIR)/filled_slow.spef $(BACKEND_LAYOUT).def
	@mkdir -p $(READING_DIR)/damaged
	sed 's/^\*C_UNIT 1.12 PF/*C_UNIT 2.8 PF/' $(READING_DIR)/filled_slow.spef > $(READING_DIR)/damaged/filled_slow.spef
	grep -q '^\*C_UNIT 2.8 PF' $(READING_DIR)/damaged/filled_slow.spef
	MODE=func CORNER=slow READING=filled LAYOUT_DEF=$(BACKEND_LAYOUT).def \
	    SPEF=$(READING_DIR)/damaged/filled_slow.spef REPORT=$(READING_DIR)/damaged/func_slow_filled.txt \
	    openroad -threads $(BACKEND_THREADS) -no_splash -exit scripts/fill_reading.tcl \
	    > $(READING_DIR)/damaged/func_slow_filled.log 2>&1; status=$$?; \
	cat $(READING_DIR)/damaged/func_slow_filled.txt; \
	if [ $$status -eq 0 ]; then echo "fill reading passed a damaged input"; exit 1; fi; \
	grep -q ' FAIL$$' $(READING_DIR)/damaged/func_slow_filled.txt && echo "fill reading failed the damaged input, as it must"

# ----------------------------------------------------------------------------
# Tester budgets of mode shift
# ----------------------------------------------------------------------------
# openroad, since laypnr times the budgets that count from a reference
# register against the other side of its arrival (tools/README.rst).
TEST_TIMING_DIR     := $(BACKEND_DIR)/test_timing
TEST_TIMING_REPORTS := $(foreach c,$(READING_CORNERS),$(foreach r,$(READING_KINDS),$(TEST_TIMING_DIR)/$(c)_$(r).txt))

.PHONY: test-timing test-timing-damaged

# $(call test_timing_session,CORNER,READING)
define test_timing_session
$(TEST_TIMING_DIR)/$(1)_$(2).txt: $(READING_DIR)/$(2)_$(1).spef $(BACKEND_LAYOUT).def scripts/test_timing.tcl \
        flow/settings.tcl constraints/shift.sdc constraints/limits.sdc
	@mkdir -p $(TEST_TIMING_DIR)
	$$(call run_openroad,scripts/test_timing.tcl,$(TEST_TIMING_DIR)/$(1)_$(2).log,\
	    CORNER=$(1) LAYOUT_DEF=$(BACKEND_LAYOUT).def SPEF=$(READING_DIR)/$(2)_$(1).spef REPORT=$$@)
endef
$(foreach c,$(READING_CORNERS),$(foreach r,$(READING_KINDS),$(eval $(call test_timing_session,$(c),$(r)))))

test-timing: $(TEST_TIMING_REPORTS)
	@for report in $^; do echo "== $$report"; cat $$report; done

# Constraints that hold scan_en, as release 1.0 did, must fail the session.
test-timing-damaged: $(READING_DIR)/filled_slow.spef $(BACKEND_LAYOUT).def
	@mkdir -p $(TEST_TIMING_DIR)/damaged
	cp constraints/shift.sdc $(TEST_TIMING_DIR)/damaged/shift.sdc
	echo 'set_case_analysis 1 [get_ports scan_en]' >> $(TEST_TIMING_DIR)/damaged/shift.sdc
	CORNER=slow LAYOUT_DEF=$(BACKEND_LAYOUT).def SPEF=$(READING_DIR)/filled_slow.spef \
	    SDC_FILE=$(TEST_TIMING_DIR)/damaged/shift.sdc REPORT=$(TEST_TIMING_DIR)/damaged/slow_filled.txt \
	    openroad -threads $(BACKEND_THREADS) -no_splash -exit scripts/test_timing.tcl \
	    > $(TEST_TIMING_DIR)/damaged/slow_filled.log 2>&1; status=$$?; \
	cat $(TEST_TIMING_DIR)/damaged/slow_filled.txt; \
	if [ $$status -eq 0 ]; then echo "test timing passed constraints that hold scan_en"; exit 1; fi; \
	grep -q '^FAIL: scan_en: no timed path' $(TEST_TIMING_DIR)/damaged/slow_filled.txt \
	    && echo "test timing failed the damaged constraints, as it must"

backend: fill check-clocks bist-select scan-shift scan-capture layout-image fill-reading test-timing

# ----------------------------------------------------------------------------
# Clock trees on the final layout
# ----------------------------------------------------------------------------
check-clocks: $(CLOCK_REPORTS)
	@cat $(CLOCK_REPORTS) | grep -E '^(core_clk|cfg_clk|both|FAIL|PASS)|mode'

# laypnr on the filled reading: its own extraction gives a quarter of
# openroad's wire resistance on the same rules, so it takes the reading.
# $(call clock_check,MODE,CORNER)
define clock_check
$(BACKEND_DIR)/clocks/$(1)_$(2).txt: $(BACKEND_LAYOUT).def $(READING_DIR)/filled_$(2).spef scripts/check_clocks.tcl $(BACKEND_COMMON)
	$$(call run_backend,scripts/check_clocks.tcl,$(BACKEND_LOGS)/clocks_$(1)_$(2).log,\
	    MODE=$(1) CORNER=$(2) LAYOUT_DEF=$(BACKEND_LAYOUT).def SPEF_FILE=$(READING_DIR)/filled_$(2).spef \
	    CLOCKS_DIR=$(BACKEND_DIR)/clocks)
endef
$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_check,$(mode),$(corner)))))

# Where the insertion delay of core_clk comes from, and which cells the tree
# builder takes for the placed design. Reports that judge nothing; not part
# of backend. clock-trace reads the final layout (openroad, filled reading,
# slow corner); cts-probe reruns the tree builder (laypnr) on the placed
# database, as is and with groups of spare cells deleted, one session each.
.PHONY: clock-trace cts-probe
CTS_PROBES := none: buffers-inverters:^sg13g2_[bi][un][fv]_ tie-cells:^sg13g2_tie flops:^sg13g2_sdf all-spares:.

clock-trace: $(BACKEND_DIR)/clocks/trace_core_clk.txt
	@cat $<

$(BACKEND_DIR)/clocks/trace_core_clk.txt: $(BACKEND_LAYOUT).def $(READING_DIR)/filled_slow.spef scripts/clock_trace.tcl $(BACKEND_COMMON)
	@mkdir -p $(BACKEND_DIR)/clocks
	$(call run_openroad,scripts/clock_trace.tcl,$(BACKEND_LOGS)/clock_trace.log,\
	    MODE=func CORNER=slow LAYOUT_DEF=$(BACKEND_LAYOUT).def SPEF_FILE=$(READING_DIR)/filled_slow.spef REPORT=$@)

cts-probe: $(BACKEND_DIR)/probe/cts_probe.txt
	@cat $<

$(BACKEND_DIR)/probe/cts_probe.txt: $(FLOW_DIR)/detail_place.odb flow/cts.tcl scripts/cts_probe.tcl $(BACKEND_COMMON)
	@mkdir -p $(BACKEND_DIR)/probe $(BACKEND_LOGS)
	@rm -f $@.run
	@for probe in $(foreach probe,$(CTS_PROBES),'$(probe)'); do \
	    name=$${probe%%:*}; pattern=$${probe#*:}; \
	    PROBE_NAME=$$name PROBE_DELETE="$$pattern" PROBE_REPORT=$@.run \
	        laypnr -threads $(BACKEND_THREADS) -no_splash -exit scripts/cts_probe.tcl > $(BACKEND_LOGS)/cts_probe_$$name.log 2>&1 \
	        || { tail -n 20 $(BACKEND_LOGS)/cts_probe_$$name.log; exit 1; }; \
	    grep -h 'CTS-0934\|CTS-0946' $(BACKEND_LOGS)/cts_probe_$$name.log | sed "s/^/$$name: /" >> $@.notes || true; \
	done
	@{ cat $@.run; echo; echo "Tree builder notes on the cells it kept to:"; cat $@.notes 2>/dev/null; } > $@; rm -f $@.run $@.notes

# ----------------------------------------------------------------------------
# Test-port select of the memories on the final layout
# ----------------------------------------------------------------------------
# Each memory port's BIST_EN against the window of the pins it selects: hold
# on the bare reading, setup on the filled one, in both modes at three
# corners. The reports are written whatever their verdict, since the release
# 1.2 change reads the base's; this target gives the verdict.
.PHONY: bist-select
BIST_DIR     := $(BACKEND_DIR)/bist
BIST_CHECKS  := hold setup
BIST_REPORTS := $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(foreach check,$(BIST_CHECKS),$(BIST_DIR)/$(mode)_$(corner)_$(check).txt)))
BIST_HOLD_REPORTS := $(filter %_hold.txt,$(BIST_REPORTS))

bist-select: $(BIST_REPORTS)
	@failed=0; for report in $(BIST_REPORTS); do \
	    verdict=$$(tail -n 1 $$report); \
	    echo "$$(basename $$report .txt): $$verdict"; \
	    grep '^FAIL ' $$report || true; \
	    [ "$$verdict" = PASS ] || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then echo "bist select: PASS, $(words $(BIST_REPORTS)) reports"; \
	else echo "bist select: FAIL, $$failed of $(words $(BIST_REPORTS)) reports"; exit 1; fi

# $(call bist_check,MODE,CORNER,CHECK,READING)
define bist_check
$(BIST_DIR)/$(1)_$(2)_$(3).txt: $(BACKEND_LAYOUT).def $(READING_DIR)/$(4)_$(2).spef scripts/check_bist_select.tcl $(BACKEND_COMMON)
	$$(call run_backend,scripts/check_bist_select.tcl,$(BACKEND_LOGS)/bist_$(1)_$(2)_$(3).log,\
	    MODE=$(1) CORNER=$(2) CHECK=$(3) LAYOUT_DEF=$(BACKEND_LAYOUT).def SPEF_FILE=$(READING_DIR)/$(4)_$(2).spef \
	    BIST_DIR=$(BIST_DIR))
endef
$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(eval $(call bist_check,$(mode),$(corner),hold,bare))$(eval $(call bist_check,$(mode),$(corner),setup,filled))))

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
