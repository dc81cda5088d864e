# PROJECT CHECKS
# The checks read what the flow has left in build/ and build nothing, so
# `make signoff` runs them after the layout. A missing input fails a check.
# A *_CASE variable names a bad input from tests/cases, to see a check fail.
-include tools/sim.mk

CHECKS_OUT ?= build/checks$(VARIANT)
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWN_CHECKS := check-scan-slice check-scan-top check-fourstate check-slvt check-utilization check-ram-clock

.PHONY: own-checks $(OWN_CHECKS)
own-checks:
	@passed=0; failed=0; failures=""; \
	for check in $(OWN_CHECKS); do \
	    echo "== $$check"; \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed checks:$$failures"; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SCAN SHIFT
# Every chain of a placed netlist is traced, then shifted at 10 ns with
# scan_en high from an unknown start. The top's slices stand empty, so only
# its own chains 16 to 20 are checked.
SCAN_CASE ?=
SCAN_TIMEOUT_S ?= 1800
TOP_PLACED_NETLIST ?= $(TOP_PLACE)/place.v

# $(call scan_shift,level,netlist,chains,clocks,resets[,black boxes])
define scan_shift
@test -n '$(SIMULATE)' || { echo "FAIL  scan shift $(1): no simulator command (tools/sim.mk)"; exit 1; }
@test -f $(2) || { echo "FAIL  scan shift $(1): no placed netlist $(2)"; exit 1; }
@mkdir -p $(CHECKS_OUT)/scan_$(1)
$(if $(SCAN_CASE),python3 $(SCAN_CASE) $(2) $(CHECKS_OUT)/scan_$(1)/case.v)
python3 checks/scan_shift.py --netlist $(if $(SCAN_CASE),$(CHECKS_OUT)/scan_$(1)/case.v,$(2)) --top $(1) \
    --chains $(3) $(addprefix --clock ,$(4)) $(addprefix --reset ,$(5)) $(addprefix --blackbox ,$(6)) \
    --model $(RAM_MODEL) --kit-cells $(KIT_CELL_MODELS) --simulate '$(SIMULATE)' --timeout $(SCAN_TIMEOUT_S) \
    --out $(CHECKS_OUT)/scan_$(1)
endef

# The slice's chains are reordered after the tree, so its routed netlist is
# the one to shift.
SCAN_SLICE_NETLIST ?= $(SLICE_ECO)/bre_slice.v

check-scan-slice:
	$(call scan_shift,bre_slice,$(SCAN_SLICE_NETLIST),0-3,clk,rst_n)

check-scan-top:
	$(call scan_shift,bre_top,$(TOP_PLACED_NETLIST),16-20,clk pclk,rst_n presetn,$(SLICE_NETLIST))

# FOUR-STATE RESET
# The top's RTL from an unknown start: both resets held for eight cycles of
# their clocks, then idle inputs and three APB reads.
FOURSTATE_CASE ?=
FOURSTATE_DESIGN ?= design.json

check-fourstate:
	@test -n '$(SIMULATE)' || { echo "FAIL  four-state reset: no simulator command (tools/sim.mk)"; exit 1; }
	@mkdir -p $(CHECKS_OUT)/fourstate
	python3 checks/fourstate.py --design $(FOURSTATE_DESIGN) --model $(RAM_MODEL) --kit-cells $(KIT_CELL_MODELS) \
	    $(if $(FOURSTATE_CASE),--case $(FOURSTATE_CASE)) --simulate '$(SIMULATE)' --out $(CHECKS_OUT)/fourstate

# SLVT SHARE
# Each level's synthesized netlist, and its placed one where it exists.
SLVT_CASE ?=

check-slvt:
	python3 checks/slvt_share.py --limit-percent 32 bre_slice=$(SLICE_SYNTH)/synth.v bre_top=$(TOP_SYNTH)/synth.v \
	    $(addprefix bre_slice=,$(wildcard $(SLICE_NETLIST))) $(addprefix bre_top=,$(wildcard $(TOP_PLACED_NETLIST))) \
	    $(addprefix bre_slice=,$(wildcard $(SLICE_ECO)/bre_slice.v)) $(addprefix bre_top=,$(wildcard $(TOP_ECO)/bre_top.v)) \
	    $(if $(SLVT_CASE),slvt_bad=$(SLVT_CASE))
	@test -f $(SLICE_NETLIST) || echo "note: the slice is not placed yet ($(SLICE_NETLIST))"
	@test -f $(TOP_PLACED_NETLIST) || echo "note: the top has no placed netlist yet ($(TOP_PLACED_NETLIST))"

