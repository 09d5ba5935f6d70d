# ============================================================================
# viewcheck.mk: the block's views timed against the routed block
# ============================================================================

VIEWCHECK_VIEWS    = $(or $(VIEWS_DIR),build/views)
VIEWCHECK_DIR     := build/viewcheck
VIEWCHECK_CORNERS := slow typical fast
VIEWCHECK_THREADS := 4
VIEWCHECK_LAYOUT   = $(or $(BACKEND_LAYOUT),build/backend/fill)
VIEWCHECK_REPORTS := $(foreach corner,$(VIEWCHECK_CORNERS),$(VIEWCHECK_DIR)/$(corner).txt)
VIEWCHECK_BLOCKS  := $(foreach corner,$(VIEWCHECK_CORNERS),$(VIEWCHECK_DIR)/$(corner)/block.tsv $(VIEWCHECK_DIR)/$(corner)/block.sdc)
VIEWCHECK_COMMON  := scripts/check_views_corner.tcl flow/settings.tcl

.PHONY: check-views check-views-damaged

# A report that is up to date is read again, so that a FAIL is never hidden
# by an earlier run.
check-views: $(VIEWCHECK_BLOCKS) $(VIEWCHECK_REPORTS)
	@status=0; for corner in $(VIEWCHECK_CORNERS); do \
	    report=$(VIEWCHECK_DIR)/$$corner.txt; \
	    grep -E '^(largest|FAIL)' $$report; \
	    last=$$(tail -n 1 $$report); echo "$$last"; \
	    [ "$$last" = "PASS $$corner" ] || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Block reference, one openroad session a corner
# ----------------------------------------------------------------------------
$(VIEWCHECK_DIR)/%/block.tsv $(VIEWCHECK_DIR)/%/block.sdc &: $(VIEWCHECK_LAYOUT).def $(VIEWCHECK_VIEWS)/rooibos_bdp_%.spef \
        scripts/check_views_block.tcl constraints/func.sdc $(VIEWCHECK_COMMON)
	@mkdir -p $(VIEWCHECK_DIR)/$*
	CORNER=$* LAYOUT_DEF=$(VIEWCHECK_LAYOUT).def SPEF_FILE=$(VIEWCHECK_VIEWS)/rooibos_bdp_$*.spef CHECK_DIR=$(VIEWCHECK_DIR) \
	    openroad -threads $(VIEWCHECK_THREADS) -no_splash -exit scripts/check_views_block.tcl \
	    > $(VIEWCHECK_DIR)/$*/block.log 2>&1 || { tail -n 30 $(VIEWCHECK_DIR)/$*/block.log; exit 1; }

# ----------------------------------------------------------------------------
# Views in the wrapper, compared with the reference
# ----------------------------------------------------------------------------
# The report stays when the check fails, and check-views reads its verdict.
$(VIEWCHECK_DIR)/%.txt: $(VIEWCHECK_DIR)/%/block.tsv $(VIEWCHECK_DIR)/%/block.sdc $(VIEWCHECK_VIEWS)/rooibos_bdp.lef \
        $(VIEWCHECK_VIEWS)/rooibos_bdp_%.lib $(VIEWCHECK_LAYOUT).v scripts/check_views.tcl $(VIEWCHECK_COMMON)
	@rm -f $@
	CORNER=$* VIEWS_DIR=$(VIEWCHECK_VIEWS) NETLIST=$(VIEWCHECK_LAYOUT).v CHECK_DIR=$(VIEWCHECK_DIR) \
	    openroad -threads $(VIEWCHECK_THREADS) -no_splash -exit scripts/check_views.tcl \
	    > $(VIEWCHECK_DIR)/$*/model.log 2>&1 || { [ -f $@ ] || tail -n 30 $(VIEWCHECK_DIR)/$*/model.log; }
	@[ -f $@ ] || { echo "no report from scripts/check_views.tcl for $*"; exit 1; }

# ----------------------------------------------------------------------------
# The check on a damaged copy of the slow model, which it must fail
# ----------------------------------------------------------------------------
# The late clock-to-output arc of m_axis_tvalid is made 2% slower, and the
# hold arc of smp_valid is removed.
VIEWCHECK_DAMAGED := $(VIEWCHECK_DIR)/damaged

check-views-damaged: $(VIEWCHECK_DIR)/slow/block.tsv $(VIEWCHECK_DIR)/slow/block.sdc $(VIEWCHECK_VIEWS)/rooibos_bdp.lef \
        $(VIEWCHECK_VIEWS)/rooibos_bdp_slow.lib tests/views/damage_arc.py scripts/check_views.tcl
	rm -rf $(VIEWCHECK_DAMAGED) && mkdir -p $(VIEWCHECK_DAMAGED)/views $(VIEWCHECK_DAMAGED)/slow
	cp $(VIEWCHECK_VIEWS)/rooibos_bdp.lef $(VIEWCHECK_DAMAGED)/views/
	cp $(VIEWCHECK_DIR)/slow/block.tsv $(VIEWCHECK_DIR)/slow/block.sdc $(VIEWCHECK_DAMAGED)/slow/
	python3 tests/views/damage_arc.py $(VIEWCHECK_VIEWS)/rooibos_bdp_slow.lib $(VIEWCHECK_DAMAGED)/scaled.lib \
	    --pin m_axis_tvalid --type rising_edge --scale 1.02
	python3 tests/views/damage_arc.py $(VIEWCHECK_DAMAGED)/scaled.lib $(VIEWCHECK_DAMAGED)/views/rooibos_bdp_slow.lib \
	    --pin smp_valid --type hold_rising --remove
	CORNER=slow VIEWS_DIR=$(VIEWCHECK_DAMAGED)/views NETLIST=$(VIEWCHECK_LAYOUT).v CHECK_DIR=$(VIEWCHECK_DAMAGED) \
	    openroad -threads $(VIEWCHECK_THREADS) -no_splash -exit scripts/check_views.tcl \
	    > $(VIEWCHECK_DAMAGED)/model.log 2>&1; status=$$?; \
	    grep -E '^(m_axis_tvalid|smp_valid|largest|FAIL)' $(VIEWCHECK_DAMAGED)/slow.txt; \
	    [ $$status -eq 1 ] && [ "$$(tail -n 1 $(VIEWCHECK_DAMAGED)/slow.txt)" = "FAIL slow" ] \
	    || { echo "the check did not fail on the damaged model"; exit 1; }
