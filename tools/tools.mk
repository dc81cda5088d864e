# SYNTHESIS (gatesyn)
SYNTHESIS_VERSION = $(shell gatesyn --version)
export SYNTH_LIBERTY = $(LIBERTY)

# $(call synthesize,top,folder,constraints,sources,black boxes,reset inputs)
define synthesize
@mkdir -p $(2)
@rm -rf $(2)/stages $(2)/hints $(2)/synth.v $(2)/cells.txt
SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_RTL='$(4)' SYNTH_BLACKBOX='$(5)' SYNTH_RESETS='$(6)' \
    SYNTH_SLVT_LIMIT=$(SLVT_LIMIT) SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl > $(2)/synth.log 2>&1 \
    || { rm -f $(2)/synth.v; tail -n 30 $(2)/synth.log; exit 1; }
@grep -h 'FLOW-04' $(2)/synth.log
endef

# EQUIVALENCE (eqcheck)
# The checker refuses inputs through a link or in its own folder, so it runs in the real folder with its
# inputs one level below. Scan is compared in functional mode: scan_en is held low and the scan outputs,
# which the RTL ties low, are taken off both designs.
EQUIVALENCE_VERSION = $(shell eqcheck --version)
EQUIVALENCE_FILES = $(wildcard tools/eqcheck/*)
EQUIVALENCE_WALL_S ?= 3600
comma := ,
quoted_list = [$(subst ' ','$(comma) ',$(patsubst %,'%',$(strip $(1))))]

define equivalence_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: $(call quoted_list,$(LIBERTY))
mode: replace
golden_x: free
coarse_cells: true
clock: $(call quoted_list,$(2))
constants: {scan_en: 0}
hints: ['in/hints']
threads: $(THREADS)
budget_wall_s: $(EQUIVALENCE_WALL_S)
report_json: 'report.json'
log_file: 'eqcheck.log'
$(if $(word 2,$(2)),control_rule: off)
endef

# $(call prove,top,folder,netlist,sources,black boxes,clocks,synthesis hints)
define prove
rm -rf $(2)/in $(2)/equivalent
@mkdir -p $(2)/in
gatesyn ref --top $(1) $(addprefix --lib ,$(LIBERTY)) $(addprefix --blackbox ,$(5)) --remove-port scan_out \
    --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(4) > $(2)/ref.log 2>&1 || { tail -n 30 $(2)/ref.log; exit 1; }
python3 tools/eqcheck/drop_ports.py --top $(1) --port scan_out $(3) $(2)/in/net.v
cp -r $(7) $(2)/in/hints
$(file >$(2)/job.yaml,$(call equivalence_job,$(1),$(6)))
cd $$(realpath $(2)) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
    grep -h 'Verdict' eqcheck.out; exit $$status
@touch $(2)/equivalent
endef

# LAYOUT (laypnr)
# flow/flow.mk runs every layout stage as $(PNR) SCRIPT, with PNR_THREADS pinned.
PNR = laypnr -threads $(PNR_THREADS) -no_splash -exit
# The layout tool's own commands, called by the stages as hooks (flow/lib/common.tcl).
export FLOW_HOOKS = tools/pnr_hooks.tcl

# TOOL CHECK
# The design tools come with the machine image and have no package to install.
DESIGN_TOOLS = gatesyn laypnr poppy eqcheck
.PHONY: check-tools
check-tools:
	@for tool in $(DESIGN_TOOLS); do command -v $$tool >/dev/null || { echo "$$tool is not installed"; exit 1; }; done
