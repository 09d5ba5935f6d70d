# ============================================================================
# eco.mk: metal-only change of release 1.2 on the base layout
# ============================================================================
# Included by the top Makefile after tools/backend.mk. The base is the filled
# layout of tools/backend.mk, with its spare cells. The patch list is
# written from it by scripts/eco_patch.py, the spares are joined and routed
# in laypnr, and the metal fill is drawn again by the fill stage. The
# project's own checks then run on the changed layout through an inner make
# whose layout and output folders point into build/eco.

METAL_DIR         := build/eco
METAL_LAYOUT_DIR  := $(METAL_DIR)/layout
METAL_LAYOUT      := $(METAL_LAYOUT_DIR)/fill
METAL_CHECK_DIR   := $(METAL_DIR)/checks
METAL_BASE        := $(BACKEND_DIR)/fill
METAL_LIBERTY     := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
METAL_FILL_INPUTS := flow/fill.tcl $(wildcard flow/fill_rules*.json) flow/fill_activ.py flow/fill_shapes.tcl flow/gds_merge.py

.PHONY: eco-patch eco-patch-compare eco-layout eco-checks

# The inner makes of the checks and views take the changed layout as made:
# METAL_MADE keeps them from the rules that make it.
ifndef METAL_MADE

# ----------------------------------------------------------------------------
# Netlist patch
# ----------------------------------------------------------------------------
eco-patch: $(METAL_DIR)/netlist_patch.txt

# Besides the base, the patch reads the base's hold reports of the memories'
# test-port selects, and the memories' LEF for their pins.
METAL_MACRO_LEFS = $(filter %_bist.lef,$(KIT_LEFS))

$(METAL_DIR)/patch.stamp: FORCE $(BACKEND_DIR)/fill.stamp $(BIST_HOLD_REPORTS)
	@$(STAMP) $@ scripts/eco_patch.py $(BACKEND_DIR)/fill.stamp $(BIST_HOLD_REPORTS)

$(METAL_DIR)/netlist_patch.txt: $(METAL_DIR)/patch.stamp | $(METAL_BASE).def
	python3 scripts/eco_patch.py $(METAL_LIBERTY) $(METAL_BASE).def $@ \
	    --macro-lef $(METAL_MACRO_LEFS) --select-report $(BIST_HOLD_REPORTS)

# The committed copy must be the one that the base gives.
eco-patch-compare: $(METAL_DIR)/netlist_patch.txt
	diff <(grep -v '^# input:' eco/netlist_patch.txt) <(grep -v '^# input:' $<) \
	    && echo "netlist patch: the committed list is the one the base gives"

# ----------------------------------------------------------------------------
# Join the spares and route them (laypnr), then fill again
# ----------------------------------------------------------------------------
eco-layout: $(METAL_LAYOUT).gds

$(METAL_LAYOUT_DIR)/route.stamp: FORCE $(METAL_DIR)/patch.stamp $(METAL_DIR)/netlist_patch.txt
	@$(STAMP) $@ flow/eco_metal.tcl $(BACKEND_COMMON) $(METAL_DIR)/netlist_patch.txt $(METAL_DIR)/patch.stamp

$(METAL_LAYOUT_DIR)/eco_routed.odb: $(METAL_LAYOUT_DIR)/route.stamp | $(METAL_BASE).odb
	@mkdir -p $(METAL_LAYOUT_DIR)
	$(call run_backend,flow/eco_metal.tcl,$(METAL_LAYOUT_DIR)/eco_metal.log,\
	    ECO_BASE=$(METAL_BASE).odb ECO_PATCH=$(METAL_DIR)/netlist_patch.txt ECO_DIR=$(METAL_LAYOUT_DIR))

$(METAL_LAYOUT_DIR)/fill.stamp: FORCE $(METAL_LAYOUT_DIR)/route.stamp
	@$(STAMP) $@ $(METAL_FILL_INPUTS) $(BACKEND_COMMON) $(METAL_LAYOUT_DIR)/route.stamp

$(METAL_LAYOUT).odb $(METAL_LAYOUT).def $(METAL_LAYOUT).v $(METAL_LAYOUT).gds $(METAL_LAYOUT)_grounded.def &: \
        $(METAL_LAYOUT_DIR)/fill.stamp | $(METAL_LAYOUT_DIR)/eco_routed.odb
	$(call run_backend,flow/fill.tcl,$(METAL_LAYOUT_DIR)/fill.log,\
	    FILL_INPUT=$(METAL_LAYOUT_DIR)/eco_routed.odb FILL_DIR=$(METAL_LAYOUT_DIR))

