# ============================================================================
# viewcheck.mk: the block's views timed against the routed block
# ============================================================================
# The flat block is timed in openroad, once for each mode, corner and
# parasitic reading. The views are timed in laypnr, in a wrapper that reads
# the late view for max and the early view for min, once for each mode,
# corner and side. Stamps hold the checksums of every input, so a rebuilt
# layout, reading or view is picked up by its content.

VIEWCHECK_VIEWS    = $(or $(VIEWS_DIR),$(BUILD)/views)
VIEWCHECK_LAYOUT   = $(or $(VIEWS_LAYOUT),$(BACKEND_LAYOUT),$(BUILD)/backend/fill)
VIEWCHECK_READINGS = $(or $(VIEWS_READINGS),$(READING_DIR),$(BUILD)/backend/reading)
VIEWCHECK_DIR     ?= $(BUILD)/viewcheck
VIEWCHECK_CORNERS := slow typical fast
VIEWCHECK_MODES   := func shift
VIEWCHECK_SIDES   := late early
VIEWCHECK_THREADS := 4
VIEWCHECK_COMMON  := scripts/check_views_corner.tcl flow/settings.tcl

# The late side is judged against the filled reading, the early side against
# the bare one.
VIEWCHECK_READING_late  := filled
VIEWCHECK_READING_early := bare

# Late and early view of each mode
viewcheck_late  = $(if $(filter shift,$(1)),rooibos_bdp_test_$(2),rooibos_bdp_$(2))
viewcheck_early = $(call viewcheck_late,$(1),$(2))_early

VIEWCHECK_REPORTS := $(foreach mode,$(VIEWCHECK_MODES),$(foreach corner,$(VIEWCHECK_CORNERS),\
                         $(foreach side,$(VIEWCHECK_SIDES),$(VIEWCHECK_DIR)/$(mode)_$(corner)_$(side).txt)))

.PHONY: check-views check-views-damaged

# A report that is up to date is read again, so that a FAIL is never hidden
# by an earlier run.
check-views: $(VIEWCHECK_REPORTS)
	@status=0; for report in $(VIEWCHECK_REPORTS); do \
	    name=$$(basename $$report .txt); \
	    grep -E '^(margin|FAIL)' $$report | sed "s/^/$$name: /"; \
	    last=$$(tail -n 1 $$report); echo "$$last"; \
	    [ "$$last" = "PASS $$(echo $$name | tr _ ' ')" ] || status=1; \
	done; exit $$status

# $(call run_viewcheck,TOOL,SCRIPT,LOG,VARIABLES)
define run_viewcheck
$(4) $(1) -threads $(VIEWCHECK_THREADS) -no_splash -exit $(2) > $(3) 2>&1
endef

# ----------------------------------------------------------------------------
# Block reference, one openroad session a mode, corner and reading
# ----------------------------------------------------------------------------
# laypnr times the budgets that count from a -reference_pin against the
# reference register's early arrival, openroad and sign-off against its late
# one, so the reference stays in openroad.
# mode, corner, reading
define viewcheck_block
$(VIEWCHECK_DIR)/block/$(1)_$(2)_$(3).stamp: FORCE $(VIEWCHECK_LAYOUT).def $(VIEWCHECK_READINGS)/$(3)_$(2).spef
	@$$(STAMP) $$@ scripts/check_views_block.tcl constraints/$(1).sdc constraints/limits.sdc $(VIEWCHECK_COMMON) \
	    $(VIEWCHECK_LAYOUT).def $(VIEWCHECK_READINGS)/$(3)_$(2).spef

$(VIEWCHECK_DIR)/block/$(1)_$(2)_$(3)/block.tsv $(VIEWCHECK_DIR)/block/$(1)_$(2)_$(3)/block.sdc &: \
        $(VIEWCHECK_DIR)/block/$(1)_$(2)_$(3).stamp
	@mkdir -p $(VIEWCHECK_DIR)/block/$(1)_$(2)_$(3)
	$$(call run_viewcheck,openroad,scripts/check_views_block.tcl,$(VIEWCHECK_DIR)/block/$(1)_$(2)_$(3)/block.log,\
	    MODE=$(1) CORNER=$(2) LAYOUT_DEF=$(VIEWCHECK_LAYOUT).def SPEF_FILE=$(VIEWCHECK_READINGS)/$(3)_$(2).spef \
	    BLOCK_DIR=$(VIEWCHECK_DIR)/block/$(1)_$(2)_$(3)) \
	    || { tail -n 30 $(VIEWCHECK_DIR)/block/$(1)_$(2)_$(3)/block.log; exit 1; }
