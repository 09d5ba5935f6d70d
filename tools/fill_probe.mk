# ============================================================================
# fill_probe.mk: fill probe on a copy of the ECO layout
# ============================================================================
# Not part of the delivered flow, and not included by the Makefile:
#     make -f tools/fill_probe.mk fill-probe
# It reads build/backend/eco.odb and eco.gds, which make builds, and writes
# build/probe/fill only.

SHELL       := bash
.SHELLFLAGS := -o pipefail -c

PROBE_DIR   := build/probe/fill
DENSITY_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc
ABS_PROBE   := $(abspath $(PROBE_DIR))

.PHONY: fill-probe fill-probe-fill fill-probe-density fill-probe-drc fill-probe-timing fill-probe-signoff-slack
.DELETE_ON_ERROR:

fill-probe: fill-probe-density fill-probe-timing fill-probe-signoff-slack fill-probe-drc

# ----------------------------------------------------------------------------
# Metal fill in the database, Activ fill in the GDS
# ----------------------------------------------------------------------------
fill-probe-fill: $(PROBE_DIR)/fill.gds

# The delivered fill stage, written into the probe's folder
$(PROBE_DIR)/fill.odb $(PROBE_DIR)/fill.def $(PROBE_DIR)/fill.gds &: \
        flow/fill.tcl flow/fill_rules.json flow/fill_activ.py build/backend/eco.odb
	@mkdir -p $(PROBE_DIR)
	FILL_DIR=$(PROBE_DIR) laypnr -threads 4 -no_splash -exit flow/fill.tcl > $(PROBE_DIR)/fill_probe.log 2>&1 \
	    || { tail -n 30 $(PROBE_DIR)/fill_probe.log; exit 1; }
	@cat $(PROBE_DIR)/reports/fill.txt $(PROBE_DIR)/reports/fill_activ.txt

# ----------------------------------------------------------------------------
# Density figures of the kit's deck, before and after
# ----------------------------------------------------------------------------
# The deck writes its report beside its input unless the path is absolute.
fill-probe-density: $(PROBE_DIR)/density_before/run.out $(PROBE_DIR)/density_after/run.out

$(PROBE_DIR)/density_before/run.out: build/backend/eco.gds
	@mkdir -p $(@D)
	klayout -b -r $(DENSITY_DRC) -rd input=$(abspath $<) -rd topcell=rooibos_bdp \
	    -rd report=$(ABS_PROBE)/density_before/density.lyrdb \
	    -rd log=$(ABS_PROBE)/density_before/density.log -rd threads=4 > $@ 2>&1
	@grep -E 'Density %' $@

$(PROBE_DIR)/density_after/run.out: $(PROBE_DIR)/fill.gds
	@mkdir -p $(@D)
	klayout -b -r $(DENSITY_DRC) -rd input=$(abspath $<) -rd topcell=rooibos_bdp \
	    -rd report=$(ABS_PROBE)/density_after/density.lyrdb \
	    -rd log=$(ABS_PROBE)/density_after/density.log -rd threads=4 > $@ 2>&1
	@grep -E 'Density %' $@

# ----------------------------------------------------------------------------
# Sign-off configurations of the probe
# ----------------------------------------------------------------------------
# Copies of the sign-off configuration with their own layout files: the
# unfilled ECO layout, the filled one with the density rules on, and the
# filled one with its fill drawn on the ground net.
# $(call probe_config,DEF,GDS,OUTPUT)
define probe_config
sed -e 's#^def *= ".*"#def   = "$(1)"#' -e 's#^gds *= ".*"#gds   = "$(2)"#' signoff/rooibos_bdp.toml > $(3)
grep -q '^def   = "$(1)"' $(3)
grep -q '^gds   = "$(2)"' $(3)
endef

$(PROBE_DIR)/unfilled.toml: signoff/rooibos_bdp.toml
	@mkdir -p $(@D)
	$(call probe_config,build/backend/eco.def,build/backend/eco.gds,$@)
	signoff validate $@

$(PROBE_DIR)/rooibos_bdp.toml: signoff/rooibos_bdp.toml
	@mkdir -p $(@D)
	$(call probe_config,$(PROBE_DIR)/fill.def,$(PROBE_DIR)/fill.gds,$@)
	printf '\n[decks]\ndensity = true\n' >> $@
	signoff validate $@

