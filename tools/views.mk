# ============================================================================
# views.mk: hand-off views of the filled layout
# ============================================================================
# Included at the end of the top Makefile. Every stage reads the filled layout
# of build/backend and writes into build/views only. Stamps hold the
# checksums of each stage's inputs, as in the other stages.

VIEWS_DIR     := build/views
VIEWS_LOGS    := $(VIEWS_DIR)/logs
VIEWS_THREADS := 4
VIEWS_CORNERS := slow typical fast
VIEWS_MODES   := func shift
VIEWS_LAYOUT  := $(BACKEND_LAYOUT)

KIT_LEFS      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# Sign-off's names of the corners, under which it writes its extraction
SIGNOFF_CORNER_slow    := slow_1p08V_125C
SIGNOFF_CORNER_typical := typ_1p20V_25C
SIGNOFF_CORNER_fast    := fast_1p32V_m40C
SIGNOFF_SPEF_DIR       := $(VIEWS_DIR)/signoff-parasitics/parasitics

VIEWS_SPEFS   := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/rooibos_bdp_$(corner).spef)
VIEWS_LIBS    := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/rooibos_bdp_$(corner).lib)
VIEWS_SDCS    := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/rooibos_bdp_$(mode).sdc)
VIEWS_FIGURES := $(foreach mode,$(VIEWS_MODES),$(foreach corner,slow fast,$(foreach kind,original standalone,\
                     $(VIEWS_DIR)/sdc_check/$(mode)_$(corner)_$(kind).txt)))

VIEWS_ALL     := $(VIEWS_DIR)/rooibos_bdp.gds $(VIEWS_DIR)/rooibos_bdp.lef $(VIEWS_LIBS) $(VIEWS_SPEFS) \
                 $(VIEWS_DIR)/rooibos_bdp_scan.v $(VIEWS_DIR)/scan_chains.txt $(VIEWS_SDCS) \
                 $(VIEWS_DIR)/sdc_check.txt

.PHONY: views views-update

# Stamps made by pattern rules stay, or every run would redo their stages.
.SECONDARY: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib_$(corner).stamp) \
            $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/constraints_$(mode).stamp)

views: $(VIEWS_ALL)
	@cat $(VIEWS_DIR)/lef_report.txt $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib_$(corner).txt) \
	    $(VIEWS_DIR)/sdc_check.txt | grep -E '^(PASS|FAIL)'

# Copies the built LEF and Liberty files over the committed ones in views/.
views-update: $(VIEWS_DIR)/rooibos_bdp.lef $(VIEWS_LIBS)
	cp $^ views/

# $(call run_views_layout,SCRIPT,LOG[,VARIABLES])
define run_views_layout
@mkdir -p $(VIEWS_LOGS)
$(3) laypnr -threads $(VIEWS_THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# Sessions that read the layout from its DEF. The constraints' helper has
# one version for laypnr and one for openroad, and they pick different
# reference registers. Sign-off times in openroad, so the stand-alone
# constraints and their comparison take openroad's picks.
# $(call run_views_openroad,SCRIPT,LOG[,VARIABLES])
define run_views_openroad
@mkdir -p $(VIEWS_LOGS)
$(3) openroad -threads $(VIEWS_THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# ----------------------------------------------------------------------------
# GDS and scan netlist
# ----------------------------------------------------------------------------
$(VIEWS_DIR)/gds.stamp: FORCE $(VIEWS_LAYOUT).gds
	@$(STAMP) $@ $(VIEWS_LAYOUT).gds

$(VIEWS_DIR)/rooibos_bdp.gds: $(VIEWS_DIR)/gds.stamp
	cp $(VIEWS_LAYOUT).gds $@

$(VIEWS_DIR)/netlist.stamp: FORCE $(VIEWS_LAYOUT).v
	@$(STAMP) $@ $(VIEWS_LAYOUT).v

$(VIEWS_DIR)/rooibos_bdp_scan.v: $(VIEWS_DIR)/netlist.stamp
	cp $(VIEWS_LAYOUT).v $@

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Sign-off's own extraction at its three corners. The run empties its folder
# and writes parasitics/CORNER.spef there. It reads the DEF that its
# configuration names, which must be this layout's.
$(VIEWS_DIR)/parasitics.stamp: FORCE $(VIEWS_LAYOUT).def
	@$(STAMP) $@ $(VIEWS_LAYOUT).def signoff/rooibos_bdp.limits.toml

$(foreach corner,$(VIEWS_CORNERS),$(SIGNOFF_SPEF_DIR)/$(SIGNOFF_CORNER_$(corner)).spef) &: $(VIEWS_DIR)/parasitics.stamp
	@mkdir -p $(VIEWS_LOGS)
	@grep -q '^def *= *"$(VIEWS_LAYOUT).def"' signoff/rooibos_bdp.toml \
	    || { echo "signoff/rooibos_bdp.toml does not name $(VIEWS_LAYOUT).def"; exit 1; }
	signoff run signoff/rooibos_bdp.toml --only parasitics --out $(VIEWS_DIR)/signoff-parasitics \
	    > $(VIEWS_LOGS)/parasitics.log 2>&1 || { tail -n 30 $(VIEWS_LOGS)/parasitics.log; exit 1; }

define views_spef
$(VIEWS_DIR)/rooibos_bdp_$(1).spef: $(SIGNOFF_SPEF_DIR)/$(SIGNOFF_CORNER_$(1)).spef
	cp $$< $$@
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_spef,$(corner))))

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
$(VIEWS_DIR)/lef.stamp: FORCE $(VIEWS_LAYOUT).odb
	@$(STAMP) $@ flow/views_lef.tcl flow/settings.tcl $(VIEWS_LAYOUT).odb $(KIT_LEFS)