endef
$(foreach mode,$(VIEWCHECK_MODES),$(foreach corner,$(VIEWCHECK_CORNERS),$(foreach reading,filled bare,\
    $(eval $(call viewcheck_block,$(mode),$(corner),$(reading))))))

# ----------------------------------------------------------------------------
# Views in the wrapper, compared with the reference
# ----------------------------------------------------------------------------
# The report stays when the check fails, and check-views reads its verdict.
# mode, corner, side
define viewcheck_side
$(VIEWCHECK_DIR)/$(1)_$(2)_$(3).stamp: FORCE $(VIEWCHECK_DIR)/block/$(1)_$(2)_$(VIEWCHECK_READING_$(3))/block.tsv \
        $(VIEWCHECK_VIEWS)/rooibos_bdp.lef $(VIEWCHECK_VIEWS)/$(call viewcheck_late,$(1),$(2)).lib \
        $(VIEWCHECK_VIEWS)/$(call viewcheck_early,$(1),$(2)).lib $(VIEWCHECK_LAYOUT).v
	@$$(STAMP) $$@ scripts/check_views.tcl $(VIEWCHECK_COMMON) \
	    $(VIEWCHECK_DIR)/block/$(1)_$(2)_$(VIEWCHECK_READING_$(3))/block.tsv \
	    $(VIEWCHECK_DIR)/block/$(1)_$(2)_$(VIEWCHECK_READING_$(3))/block.sdc \
	    $(VIEWCHECK_VIEWS)/rooibos_bdp.lef $(VIEWCHECK_VIEWS)/$(call viewcheck_late,$(1),$(2)).lib \
	    $(VIEWCHECK_VIEWS)/$(call viewcheck_early,$(1),$(2)).lib $(VIEWCHECK_LAYOUT).v

$(VIEWCHECK_DIR)/$(1)_$(2)_$(3).txt: $(VIEWCHECK_DIR)/$(1)_$(2)_$(3).stamp
	@rm -f $$@
	$$(call run_viewcheck,laypnr,scripts/check_views.tcl,$(VIEWCHECK_DIR)/$(1)_$(2)_$(3).log,\
	    MODE=$(1) CORNER=$(2) SIDE=$(3) VIEWS_DIR=$(VIEWCHECK_VIEWS) LATE_VIEW=$(call viewcheck_late,$(1),$(2)) \
	    EARLY_VIEW=$(call viewcheck_early,$(1),$(2)) NETLIST=$(VIEWCHECK_LAYOUT).v \
	    BLOCK_DIR=$(VIEWCHECK_DIR)/block/$(1)_$(2)_$(VIEWCHECK_READING_$(3)) \
	    WORK_DIR=$(VIEWCHECK_DIR)/$(1)_$(2)_$(3) REPORT=$$@) \
	    || { [ -f $$@ ] || tail -n 30 $(VIEWCHECK_DIR)/$(1)_$(2)_$(3).log; }
	@[ -f $$@ ] || { echo "no report from scripts/check_views.tcl for $(1) $(2) $(3)"; exit 1; }
endef
$(foreach mode,$(VIEWCHECK_MODES),$(foreach corner,$(VIEWCHECK_CORNERS),$(foreach side,$(VIEWCHECK_SIDES),\
    $(eval $(call viewcheck_side,$(mode),$(corner),$(side))))))

# ----------------------------------------------------------------------------
# The check on damaged copies of the slow views, which it must fail
# ----------------------------------------------------------------------------
# Each case damages one arc of one view so that it turns optimistic by more
# than the tolerance, and must fail on that pin alone, as optimistic:
#   func_late    late clock-to-output of m_axis_tvalid 2% faster (both of its
#                arcs, since the timer takes the larger for late delays)
#   func_early   hold arc of smp_valid 40 ps shorter in the early view
#   shift_late   setup arcs of core_rst_n 40 ps shorter in the test view
#   shift_early  hold arcs of scan_en 40 ps shorter in the early test view
VIEWCHECK_DAMAGED := $(VIEWCHECK_DIR)/damaged

