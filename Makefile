THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
N ?=

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all lint synth-slice synth-top eq-slice eq-top early-slice early-top FORCE
FORCE:

# SOURCES
# Each level reads the file list of its own design description.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SLICE_RTL := $(call design_files,designs/bre_slice.json)
TOP_RTL := $(call design_files,design.json)
RAM_MODEL := rtl/macros/fakeram7_64x256.sv
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIGNOFF_SDC := /opt/signoff/sdc.tcl

# Slow corner for synthesis and equivalence, in reading order: an RVT file first, since it sets the
# units (ps, fF), and the typical-only RAM view last.
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
    $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) $(NLDM)/fakeram7_64x256.lib

# NEIGHBOR COUNT
# N=3, 4 or 5 on the command line builds into its own folders from a copy of the package with that count.
VARIANT := $(if $(N),-n$(N))
SLICE_SYNTH := build/bre_slice/synth$(VARIANT)
TOP_SYNTH := build/bre_top/synth$(VARIANT)
sized = $(if $(N),$(2)/bre_pkg.sv $(filter-out %/bre_pkg.sv,$(1)),$(1))

ifneq ($(N),)
ifneq ($(filter-out 3 4 5,$(N)),)
$(error N must be 3, 4 or 5)
endif
$(SLICE_SYNTH)/bre_pkg.sv $(TOP_SYNTH)/bre_pkg.sv: rtl/bre_pkg.sv
	@mkdir -p $(@D)
	sed -E 's/^([[:space:]]*localparam[[:space:]]+(int[[:space:]]+)?N[[:space:]]*=[[:space:]]*)[0-9]+/\1$(N)/' $< > $@
	grep -Eq '^[[:space:]]*localparam[[:space:]]+(int[[:space:]]+)?N[[:space:]]*=[[:space:]]*$(N);' $@
endif

# CONTENT STAMPS
# A stage depends on a stamp holding the md5 of its inputs and settings. The stamp is rewritten only when
# that changes, so a stage reruns on new content and never on a new date alone.
define stamp
@mkdir -p $(@D)
@{ md5sum $(1); echo '$(2)'; } > $@.next
@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

include tools/tools.mk
-include flow/flow.mk
-include flow/back.mk
-include flow/top_back.mk
-include checks/checks.mk
-include eco/eco.mk
-include flow/pictures.mk
-include flow/eco_disable.mk
-include flow/handoff.mk

all: lint synth-slice synth-top

# LINT
lint: $(if $(N),$(SLICE_SYNTH)/bre_pkg.sv $(TOP_SYNTH)/bre_pkg.sv)
	verilator --lint-only -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module bre_slice \
	    $(call sized,$(SLICE_RTL),$(SLICE_SYNTH)) $(RAM_MODEL) -v $(KIT_CELLS)
	verilator --lint-only -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module bre_top \
	    $(call sized,$(TOP_RTL),$(TOP_SYNTH)) $(RAM_MODEL) -v $(KIT_CELLS)

# SYNTHESIS
# The slice is built alone, its RAMs as macros. The top is built with the slice as a black box, so its
# own cells are the spine's.
SLVT_LIMIT := 0.32
SLICE_SYNTH_RTL = $(call sized,$(SLICE_RTL),$(SLICE_SYNTH))
TOP_SYNTH_RTL = $(call sized,$(TOP_RTL),$(TOP_SYNTH))

synth-slice: $(SLICE_SYNTH)/synth.v
synth-top: $(TOP_SYNTH)/synth.v

$(SLICE_SYNTH)/inputs.md5: $(if $(N),$(SLICE_SYNTH)/bre_pkg.sv) FORCE
	$(call stamp,$(SLICE_SYNTH_RTL) constraints/bre_slice.func.sdc $(SIGNOFF_SDC) tools/synth.tcl tools/tools.mk $(LIBERTY),$(SYNTHESIS_VERSION) $(SLVT_LIMIT))

$(TOP_SYNTH)/inputs.md5: $(if $(N),$(TOP_SYNTH)/bre_pkg.sv) FORCE
	$(call stamp,$(TOP_SYNTH_RTL) constraints/bre_top.func.sdc $(SIGNOFF_SDC) tools/synth.tcl tools/tools.mk $(LIBERTY),$(SYNTHESIS_VERSION) $(SLVT_LIMIT))

