# Flat timing of the top with its engines

STA ?= sta
TCLSH ?= tclsh
FLAT_FOLDER ?= build/flat

# Final netlists and parasitics, a % in a SPEF path standing for the corner
FLAT_TOP_NETLIST ?= build/spectrometer/final/spectrometer.v
FLAT_TOP_SPEF ?= build/spectrometer/final/spectrometer_%.spef
FLAT_ENGINE_NETLIST ?= build/engine/final/engine.v
FLAT_ENGINE_SPEF ?= build/engine/final/engine_%.spef

# Extracted parasitics and propagated clocks are the check, anything else an estimate
FLAT_PARASITICS ?= extracted
FLAT_CLOCKS ?= propagated

# Constraints of each mode
FLAT_SDC_func ?= flow/constraints/spectrometer_func.sdc
FLAT_SDC_shift ?= flow/constraints/spectrometer_shift.sdc

# Sign-off derates, 5% on cells and nets
FLAT_DERATE_EARLY ?= 0.95
FLAT_DERATE_LATE ?= 1.05

# Two sessions at a time with two threads each
FLAT_JOBS ?= 2
FLAT_THREADS ?= 2
FLAT_TIMEOUT ?= 2h

FLAT_SESSIONS = slow-func slow-shift fast-func fast-shift
FLAT_SESSION_TARGETS = $(addprefix flat-session-,$(FLAT_SESSIONS))
FLAT_SELFTEST = $(FLAT_FOLDER)/selftest

# Sign-off's own layout and parasitics, when its runs have written them
FLAT_SIGNOFF_ENGINE = build/signoff/engine
FLAT_SIGNOFF_TOP = build/signoff/spectrometer

.PHONY: flat-timing flat-timing-selftest flat-placed $(FLAT_SESSION_TARGETS)

