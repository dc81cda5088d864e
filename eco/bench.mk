# ECO BENCH WITH THE DISABLE RUNS
# make bench-eco-all runs every run of design_eco.json and those of eco/bench_runs.txt on the patched
# copy, keeping a log of each. N=3 (or 5) sizes the copy's package as make bench does. The rotation of
# rotation_rate names neighbors of N = 4, so at another N it is taken out of every run and said so.
.PHONY: bench-eco-all

ECO_BENCH_OUT := build/bench-eco-all$(VARIANT)
ECO_BENCH_RUNS := eco/bench_runs.txt
WITHOUT_ROTATION := sed -e 's/,rotation_rate//' -e '/^+test=rotation_rate /d'

$(ECO_BENCH_OUT)/bre_pkg.sv: $(ECO_BUILD)/applied
	@mkdir -p $(@D)
	sed -E 's/^([[:space:]]*localparam[[:space:]]+(int[[:space:]]+)?N[[:space:]]*=[[:space:]]*)[0-9]+/\1$(N)/' \
	    $(ECO_BUILD)/rtl/bre_pkg.sv > $@
	grep -Eq '^[[:space:]]*localparam[[:space:]]+(int[[:space:]]+)?N[[:space:]]*=[[:space:]]*$(N);' $@

bench-eco-all: $(ECO_BUILD)/applied $(if $(N),$(ECO_BENCH_OUT)/bre_pkg.sv)
	@mkdir -p $(ECO_BENCH_OUT)/logs
	sed -E -e 's#^(rtl|tb|model)/#$(ECO_BUILD)/\1/#' \
	    $(if $(N),-e 's#^$(ECO_BUILD)/rtl/bre_pkg.sv#$(ECO_BENCH_OUT)/bre_pkg.sv#') \
	    $(ECO_BUILD)/tb/bre_tb.f > $(ECO_BENCH_OUT)/files.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module bre_tb \
	    -f $(ECO_BENCH_OUT)/files.f -j $(THREADS) -o bench -Mdir $(ECO_BENCH_OUT)/obj > $(ECO_BENCH_OUT)/build.log 2>&1 \
	    || { tail -n 20 $(ECO_BENCH_OUT)/build.log; exit 1; }
	python3 -c 'import json, sys; runs = json.load(open("design_eco.json"))["bench"]["plusargs"]; \
	    runs += [line.strip() for line in open(sys.argv[1]) if line.strip() and line.strip() not in runs]; \
	    print("\n".join(runs))' $(ECO_BENCH_RUNS) $(if $(filter-out 4,$(N)),| $(WITHOUT_ROTATION)) > $(ECO_BENCH_OUT)/runs.txt
	$(if $(filter-out 4,$(N)),@echo "rotation_rate left out: its rotation is written for N = 4")
	@failed=0; while read -r run; do \
	    log=$(ECO_BENCH_OUT)/logs/$$(echo "$$run" | tr -d '+' | tr ' =' ',-').log; \
	    timeout 120 $(ECO_BENCH_OUT)/obj/bench $$run +period_ns=0.888 > $$log 2>&1; \
	    result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	    echo "$$run: $$result"; [ "$$result" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done < $(ECO_BENCH_OUT)/runs.txt; echo "bench-eco-all: $$failed runs failed"; test $$failed -eq 0
