# ============================================================================
# Makefile: rooibos_bdp from RTL to a placed layout, with its checks
# ============================================================================
# Each stage reads the database of the stage before and writes its own under
# build/flow. A stage is redone when the content of its inputs changes: its
# stamp file holds their checksums and is rewritten only when they differ.

include tools/flow.mk

SHELL        := bash
.SHELLFLAGS  := -o pipefail -c

# A derivative layout (LAYOUT_VARIANT=compact) is built from the same RTL
# under a folder of its own, with flow/NAME.tcl over the settings.
LAYOUT_VARIANT ?=
ifeq ($(LAYOUT_VARIANT),)
BUILD      := $(or $(LAYOUT_BUILD),build)
else
BUILD      := $(or $(LAYOUT_BUILD),build/$(LAYOUT_VARIANT))
endif
RTL        := $(sort $(wildcard rtl/*.sv))
LAYOUT_BUILD := $(BUILD)
export LAYOUT_VARIANT LAYOUT_BUILD

SYNTH_DIR  := $(BUILD)/synth
FLOW_DIR   := $(BUILD)/flow
LOG_DIR    := $(FLOW_DIR)/logs
REPORT_DIR := $(FLOW_DIR)/reports
STAMP      := scripts/stamp.sh
NETLIST    := $(SYNTH_DIR)/rooibos_bdp.v

COMMON     := flow/settings.tcl $(if $(LAYOUT_VARIANT),flow/$(LAYOUT_VARIANT).tcl) flow/load.tcl flow/spare_cells.tcl \
              flow/tie_nets.tcl constraints/func.sdc constraints/limits.sdc

EQUIV_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: all synth floorplan macros scan_swap pins pdn spares global_place scan_stitch \
        detail_place place report image check-constraints check-floorplan \
        ci-flow ci-equivalence ci-early ci xcheck gate-check signoff tools-present tool-versions \
        clean-flow density antenna-strict antenna-strict-damaged FORCE
.DELETE_ON_ERROR:

ifeq ($(LAYOUT_VARIANT),)
all: report image check-floorplan check-constraints ci-equivalence backend views compact
else
all: report image check-floorplan check-constraints ci-equivalence backend views
endif

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(NETLIST)

$(SYNTH_DIR)/synth.stamp: FORCE
	@$(STAMP) $@ $(RTL) tools/synth.tcl tools/cell_counts.py flow/settings.tcl $(if $(LAYOUT_VARIANT),flow/$(LAYOUT_VARIANT).tcl) constraints/func.sdc

$(NETLIST): $(SYNTH_DIR)/synth.stamp
	@[ -n "$(RTL)" ] || { echo "no RTL files for this layout"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	$(call run_synthesis,$(SYNTH_DIR),$(RTL))
	@cat $(SYNTH_DIR)/unit_counts.txt

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# stage name, script, stamp and output of the stage before, own output
define layout_stage
$(1): $(5)

$(FLOW_DIR)/$(1).stamp: FORCE $(3)
	@$$(STAMP) $$@ $(2) $(COMMON) $(STAGE_INPUTS_$(1)) $(3)

$(5): $(FLOW_DIR)/$(1).stamp | $(4)
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$$(call run_layout,$(2),$(LOG_DIR)/$(1).log)
endef

# The delivered block takes release 1.2's pins exactly, the derivative its
# order along each edge.
ifeq ($(LAYOUT_VARIANT),)
PINS_SCRIPT       := flow/pins_exact.tcl
STAGE_INPUTS_pins := views/release_1_2/rooibos_bdp.lef
else
PINS_SCRIPT       := flow/pins.tcl
STAGE_INPUTS_pins := flow/pins_ordered.tcl views/release_1_2/rooibos_bdp.lef
endif

$(eval $(call layout_stage,floorplan,flow/floorplan.tcl,$(SYNTH_DIR)/synth.stamp,$(NETLIST),$(FLOW_DIR)/floorplan.odb))
$(eval $(call layout_stage,macros,flow/macros.tcl,$(FLOW_DIR)/floorplan.stamp,$(FLOW_DIR)/floorplan.odb,$(FLOW_DIR)/macros.odb))
$(eval $(call layout_stage,scan_swap,flow/scan_swap.tcl,$(FLOW_DIR)/macros.stamp,$(FLOW_DIR)/macros.odb,$(FLOW_DIR)/scan_swap.odb))
$(eval $(call layout_stage,pins,$(PINS_SCRIPT),$(FLOW_DIR)/scan_swap.stamp,$(FLOW_DIR)/scan_swap.odb,$(FLOW_DIR)/pins.odb))
$(eval $(call layout_stage,pdn,flow/pdn.tcl,$(FLOW_DIR)/pins.stamp,$(FLOW_DIR)/pins.odb,$(FLOW_DIR)/pdn.odb))
$(eval $(call layout_stage,spares,flow/spares.tcl,$(FLOW_DIR)/pdn.stamp,$(FLOW_DIR)/pdn.odb,$(FLOW_DIR)/spares.odb))
$(eval $(call layout_stage,global_place,flow/place.tcl,$(FLOW_DIR)/spares.stamp,$(FLOW_DIR)/spares.odb,$(FLOW_DIR)/global_place.odb))
$(eval $(call layout_stage,scan_stitch,flow/scan_stitch.tcl,$(FLOW_DIR)/global_place.stamp,$(FLOW_DIR)/global_place.odb,$(FLOW_DIR)/scan_stitch.odb))
$(eval $(call layout_stage,detail_place,flow/detail_place.tcl,$(FLOW_DIR)/scan_stitch.stamp,$(FLOW_DIR)/scan_stitch.odb,$(FLOW_DIR)/detail_place.odb))
$(eval $(call layout_stage,report,flow/report.tcl,$(FLOW_DIR)/detail_place.stamp,$(FLOW_DIR)/detail_place.odb,$(REPORT_DIR)/timing.txt))

place: detail_place

image: $(REPORT_DIR)/placed.png

$(REPORT_DIR)/placed.png: $(FLOW_DIR)/detail_place.odb flow/image.tcl
	@mkdir -p $(LOG_DIR)
	$(call run_picture,flow/image.tcl,$(LOG_DIR)/image.log)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-constraints: $(REPORT_DIR)/check_constraints_func.txt $(REPORT_DIR)/check_constraints_shift.txt

$(REPORT_DIR)/check_constraints_%.txt: $(FLOW_DIR)/scan_stitch.odb flow/check_constraints.tcl constraints/%.sdc
	$(call run_layout,flow/check_constraints.tcl,$(LOG_DIR)/check_constraints_$*.log,MODE=$*)

check-floorplan: $(FLOW_DIR)/detail_place.odb scripts/check_floorplan.tcl
	$(call run_layout,scripts/check_floorplan.tcl,$(LOG_DIR)/check_floorplan.log,FLOORPLAN_DEF=$(FLOW_DIR)/placed.def)
	@cat $(REPORT_DIR)/check_floorplan.txt

# A spare cell left free to move and a spare input taken off its tie net
# must fail the spare cell rule.
check-floorplan-damaged: $(FLOW_DIR)/detail_place.odb scripts/check_floorplan.tcl
	@mkdir -p $(REPORT_DIR)/damaged
	sed -e 's/^\(    - spare_05_nand20 sg13g2_nand2_1 + \)FIXED/\1PLACED/' \
	    -e 's/^\(    - spare_10_low0 ( spare_10_tielo0 L_LO )\) ( spare_10_sdfrbpq0 D )/\1/' \
	    $(FLOW_DIR)/placed.def > $(REPORT_DIR)/damaged/placed.def
	-$(call run_layout,scripts/check_floorplan.tcl,$(LOG_DIR)/check_floorplan_damaged.log,\
	    FLOORPLAN_DEF=$(REPORT_DIR)/damaged/placed.def FLOORPLAN_REPORT=$(REPORT_DIR)/damaged/check_floorplan.txt)
	@grep '^FAIL  spare_cells' $(REPORT_DIR)/damaged/check_floorplan.txt \
	    && echo "floorplan check failed the damaged spare cells, as it must"

# Flow through global placement and stitching: an unconstrained endpoint or
# a constraint that matches nothing fails check-constraints, an illegal
# macro fails the macros stage and an unfed supply fails the grid stage.
ci-flow: scan_stitch check-constraints
	@cat $(REPORT_DIR)/floorplan.txt $(REPORT_DIR)/scan_chains.txt

ci-equivalence: $(FLOW_DIR)/scan_stitch.v
	$(call run_equivalence,$(FLOW_DIR)/equivalence,$(FLOW_DIR)/scan_stitch.v,$(RTL),$(SYNTH_DIR)/stages)


$(FLOW_DIR)/scan_stitch.v: $(FLOW_DIR)/scan_stitch.odb flow/write_netlist.tcl
	$(call run_layout,flow/write_netlist.tcl,$(LOG_DIR)/write_netlist.log)

ci-early: $(FLOW_DIR)/detail_place.odb bench-source
	signoff run signoff/rooibos_bdp.toml --early $(FLOW_DIR)/placed.def --out build/signoff/early

ci:
	bash scripts/ci.sh

# Whole sign-off of the delivered layout, after the project's own checks:
# clock trees, scan shift, four-state reset, clock gates, grant waits,
# floorplan rules, equivalence and the views against the block. Then the
# same for the compact derivative under its own configuration. The own
# checks run first, each also after another has failed; both sign-off runs
# follow in any case, and the target fails if anything failed.
OWN_CHECKS := all xcheck gate-check grant-wait grant-wait-damaged settings-edge settings-edge-damaged counters-inside counters-inside-damaged \
              check-views lef-compare lef-gds-layer check-floorplan-damaged lef-compare-damaged lef-gds-layer-damaged \
              density antenna-strict antenna-strict-damaged

signoff: bench-source
	@$(MAKE) --no-print-directory -k $(OWN_CHECKS); own=$$?; \
	signoff run signoff/rooibos_bdp.toml; status=$$?; \
	$(MAKE) --no-print-directory compact-signoff; compact=$$?; \
	echo "delivered layout: own checks exit $$own, sign-off exit $$status; compact derivative: exit $$compact"; \
	[ $$own -eq 0 ] && [ $$status -eq 0 ] && [ $$compact -eq 0 ]

# Four-state run of the reset sequence: no control output unknown after reset
xcheck: bench-source
	SOURCE_DIR=$(BENCH_SOURCE) bash tests/xcheck.sh

# Bench runs with the clock gate monitor, which the sign-off bench leaves out
gate-check: bench-source
	SOURCE_DIR=$(BENCH_SOURCE) bash tests/gate_check.sh

tools-present:
	@$(check_tools)

tool-versions:
	@$(tool_versions)

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

FORCE:

include tools/backend.mk
include eco/source.mk
include tools/counters_sim.mk
include tools/grant_wait.mk
include tools/bench_checks.mk
include tools/scan.mk
include tools/views.mk
include tools/viewcheck.mk
include tools/power.mk

# The kit's density deck on the filled GDS of the layout. TM2.c belongs to
# the chip, whose TopMetal2 covers the block, and is left to it.
DENSITY_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc
DENSITY_DIR   = $(BACKEND_DIR)/density

density: $(BACKEND_LAYOUT).gds scripts/density_rules.py
	@mkdir -p $(DENSITY_DIR)
	klayout -b -r $(DENSITY_DECK) -rd input=$(abspath $(BACKEND_LAYOUT).gds) -rd topcell=rooibos_bdp \
	    -rd report=$(abspath $(DENSITY_DIR))/density.lyrdb -rd log=$(abspath $(DENSITY_DIR))/density.log \
	    -rd threads=4 > $(DENSITY_DIR)/run.out 2>&1
	python3 scripts/density_rules.py $(DENSITY_DIR)/density.lyrdb $(DENSITY_DIR)/run.out TM2.c

# The kit's antenna deck in a stricter reading (scripts/antenna_strict.py):
# a metal level counts unless the gate's diffusion is joined at that level
# or below. The router's own antenna check and sign-off's read the wires by
# the technology LEF's rules, and the kit's deck as it stands gives a net
# the limit of a protected gate as soon as any level joins a diffusion.
ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_DIR   = $(BACKEND_DIR)/antenna
CELL_GDS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

antenna-strict: $(BACKEND_LAYOUT).gds scripts/antenna_strict.py
	python3 scripts/antenna_strict.py $(ANTENNA_DECK) $(BACKEND_LAYOUT).gds rooibos_bdp $(ANTENNA_DIR) 4

# A gate with a Metal2 plate of 5,000 times its area, joined to its driver
# only through Metal3: the kit's deck passes it, the strict reading must
# fail it at Metal2.
antenna-strict-damaged: scripts/antenna_damaged_gds.py scripts/antenna_strict.py
	@mkdir -p build/antenna_damaged
	python3 scripts/antenna_damaged_gds.py $(CELL_GDS) build/antenna_damaged/damaged.gds
	python3 scripts/antenna_strict.py --kit-reading $(ANTENNA_DECK) build/antenna_damaged/damaged.gds \
	    antenna_damaged build/antenna_damaged 2
	! python3 scripts/antenna_strict.py $(ANTENNA_DECK) build/antenna_damaged/damaged.gds antenna_damaged \
	    build/antenna_damaged 2 > build/antenna_damaged/strict.out 2>&1 || { cat build/antenna_damaged/strict.out; exit 1; }
	@cat build/antenna_damaged/strict.out
	@grep -q '^FAIL  Ant.b_Metal2: ' build/antenna_damaged/strict.out \
	    && grep -q '^ANTENNA FAIL (strict reading)$$' build/antenna_damaged/strict.out \
	    && echo "the strict reading failed the hidden antenna at Metal2, as it must"

# The delivered LEF against release 1.2's: outline, pins and the
# obstructions of Metal1 to Metal5 the same, only antenna areas and the
# obstructions of TopMetal1 may differ.
LEF_RELEASE_12 := views/release_1_2/rooibos_bdp.lef

lef-compare: build/views/rooibos_bdp.lef
	bash scripts/lef_compare.sh $(LEF_RELEASE_12) $^

# One pin shape moved by a site must fail the comparison.
lef-compare-damaged: build/views/rooibos_bdp.lef
	@mkdir -p build/lef_compare
	sed '0,/RECT  465.98 1.26 466.18 1.98/s//RECT  466.46 1.26 466.66 1.98/' $< > build/lef_compare/moved_pin.lef
	! bash scripts/lef_compare.sh $(LEF_RELEASE_12) build/lef_compare/moved_pin.lef \
	    && echo "lef compare failed the moved pin, as it must"

# ----------------------------------------------------------------------------
# Compact derivative
# ----------------------------------------------------------------------------
# The same flow and checks in the derivative's outline and under
# build/compact. Its pins keep release 1.2's sides, layers and
# order along each edge.
COMPACT_MAKE   := $(MAKE) --no-print-directory LAYOUT_VARIANT=compact LAYOUT_BUILD=build/compact
COMPACT_CHECKS := all check-views check-floorplan-damaged density antenna-strict lef-gds-layer

.PHONY: cell-area compact compact-ci compact-power-corners compact-views compact-views-update compact-signoff pin-order pin-order-damaged \
        floorplan-targets-damaged

ifeq ($(LAYOUT_VARIANT),)
compact:
	@$(COMPACT_MAKE) all

# Flow to placement with its checks, for CI
compact-ci:
	@$(COMPACT_MAKE) ci-flow check-floorplan

# Power of the workload at every corner, with the sign-off bench
compact-power-corners:
	@$(COMPACT_MAKE) power-corners

compact-views:
	@$(COMPACT_MAKE) views

compact-views-update:
	@mkdir -p views/compact
	@$(COMPACT_MAKE) views-update VIEWS_COMMITTED=views/compact

compact-signoff: bench-source
	@$(COMPACT_MAKE) -k $(COMPACT_CHECKS); own=$$?; \
	$(MAKE) --no-print-directory -k pin-order pin-order-damaged floorplan-targets-damaged compact-power-corners cell-area; own_top=$$?; \
	signoff run signoff/rooibos_bdp-compact.toml; status=$$?; \
	echo "compact derivative: own checks exit $$own and $$own_top, sign-off exit $$status"; \
	[ $$own -eq 0 ] && [ $$own_top -eq 0 ] && [ $$status -eq 0 ]

pin-order: compact-views
	python3 scripts/pin_order.py $(LEF_RELEASE_12) build/compact/views/rooibos_bdp.lef

# Standard cell area after each stage, the delivered block beside the
# derivative
STAGE_AREA_DBS = $(foreach stage,floorplan scan_swap spares global_place detail_place,$(1)/flow/$(stage).odb) \
                 $(foreach stage,cts route final eco1 eco2 eco fill,$(1)/backend/$(stage).odb)

cell-area: $(BACKEND_DIR)/fill.odb compact
	@mkdir -p build/cell_area
	@rm -f build/cell_area/base.txt build/cell_area/compact.txt
	@$(foreach db,$(call STAGE_AREA_DBS,build),$(call run_layout,scripts/stage_area.tcl,build/cell_area/stage.log,\
	    STAGE_DB=$(db) STAGE_REPORT=build/cell_area/base.txt);) true
	@$(foreach db,$(call STAGE_AREA_DBS,build/compact),$(call run_layout,scripts/stage_area.tcl,build/cell_area/stage.log,\
	    STAGE_DB=$(db) STAGE_REPORT=build/cell_area/compact.txt);) true
	@paste build/cell_area/base.txt build/cell_area/compact.txt | \
	    awk 'BEGIN { printf "%-14s %10s %12s %10s %12s %8s\n", "stage", "cells", "um2", "cells cmp", "um2 cmp", "change" } \
	         { printf "%-14s %10d %12.1f %10d %12.1f %+7.2f%%\n", $$1, $$2, $$3, $$6, $$7, 100 * ($$7 - $$3) / $$3 }' \
	    | tee build/cell_area/compare.txt

# The first two south pins swapped in place must fail the order.
pin-order-damaged: compact-views
	@mkdir -p build/pin_order
	python3 scripts/pin_swap.py build/compact/views/rooibos_bdp.lef build/pin_order/swapped.lef
	! python3 scripts/pin_order.py $(LEF_RELEASE_12) build/pin_order/swapped.lef \
	    && echo "pin order failed the swapped pins, as it must"

# Each layout's floorplan check fails the other's placement on utilization:
# 53% for release 1.2, 65% for the derivative.
floorplan-targets-damaged: $(FLOW_DIR)/detail_place.odb
	@$(COMPACT_MAKE) detail_place
	@mkdir -p build/floorplan_targets
	-$(call run_layout,scripts/check_floorplan.tcl,build/floorplan_targets/base_on_compact.log,\
	    FLOORPLAN_DEF=build/compact/flow/placed.def FLOORPLAN_REPORT=build/floorplan_targets/base_on_compact.txt)
	-$(call run_layout,scripts/check_floorplan.tcl,build/floorplan_targets/compact_on_base.log,\
	    LAYOUT_VARIANT=compact LAYOUT_BUILD=build/compact FLOORPLAN_DEF=build/flow/placed.def \
	    FLOORPLAN_REPORT=build/floorplan_targets/compact_on_base.txt)
	@grep '^FAIL  utilization' build/floorplan_targets/base_on_compact.txt \
	    && grep '^FAIL  utilization' build/floorplan_targets/compact_on_base.txt \
	    && echo "each floorplan check failed the other layout's utilization, as it must"
endif
