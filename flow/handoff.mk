# Hand-off of both levels from their final databases

HANDOFF ?= build/handoff
HANDOFF_LOG ?= build/handoff_log
HANDOFF_ENGINE ?= $(ENGINE_FINAL)
HANDOFF_TOP ?= $(SPECTROMETER_FINAL)
HANDOFF_CELLS ?= build/cells/removed.txt
HANDOFF_ENGINE_RECORD ?= $(HANDOFF_ENGINE)/source.txt
HANDOFF_TOP_RECORD ?= $(HANDOFF_TOP)/source.txt
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
handoff_check = $(PYTHON) scripts/check_handoff.py $(1) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES)

# Files that the flow writes from each final database, taken as they are
HANDOFF_ENGINE_FILES = engine.gds engine.lef engine.v $(foreach corner,$(HANDOFF_CORNERS),engine_$(corner).lib engine_$(corner).spef)
HANDOFF_TOP_FILES = spectrometer.gds spectrometer.v $(foreach corner,$(HANDOFF_CORNERS),spectrometer_$(corner).spef)

# An openroad session on a level's final database (level, final folder)
handoff_run = LEVEL=$(1) PNR=$(2) ENGINE_VIEWS=$(HANDOFF_ENGINE) THREADS=$(THREADS) \
  FINAL_DB=$(2)/$(1).odb FINAL_SPEF=$(2)/$(1).spef $(OPENROAD) -no_init -exit

# Each mode's constraints written from the final database, and their sources with the project files
# that they include (level, final folder)
define handoff_constraints
for mode in $(HANDOFF_MODES); do \
  sdc=flow/constraints/$(1)_$$mode.sdc; \
  SDC=$$sdc HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)_$$mode.sdc $(call handoff_run,$(1),$(2)) \
    -log $(HANDOFF_LOG)/$(1)_$$mode.log flow/stages/handoff_sdc.tcl || exit 1; \
  cp $$sdc $$(sed -n 's|^source \(flow/constraints/[^ ]*\).*|\1|p' $$sdc) $(HANDOFF)/$(1)/constraints/ || exit 1; \
done
endef

.PHONY: handoff handoff-selftest integration-figures boundary-figures