$(VIEWS_DIR)/rooibos_bdp.lef $(VIEWS_DIR)/lef_report.txt &: $(VIEWS_DIR)/lef.stamp
	$(call run_views_layout,flow/views_lef.tcl,$(VIEWS_LOGS)/lef.log)

# ----------------------------------------------------------------------------
# Liberty models, one session a corner
# ----------------------------------------------------------------------------
# The driving cell of the constraints would be counted into every arc.
$(VIEWS_DIR)/no_driver.stamp: FORCE
	@$(STAMP) $@ constraints/func.sdc

$(VIEWS_DIR)/func_no_driver.sdc: $(VIEWS_DIR)/no_driver.stamp
	sed '/^set_driving_cell/d' constraints/func.sdc > $@

$(VIEWS_DIR)/lib_%.stamp: FORCE $(VIEWS_LAYOUT).odb $(VIEWS_DIR)/func_no_driver.sdc $(VIEWS_DIR)/rooibos_bdp_%.spef
	@$(STAMP) $@ flow/views_lib.tcl flow/settings.tcl flow/test_nets.tcl $(VIEWS_LAYOUT).odb \
	    $(VIEWS_DIR)/func_no_driver.sdc $(VIEWS_DIR)/rooibos_bdp_$*.spef

$(VIEWS_DIR)/rooibos_bdp_%.lib: $(VIEWS_DIR)/lib_%.stamp
	$(call run_views_layout,flow/views_lib.tcl,$(VIEWS_LOGS)/lib_$*.log,CORNER=$*)

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The shift simulation's trace is called as it is, at the typical corner,
# and leaves its own files in scan/.
$(VIEWS_DIR)/chains.stamp: FORCE $(VIEWS_LAYOUT).def
	@$(STAMP) $@ scripts/views_chains.tcl scripts/scan_chains.tcl flow/settings.tcl \
	    constraints/shift.sdc $(VIEWS_LAYOUT).def

$(VIEWS_DIR)/scan_chains.txt: $(VIEWS_DIR)/chains.stamp
	$(call run_views_openroad,scripts/views_chains.tcl,$(VIEWS_LOGS)/chains.log,\
	    LAYOUT_DEF=$(VIEWS_LAYOUT).def SCAN_DIR=$(VIEWS_DIR)/scan SCAN_CORNER=typical)

# ----------------------------------------------------------------------------
# Stand-alone constraints and their comparison
# ----------------------------------------------------------------------------
$(VIEWS_DIR)/constraints_%.stamp: FORCE $(VIEWS_LAYOUT).def $(VIEWS_SPEFS)
	@$(STAMP) $@ flow/views_sdc.tcl flow/settings.tcl constraints/$*.sdc $(VIEWS_LAYOUT).def $(VIEWS_SPEFS)

$(VIEWS_DIR)/rooibos_bdp_%.sdc: $(VIEWS_DIR)/constraints_%.stamp
	$(call run_views_openroad,flow/views_sdc.tcl,$(VIEWS_LOGS)/sdc_$*.log,MODE=$*)

# mode, corner, original or standalone, constraint file
define views_slack
$(VIEWS_DIR)/sdc_check/$(1)_$(2)_$(3).stamp: FORCE $(VIEWS_LAYOUT).def $(VIEWS_DIR)/rooibos_bdp_$(2).spef $(4)
	@$$(STAMP) $$@ flow/views_slack.tcl flow/settings.tcl $(VIEWS_LAYOUT).def $(VIEWS_DIR)/rooibos_bdp_$(2).spef $(4)

$(VIEWS_DIR)/sdc_check/$(1)_$(2)_$(3).txt: $(VIEWS_DIR)/sdc_check/$(1)_$(2)_$(3).stamp
	$$(call run_views_openroad,flow/views_slack.tcl,$(VIEWS_LOGS)/slack_$(1)_$(2)_$(3).log,\
	    MODE=$(1) CORNER=$(2) SDC_FILE=$(4) FIGURES=$$@)
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,slow fast,\
    $(eval $(call views_slack,$(mode),$(corner),original,constraints/$(mode).sdc))\
    $(eval $(call views_slack,$(mode),$(corner),standalone,$(VIEWS_DIR)/rooibos_bdp_$(mode).sdc))))

$(VIEWS_DIR)/sdc_check.stamp: FORCE $(VIEWS_FIGURES)
	@$(STAMP) $@ scripts/views_sdc_compare.tcl $(VIEWS_FIGURES)

$(VIEWS_DIR)/sdc_check.txt: $(VIEWS_DIR)/sdc_check.stamp
	tclsh scripts/views_sdc_compare.tcl $@ $(VIEWS_FIGURES) || { cat $@; exit 1; }
