# Strict antenna check on each level's GDS, a reading of the kit's antenna deck that the sign-off
# command does not make (scripts/antenna/strict_antenna.py says what it changes and why)

ANTENNA_FOLDER ?= build/antenna
ANTENNA_ENGINE_GDS ?= build/engine/final/engine.gds
ANTENNA_TOP_GDS ?= build/spectrometer/final/spectrometer.gds

.PHONY: antenna-strict antenna-strict-selftest

# The GDS files are not prerequisites, so that no flow stage is rebuilt from here. Both levels run
# side by side, a thread each; both must pass.
antenna-strict:
	mkdir -p $(ANTENNA_FOLDER)
	( $(PYTHON) scripts/antenna/strict_antenna.py --gds $(ANTENNA_ENGINE_GDS) --top engine --out $(ANTENNA_FOLDER)/engine \
	  > $(ANTENNA_FOLDER)/engine.log 2>&1; echo $$? > $(ANTENNA_FOLDER)/engine.status ) & \
	$(PYTHON) scripts/antenna/strict_antenna.py --gds $(ANTENNA_TOP_GDS) --top spectrometer --out $(ANTENNA_FOLDER)/spectrometer \
	  > $(ANTENNA_FOLDER)/spectrometer.log 2>&1; echo $$? > $(ANTENNA_FOLDER)/spectrometer.status; wait
	tail -n 4 $(ANTENNA_FOLDER)/engine.log $(ANTENNA_FOLDER)/spectrometer.log
	test "$$(cat $(ANTENNA_FOLDER)/engine.status $(ANTENNA_FOLDER)/spectrometer.status)" = "$$(printf '0\n0')"

# Small layouts with known ratios: the check must pass the clean one and fail the others
antenna-strict-selftest:
	$(PYTHON_EXE) scripts/antenna/selftest.py --out $(ANTENNA_FOLDER)/selftest --python $(PYTHON)