# SLICE UTILIZATION
# From the floorplan DEF and the LEF views. The floorplan sets the height on a
# 0.54 um grid from an estimate of the tap area, so the figure may sit up to
# one point from the target.
UTILIZATION_CASE ?=
UTILIZATION_DEF = $(if $(UTILIZATION_CASE),$(CHECKS_OUT)/utilization/case.def,$(SLICE_FLOORPLAN)/floorplan.def)

check-utilization:
	@test -f $(SLICE_FLOORPLAN)/floorplan.def || { echo "FAIL  utilization: no floorplan $(SLICE_FLOORPLAN)/floorplan.def"; exit 1; }
	@mkdir -p $(CHECKS_OUT)/utilization
	$(if $(UTILIZATION_CASE),python3 $(UTILIZATION_CASE) $(SLICE_FLOORPLAN)/floorplan.def $(UTILIZATION_DEF))
	python3 checks/utilization.py --def $(UTILIZATION_DEF) $(addprefix --lef ,$(KIT_LEF)) \
	    --target-percent 53 --tolerance-percent 1

# FLAT TIMING
# Each level's final netlist and parasitics from its sign-off run, the top
# linked with the slices flat, for each corner and mode in a session of its
# own. The script compares the result with both levels' sign-off slacks, and
# holds the clock arrivals on both sides of every slice interface to the
# window of the plan.
SIGNOFF_SLICE_OUT ?= build/signoff/bre_slice
SIGNOFF_TOP_OUT ?= build/signoff/bre_top
FLAT_OUT ?= $(CHECKS_OUT)/flat
FLAT_CASE ?=
FLAT_WINDOW ?= doc/plan.rst

.PHONY: check-flat-timing check-flat-timing-case
check-flat-timing:
	python3 checks/flat_timing.py --slice $(SIGNOFF_SLICE_OUT) --top $(SIGNOFF_TOP_OUT) --out $(FLAT_OUT) \
	    --run '$(PNR) checks/flat_timing.tcl' \
	    --liberty slow='$(call corner_liberty,SS)' --liberty fast='$(call corner_liberty,FF)' \
	    $(if $(FLAT_CASE),--sdc-folder $(FLAT_CASE)) --window $(FLAT_WINDOW)

# The same databases against a port register window that no interface meets
# must fail on the interfaces, not on a missing input.
check-flat-timing-case:
	@$(MAKE) --no-print-directory check-flat-timing FLAT_WINDOW=tests/cases/flat_timing_window_bad.rst \
	    FLAT_OUT=$(CHECKS_OUT)/flat_case > $(CHECKS_OUT)/flat_case.log 2>&1; \
	    status=$$?; cat $(CHECKS_OUT)/flat_case.log; \
	    test $$status -ne 0 && grep -q '^FAIL  flat timing interfaces: .* outside' $(CHECKS_OUT)/flat_case.log \
	    && echo "PASS  flat timing case: the check failed on the bad window"

# RAM CLOCK ARRIVAL
# The routed slice after its ECO, one corner in each session, against the
# window of the plan. The kit's extraction rules have a single corner, so one
# SPEF serves both unless RAM_CLOCK_SPEF_FAST names another.
RAM_CLOCK_NETLIST ?= $(SLICE_ECO)/bre_slice.v
RAM_CLOCK_SPEF_SLOW ?= $(SLICE_ECO)/bre_slice.spef
RAM_CLOCK_SPEF_FAST ?= $(RAM_CLOCK_SPEF_SLOW)
RAM_CLOCK_WINDOW ?= doc/plan.rst
RAM_CLOCK_OUT ?= $(CHECKS_OUT)/ram_clock
SLICE_NEIGHBORS := $(or $(N),$(shell sed -nE 's/^ *localparam +int +N *= *([0-9]+);.*/\1/p' rtl/bre_pkg.sv))