$(SLICE_SYNTH)/synth.v: $(SLICE_SYNTH)/inputs.md5
	$(call synthesize,bre_slice,$(SLICE_SYNTH),constraints/bre_slice.func.sdc,$(SLICE_SYNTH_RTL),,rst_n)
	@cat $(SLICE_SYNTH)/cells.txt

$(TOP_SYNTH)/synth.v: $(TOP_SYNTH)/inputs.md5
	$(call synthesize,bre_top,$(TOP_SYNTH),constraints/bre_top.func.sdc,$(TOP_SYNTH_RTL),bre_slice,rst_n presetn)
	@cat $(TOP_SYNTH)/cells.txt

# EQUIVALENCE
# The slice's last netlist is proved against its RTL; the flow names it once it places the slice.
SLICE_NETLIST ?= $(SLICE_SYNTH)/synth.v
TOP_NETLIST ?= $(TOP_SYNTH)/synth.v

SLICE_EQ := build/bre_slice/eq$(VARIANT)
TOP_EQ := build/bre_top/eq$(VARIANT)

eq-slice: $(SLICE_EQ)/equivalent
eq-top: $(TOP_EQ)/equivalent

$(SLICE_EQ)/inputs.md5: $(SLICE_NETLIST) $(SLICE_SYNTH)/synth.v FORCE
	$(call stamp,$(SLICE_NETLIST) $(SLICE_SYNTH)/inputs.md5 $(SLICE_SYNTH_RTL) $(LIBERTY) tools/tools.mk $(EQUIVALENCE_FILES),$(EQUIVALENCE_VERSION))

$(TOP_EQ)/inputs.md5: $(TOP_NETLIST) $(TOP_SYNTH)/synth.v FORCE
	$(call stamp,$(TOP_NETLIST) $(TOP_SYNTH)/inputs.md5 $(TOP_SYNTH_RTL) $(LIBERTY) tools/tools.mk $(EQUIVALENCE_FILES),$(EQUIVALENCE_VERSION))

$(SLICE_EQ)/equivalent: $(SLICE_EQ)/inputs.md5
	$(call prove,bre_slice,$(SLICE_EQ),$(SLICE_NETLIST),$(SLICE_SYNTH_RTL),,clk,$(SLICE_SYNTH)/hints)

$(TOP_EQ)/equivalent: $(TOP_EQ)/inputs.md5
	$(call prove,bre_top,$(TOP_EQ),$(TOP_NETLIST),$(TOP_SYNTH_RTL),bre_slice,clk pclk,$(TOP_SYNTH)/hints)

# EARLY SIGN-OFF
# Constraints are judged on the placed database where the flow gives one, else on the netlist.
SLICE_EARLY ?= $(SLICE_SYNTH)/synth.v
TOP_EARLY ?= $(TOP_SYNTH)/synth.v
SIGNOFF_OUT ?=

early-slice: $(SLICE_EARLY)
	signoff run signoff/bre_slice.toml --early $(SLICE_EARLY) -j $(THREADS) $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)/bre_slice.early)

# The top is judged with the placed slice's timing views where the flow makes them, one for each corner.
TOP_EARLY_VIEW = $(if $(SLICE_VIEWS),$(foreach corner,slow typical fast,$(SLICE_VIEWS)/bre_slice_$(corner).lib))

early-top: $(TOP_EARLY) $(TOP_EARLY_VIEW)
	signoff run signoff/bre_top.toml --early $(TOP_EARLY) -j $(THREADS) $(if $(SLICE_VIEWS),-D slice_views=$(SLICE_VIEWS)) \
	    $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)/bre_top.early)

# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, and the last line counts them.
CI_OUT := build/ci
CI_STEPS := bench-top bench-slice check-drop-order place-slice eq-slice early-slice early-top check-floorplan-slice
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci $(addprefix ci-,$(CI_STEPS))
ci: check-tools
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory ci-$$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-bench-top:
	signoff run signoff/bre_top.toml --only $(BENCH_CHECKS) -j $(THREADS) --out $(CI_OUT)/bre_top.bench

ci-bench-slice:
	signoff run signoff/bre_slice.toml --only $(BENCH_CHECKS) -j $(THREADS) --out $(CI_OUT)/bre_slice.bench

ci-check-drop-order: check-drop-order