# Every corner and mode, then the table
flat-timing:
	@if grep -qE '^[[:space:]]*(corners|[a-z_]*derate[a-z_]*)[[:space:]]*=' signoff/*.toml; then \
	  echo "FAIL: signoff/ sets corners or derates of its own, which the flat run must follow"; exit 1; \
	fi
	@if [ -f $(FLAT_SIGNOFF_ENGINE)/layout/final.v ] && [ -f $(FLAT_SIGNOFF_TOP)/layout/final.v ]; then \
	  echo "note: sign-off has written its own netlists and parasitics; to time those, add"; \
	  echo "  FLAT_ENGINE_NETLIST=$(FLAT_SIGNOFF_ENGINE)/layout/final.v FLAT_ENGINE_SPEF=$(FLAT_SIGNOFF_ENGINE)/parasitics/%.spef"; \
	  echo "  FLAT_TOP_NETLIST=$(FLAT_SIGNOFF_TOP)/layout/final.v FLAT_TOP_SPEF=$(FLAT_SIGNOFF_TOP)/parasitics/%.spef"; \
	fi
	$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(FLAT_SESSION_TARGETS)
	$(TCLSH) scripts/flat_timing/table.tcl $(addprefix $(FLAT_FOLDER)/,$(FLAT_SESSIONS))

# One sta session for a corner and mode
$(FLAT_SESSION_TARGETS): flat-session-%:
	@corner=$(word 1,$(subst -, ,$*)); mode=$(word 2,$(subst -, ,$*)); folder=$(FLAT_FOLDER)/$*; \
	rm -rf $$folder; mkdir -p $$folder; \
	echo "timing $$corner $$mode flat, log in $$folder/session.log"; \
	start=$$(date +%s); \
	FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_OUT=$$folder \
	FLAT_SDC=$(FLAT_SDC_$(word 2,$(subst -, ,$*))) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) \
	FLAT_TOP_SPEF=$$(echo '$(FLAT_TOP_SPEF)' | sed "s/%/$$corner/g") \
	FLAT_ENGINE_SPEF=$$(echo '$(FLAT_ENGINE_SPEF)' | sed "s/%/$$corner/g") \
	FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_CLOCKS=$(FLAT_CLOCKS) \
	FLAT_DERATE_EARLY=$(FLAT_DERATE_EARLY) FLAT_DERATE_LATE=$(FLAT_DERATE_LATE) FLAT_THREADS=$(FLAT_THREADS) \
	timeout $(FLAT_TIMEOUT) $(STA) -no_init -no_splash -exit scripts/flat_timing/session.tcl > $$folder/session.log 2>&1; \
	echo $$? > $$folder/status; \
	echo $$(( $$(date +%s) - start )) > $$folder/wall; \
	echo "$$corner $$mode done in $$(cat $$folder/wall) s, exit status $$(cat $$folder/status)"

# Netlists and estimated parasitics from the placed databases, for work before the final files
FLAT_PLACED = $(FLAT_FOLDER)/placed

flat-placed:
	mkdir -p $(FLAT_PLACED)
	LEVEL=engine PNR=$(ENGINE_PNR) DATABASE=$(ENGINE_PNR)/4_place.odb OUT=$(FLAT_PLACED)/engine \
	  $(OPENROAD) -no_init -exit -log $(FLAT_PLACED)/engine.log scripts/flat_timing/write_placed.tcl
	LEVEL=spectrometer PNR=$(SPECTROMETER_PNR) ENGINE_VIEWS=$(ENGINE_VIEWS) DATABASE=$(SPECTROMETER_PNR)/4_place.odb \
	  OUT=$(FLAT_PLACED)/spectrometer $(OPENROAD) -no_init -exit -log $(FLAT_PLACED)/spectrometer.log scripts/flat_timing/write_placed.tcl
	@echo "time the placed design with"
	@echo "  make flat-timing FLAT_TOP_NETLIST=$(FLAT_PLACED)/spectrometer.v FLAT_ENGINE_NETLIST=$(FLAT_PLACED)/engine.v \\"
	@echo "    FLAT_TOP_SPEF=$(FLAT_PLACED)/spectrometer.estimate.spef FLAT_ENGINE_SPEF=$(FLAT_PLACED)/engine.estimate.spef \\"
	@echo "    FLAT_PARASITICS=estimate FLAT_CLOCKS=ideal"

# Each bad input must fail for its own reason
flat-timing-selftest:
	rm -rf $(FLAT_SELFTEST)
	mkdir -p $(FLAT_SELFTEST)

	@echo "self-test 1: a SPEF that is missing"
	$(MAKE) --no-print-directory flat-session-slow-func FLAT_FOLDER=$(FLAT_SELFTEST)/spef \
	  FLAT_PARASITICS=extracted FLAT_TOP_SPEF=$(FLAT_SELFTEST)/absent.spef
	@if $(TCLSH) scripts/flat_timing/table.tcl $(FLAT_SELFTEST)/spef/slow-func > $(FLAT_SELFTEST)/spef.log; then \
	  cat $(FLAT_SELFTEST)/spef.log; echo "FAIL: the flat run passed without the top's SPEF"; exit 1; \
	fi
	grep "FAIL slow func: Error: .*missing SPEF: $(FLAT_SELFTEST)/absent.spef" $(FLAT_SELFTEST)/spef.log

	@echo "self-test 2: an engine netlist that holds no engine"
	sed 's/^module engine /module engine_renamed /' $(FLAT_ENGINE_NETLIST) > $(FLAT_SELFTEST)/engine_renamed.v
	$(MAKE) --no-print-directory flat-session-slow-func FLAT_FOLDER=$(FLAT_SELFTEST)/link \
	  FLAT_ENGINE_NETLIST=$(FLAT_SELFTEST)/engine_renamed.v
	@if $(TCLSH) scripts/flat_timing/table.tcl $(FLAT_SELFTEST)/link/slow-func > $(FLAT_SELFTEST)/link.log; then \
	  cat $(FLAT_SELFTEST)/link.log; echo "FAIL: the flat run passed without the engine"; exit 1; \
	fi
	grep "FAIL slow func: Error: .*unlinked design" $(FLAT_SELFTEST)/link.log

	@echo "self-test 3: the core clock cut from 11.363 to 2 ns, so that every core path loses 9.363 ns"
	sed 's/-period 11.363 /-period 2.0 /' $(FLAT_SDC_func) > $(FLAT_SELFTEST)/spectrometer_func.sdc
	grep -q -- '-period 2.0 ' $(FLAT_SELFTEST)/spectrometer_func.sdc
	$(MAKE) --no-print-directory flat-session-slow-func FLAT_FOLDER=$(FLAT_SELFTEST)/period \
	  FLAT_SDC_func=$(FLAT_SELFTEST)/spectrometer_func.sdc
	@if $(TCLSH) scripts/flat_timing/table.tcl $(FLAT_SELFTEST)/period/slow-func > $(FLAT_SELFTEST)/period.log; then \
	  cat $(FLAT_SELFTEST)/period.log; echo "FAIL: the flat run passed a 2 ns core clock"; exit 1; \
	fi
	grep "FAIL slow func: negative setup slack" $(FLAT_SELFTEST)/period.log
	@# Only the cut can take the memory read path, 9 ns at the slow corner, 5 ns below zero
	awk '$$1 == "setup_wns" && $$2 < -5 { found = 1 } END { exit !found }' $(FLAT_SELFTEST)/period/slow-func/summary.txt

	@echo "self-test 4: a summary line that the table cannot read"
	mkdir -p $(FLAT_SELFTEST)/unparsed
	cp -r $(FLAT_SELFTEST)/period/slow-func $(FLAT_SELFTEST)/unparsed/slow-func
	echo "hold_wns about zero" >> $(FLAT_SELFTEST)/unparsed/slow-func/summary.txt
	@if $(TCLSH) scripts/flat_timing/table.tcl $(FLAT_SELFTEST)/unparsed/slow-func > $(FLAT_SELFTEST)/unparsed.log; then \
	  cat $(FLAT_SELFTEST)/unparsed.log; echo "FAIL: the table passed a line it cannot read"; exit 1; \
	fi
	grep "FAIL slow func: unparsed summary line: hold_wns about zero" $(FLAT_SELFTEST)/unparsed.log

	@echo "self-test 5: a port reference left to every register of the flat design, from a sourced file"
	echo 'set planted_reference [at_mean_arrival clk_core]' > $(FLAT_SELFTEST)/planted_reference.tcl
	cp $(FLAT_SDC_func) $(FLAT_SELFTEST)/reference_func.sdc
	echo 'source $(FLAT_SELFTEST)/planted_reference.tcl' >> $(FLAT_SELFTEST)/reference_func.sdc
	$(MAKE) --no-print-directory flat-session-slow-func FLAT_FOLDER=$(FLAT_SELFTEST)/reference \
	  FLAT_SDC_func=$(FLAT_SELFTEST)/reference_func.sdc
	@if $(TCLSH) scripts/flat_timing/table.tcl $(FLAT_SELFTEST)/reference/slow-func > $(FLAT_SELFTEST)/reference.log; then \
	  cat $(FLAT_SELFTEST)/reference.log; echo "FAIL: the flat run passed a port reference over every register"; exit 1; \
	fi
	grep "FAIL slow func: Error: .*at_mean_arrival was called outside the constraints' copy" $(FLAT_SELFTEST)/reference.log

	@echo "PASS: the flat timing check failed on each bad input for the expected reason"