endif

# ----------------------------------------------------------------------------
# Own checks on the changed layout
# ----------------------------------------------------------------------------
# Fill reading in both modes, corners and readings, the clock trees against
# the memory capture registers, the memories' test-port selects, tester
# budgets, scan shift and capture.
METAL_OVERRIDES := METAL_MADE=1 BACKEND_DIR=$(METAL_CHECK_DIR) BACKEND_LAYOUT=$(METAL_LAYOUT)

eco-checks: $(METAL_LAYOUT).def $(METAL_LAYOUT)_grounded.def $(METAL_LAYOUT).v
	@$(MAKE) --no-print-directory -k $(METAL_OVERRIDES) fill-reading check-clocks bist-select test-timing scan-capture

# A patch list naming a net that the layout lacks must fail the report, and
# a committed list with one gate taken by another spare must fail the
# comparison.
.PHONY: eco-nets-damaged eco-patch-compare-damaged

eco-nets-damaged: $(METAL_LAYOUT).def $(METAL_DIR)/netlist_patch.txt scripts/eco_nets.tcl
	@mkdir -p $(METAL_CHECK_DIR)/damaged
	{ cat $(METAL_DIR)/netlist_patch.txt; echo "join u_regs.s_axil_rdata\\[2\\]\$$_SDFF_PP0_ D eco_missing_net"; } \
	    > $(METAL_CHECK_DIR)/damaged/netlist_patch.txt
	@CORNER=slow LAYOUT_DEF=$(METAL_LAYOUT).def SPEF=$(METAL_CHECK_DIR)/reading/filled_slow.spef \
	    PATCH=$(METAL_CHECK_DIR)/damaged/netlist_patch.txt REPORT=$(METAL_CHECK_DIR)/damaged/eco_nets.txt \
	    openroad -threads 4 -no_splash -exit scripts/eco_nets.tcl > $(METAL_CHECK_DIR)/damaged/eco_nets.log 2>&1; \
	status=$$?; tail -n 2 $(METAL_CHECK_DIR)/damaged/eco_nets.txt; \
	[ $$status -ne 0 ] && grep -q '^FAIL eco_missing_net is not in the layout' $(METAL_CHECK_DIR)/damaged/eco_nets.txt \
	    && echo "patch net report failed the damaged list, as it must"

eco-patch-compare-damaged: $(METAL_DIR)/netlist_patch.txt
	@mkdir -p $(METAL_CHECK_DIR)/damaged
	sed '0,/^gate spare_\([0-9]*\)_inv0 /s//gate spare_\1_inv1 /' eco/netlist_patch.txt > $(METAL_CHECK_DIR)/damaged/committed_patch.txt
	! diff <(grep -v '^# input:' $(METAL_CHECK_DIR)/damaged/committed_patch.txt) <(grep -v '^# input:' $<) \
	    && echo "patch comparison failed the damaged list, as it must"

# Length, driver and slack of every net of the patch, on the filled reading
# at the slow and fast corners (openroad, as the fill reading)
.PHONY: eco-nets

eco-nets: $(METAL_LAYOUT).def $(METAL_DIR)/netlist_patch.txt scripts/eco_nets.tcl
	@$(MAKE) --no-print-directory $(METAL_OVERRIDES) reading-parasitics
	@for corner in slow fast; do \
	    CORNER=$$corner LAYOUT_DEF=$(METAL_LAYOUT).def SPEF=$(METAL_CHECK_DIR)/reading/filled_$$corner.spef \
	        PATCH=$(METAL_DIR)/netlist_patch.txt REPORT=$(METAL_CHECK_DIR)/eco_nets_$$corner.txt \
	        openroad -threads 4 -no_splash -exit scripts/eco_nets.tcl > $(METAL_CHECK_DIR)/eco_nets_$$corner.log 2>&1 \
	        || { tail -n 5 $(METAL_CHECK_DIR)/eco_nets_$$corner.log; exit 1; }; \
	    tail -n 1 $(METAL_CHECK_DIR)/eco_nets_$$corner.txt; \
	done

# ----------------------------------------------------------------------------
# Synthesis reference and equivalence of the changed netlist
# ----------------------------------------------------------------------------
# The patched RTL is synthesized as the reference, and eqcheck compares the
# changed layout's netlist with it, scan outputs off and scan_en at 0.
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_RTL       := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL))

.PHONY: eco-synth eco-equivalence eco-xcheck eco-gate-check eco-views eco-views-update eco-check-views eco-signoff

eco-synth: $(METAL_SYNTH_DIR)/rooibos_bdp.v