# name, mode, side, damaged view, pin, damage_arc.py options
define viewcheck_damaged
$(VIEWCHECK_DAMAGED)/$(1).txt: $(VIEWCHECK_DIR)/$(2)_slow_$(3).txt tests/views/damage_arc.py
	rm -rf $(VIEWCHECK_DAMAGED)/$(1) && mkdir -p $(VIEWCHECK_DAMAGED)/$(1)
	cp $(VIEWCHECK_VIEWS)/rooibos_bdp.lef $(VIEWCHECK_VIEWS)/$(call viewcheck_late,$(2),slow).lib \
	    $(VIEWCHECK_VIEWS)/$(call viewcheck_early,$(2),slow).lib $(VIEWCHECK_DAMAGED)/$(1)/
	python3 tests/views/damage_arc.py $(VIEWCHECK_VIEWS)/$(4).lib $(VIEWCHECK_DAMAGED)/$(1)/$(4).lib --pin $(5) $(6)
	@rm -f $$@
	$$(call run_viewcheck,laypnr,scripts/check_views.tcl,$(VIEWCHECK_DAMAGED)/$(1).log,\
	    MODE=$(2) CORNER=slow SIDE=$(3) VIEWS_DIR=$(VIEWCHECK_DAMAGED)/$(1) LATE_VIEW=$(call viewcheck_late,$(2),slow) \
	    EARLY_VIEW=$(call viewcheck_early,$(2),slow) NETLIST=$(VIEWCHECK_LAYOUT).v \
	    BLOCK_DIR=$(VIEWCHECK_DIR)/block/$(2)_slow_$(VIEWCHECK_READING_$(3)) \
	    WORK_DIR=$(VIEWCHECK_DAMAGED)/$(1)/work REPORT=$$@); status=$$$$?; \
	    [ -f $$@ ] || { tail -n 30 $(VIEWCHECK_DAMAGED)/$(1).log; exit 1; }; \
	    grep -E '^(margin|FAIL)' $$@ | sed "s/^/$(1): /"; \
	    others=$$$$(grep '^FAIL ' $$@ | grep -v -e '^FAIL $(2) slow $(3)$$$$' -e '^FAIL $(5) .* optimistic$$$$' | wc -l); \
	    if [ $$$$status -eq 1 ] && grep -q '^FAIL $(5) .* optimistic$$$$' $$@ && [ $$$$others -eq 0 ] \
	        && [ "$$$$(tail -n 1 $$@)" = "FAIL $(2) slow $(3)" ]; then \
	        echo "$(1): failed on $(5) alone, as optimistic"; \
	    else \
	        echo "$(1): the check did not fail on $(5) alone as optimistic (exit $$$$status)"; mv $$@ $$@.wrong; exit 1; \
	    fi
endef
$(eval $(call viewcheck_damaged,func_late,func,late,rooibos_bdp_slow,m_axis_tvalid,--type rising_edge --scale 0.98 --both))
$(eval $(call viewcheck_damaged,func_early,func,early,rooibos_bdp_slow_early,smp_valid,--type hold_rising --shift -0.040))
$(eval $(call viewcheck_damaged,shift_late,shift,late,rooibos_bdp_test_slow,core_rst_n,--type setup_rising --shift -0.040))
$(eval $(call viewcheck_damaged,shift_early,shift,early,rooibos_bdp_test_slow_early,scan_en,--type hold_rising --shift -0.040))

VIEWCHECK_DAMAGED_CASES := func_late func_early shift_late shift_early

# Every case runs again on each call, and all of them run before the verdict.
check-views-damaged: $(foreach mode,$(VIEWCHECK_MODES),$(foreach side,$(VIEWCHECK_SIDES),$(VIEWCHECK_DIR)/$(mode)_slow_$(side).txt))
	@rm -f $(foreach name,$(VIEWCHECK_DAMAGED_CASES),$(VIEWCHECK_DAMAGED)/$(name).txt)
	@$(MAKE) --no-print-directory -k $(foreach name,$(VIEWCHECK_DAMAGED_CASES),$(VIEWCHECK_DAMAGED)/$(name).txt)
