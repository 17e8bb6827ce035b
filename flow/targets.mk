# Targets that the sign-off command does not measure

PYTHON ?= python3
OPENROAD ?= openroad
TARGETS_FOLDER ?= build/targets

# Utilization and channels at RTL freeze, on the placed databases
TARGETS_ENGINE_PLACED ?= build/engine/pnr/4_place.odb
TARGETS_TOP_PLACED ?= build/spectrometer/pnr/4_place.odb

# Hold buffers and removed cells, on the final databases and netlists
TARGETS_ENGINE_FINAL ?= build/engine/final/engine.odb
TARGETS_TOP_FINAL ?= build/spectrometer/final/spectrometer.odb
TARGETS_ENGINE_NETLIST ?= build/engine/final/engine.v
TARGETS_TOP_NETLIST ?= build/spectrometer/final/spectrometer.v
TARGETS_ENGINE_SYNTH ?= build/engine/synth.v
TARGETS_TOP_SYNTH ?= build/spectrometer/synth.v
TARGETS_CELL_FILES ?= $(TARGETS_ENGINE_SYNTH) $(TARGETS_TOP_SYNTH) $(TARGETS_ENGINE_NETLIST) $(TARGETS_TOP_NETLIST) \
  $(TARGETS_ENGINE_FINAL) $(TARGETS_TOP_FINAL)

# Phase latency reads the top's netlist with the engine's abstract, then the engine's netlist
TARGETS_ENGINE_VIEWS ?= build/engine/views

# Static drop of each level from its sign-off run, against the share in its limits
TARGETS_ENGINE_REPORT ?= build/signoff/engine/report.json
TARGETS_TOP_REPORT ?= build/signoff/spectrometer/report.json
TARGETS_ENGINE_LIMITS ?= signoff/engine.limits.toml
TARGETS_TOP_LIMITS ?= signoff/spectrometer.limits.toml

# Limits and names, a subset of the targets, and overrides such as utilization.target_pct=52
TARGETS_SETTINGS ?= scripts/targets/targets.toml
TARGETS_ONLY ?= utilization,channels,hold,cells,phase,ir
TARGETS_SET ?=

.PHONY: targets targets-selftest targets-placed-netlists

# Netlists written from the placed databases, to stand in for the final ones while those are missing.
# The databases are not prerequisites, so that no flow stage is rebuilt from here.
targets-placed-netlists:
	mkdir -p $(TARGETS_FOLDER)/placed
	for level in engine:$(TARGETS_ENGINE_PLACED) spectrometer:$(TARGETS_TOP_PLACED); do \
	  test -f $${level#*:} || { echo "$${level#*:} does not exist"; exit 1; }; \
	  TARGETS_DB=$${level#*:} TARGETS_NETLIST=$(TARGETS_FOLDER)/placed/$${level%%:*}.v \
	    $(OPENROAD) -no_init -no_splash -exit scripts/targets/write_netlist.tcl || exit 1; \
	done

targets: build/cells/removed.txt
	OPENROAD=$(OPENROAD) $(PYTHON) scripts/targets/targets.py --out $(TARGETS_FOLDER) --only $(TARGETS_ONLY) \
	  --settings $(TARGETS_SETTINGS) $(foreach setting,$(TARGETS_SET),--set $(setting)) \
	  --engine-placed $(TARGETS_ENGINE_PLACED) --top-placed $(TARGETS_TOP_PLACED) \
	  --engine-final $(TARGETS_ENGINE_FINAL) --top-final $(TARGETS_TOP_FINAL) \
	  --engine-netlist $(TARGETS_ENGINE_NETLIST) --top-netlist $(TARGETS_TOP_NETLIST) --engine-views $(TARGETS_ENGINE_VIEWS) \
	  --engine-report $(TARGETS_ENGINE_REPORT) --top-report $(TARGETS_TOP_REPORT) \
	  --engine-limits $(TARGETS_ENGINE_LIMITS) --top-limits $(TARGETS_TOP_LIMITS) \
	  --cell-files $(TARGETS_CELL_FILES)

# Each part must fail on its bad input, built from the placed databases and synthesized netlists
targets-selftest: build/cells/removed.txt
	OPENROAD=$(OPENROAD) $(PYTHON) scripts/targets/selftest.py --out $(TARGETS_FOLDER)/selftest \
	  --engine-placed $(TARGETS_ENGINE_PLACED) --top-placed $(TARGETS_TOP_PLACED) \
	  --engine-netlist $(TARGETS_ENGINE_SYNTH) --top-netlist $(TARGETS_TOP_SYNTH) --engine-views $(TARGETS_ENGINE_VIEWS) \
	  --removed build/cells/removed.txt