$(METAL_SYNTH_DIR)/synth.stamp: FORCE $(ECO_SOURCE)/patched.txt
	@$(STAMP) $@ $(METAL_RTL) tools/synth.tcl tools/cell_counts.py flow/settings.tcl constraints/func.sdc

$(METAL_SYNTH_DIR)/rooibos_bdp.v: $(METAL_SYNTH_DIR)/synth.stamp
	@mkdir -p $(METAL_SYNTH_DIR)
	$(call run_synthesis,$(METAL_SYNTH_DIR),$(METAL_RTL))

eco-equivalence: $(METAL_LAYOUT).v $(METAL_SYNTH_DIR)/rooibos_bdp.v
	$(call run_equivalence,$(METAL_DIR)/equivalence,$(METAL_LAYOUT).v,$(METAL_RTL),$(METAL_SYNTH_DIR)/stages)

# Four-state run of the reset sequence, and the bench runs with the clock
# gate monitor, on the patched copy
eco-xcheck: $(ECO_SOURCE)/patched.txt
	RTL_DIR=$(ECO_SOURCE)/rtl SOURCE_DIR=$(ECO_SOURCE) OUT_DIR=$(METAL_DIR)/xcheck bash tests/xcheck.sh

eco-gate-check: $(ECO_SOURCE)/patched.txt
	RTL_DIR=$(ECO_SOURCE)/rtl SOURCE_DIR=$(ECO_SOURCE) OUT_DIR=$(METAL_DIR)/gate_check bash tests/gate_check.sh

# ----------------------------------------------------------------------------
# Views of the changed layout, the hand-off of release 1.2
# ----------------------------------------------------------------------------
METAL_VIEWS := $(METAL_OVERRIDES) VIEWS_DIR=$(METAL_DIR)/views VIEWCHECK_DIR=$(METAL_DIR)/viewcheck VIEWS_COMMITTED=views

eco-views: $(METAL_LAYOUT).def $(METAL_LAYOUT).gds
	@$(MAKE) --no-print-directory $(METAL_VIEWS) views

eco-views-update: $(METAL_LAYOUT).def
	@$(MAKE) --no-print-directory $(METAL_VIEWS) views-update

eco-check-views: $(METAL_LAYOUT).def
	@$(MAKE) --no-print-directory $(METAL_VIEWS) check-views

# Power of the changed layout at every corner of the kit: the workload run
# of the patched bench on the changed netlist, then one openroad session a
# corner on its filled reading. Not part of make or of the own checks, as
# for the base.
.PHONY: eco-power-corners eco-density
ECO_POWER_BENCH = $(ECO_SOURCE)/model/bdp_model_pkg.sv $(ECO_SOURCE)/tb/bdp_bench_pkg.sv \
                  $(ECO_SOURCE)/tb/tb_rooibos_bdp.sv scripts/power_dump.sv

eco-power-corners: $(METAL_LAYOUT).def $(ECO_SOURCE)/patched.txt
	@$(MAKE) --no-print-directory $(METAL_OVERRIDES) POWER_BENCH="$(ECO_POWER_BENCH)" power-corners

# The kit's density deck on the changed layout's filled GDS
eco-density: $(METAL_LAYOUT).gds
	@$(MAKE) --no-print-directory $(METAL_OVERRIDES) density

# The kit's antenna deck in the strict reading on the changed layout's
# filled GDS
.PHONY: eco-antenna-strict
eco-antenna-strict: $(METAL_LAYOUT).gds
	@$(MAKE) --no-print-directory $(METAL_OVERRIDES) antenna-strict

# ----------------------------------------------------------------------------
# Sign-off of the change
# ----------------------------------------------------------------------------
# The own checks run first, each also after another has failed; the
# sign-off run follows in any case, and the target fails if either failed.
ECO_OWN_CHECKS := eco-layout eco-patch-compare eco-checks eco-nets eco-equivalence eco-xcheck eco-gate-check \
                  eco-inside eco-inside-damaged eco-views eco-check-views mask-xor \
                  eco-nets-damaged eco-patch-compare-damaged eco-density eco-antenna-strict

.PHONY: eco-own-checks

eco-own-checks:
	@$(MAKE) --no-print-directory -k $(ECO_OWN_CHECKS)

eco-signoff:
	@$(MAKE) --no-print-directory eco-own-checks; own=$$?; \
	signoff run signoff/rooibos_bdp_eco.toml; status=$$?; \
	echo "release 1.2 change: own checks exit $$own, sign-off exit $$status"; \
	[ $$own -eq 0 ] && [ $$status -eq 0 ]