.PHONY: check-ram-clock check-ram-clock-case
check-ram-clock:
	python3 checks/ram_clock.py --netlist $(RAM_CLOCK_NETLIST) \
	    --spef slow=$(RAM_CLOCK_SPEF_SLOW) --spef fast=$(RAM_CLOCK_SPEF_FAST) \
	    --liberty slow='$(call corner_liberty,SS)' --liberty fast='$(call corner_liberty,FF)' \
	    --sdc constraints/bre_slice.func.sdc --window $(RAM_CLOCK_WINDOW) --count $$((2 * $(SLICE_NEIGHBORS))) \
	    --run '$(PNR) checks/ram_clock.tcl' --out $(RAM_CLOCK_OUT)

# The same layout against a window that no RAM can meet must fail on the
# window, not on a missing input.
check-ram-clock-case:
	@$(MAKE) --no-print-directory check-ram-clock RAM_CLOCK_WINDOW=tests/cases/ram_clock_window_bad.rst \
	    RAM_CLOCK_OUT=$(CHECKS_OUT)/ram_clock_case > $(CHECKS_OUT)/ram_clock_case.log 2>&1; \
	    status=$$?; cat $(CHECKS_OUT)/ram_clock_case.log; \
	    test $$status -ne 0 && grep -q '^FAIL  RAM clock: .* outside' $(CHECKS_OUT)/ram_clock_case.log \
	    && echo "PASS  RAM clock case: the check failed on the bad window"

# CLOCK ARRIVAL AFTER THE DISABLE ECO
# The frozen routed slice and the ECO'd one, each with its own parasitics,
# one corner in each session. The ECO must leave the registers' mean clock
# arrival within ECO_CLOCK_LIMIT_PS of the frozen slice's at both corners.
# The stages' own SPEF serves both corners. ECO_CLOCK_SIGNOFF names the
# output folders of a sign-off run of each configuration, frozen first, to
# time both on the sign-off's own extraction instead.
ECO_CLOCK_LIMIT_PS ?= 2.0
ECO_CLOCK_FROZEN_DB ?= $(SLICE_ECO)/bre_slice.odb
ECO_CLOCK_DB ?= build/bre_slice_eco/layout/bre_slice.odb
ECO_CLOCK_SIGNOFF ?=
ECO_CLOCK_OUT ?= $(CHECKS_OUT)/eco_clock
ECO_CLOCK_CASE ?=
eco_clock_spef = $(if $(ECO_CLOCK_SIGNOFF),$(word $(1),$(ECO_CLOCK_SIGNOFF))/parasitics/$(call corner_code,$(2)).spef,$(dir $(3))bre_slice.spef)

.PHONY: check-eco-clock check-eco-clock-case
check-eco-clock:
	python3 checks/eco_clock.py --db frozen=$(ECO_CLOCK_FROZEN_DB) --db eco=$(ECO_CLOCK_DB) \
	    $(foreach corner,slow fast,--spef frozen.$(corner)=$(call eco_clock_spef,1,$(corner),$(ECO_CLOCK_FROZEN_DB)) \
	    --spef eco.$(corner)=$(call eco_clock_spef,2,$(corner),$(ECO_CLOCK_DB))) \
	    --liberty slow='$(call corner_liberty,SS)' --liberty fast='$(call corner_liberty,FF)' \
	    --sdc constraints/bre_slice.func.sdc --limit-ps $(ECO_CLOCK_LIMIT_PS) $(if $(ECO_CLOCK_CASE),--case $(ECO_CLOCK_CASE)) \
	    --run '$(PNR) checks/eco_clock.tcl' --out $(ECO_CLOCK_OUT)

# The ECO'd slice clocked 5 ps late at its source must fail on the mean, not
# on a missing input.
check-eco-clock-case:
	@mkdir -p $(CHECKS_OUT)
	@$(MAKE) --no-print-directory check-eco-clock ECO_CLOCK_CASE=tests/cases/eco_clock_late.tcl \
	    ECO_CLOCK_OUT=$(CHECKS_OUT)/eco_clock_case > $(CHECKS_OUT)/eco_clock_case.log 2>&1; \
	    status=$$?; cat $(CHECKS_OUT)/eco_clock_case.log; \
	    test $$status -ne 0 && grep -q '^FAIL  ECO clock arrival: .* by more than' $(CHECKS_OUT)/eco_clock_case.log \
	    && echo "PASS  ECO clock arrival case: the check failed on the late clock"
