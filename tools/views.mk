# ============================================================================
# views.mk: hand-off views of the filled layout
# ============================================================================
# Included at the end of the top Makefile, after tools/backend.mk. Every stage
# reads the filled layout and its two parasitic readings and writes into
# VIEWS_DIR only. Stamps hold the checksums of each stage's inputs, as in the
# other stages, so a rebuilt layout is picked up by its content. The layout,
# the readings and the output folder can be pointed elsewhere on the command
# line (VIEWS_LAYOUT, VIEWS_READINGS, VIEWS_DIR).

VIEWS_DIR      ?= $(BUILD)/views
VIEWS_LOGS      = $(VIEWS_DIR)/logs
VIEWS_THREADS  := 4
VIEWS_CORNERS  := slow typical fast
VIEWS_MODES    := func shift
VIEWS_LAYOUT   ?= $(BACKEND_LAYOUT)

KIT_LEFS       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# Parasitics of the filled layout at each corner, from tools/backend.mk. The
# bare reading is sign-off's extraction, which leaves the fill out, and the
# filled reading draws the fill as grounded wires and bounds the late side.
VIEWS_READINGS ?= $(READING_DIR)

# ----------------------------------------------------------------------------
# View set
# ----------------------------------------------------------------------------
# Each Liberty view as stem:mode:reading:corner. The late views carry the
# filled reading and the early views the bare one. The test views describe
# mode shift.
VIEWS_LIB_SETS := $(foreach corner,$(VIEWS_CORNERS),\
                      rooibos_bdp_$(corner):func:filled:$(corner) \
                      rooibos_bdp_$(corner)_early:func:bare:$(corner) \
                      rooibos_bdp_test_$(corner):shift:filled:$(corner) \
                      rooibos_bdp_test_$(corner)_early:shift:bare:$(corner))
view_field     = $(word $(2),$(subst :, ,$(1)))

VIEWS_LIBS    := $(foreach set,$(VIEWS_LIB_SETS),$(VIEWS_DIR)/$(call view_field,$(set),1).lib)
VIEWS_SPEFS   := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/rooibos_bdp_$(corner).spef $(VIEWS_DIR)/rooibos_bdp_$(corner)_early.spef)
VIEWS_SDCS    := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/rooibos_bdp_$(mode).sdc)
VIEWS_FIGURES := $(foreach mode,$(VIEWS_MODES),$(foreach corner,slow fast,$(foreach kind,original standalone,\
                     $(VIEWS_DIR)/sdc_check/$(mode)_$(corner)_$(kind).txt)))

VIEWS_ALL     := $(VIEWS_DIR)/rooibos_bdp.gds $(VIEWS_DIR)/rooibos_bdp.lef $(VIEWS_LIBS) $(VIEWS_SPEFS) \
                 $(VIEWS_DIR)/rooibos_bdp_scan.v $(VIEWS_DIR)/scan_chains.txt $(VIEWS_SDCS) \
                 $(VIEWS_DIR)/sdc_check.txt

.PHONY: views views-update

# Stamps made by pattern rules stay, or every run would redo their stages.
.SECONDARY: $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/constraints_$(mode).stamp)

views: $(VIEWS_ALL)
	@cat $(VIEWS_DIR)/lef_report.txt $(foreach set,$(VIEWS_LIB_SETS),$(VIEWS_DIR)/lib_$(call view_field,$(set),1).txt) \
	    $(VIEWS_DIR)/sdc_check.txt | grep -E '^(PASS|FAIL)'

# Copies the built LEF and Liberty files over the committed ones: views/ for
# the delivered layout and views/compact for the compact derivative.
VIEWS_COMMITTED ?= views

views-update: $(VIEWS_DIR)/rooibos_bdp.lef $(VIEWS_LIBS)
	cp $^ $(VIEWS_COMMITTED)/