ci-place-slice: place-slice

ci-eq-slice: eq-slice

ci-early-slice:
	$(MAKE) --no-print-directory early-slice SIGNOFF_OUT=$(CI_OUT)

# CI places no slice views for the top, so the top is judged with the slice as
# its RTL ports alone.
ci-early-top: $(TOP_EARLY)
	signoff run signoff/bre_top.toml --early $(TOP_EARLY) -j $(THREADS) -D slice_views=$(CI_OUT)/no_views \
	    --out $(CI_OUT)/bre_top.early

ci-check-floorplan-slice: check-floorplan-slice

# SIGN-OFF
# Every level from a clean checkout to GDS, then the sign-off command on each
# level, the slice first, and the project's own checks. Every step runs even
# when one before it failed, and the last line counts them. SIGNOFF_FLAGS
# passes options to each sign-off run, such as --record, which writes its
# figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := layout-slice layout-top layout-eco signoff-slice signoff-top signoff-slice-eco signoff-top-eco \
    own-checks check-flat-timing checks-eco

.PHONY: signoff layout-slice layout-top signoff-slice signoff-top
signoff: check-tools
	@passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

layout-slice: gds-slice views-routed-slice timing-slice

layout-top: gds-top timing-top picture-top-final

signoff-slice:
	signoff run signoff/bre_slice.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-top:
	signoff run signoff/bre_top.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# NEIGHBOR DISABLE ECO
# The ECO's stage on the frozen routed slice, its GDS, views and timing, and
# the top's GDS and timing again with the ECO's slice; then its own sign-off
# configurations and the project's checks on the ECO'd design: equivalence
# of the routed netlist, scan shift, four-state reset of the patched RTL,
# flat timing with the interface clocks and the slice's clock arrival against
# the frozen slice's on the sign-off's parasitics.
.PHONY: layout-eco signoff-slice-eco signoff-top-eco checks-eco
layout-eco: eco-disable-slice eco-disable-gds-slice eco-disable-views-slice eco-disable-timing-slice \
    eco-disable-gds-top eco-disable-timing-top

signoff-slice-eco: rtl-eco synth-slice-eco
	signoff run signoff/bre_slice_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-top-eco: rtl-eco
	signoff run signoff/bre_top_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)

checks-eco: rtl-eco
	@failed=0; \
	for step in eco-disable-eq-slice eco-disable-scan-slice; do \
	    $(MAKE) --no-print-directory $$step || failed=$$((failed + 1)); done; \
	$(MAKE) --no-print-directory check-fourstate FOURSTATE_DESIGN=design_eco.json CHECKS_OUT=build/checks-eco \
	    || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory check-flat-timing SIGNOFF_SLICE_OUT=build/signoff/bre_slice-eco \
	    SIGNOFF_TOP_OUT=build/signoff/bre_top-eco FLAT_OUT=build/checks-eco/flat || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory check-eco-clock ECO_CLOCK_SIGNOFF='build/signoff/bre_slice build/signoff/bre_slice-eco' \
	    CHECKS_OUT=build/checks-eco || failed=$$((failed + 1)); \
	echo "checks on the ECO'd design: $$failed failed"; test $$failed -eq 0

# BENCH AT ANOTHER NEIGHBOR COUNT
# The sign-off command runs the bench at the package's N. make bench N=3 (or
# 5) runs every run of design.json once more with the patched package.
BENCH_OUT := build/bench$(VARIANT)

