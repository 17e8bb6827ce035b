# Testbench build and runs

BENCH_FOLDER := build/tb
BENCH_PROGRAM := $(BENCH_FOLDER)/obj/bench
BENCH_CORE_PERIOD_NS := 11.363
BENCH_THREADS := 4
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Sources: package first, then the RTL, the kit's SRAM models, the local clock gate and the bench
BENCH_RTL := rtl/cs_pkg.sv $(filter-out rtl/cs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := \
	$(SRAM_MODELS)/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	tb/local/sg13g2_slgcp_1.v
BENCH_SOURCES := tb/bench_pkg.sv tb/spectrometer_tb.sv

BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -DFUNCTIONAL \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	--x-initial unique --x-assign unique --top-module spectrometer_tb \
	--build-jobs $(BENCH_THREADS) --Mdir $(BENCH_FOLDER)/obj -o bench \
	-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

.PHONY: bench bench-one bench-build bench-clamp

bench-build: $(BENCH_PROGRAM)

$(BENCH_PROGRAM): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_FOLDER)
	@echo "building the testbench in $(BENCH_FOLDER)"
	verilator $(BENCH_FLAGS) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_FOLDER)/build.log 2>&1 \
		|| (tail -30 $(BENCH_FOLDER)/build.log; exit 1)

# Run one line of tb/runs.txt and print its verdict and CPU time. A run that fails adds its
# name to the file given as the second argument.
define bench_run
	name=$$(echo "$(1)" | sed 's/^+//; s/ +/,/g'); \
	log=$(BENCH_FOLDER)/$$(echo "$$name" | tr '=,' '_-').log; \
	start=$$(date +%s.%N); \
	$(BENCH_PROGRAM) $(1) +period_ns=$(BENCH_CORE_PERIOD_NS) > $$log 2>&1; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ "$$(grep -v '^- \|^FIGURE \|^SIGNOFF \|^$$' $$log | tail -1)" = "BENCH PASS" ]; then \
		printf "PASS  %-28s %6.1f s\n" "$$name" "$$seconds"; \
	else \
		printf "FAIL  %-28s %6.1f s  %s\n" "$$name" "$$seconds" "$$(grep -m1 'BENCH FAIL\|%Error' $$log)"; \
		echo "$$name" >> $(2); \
	fi
endef

BENCH_FAILED = $(BENCH_FOLDER)/failed.txt

# Every run in turn, with the total time, then fail if any run failed
bench: $(BENCH_PROGRAM)
	@rm -f $(BENCH_FAILED); \
	total_start=$$(date +%s.%N); \
	while read -r arguments; do \
		[ -n "$$arguments" ] || continue; \
		$(call bench_run,$$arguments,$(BENCH_FAILED)); \
	done < tb/runs.txt; \
	echo "all runs: $$(echo "$$(date +%s.%N) - $$total_start" | bc | cut -c1-6) s"; \
	if [ -s $(BENCH_FAILED) ]; then echo "failed runs: $$(tr '\n' ' ' < $(BENCH_FAILED))"; exit 1; fi

# Runs whose +test matches TEST, for example make bench-one TEST=reset_min, then fail if any
# run failed or none matched
bench-one: $(BENCH_PROGRAM)
	@rm -f $(BENCH_FAILED); \
	runs=$$(grep -E "\+test=$(TEST)( |$$)" tb/runs.txt); \
	[ -n "$$runs" ] || { echo "no run in tb/runs.txt matches TEST=$(TEST)"; exit 1; }; \
	while read -r arguments; do \
		$(call bench_run,$$arguments,$(BENCH_FAILED)); \
	done <<< "$$runs"; \
	if [ -s $(BENCH_FAILED) ]; then echo "failed runs: $$(tr '\n' ' ' < $(BENCH_FAILED))"; exit 1; fi

# Clamped-set dump, outside the sign-off's twelve runs, with its progress shown as it runs
BENCH_CLAMP_LOG = $(BENCH_FOLDER)/test_clamp.log

bench-clamp: $(BENCH_PROGRAM)
	@set -o pipefail; \
	echo "running +test=clamp, log in $(BENCH_CLAMP_LOG)"; \
	start=$$(date +%s.%N); \
	$(BENCH_PROGRAM) +test=clamp +period_ns=$(BENCH_CORE_PERIOD_NS) 2>&1 | tee $(BENCH_CLAMP_LOG); \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	verdict=$$(grep -v '^- \|^FIGURE \|^SIGNOFF \|^$$' $(BENCH_CLAMP_LOG) | tail -1); \
	printf "bench-clamp: %s, exit status %d, %.1f s\n" "$$verdict" "$$status" "$$seconds"; \
	[ "$$status" -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]
