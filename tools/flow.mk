# ============================================================================
# flow.mk: tool invocations of the implementation flow
# ============================================================================
# Included by the top Makefile, which names steps and files only. Every
# command here runs from the repository root.

THREADS := 8
TOOLS   := gatesyn laypnr eqcheck poppy openroad

# ----------------------------------------------------------------------------
# Synthesis (gatesyn)
# ----------------------------------------------------------------------------
# $(call run_synthesis,OUT_DIR,RTL_FILES)
define run_synthesis
gatesyn tools/synth.tcl $(1) $(2) > $(1)/synth.log 2>&1 || { tail -n 30 $(1)/synth.log; exit 1; }
python3 tools/cell_counts.py $(1)/synth_cells.txt > $(1)/unit_counts.txt
endef

# ----------------------------------------------------------------------------
# Layout stages (laypnr)
# ----------------------------------------------------------------------------
# $(call run_layout,SCRIPT,LOG[,VARIABLES])
define run_layout
$(3) laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# Pictures come from openroad, since laypnr draws none.
# $(call run_picture,SCRIPT,LOG)
define run_picture
QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# ----------------------------------------------------------------------------
# Equivalence (gatesyn ref, eqcheck)
# ----------------------------------------------------------------------------
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
# $(call run_equivalence,WORK_DIR,NETLIST,RTL_FILES,STAGES_DIR)
define run_equivalence
rm -rf $(1) && mkdir -p $(1)/ref $(1)/net
gatesyn ref --top rooibos_bdp \
    $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
    --findings $(1)/ref/findings.txt -o $(1)/ref/rooibos_bdp.v $(3) > $(1)/ref.log 2>&1 \
    || { tail -n 30 $(1)/ref.log; exit 1; }
python3 scripts/drop_port.py scan_out < $(2) > $(1)/net/rooibos_bdp.v
cp -r $(4) $(1)/stages
python3 tools/eqcheck_job.py $(1) $(EQUIV_LIBS) > $(1)/job.yaml
cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
    tail -n 15 eqcheck.log; [ $$status -eq 0 ]
endef

# ----------------------------------------------------------------------------
# Presence and versions
# ----------------------------------------------------------------------------
define check_tools
for tool in $(TOOLS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
endef

define tool_versions
gatesyn --version; laypnr --version; eqcheck --version; poppy --version
endef