# The final files and the commit records beside them are no prerequisites, so that no stage is
# ever rebuilt from here: the target stops when one is missing, empty or older than its level's
# final database.
handoff:
	@echo "hand-off of $(HANDOFF_ENGINE) and $(HANDOFF_TOP) into $(HANDOFF)"
	@for file in $(HANDOFF_ENGINE)/engine.odb $(addprefix $(HANDOFF_ENGINE)/,$(HANDOFF_ENGINE_FILES)) \
	  $(HANDOFF_TOP)/spectrometer.odb $(addprefix $(HANDOFF_TOP)/,$(HANDOFF_TOP_FILES)) $(HANDOFF_CELLS) \
	  $(HANDOFF_ENGINE_RECORD) $(HANDOFF_TOP_RECORD); do \
	  if [ ! -s $$file ]; then echo "$$file is missing or empty: make signoff writes it"; exit 1; fi; \
	done
	@if [ $(HANDOFF_ENGINE_RECORD) -ot $(HANDOFF_ENGINE)/engine.odb ] || [ $(HANDOFF_TOP_RECORD) -ot $(HANDOFF_TOP)/spectrometer.odb ]; then \
	  echo "a commit record is older than its final database"; exit 1; fi
	@if [ -z "$(CELL_LIBERTY)" ]; then echo "no standard cell Liberty found for the approved-cell script"; exit 1; fi
	@for file in $(addprefix $(HANDOFF_ENGINE)/,$(HANDOFF_ENGINE_FILES)); do \
	  if [ $$file -ot $(HANDOFF_ENGINE)/engine.odb ]; then echo "$$file is older than engine.odb"; exit 1; fi; \
	done
	@for file in $(addprefix $(HANDOFF_TOP)/,$(HANDOFF_TOP_FILES)); do \
	  if [ $$file -ot $(HANDOFF_TOP)/spectrometer.odb ]; then echo "$$file is older than spectrometer.odb"; exit 1; fi; \
	done
	@if [ $(HANDOFF_TOP)/spectrometer.odb -ot $(HANDOFF_ENGINE)/engine.lef ]; then \
	  echo "the top's final database is older than the engine's abstract"; exit 1; fi

	# Stop on engine views that were not written from the final database with its tree
	for corner in $(HANDOFF_CORNERS); do \
	  grep -q "^views from .*engine.odb, clock tree propagated" $(HANDOFF_ENGINE)/views_$$corner.log || \
	    { echo "$(HANDOFF_ENGINE)/engine_$$corner.lib is not from the final database"; exit 1; }; \
	done

	rm -rf $(HANDOFF) $(HANDOFF_LOG)
	mkdir -p $(HANDOFF)/engine/constraints $(HANDOFF)/spectrometer/constraints $(HANDOFF)/cells $(HANDOFF_LOG)/cells

	# Copy what the flow wrote from the final databases
	cp $(addprefix $(HANDOFF_ENGINE)/,$(HANDOFF_ENGINE_FILES)) $(HANDOFF)/engine/
	cp $(addprefix $(HANDOFF_TOP)/,$(HANDOFF_TOP_FILES)) $(HANDOFF)/spectrometer/

	# Approved-cell script with its usage, run again outside the checkout on the installed Liberty,
	# where it must give the list that the flow applied
	cp scripts/removed_cells.py $(HANDOFF)/cells/
	cp scripts/removed_cells_usage.txt $(HANDOFF)/cells/README.txt
	cd $(HANDOFF_LOG)/cells && $(PYTHON) $(abspath $(HANDOFF))/cells/removed_cells.py --out . $(CELL_LIBERTY) > run.log
	tail -2 $(HANDOFF_LOG)/cells/run.log
	diff $(HANDOFF_CELLS) $(HANDOFF_LOG)/cells/removed.txt || \
	  { echo "the hand-off's script removes other cells than $(HANDOFF_CELLS)"; exit 1; }
	cp $(HANDOFF_CELLS) $(HANDOFF)/cells/removed.txt

	# Write the top's timing models, one session a corner, and its abstract with the typical one
	for corner in $(HANDOFF_CORNERS); do \
	  CORNER=$$corner SDC=flow/constraints/spectrometer_func.sdc HANDOFF_LEVEL=$(HANDOFF)/spectrometer \
	    $(call handoff_run,spectrometer,$(HANDOFF_TOP)) -log $(HANDOFF_LOG)/spectrometer_$$corner.log \
	    flow/stages/handoff_views.tcl || exit 1; \
	done

	$(call handoff_constraints,engine,$(HANDOFF_ENGINE))
	$(call handoff_constraints,spectrometer,$(HANDOFF_TOP))

	# List every file with the commit that wrote it, then check the folder against its listing
	$(call source_record,$(HANDOFF_LOG)/source.txt)
	$(PYTHON) scripts/list_handoff.py $(HANDOFF) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
	  --record engine=$(HANDOFF_ENGINE_RECORD) spectrometer=$(HANDOFF_TOP_RECORD) handoff=$(HANDOFF_LOG)/source.txt \
	  --final engine=$(HANDOFF_ENGINE) spectrometer=$(HANDOFF_TOP) --written-by handoff
	$(call handoff_check,$(HANDOFF))

# The check must fail on a hand-off with a view removed, emptied, cut short or taken from another
# corner, on a missing listing or approved-cell script, on a script that needs a module from the
# repository, and on a listing that does not match the folder, and name the file at fault. Each
# copy is linked to the hand-off's files, and only the planted file's link is replaced.
HANDOFF_FAULTS = removed:spectrometer/spectrometer_fast.lib emptied:engine/engine_typ.spef \
  removed:spectrometer/constraints/spectrometer_async.sdc truncated:spectrometer/spectrometer.gds \
  slow:engine/engine_fast.lib removed:VIEWS.txt removed:cells/removed_cells.py \
  imports:cells/removed_cells.py unlisted:engine/engine.lef changed:engine/engine.v
