# Diodes at the gates that the strict antenna reading of each level's first stream reads over the
# kit's limit, and in the engine buffers at SRAM outputs that the first finish's extraction reads over
# their load limit less the macro margin; the level is then filled and finished again (flow/finish.mk)

.PHONY: diodes-engine diodes-spectrometer

diodes-engine: $(ENGINE_PNR)/6_diodes.odb
diodes-spectrometer: $(SPECTROMETER_PNR)/6_diodes.odb

# The reading fails above the tolerance, but its list of gates over the kit's limit is what the
# diode stage needs, so only a run that ended without its verdict stops here
# (level, GDS, output folder)
define strict_markers
mkdir -p $(3)
$(PYTHON) scripts/antenna/strict_antenna.py --gds $(2) --top $(1) --out $(3) > $(3).log 2>&1; \
tail -n 3 $(3).log; tail -n 1 $(3).log | grep -q '^\(PASS\|FAIL\): ' && test -f $(3)/over_limit.tsv
endef

$(ENGINE_FIRST)/antenna/over_limit.tsv: $(ENGINE_FIRST)/engine.gds scripts/antenna/strict_antenna.py
	$(call strict_markers,engine,$<,$(@D))

$(SPECTROMETER_FIRST)/antenna/over_limit.tsv: $(SPECTROMETER_FIRST)/spectrometer.gds scripts/antenna/strict_antenna.py
	$(call strict_markers,spectrometer,$<,$(@D))

# The stage stops on a marker that it cannot trace to a pin
$(ENGINE_PNR)/6_diodes.odb: $(ENGINE_FIRST)/engine.odb $(ENGINE_FIRST)/antenna/over_limit.tsv flow/stages/6_diodes.tcl scripts/antenna/diode_pins.py flow/engine/closure.tcl
	DIODES_IN=$(ENGINE_FIRST)/engine.odb DIODES_MARKERS=$(ENGINE_FIRST)/antenna/over_limit.tsv PYTHON_EXE=$(PYTHON_EXE) \
	  $(engine_run) -log $(@D)/6_diodes.log flow/stages/6_diodes.tcl

$(SPECTROMETER_PNR)/6_diodes.odb: $(SPECTROMETER_FIRST)/spectrometer.odb $(SPECTROMETER_FIRST)/antenna/over_limit.tsv flow/stages/6_diodes.tcl scripts/antenna/diode_pins.py flow/spectrometer/closure.tcl
	DIODES_IN=$(SPECTROMETER_FIRST)/spectrometer.odb DIODES_MARKERS=$(SPECTROMETER_FIRST)/antenna/over_limit.tsv PYTHON_EXE=$(PYTHON_EXE) \
	  $(spectrometer_run) -log $(@D)/6_diodes.log flow/stages/6_diodes.tcl