$(PROBE_DIR)/grounded.toml: signoff/rooibos_bdp.toml
	@mkdir -p $(@D)
	$(call probe_config,$(PROBE_DIR)/grounded.def,$(PROBE_DIR)/fill.gds,$@)
	signoff validate $@

# ----------------------------------------------------------------------------
# Sign-off DRC of the filled layout, density rules on
# ----------------------------------------------------------------------------
# TM2.c belongs to the chip and fails here, so a FAIL verdict (exit 1) is
# read in the record; an ERROR (exit 2) stops.
fill-probe-drc: $(PROBE_DIR)/rooibos_bdp.toml $(PROBE_DIR)/fill.gds
	signoff run $(PROBE_DIR)/rooibos_bdp.toml --only drc --out $(PROBE_DIR)/signoff-drc; \
	    status=$$?; [ $$status -le 1 ]
	signoff run $(PROBE_DIR)/rooibos_bdp.toml --only routing --out $(PROBE_DIR)/signoff-routing

# ----------------------------------------------------------------------------
# Timing with and without fill
# ----------------------------------------------------------------------------
# The router's own extraction, then sign-off's, on both layouts.
fill-probe-timing: $(PROBE_DIR)/fill.odb scripts/fill_probe_timing.tcl scripts/fill_probe_spef.py
	LAYOUT_ODB=build/backend/eco.odb LABEL=unfilled laypnr -threads 4 -no_splash -exit \
	    scripts/fill_probe_timing.tcl > $(PROBE_DIR)/timing_unfilled.log 2>&1
	LAYOUT_ODB=$(PROBE_DIR)/fill.odb LABEL=filled laypnr -threads 4 -no_splash -exit \
	    scripts/fill_probe_timing.tcl > $(PROBE_DIR)/timing_filled.log 2>&1
	python3 scripts/fill_probe_spef.py $(PROBE_DIR)/unfilled_nominal.spef $(PROBE_DIR)/filled_nominal.spef \
	    > $(PROBE_DIR)/spef_router.txt
	@cat $(PROBE_DIR)/timing_unfilled.txt $(PROBE_DIR)/timing_filled.txt $(PROBE_DIR)/spef_router.txt

# Sign-off's extraction skips fill, so a copy of the layout with its fill
# drawn on the ground net is judged as well.
$(PROBE_DIR)/grounded.def: $(PROBE_DIR)/fill.odb scripts/fill_probe_grounded.tcl
	laypnr -threads 4 -no_splash -exit scripts/fill_probe_grounded.tcl > $(PROBE_DIR)/grounded.log 2>&1 \
	    || { tail -n 30 $(PROBE_DIR)/grounded.log; exit 1; }

fill-probe-signoff-slack: $(PROBE_DIR)/unfilled.toml $(PROBE_DIR)/rooibos_bdp.toml $(PROBE_DIR)/grounded.toml \
        $(PROBE_DIR)/grounded.def $(PROBE_DIR)/fill.gds
	signoff run $(PROBE_DIR)/unfilled.toml --only parasitics,slack --out $(PROBE_DIR)/signoff-slack-unfilled
	signoff run $(PROBE_DIR)/rooibos_bdp.toml --only parasitics,slack --out $(PROBE_DIR)/signoff-slack
	signoff run $(PROBE_DIR)/grounded.toml --only parasitics,slack --out $(PROBE_DIR)/signoff-slack-grounded
	signoff run $(PROBE_DIR)/unfilled.toml --only parasitics,electrical --out $(PROBE_DIR)/signoff-electrical-unfilled
	signoff run $(PROBE_DIR)/grounded.toml --only parasitics,electrical --out $(PROBE_DIR)/signoff-electrical-grounded
	python3 scripts/fill_probe_spef.py $(PROBE_DIR)/signoff-slack-unfilled/parasitics/slow_1p08V_125C.spef \
	    $(PROBE_DIR)/signoff-slack/parasitics/slow_1p08V_125C.spef > $(PROBE_DIR)/spef_signoff.txt
	python3 scripts/fill_probe_spef.py $(PROBE_DIR)/signoff-slack-unfilled/parasitics/slow_1p08V_125C.spef \
	    $(PROBE_DIR)/signoff-slack-grounded/parasitics/slow_1p08V_125C.spef > $(PROBE_DIR)/spef_signoff_grounded.txt
	@cat $(PROBE_DIR)/spef_signoff.txt $(PROBE_DIR)/spef_signoff_grounded.txt
