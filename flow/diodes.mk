# Diodes at the gates that the strict antenna check reads over the kit's limit, put into each
# level's final database, which is then finished and streamed again into a folder of its own.
# Include after flow/finish.mk and flow/antenna.mk.

ANTENNA_FOLDER ?= build/antenna
ENGINE_DIODES ?= build/engine/diodes
SPECTROMETER_DIODES ?= build/spectrometer/diodes
ENGINE_DIODE_SOURCE ?= $(ENGINE_FINAL)/engine.odb
SPECTROMETER_DIODE_SOURCE ?= $(SPECTROMETER_FINAL)/spectrometer.odb
ENGINE_DIODE_MARKERS ?= $(ANTENNA_FOLDER)/engine/over_limit.tsv
SPECTROMETER_DIODE_MARKERS ?= $(ANTENNA_FOLDER)/spectrometer/over_limit.tsv
# The top streams with the engine that carries its own diodes
SPECTROMETER_DIODE_ENGINE_GDS ?= $(ENGINE_DIODES)/engine.gds

.PHONY: diodes-engine diodes-spectrometer

diodes-engine: $(ENGINE_DIODES)/engine.gds
diodes-spectrometer: $(SPECTROMETER_DIODES)/spectrometer.gds

# The markers come from make antenna-strict on the level's GDS; the stage stops on a marker that it
# cannot trace to a pin
$(ENGINE_PNR)/6_diodes.odb: $(ENGINE_DIODE_SOURCE) $(ENGINE_DIODE_MARKERS) flow/stages/6_diodes.tcl scripts/antenna/diode_pins.py flow/engine/closure.tcl
	DIODES_IN=$(ENGINE_DIODE_SOURCE) DIODES_MARKERS=$(ENGINE_DIODE_MARKERS) PYTHON_EXE=$(PYTHON_EXE) \
	  $(engine_run) -log $(@D)/6_diodes.log flow/stages/6_diodes.tcl

$(ENGINE_DIODES)/engine.odb: $(ENGINE_PNR)/6_diodes.odb flow/stages/7_finish.tcl flow/engine/closure.tcl
	mkdir -p $(@D)
	FINISH_IN=6_diodes.odb FINAL=$(@D) $(engine_run) -log $(ENGINE_PNR)/7_diodes.log flow/stages/7_finish.tcl

$(ENGINE_DIODES)/engine.def $(ENGINE_DIODES)/engine.spef $(ENGINE_DIODES)/engine.v: $(ENGINE_DIODES)/engine.odb
	test -f $@

$(ENGINE_DIODES)/engine.gds: $(ENGINE_DIODES)/engine.def
	$(call stream,engine,$<,,,$(ENGINE_PNR)/7_diodes_gds.log)

$(SPECTROMETER_PNR)/6_diodes.odb: $(SPECTROMETER_DIODE_SOURCE) $(SPECTROMETER_DIODE_MARKERS) flow/stages/6_diodes.tcl scripts/antenna/diode_pins.py flow/spectrometer/closure.tcl
	DIODES_IN=$(SPECTROMETER_DIODE_SOURCE) DIODES_MARKERS=$(SPECTROMETER_DIODE_MARKERS) PYTHON_EXE=$(PYTHON_EXE) \
	  $(spectrometer_run) -log $(@D)/6_diodes.log flow/stages/6_diodes.tcl

$(SPECTROMETER_DIODES)/spectrometer.odb: $(SPECTROMETER_PNR)/6_diodes.odb flow/stages/7_finish.tcl flow/stages/grid_gaps.tcl flow/spectrometer/closure.tcl
	mkdir -p $(@D)
	FINISH_IN=6_diodes.odb FINAL=$(@D) $(spectrometer_run) -log $(SPECTROMETER_PNR)/7_diodes.log flow/stages/7_finish.tcl

$(SPECTROMETER_DIODES)/spectrometer.def $(SPECTROMETER_DIODES)/spectrometer.spef $(SPECTROMETER_DIODES)/spectrometer.v: $(SPECTROMETER_DIODES)/spectrometer.odb
	test -f $@

$(SPECTROMETER_DIODES)/spectrometer.gds: $(SPECTROMETER_DIODES)/spectrometer.def $(SPECTROMETER_DIODE_ENGINE_GDS) $(ENGINE_VIEWS)/engine.lef
	$(call stream,spectrometer,$<,$(abspath $(ENGINE_VIEWS)/engine.lef),$(abspath $(SPECTROMETER_DIODE_ENGINE_GDS)),$(SPECTROMETER_PNR)/7_diodes_gds.log)
