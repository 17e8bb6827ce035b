# Scan shift simulation through every chain

PYTHON ?= python3
SCAN_SHIFT_MAKEFILE := $(firstword $(MAKEFILE_LIST))
SCAN_ENGINE_NETLIST ?= build/engine/final/engine.v
SCAN_TOP_NETLIST ?= build/spectrometer/final/spectrometer.v
SCAN_SHIFT_FOLDER ?= build/scan_shift
SCAN_SHIFT_LEVELS ?= engine spectrometer
SCAN_SHIFT_SEED ?= 1
# Two levels build at once, each with this many compile jobs
SCAN_SHIFT_JOBS ?= 2

SCAN_SHIFT_SCRIPTS = scripts/scan_shift/scan_shift.py scripts/scan_shift/chains.py scripts/scan_shift/netlist.py
SCAN_CELL_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_SRAM_LIBS = $(foreach master,RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(master)_typ_1p20V_25C.lib)
SCAN_MODELS_FOLDER = $(SCAN_SHIFT_FOLDER)/models
SCAN_MODELS = $(SCAN_MODELS_FOLDER)/cells.v $(SCAN_MODELS_FOLDER)/srams.v scripts/scan_shift/sg13g2_slgcp_1.v

# Netlists of each level, lower level first
scan_netlists_engine = $(SCAN_ENGINE_NETLIST)
scan_netlists_spectrometer = $(SCAN_ENGINE_NETLIST) $(SCAN_TOP_NETLIST)

# Verilator settles clock buffers and gates before the flops sample, so zero-delay cells keep every bit
# behind the clock tree, where Icarus loses some.
# The scoped DFG pass takes minutes on the flat top without changing the result, so it is off.
SCAN_VERILATOR_FLAGS = --binary --timing -fno-dfg -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD --top-module scan_shift_tb --build-jobs $(SCAN_SHIFT_JOBS) -o sim \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

.PHONY: scan-shift scan-shift-simulations scan-shift-selftest scan-shift-always

# Simulate every level, then judge each and print its table
scan-shift:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(SCAN_SHIFT_MAKEFILE) -j 2 scan-shift-simulations || exit 1; \
	status=0; \
	for level in $(SCAN_SHIFT_LEVELS); do \
	  $(PYTHON) -B scripts/scan_shift/scan_shift.py judge --folder $(SCAN_SHIFT_FOLDER)/$$level \
	    --log $(SCAN_SHIFT_FOLDER)/$$level/shift.log || status=1; \
	done; \
	echo "scan shift took $$(( $$(date +%s) - start )) s"; \
	exit $$status

scan-shift-simulations: $(foreach level,$(SCAN_SHIFT_LEVELS),$(SCAN_SHIFT_FOLDER)/$(level)/shift.log)

scan-shift-always:

# Cell models from the kit's Liberty, which leaves out the clock gates, and SRAMs with outputs at zero
$(SCAN_MODELS_FOLDER)/cells.v: $(SCAN_CELL_LIB)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

$(SCAN_MODELS_FOLDER)/srams.v: $(SCAN_SRAM_LIBS)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -lib $^; setattr -mod -unset blackbox =*; setundef -undriven -zero; write_verilog -noattr $@"

# The netlists are no prerequisites, so that a missing or older netlist never starts the layout flow.
# A stamp of their sizes and times changes when they do.
define scan_level_rules
$(SCAN_SHIFT_FOLDER)/$(1)/netlists.txt: scan-shift-always
	@mkdir -p $$(@D)
	@for netlist in $(scan_netlists_$(1)); do \
	  [ -s $$$$netlist ] || { echo "$(1): netlist $$$$netlist is missing"; exit 1; }; \
	done
	@ls -l --time-style=full-iso $(scan_netlists_$(1)) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

# Trace the chains and write the bench with its stimulus
$(SCAN_SHIFT_FOLDER)/$(1)/chains.json: $(SCAN_SHIFT_FOLDER)/$(1)/netlists.txt $(SCAN_MODELS) $(SCAN_SHIFT_SCRIPTS)
	@echo "$(1): tracing the chains"
	$(PYTHON) -B scripts/scan_shift/scan_shift.py prepare --top $(1) --netlists $(scan_netlists_$(1)) \
	  --models $(SCAN_MODELS) --folder $$(@D) --seed $(SCAN_SHIFT_SEED)

# Build the simulation
$(SCAN_SHIFT_FOLDER)/$(1)/obj/sim: $(SCAN_SHIFT_FOLDER)/$(1)/chains.json
	@echo "$(1): building the simulation"
	@start=$$$$(date +%s); \
	verilator $(SCAN_VERILATOR_FLAGS) --Mdir $$(@D) $(SCAN_MODELS) $(scan_netlists_$(1)) \
	  $(SCAN_SHIFT_FOLDER)/$(1)/scan_shift_tb.sv > $(SCAN_SHIFT_FOLDER)/$(1)/build.log 2>&1 \
	  || { tail -20 $(SCAN_SHIFT_FOLDER)/$(1)/build.log; exit 1; }; \
	echo "$(1): built in $$$$(( $$$$(date +%s) - start )) s"

# Shift the stimulus through
$(SCAN_SHIFT_FOLDER)/$(1)/shift.log: $(SCAN_SHIFT_FOLDER)/$(1)/obj/sim
	@echo "$(1): shifting"
	$$< > $$@.part 2>&1 || { tail -20 $$@.part; exit 1; }
	@mv $$@.part $$@
endef

$(foreach level,engine spectrometer,$(eval $(call scan_level_rules,$(level))))

# The check must fail on netlists with planted faults, on their chains alone
SCAN_SELFTEST_FOLDER = $(SCAN_SHIFT_FOLDER)/selftest

scan-shift-selftest: $(SCAN_MODELS) $(SCAN_SHIFT_SCRIPTS) scripts/scan_shift/plant_faults.py
	@mkdir -p $(SCAN_SELFTEST_FOLDER)
	@for netlist in $(SCAN_ENGINE_NETLIST) $(SCAN_TOP_NETLIST); do \
	  [ -s $$netlist ] || { echo "netlist $$netlist is missing"; exit 1; }; \
	done
	rm -f $(SCAN_SELFTEST_FOLDER)/*/result.json
	$(PYTHON) -B scripts/scan_shift/plant_faults.py plant --engine $(SCAN_ENGINE_NETLIST) --top $(SCAN_TOP_NETLIST) \
	  --models $(SCAN_MODELS) --folder $(SCAN_SELFTEST_FOLDER)
	@if $(MAKE) --no-print-directory -f $(SCAN_SHIFT_MAKEFILE) scan-shift SCAN_SHIFT_FOLDER=$(SCAN_SELFTEST_FOLDER) \
	  SCAN_ENGINE_NETLIST=$(SCAN_SELFTEST_FOLDER)/engine.v SCAN_TOP_NETLIST=$(SCAN_SELFTEST_FOLDER)/spectrometer.v; then \
	  echo "scan shift passed netlists with planted faults"; exit 1; \
	fi
	$(PYTHON) -B scripts/scan_shift/plant_faults.py verify --folder $(SCAN_SELFTEST_FOLDER)
