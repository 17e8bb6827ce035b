# Concertina-CS build
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 4
export TMPDIR ?= /tmp

.PHONY: help ci ci-function ci-flow ci-early lag-units signoff clean readme-picture

help:
	@echo "make ci           test command: function checks, engine through placement, early sign-off, floorplan checks"
	@echo "make bench        every testbench run in Verilator"
	@echo "make bench-clamp  the clamped-set dump run, outside the sign-off's twelve"
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make place-engine engine through placement; place-spectrometer for the top"
	@echo "make signoff      both levels to GDS and the sign-off runs"
	@echo "make antenna-strict  the strict antenna reading on both levels' GDS (the last step of make signoff)"
	@echo "make diodes-engine   diodes at the gates that antenna-strict reads over 200 and buffers at overloaded SRAM outputs, finished again; diodes-spectrometer for the top"
	@echo "make handoff      both levels' views from the final databases that make signoff leaves, the approved-cell script and a listing of every view with its commit, into build/handoff"
	@echo "make integration-figures  the pin, strap and clock tables of the integration notes, from build/handoff"
	@echo "make boundary-figures  the engine's models against flat timing at its pins, on the final files"
	@echo "make readme-picture  the README's layout picture of the top, from the final GDS that make signoff leaves"

include model/model.mk
include tb/bench.mk
include flow/synth.mk
include flow/pnr.mk
include flow/finish.mk
include flow/flat.mk
include flow/targets.mk
include flow/scan_shift.mk
include tb/fourstate.mk
include flow/antenna.mk
include flow/handoff.mk
include flow/diodes.mk

# Sign-off function group on the RTL, mutants and coverage included, then the clamped-set run
ci-function:
	$(SIGNOFF) run signoff/spectrometer.toml --only lock,design,bench,coverage,mutants -j 8
	$(MAKE) bench-clamp

# Both levels through placement with the project's own checks
ci-flow: check-cells-selftest check-flow-selftest check-floorplan-broken antenna-strict-selftest check-grid-selftest
	$(MAKE) check-flow-engine check-floorplan-engine check-flow-spectrometer check-floorplan-spectrometer
	$(MAKE) check-cells

# Constraints held to the limits before routing
ci-early: place-engine place-spectrometer
	$(SIGNOFF) run signoff/engine.toml --early build/engine/pnr/4_place.odb
	$(SIGNOFF) run signoff/spectrometer.toml --early build/spectrometer/pnr/4_place.odb -D views=$(ENGINE_VIEWS)

ci: model-test
	$(MAKE) -j 2 ci-function ci-flow
	$(MAKE) ci-early

clean:
	rm -rf build/*

# Both levels to GDS, the sign-off runs, engine first, and the project's own scripts. The top
# and its scripts read the routed engine's views. Every step runs, and the summary fails on any miss.
SIGNOFF_VIEWS = ENGINE_VIEWS=$(ENGINE_FINAL) ENGINE_VIEW_SOURCE=$(ENGINE_FINAL)/engine.odb \
  ENGINE_VIEW_SPEF=$(ENGINE_FINAL)/engine.spef TARGETS_ENGINE_VIEWS=$(ENGINE_FINAL)
SIGNOFF_LOG = build/signoff_steps
# After a change that moves the main figures, make signoff SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_SCRIPTS = flat-timing scan-shift fourstate targets check-cells antenna-strict

define signoff_step
( $(2) > $(SIGNOFF_LOG)/$(1).log 2>&1; echo "$$? $(1)" >> $(SIGNOFF_LOG)/status )
endef

signoff:
	rm -rf $(SIGNOFF_LOG) && mkdir -p $(SIGNOFF_LOG)
	$(MAKE) gds-engine
	$(MAKE) $(SIGNOFF_VIEWS) views-engine
	$(call signoff_step,signoff-engine,$(SIGNOFF) run signoff/engine.toml -j $(THREADS) $(SIGNOFF_FLAGS)) & \
	$(call signoff_step,layout-spectrometer,$(MAKE) $(SIGNOFF_VIEWS) gds-spectrometer); wait
	$(call signoff_step,signoff-spectrometer,$(SIGNOFF) run signoff/spectrometer.toml -j $(THREADS) $(SIGNOFF_FLAGS))
	for script in $(SIGNOFF_SCRIPTS); do $(call signoff_step,$$script,$(MAKE) $(SIGNOFF_VIEWS) $$script); done
	@echo "step results (exit status, step), logs in $(SIGNOFF_LOG):"; cat $(SIGNOFF_LOG)/status
	@for step in signoff-engine signoff-spectrometer; do tail -1 $(SIGNOFF_LOG)/$$step.log; done
	@! grep -qv '^0 ' $(SIGNOFF_LOG)/status

# Short runs at 3 and 4 lag units, whose results must not depend on the unit count
LAG_UNIT_RUNS = +test=registers +test=fastlink +test=flush +test=overrun
LAG_UNIT_FLAGS = $(filter-out --Mdir $(BENCH_FOLDER)/obj,$(BENCH_FLAGS))

lag-units: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
	for units in 3 4; do \
	  folder=build/lag$$units; \
	  mkdir -p $$folder; \
	  echo "building the testbench with $$units lag units in $$folder"; \
	  verilator $(LAG_UNIT_FLAGS) --Mdir $$folder/obj -DCS_LAG_UNITS=$$units $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) \
	    > $$folder/build.log 2>&1 || { tail -20 $$folder/build.log; exit 1; }; \
	  for run in $(LAG_UNIT_RUNS); do \
	    log=$$folder/$${run#+test=}.log; \
	    $$folder/obj/bench $$run +period_ns=$(BENCH_CORE_PERIOD_NS) > $$log 2>&1; \
	    verdict=$$(grep -v '^- \|^FIGURE \|^$$' $$log | tail -1); \
	    echo "$$units lag units, $$run: $$verdict"; \
	    [ "$$verdict" = "BENCH PASS" ] || exit 1; \
	  done; \
	done

# Layout picture of the top for the README, kept under 150 KB. The GDS is not a
# prerequisite, so that no flow stage is rebuilt from here.
README_PICTURE_WIDTH = 1600

readme-picture:
	test -f $(SPECTROMETER_FINAL)/spectrometer.gds || { echo "$(SPECTROMETER_FINAL)/spectrometer.gds does not exist"; exit 1; }
	$(PYTHON_EXE) flow/stages/layout_picture.py $(SPECTROMETER_FINAL)/spectrometer.gds doc/images/spectrometer_layout.png $(README_PICTURE_WIDTH)
	ls -l doc/images/spectrometer_layout.png