# $(call run_views_layout,SCRIPT,LOG[,VARIABLES])
define run_views_layout
@mkdir -p $(VIEWS_LOGS)
$(3) laypnr -threads $(VIEWS_THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# Sessions that read the layout from its DEF. The constraints' helper has
# one version for laypnr and one for openroad, and they pick different
# reference registers. Sign-off times in openroad, so the stand-alone
# constraints and their comparison take openroad's picks. The chain trace
# stays with the shift simulation's own trace, which runs in openroad.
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
# The filled reading is the SPEF view, the bare reading its early companion.
# stem, reading, corner
define views_spef
$(VIEWS_DIR)/spef_$(1).stamp: FORCE $(VIEWS_READINGS)/$(2)_$(3).spef
	@$$(STAMP) $$@ $(VIEWS_READINGS)/$(2)_$(3).spef

$(VIEWS_DIR)/$(1).spef: $(VIEWS_DIR)/spef_$(1).stamp
	cp $(VIEWS_READINGS)/$(2)_$(3).spef $$@
endef
$(foreach corner,$(VIEWS_CORNERS),\
    $(eval $(call views_spef,rooibos_bdp_$(corner),filled,$(corner)))\
    $(eval $(call views_spef,rooibos_bdp_$(corner)_early,bare,$(corner))))

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
$(VIEWS_DIR)/lef.stamp: FORCE $(VIEWS_LAYOUT).odb
	@$(STAMP) $@ flow/views_lef.tcl flow/settings.tcl $(VIEWS_LAYOUT).odb $(KIT_LEFS)

$(VIEWS_DIR)/rooibos_bdp.lef $(VIEWS_DIR)/lef_report.txt &: $(VIEWS_DIR)/lef.stamp
	$(call run_views_layout,flow/views_lef.tcl,$(VIEWS_LOGS)/lef.log,\
	    VIEWS_DIR=$(VIEWS_DIR) LAYOUT_DB=$(VIEWS_LAYOUT).odb)

# The LEF must cover every TopMetal1 shape of the delivered GDS, fill
# included, with a pin or an obstruction.
.PHONY: lef-gds-layer lef-gds-layer-damaged

lef-gds-layer: $(VIEWS_DIR)/rooibos_bdp.lef $(VIEWS_DIR)/rooibos_bdp.gds scripts/lef_gds_layer.py
	python3 scripts/lef_gds_layer.py $(VIEWS_DIR)/rooibos_bdp.lef $(VIEWS_DIR)/rooibos_bdp.gds TopMetal1 \
	    | tee $(VIEWS_DIR)/lef_gds_layer.txt

# Release 1.2's LEF leaves TopMetal1 open between the straps, so the fill
# there must show as uncovered.
lef-gds-layer-damaged: $(VIEWS_DIR)/rooibos_bdp.gds scripts/lef_gds_layer.py
	@mkdir -p $(VIEWS_DIR)/damaged
	! python3 scripts/lef_gds_layer.py views/release_1_2/rooibos_bdp.lef $(VIEWS_DIR)/rooibos_bdp.gds TopMetal1 \
	    > $(VIEWS_DIR)/damaged/lef_gds_layer.txt
	@cat $(VIEWS_DIR)/damaged/lef_gds_layer.txt
	@grep -q '^FAIL  cover    TopMetal1.filler ' $(VIEWS_DIR)/damaged/lef_gds_layer.txt \
	    && echo "the LEF check failed release 1.2's view on the TopMetal1 fill, as it must"

# ----------------------------------------------------------------------------
# Liberty models, one session a view
# ----------------------------------------------------------------------------
# The driving cell of the constraints would be counted into every arc.
define views_no_driver
$(VIEWS_DIR)/no_driver_$(1).stamp: FORCE
	@$$(STAMP) $$@ constraints/$(1).sdc

$(VIEWS_DIR)/$(1)_no_driver.sdc: $(VIEWS_DIR)/no_driver_$(1).stamp
	grep -q '^set_driving_cell' constraints/$(1).sdc
	sed '/^set_driving_cell/d' constraints/$(1).sdc > $$@
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_no_driver,$(mode))))

# SPEF view of a reading at a corner
views_spef_of = $(VIEWS_DIR)/rooibos_bdp_$(2)$(if $(filter bare,$(1)),_early).spef

# stem, mode, reading, corner
define views_lib
$(VIEWS_DIR)/lib_$(1).stamp: FORCE $(VIEWS_LAYOUT).odb $(VIEWS_DIR)/$(2)_no_driver.sdc $(call views_spef_of,$(3),$(4))
	@$$(STAMP) $$@ flow/views_lib.tcl flow/settings.tcl flow/test_nets.tcl constraints/limits.sdc \
	    $(VIEWS_LAYOUT).odb $(VIEWS_DIR)/$(2)_no_driver.sdc $(call views_spef_of,$(3),$(4))