.PHONY: bench
bench: $(if $(N),$(TOP_SYNTH)/bre_pkg.sv)
	@mkdir -p $(BENCH_OUT)
	sed $(if $(N),'s#^rtl/bre_pkg.sv#$(TOP_SYNTH)/bre_pkg.sv#','') tb/bre_tb.f > $(BENCH_OUT)/files.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module bre_tb \
	    -f $(BENCH_OUT)/files.f -j $(THREADS) -o bench -Mdir $(BENCH_OUT)/obj > $(BENCH_OUT)/build.log 2>&1 \
	    || { tail -n 20 $(BENCH_OUT)/build.log; exit 1; }
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BENCH_OUT)/runs.txt
	@failed=0; while read -r run; do \
	    result=$$(timeout 120 $(BENCH_OUT)/obj/bench $$run +period_ns=0.888 2>&1 | grep -E '^BENCH (PASS|FAIL)' | tail -n 1); \
	    echo "$$run: $$result"; [ "$$result" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done < $(BENCH_OUT)/runs.txt; echo "bench: $$failed runs failed"; test $$failed -eq 0

# WRITE WAIT CHECK ON A BAD INPUT
# The bench with the receive FIFO's write wait taken out: the write-wait
# checker must fire, and the target fails if it does not. The other cases in
# tests/cases/write_wait_bad are the slice's surviving mutants of the wait
# and of a RAM enable, in slice 0 alone.
WRITE_WAIT_CASE ?= tests/cases/write_wait_bad/no_wait.patch
WRITE_WAIT_BAD := build/cases/write_wait_bad

.PHONY: check-write-wait-bad
check-write-wait-bad:
	rm -rf $(WRITE_WAIT_BAD) && mkdir -p $(WRITE_WAIT_BAD)
	cp -r rtl $(WRITE_WAIT_BAD)/rtl
	patch -s -d $(WRITE_WAIT_BAD) -p1 < $(WRITE_WAIT_CASE)
	sed 's#^rtl/#$(WRITE_WAIT_BAD)/rtl/#' tb/bre_tb.f > $(WRITE_WAIT_BAD)/files.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module bre_tb \
	    -f $(WRITE_WAIT_BAD)/files.f -j $(THREADS) -o bench -Mdir $(WRITE_WAIT_BAD)/obj > $(WRITE_WAIT_BAD)/build.log 2>&1 \
	    || { tail -n 20 $(WRITE_WAIT_BAD)/build.log; exit 1; }
	timeout 120 $(WRITE_WAIT_BAD)/obj/bench +test=directed +period_ns=0.888 > $(WRITE_WAIT_BAD)/run.log 2>&1 || true
	@if grep -q 'one cycle after its head changed' $(WRITE_WAIT_BAD)/run.log; then \
	    echo "write-wait check fired on the bad case, as it must"; \
	else echo "FAIL  write-wait check did not fire on the bad case"; exit 1; fi

# RATE CHECK ON A BAD INPUT
# A measured phase in which copy port 1 is held not ready for 24 cycles. As
# the bench counts it, the stall offers the port nothing and the run passes.
# With +uncounted the offered count ignores readiness, and the rate check
# must then fail the run on port 1 and on the engine. Both runs are on the
# frozen RTL.
RATE_BAD_CASE ?= tests/cases/rate_stall_uncounted.patch
RATE_BAD := build/cases/rate_bad

.PHONY: check-rate-bad
check-rate-bad:
	rm -rf $(RATE_BAD) && mkdir -p $(RATE_BAD)
	cp -r tb $(RATE_BAD)/tb
	patch -s -d $(RATE_BAD) -p1 < $(RATE_BAD_CASE)
	sed 's#^tb/#$(RATE_BAD)/tb/#' tb/bre_tb.f > $(RATE_BAD)/files.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module bre_tb \
	    -f $(RATE_BAD)/files.f -j $(THREADS) -o bench -Mdir $(RATE_BAD)/obj > $(RATE_BAD)/build.log 2>&1 \
	    || { tail -n 20 $(RATE_BAD)/build.log; exit 1; }
	timeout 120 $(RATE_BAD)/obj/bench +test=rate_stall +period_ns=0.888 > $(RATE_BAD)/counted.log 2>&1 || true
	timeout 120 $(RATE_BAD)/obj/bench +test=rate_stall +uncounted +period_ns=0.888 > $(RATE_BAD)/uncounted.log 2>&1 || true
	@grep -E '^FIGURE rate' $(RATE_BAD)/counted.log $(RATE_BAD)/uncounted.log
	@if ! grep -q '^BENCH PASS' $(RATE_BAD)/counted.log; then \
	    echo "FAIL  the stall counted as the bench counts it did not pass"; exit 1; fi
	@if grep -q 'rate: port 1 transferred' $(RATE_BAD)/uncounted.log && grep -q 'rate: the engine transferred' $(RATE_BAD)/uncounted.log \
	    && grep -q '^BENCH FAIL' $(RATE_BAD)/uncounted.log; then \
	    echo "rate check fired on the bad case, as it must"; \
	else echo "FAIL  rate check did not fire on the bad case"; exit 1; fi

# SLICE SHARE CHECK ON A BAD INPUT
# The crossbar with its slice pointer moved on the inverse condition, which
# every run of the bench passes. The slice share test must fail on it. N=3
# (or 5) sizes the copy's package.
SLICE_SHARE_CASE ?= tests/cases/slice_share_bad.patch
SLICE_SHARE_BAD := build/cases/slice_share_bad

.PHONY: check-slice-share-bad
check-slice-share-bad:
	rm -rf $(SLICE_SHARE_BAD) && mkdir -p $(SLICE_SHARE_BAD)
	cp -r rtl $(SLICE_SHARE_BAD)/rtl
	patch -s -d $(SLICE_SHARE_BAD) -p1 --batch --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$(SLICE_SHARE_CASE)
	$(if $(N),sed -E -i 's/^([[:space:]]*localparam[[:space:]]+(int[[:space:]]+)?N[[:space:]]*=[[:space:]]*)[0-9]+/\1$(N)/' $(SLICE_SHARE_BAD)/rtl/bre_pkg.sv)
	sed 's#^rtl/#$(SLICE_SHARE_BAD)/rtl/#' tb/bre_tb.f > $(SLICE_SHARE_BAD)/files.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module bre_tb \
	    -f $(SLICE_SHARE_BAD)/files.f -j $(THREADS) -o bench -Mdir $(SLICE_SHARE_BAD)/obj > $(SLICE_SHARE_BAD)/build.log 2>&1 \
	    || { tail -n 20 $(SLICE_SHARE_BAD)/build.log; exit 1; }
	timeout 120 $(SLICE_SHARE_BAD)/obj/bench +test=slice_share +period_ns=0.888 > $(SLICE_SHARE_BAD)/run.log 2>&1 || true
	@grep -E 'slice_share: slice [0-9]+ returned' $(SLICE_SHARE_BAD)/run.log | head -n 20 || true
	@if grep -q '^BENCH FAIL' $(SLICE_SHARE_BAD)/run.log && grep -Eq 'ERROR .*slice_share: slice [0-9]+ returned .* below' $(SLICE_SHARE_BAD)/run.log; then \
	    echo "slice share check fired on the bad case, as it must"; \
	else echo "FAIL  slice share check did not fire on the bad case"; exit 1; fi

# DROP ORDER
# The core sets its result one clk cycle before it raises done, and the APB
# side synchronizes each on its own. The constraints bound each of the two
# paths alone, so the bench is built with the result wire into the APB block
# delayed by that bound plus a launching clock skew, and done not delayed. A
# command that a core reset dropped must still read DROPPED, never DONE. The
# delay reaches inside the design, so this bench stays out of the sign-off's.
# 500 commands step the pclk edges through their period in 20 ps, half the
# skew, so at least two answers meet pclk between the two wires.
DROP_ORDER_BOUND_NS ?= 0.888
DROP_ORDER_SKEW_NS ?= 0.040
DROP_ORDER_COMMANDS ?= 500
DROP_ORDER ?= build/checks/drop_order
DROP_ORDER_RTL ?= rtl

.PHONY: check-drop-order check-drop-order-bad
check-drop-order:
	rm -rf $(DROP_ORDER)/obj $(DROP_ORDER)/*.log && mkdir -p $(DROP_ORDER)
	{ sed 's#^rtl/#$(DROP_ORDER_RTL)/#' tb/bre_tb.f; echo tb/bre_result_delay.sv; } > $(DROP_ORDER)/files.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module bre_tb \
	    -f $(DROP_ORDER)/files.f -j $(THREADS) -o bench -Mdir $(DROP_ORDER)/obj > $(DROP_ORDER)/build.log 2>&1 \
	    || { tail -n 20 $(DROP_ORDER)/build.log; echo "FAIL  drop order: the bench did not build"; exit 1; }
	timeout 300 $(DROP_ORDER)/obj/bench +test=drop_order +seed=1 +commands=$(DROP_ORDER_COMMANDS) +period_ns=0.888 \
	    +path_bound_ns=$(DROP_ORDER_BOUND_NS) +clock_skew_ns=$(DROP_ORDER_SKEW_NS) > $(DROP_ORDER)/run.log 2>&1 || true
	@grep -E '^DELAY|drop order|^BENCH' $(DROP_ORDER)/run.log | head -n 20
	@grep -q '^DELAY result' $(DROP_ORDER)/run.log || { echo "FAIL  drop order: the result path was not delayed"; exit 1; }
	@grep -q 'drop order: $(DROP_ORDER_COMMANDS) commands dropped' $(DROP_ORDER)/run.log \
	    || { echo "FAIL  drop order: the run did not finish its commands"; exit 1; }
	@if grep -q '^BENCH PASS' $(DROP_ORDER)/run.log; then \
	    echo "PASS  drop order: every dropped command read DROPPED with the result path $(DROP_ORDER_BOUND_NS) + $(DROP_ORDER_SKEW_NS) ns late"; \
	else echo "FAIL  drop order: see $(DROP_ORDER)/run.log"; exit 1; fi

# The bad case takes the result at the same pclk edge as done again, and must
# fail with every dropped command counted.
DROP_ORDER_BAD := build/checks/drop_order_bad

check-drop-order-bad:
	rm -rf $(DROP_ORDER_BAD) && mkdir -p $(DROP_ORDER_BAD)
	cp -r rtl $(DROP_ORDER_BAD)/rtl
	patch -d $(DROP_ORDER_BAD) -p1 --batch --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/tests/cases/drop_order_bad.patch
	@if $(MAKE) --no-print-directory check-drop-order DROP_ORDER=$(DROP_ORDER_BAD)/check \
	        DROP_ORDER_RTL=$(DROP_ORDER_BAD)/rtl > $(DROP_ORDER_BAD)/check.log 2>&1; then \
	    echo "FAIL  drop order bad case: the check passed on it"; exit 1; \
	elif grep -q '^FAIL  drop order: see' $(DROP_ORDER_BAD)/check.log && grep -q 'read DONE' $(DROP_ORDER_BAD)/check/run.log; then \
	    echo "PASS  drop order bad case: the check fails on it"; \
	else cat $(DROP_ORDER_BAD)/check.log; echo "FAIL  drop order bad case: the check failed for another reason"; exit 1; fi

# INVARIANT CHECKERS ON BAD RTL
# The file list of make bench binds the invariant checkers into the RTL units.
# The sign-off command's bench may not reach inside the design, so its runs go
# without them. Each case breaks one invariant, by a patch to a copy of the RTL
# or by a force file, and passes when the checker that it names fires first,
# both in Verilator and in the simulator of tools/sim.mk.
INVARIANT_CASES ?= $(wildcard tests/cases/invariant_*.patch tests/cases/invariant_*.sv)

.PHONY: check-invariants-bad
check-invariants-bad: SIM_THREADS = $(THREADS)
check-invariants-bad:
	@test -n '$(SIMULATE)' || { echo "FAIL  invariant cases: no simulator command (tools/sim.mk)"; exit 1; }
	python3 tb/invariant_cases.py --threads $(THREADS) --simulate '$(SIMULATE)' --out build/invariants $(INVARIANT_CASES)

# RETURN LANE VALIDS
# The slice's mutant draw leaves a return lane valid stuck at 1 alive. The
# proof shows that the crossbar reads each lane valid only while its own
# delayed select for that lane is set, and that the drain's valid is then
# high, for every port and every lane of the four slices.
RETURN_VALID_CASE ?=
RETURN_VALID_OUT := build/proofs/return_valid

.PHONY: prove-return-valid
prove-return-valid:
	rm -rf $(RETURN_VALID_OUT)
	mkdir -p $(RETURN_VALID_OUT)/rtl $(RETURN_VALID_OUT)/tb/formal
	cp rtl/bre_pkg.sv rtl/bre_clock_gate.sv rtl/bre_drain.sv rtl/bre_xbar.sv $(RETURN_VALID_OUT)/rtl/
	cp tb/formal/return_valid.sby tb/formal/return_valid.sv $(RETURN_VALID_OUT)/tb/formal/
	$(if $(RETURN_VALID_CASE),patch -p1 -d $(RETURN_VALID_OUT) -i $(abspath $(RETURN_VALID_CASE)))
	cd $(RETURN_VALID_OUT)/tb/formal && sby -f return_valid.sby > sby.log 2>&1; status=$$?; \
	    grep -E 'summary: .*(returned|reached cover|failed assertion)|DONE' sby.log; exit $$status