handoff-selftest:
	$(call handoff_check,$(HANDOFF)) > /dev/null || { echo "$(HANDOFF) fails the check: run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_LOG)/selftest && mkdir -p $(HANDOFF_LOG)/selftest
	for fault in $(HANDOFF_FAULTS); do \
	  kind=$${fault%%:*}; view=$${fault#*:}; copy=$(HANDOFF_LOG)/selftest/$$kind-$$(basename $$view); \
	  planted=$$view; [ $$kind = unlisted ] && planted=VIEWS.txt; \
	  cp -al $(HANDOFF) $$copy && rm $$copy/$$planted || exit 1; \
	  case $$kind in \
	    emptied) : > $$copy/$$view ;; \
	    truncated) head -c 1000000 $(HANDOFF)/$$view > $$copy/$$view ;; \
	    slow) cp $$(dirname $(HANDOFF)/$$view)/*_slow.$${view##*.} $$copy/$$view ;; \
	    imports) sed '0,/^import /s//import cs_liberty\nimport /' $(HANDOFF)/$$view > $$copy/$$view ;; \
	    unlisted) grep -v "^$$view " $(HANDOFF)/VIEWS.txt > $$copy/VIEWS.txt ;; \
	    changed) { cat $(HANDOFF)/$$view; echo; } > $$copy/$$view ;; \
	  esac; \
	  if $(call handoff_check,$$copy) > $$copy.log; then \
	    echo "the check passed a hand-off with $$view $$kind"; exit 1; \
	  fi; \
	  grep "^FAIL $$view:" $$copy.log || { echo "the check did not name $$view"; cat $$copy.log; exit 1; }; \
	done
	@echo "the check failed on every planted fault, as it must"

# Figures of the integration notes: pins and supply straps from the hand-off's abstracts, and the
# clock arrival at the top's registers and the engines' clock pins at the slow and fast corners
INTEGRATION_CORNERS = slow fast
integration-figures:
	$(call handoff_check,$(HANDOFF)) > /dev/null || { echo "$(HANDOFF) fails the check: run make handoff first"; exit 1; }
	mkdir -p $(HANDOFF_LOG)/figures
	$(PYTHON) scripts/pin_table.py $(HANDOFF)/engine/engine.lef $(HANDOFF)/spectrometer/spectrometer.lef \
	  > $(HANDOFF_LOG)/figures/pins.txt
	cat $(HANDOFF_LOG)/figures/pins.txt
	for corner in $(INTEGRATION_CORNERS); do \
	  CORNER=$$corner SDC=flow/constraints/spectrometer_func.sdc $(call handoff_run,spectrometer,$(HANDOFF_TOP)) \
	    -log $(HANDOFF_LOG)/figures/clocks_$$corner.log flow/stages/handoff_clocks.tcl > /dev/null || exit 1; \
	  sed -n '/^clock arrival on/,$$p' $(HANDOFF_LOG)/figures/clocks_$$corner.log; \
	done

# Engine models against flat timing at the engines' pins (integration notes, Timing on the engine's
# models): four sta readings of the top on the final files, at the fast and slow corners with the
# engines as their models and flat, and the comparison of each pair
BOUNDARY_OUT ?= build/boundary
BOUNDARY_READINGS = fast-view fast-flat slow-view slow-flat
boundary-figures:
	mkdir -p $(BOUNDARY_OUT)
	for reading in $(BOUNDARY_READINGS); do \
	  BOUNDARY_CORNER=$${reading%-*} BOUNDARY_ENGINE=$${reading#*-} BOUNDARY_OUT=$(BOUNDARY_OUT)/$$reading \
	  BOUNDARY_THREADS=$(THREADS) $(STA) -no_init -no_splash -exit scripts/boundary/reading.tcl \
	    > $(BOUNDARY_OUT)/$$reading.log 2>&1 || { tail -5 $(BOUNDARY_OUT)/$$reading.log; exit 1; }; \
	  grep -qx complete $(BOUNDARY_OUT)/$$reading/summary.txt || { echo "the $$reading reading did not complete"; exit 1; }; \
	done
	for corner in fast slow; do \
	  $(PYTHON) scripts/boundary/compare.py $(BOUNDARY_OUT)/$$corner-view/boundary.tsv \
	    $(BOUNDARY_OUT)/$$corner-flat/boundary.tsv --label $$corner || exit 1; \
	done