$(VIEWS_DIR)/$(1).lib $(VIEWS_DIR)/lib_$(1).txt &: $(VIEWS_DIR)/lib_$(1).stamp
	$$(call run_views_layout,flow/views_lib.tcl,$(VIEWS_LOGS)/lib_$(1).log,\
	    CORNER=$(4) MODE=$(2) READING=$(3) VIEW=$(1) VIEWS_DIR=$(VIEWS_DIR) LAYOUT_DB=$(VIEWS_LAYOUT).odb \
	    SPEF_FILE=$(call views_spef_of,$(3),$(4)) SDC_FILE=$(VIEWS_DIR)/$(2)_no_driver.sdc)
endef
$(foreach set,$(VIEWS_LIB_SETS),$(eval $(call views_lib,$(call view_field,$(set),1),$(call view_field,$(set),2),$(call view_field,$(set),3),$(call view_field,$(set),4))))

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
	    LAYOUT_DEF=$(VIEWS_LAYOUT).def SCAN_DIR=$(VIEWS_DIR)/scan SCAN_CORNER=typical VIEWS_DIR=$(VIEWS_DIR))

# ----------------------------------------------------------------------------
# Stand-alone constraints and their comparison
# ----------------------------------------------------------------------------
VIEWS_LATE_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/rooibos_bdp_$(corner).spef)

$(VIEWS_DIR)/constraints_%.stamp: FORCE $(VIEWS_LAYOUT).def $(VIEWS_LATE_SPEFS)
	@$(STAMP) $@ flow/views_sdc.tcl flow/settings.tcl constraints/$*.sdc constraints/limits.sdc \
	    $(VIEWS_LAYOUT).def $(VIEWS_LATE_SPEFS)

$(VIEWS_DIR)/rooibos_bdp_%.sdc: $(VIEWS_DIR)/constraints_%.stamp
	$(call run_views_openroad,flow/views_sdc.tcl,$(VIEWS_LOGS)/sdc_$*.log,\
	    MODE=$* VIEWS_DIR=$(VIEWS_DIR) LAYOUT_DEF=$(VIEWS_LAYOUT).def)

# mode, corner, original or standalone, constraint file, limits file or none
define views_slack
$(VIEWS_DIR)/sdc_check/$(1)_$(2)_$(3).stamp: FORCE $(VIEWS_LAYOUT).def $(VIEWS_DIR)/rooibos_bdp_$(2).spef $(4)
	@$$(STAMP) $$@ flow/views_slack.tcl flow/settings.tcl $(VIEWS_LAYOUT).def $(VIEWS_DIR)/rooibos_bdp_$(2).spef $(4) $(5)

$(VIEWS_DIR)/sdc_check/$(1)_$(2)_$(3).txt: $(VIEWS_DIR)/sdc_check/$(1)_$(2)_$(3).stamp
	$$(call run_views_openroad,flow/views_slack.tcl,$(VIEWS_LOGS)/slack_$(1)_$(2)_$(3).log,\
	    MODE=$(1) CORNER=$(2) SDC_FILE=$(4) LIMITS_FILE=$(5) LAYOUT_DEF=$(VIEWS_LAYOUT).def \
	    SPEF_FILE=$(VIEWS_DIR)/rooibos_bdp_$(2).spef FIGURES=$$@)
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,slow fast,\
    $(eval $(call views_slack,$(mode),$(corner),original,constraints/$(mode).sdc,constraints/limits.sdc))\
    $(eval $(call views_slack,$(mode),$(corner),standalone,$(VIEWS_DIR)/rooibos_bdp_$(mode).sdc,))))

$(VIEWS_DIR)/sdc_check.stamp: FORCE $(VIEWS_FIGURES)
	@$(STAMP) $@ scripts/views_sdc_compare.tcl $(VIEWS_FIGURES)

$(VIEWS_DIR)/sdc_check.txt: $(VIEWS_DIR)/sdc_check.stamp
	tclsh scripts/views_sdc_compare.tcl $@ $(VIEWS_FIGURES) || { cat $@; exit 1; }
