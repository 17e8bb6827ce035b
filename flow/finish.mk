# Clock tree, routing and the final layout of both levels

ENGINE_FINAL ?= build/engine/final
SPECTROMETER_FINAL ?= build/spectrometer/final
ENGINE_FIRST = $(ENGINE_PNR)/first
SPECTROMETER_FIRST = $(SPECTROMETER_PNR)/first
KLAYOUT ?= klayout
KIT_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
KIT_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_MASTERS = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_LEFS = $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(master).lef)
SRAM_GDS = $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(master).gds)
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

# Commit of this checkout and whether its tree was clean, for the hand-off's listing of views
# (output file). The final stage writes one beside each final database, so that the hand-off
# names the commit that built it and not the checkout that gathers the views.
define source_record
commit=$$(git rev-parse HEAD) && describe=$$(git describe --always --dirty) && changes=$$(git status --porcelain) && \
{ echo "commit $$commit"; echo "describe $$describe"; \
  if [ -z "$$changes" ]; then echo "tree clean"; else echo "tree dirty"; echo "$$changes" | sed 's/^/  /'; fi; } > $(1) && \
echo "$(1): $$describe"
endef

.PHONY: cts-engine groute-engine route-engine groute-spectrometer gds-engine cts-spectrometer route-spectrometer gds-spectrometer

cts-engine: $(ENGINE_PNR)/5_cts.odb
groute-engine: $(ENGINE_PNR)/6_groute.odb
route-engine: $(ENGINE_PNR)/6_route.odb
gds-engine: $(ENGINE_FINAL)/engine.gds
cts-spectrometer: $(SPECTROMETER_PNR)/5_cts.odb
groute-spectrometer: $(SPECTROMETER_PNR)/6_groute.odb
route-spectrometer: $(SPECTROMETER_PNR)/6_route.odb
gds-spectrometer: $(SPECTROMETER_FINAL)/spectrometer.gds

# Engine
$(ENGINE_PNR)/5_cts.odb: $(ENGINE_PNR)/4_place.odb $(DONT_USE) flow/stages/5_cts.tcl flow/stages/clock_balance.tcl flow/engine/closure.tcl
	$(engine_run) -log $(@D)/5_cts.log flow/stages/5_cts.tcl

$(ENGINE_PNR)/6_groute.odb: $(ENGINE_PNR)/5_cts.odb flow/stages/6_groute.tcl flow/engine/closure.tcl
	$(engine_run) -log $(@D)/6_groute.log flow/stages/6_groute.tcl

$(ENGINE_PNR)/6_route.odb: $(ENGINE_PNR)/6_groute.odb flow/stages/6_droute.tcl
	$(engine_run) -log $(@D)/6_route.log flow/stages/6_droute.tcl

# Supply stacks that the router shorted to, out of the grid; slew, capacitance and hold repair on
# extracted parasitics, and the changed nets routed again
$(ENGINE_PNR)/6_eco.odb: $(ENGINE_PNR)/6_route.odb flow/stages/6_eco.tcl flow/stages/extract.tcl flow/engine/closure.tcl
	$(engine_run) -log $(@D)/6_eco.log flow/stages/6_eco.tcl

# Last repair on a new extraction: driver sizes, clock pin slew, the port registers' clock arrival
# and hold, with global routing that follows each change; the changed nets routed again
ENGINE_PORT_CLOCKS = flow/stages/port_clocks.tcl flow/engine/port_clocks.tcl
$(ENGINE_PNR)/6_touch.odb: $(ENGINE_PNR)/6_eco.odb flow/stages/6_touch.tcl flow/stages/extract.tcl flow/engine/closure.tcl \
  $(ENGINE_PORT_CLOCKS)
	$(engine_run) -log $(@D)/6_touch.log flow/stages/6_touch.tcl

# A second round, for the pins that the closure settings name from the sign-off's report
$(ENGINE_PNR)/6_touch2.odb: $(ENGINE_PNR)/6_touch.odb flow/stages/6_touch.tcl flow/stages/extract.tcl flow/engine/closure.tcl \
  $(ENGINE_PORT_CLOCKS)
	TOUCH_ROUND=2 $(engine_run) -log $(@D)/6_touch2.log flow/stages/6_touch.tcl

# A third round for slew and capacitance, buffering at its driver each net that the extraction reads
# over the limit, and then for hold
$(ENGINE_PNR)/6_touch3.odb: $(ENGINE_PNR)/6_touch2.odb flow/stages/6_touch.tcl flow/stages/extract.tcl flow/engine/closure.tcl \
  $(ENGINE_PORT_CLOCKS)
	TOUCH_ROUND=3 $(engine_run) -log $(@D)/6_touch3.log flow/stages/6_touch.tcl

# Fill and a first stream, on which the strict antenna reading names the gates that get a diode
$(ENGINE_FIRST)/engine.odb: $(ENGINE_PNR)/6_touch3.odb flow/stages/7_finish.tcl flow/stages/grid_gaps.tcl flow/engine/closure.tcl
	mkdir -p $(@D)
	FINISH_IN=6_touch3.odb FINAL=$(@D) $(engine_run) -log $(ENGINE_PNR)/7_first.log flow/stages/7_finish.tcl

$(ENGINE_FIRST)/engine.def: $(ENGINE_FIRST)/engine.odb
	test -f $@

$(ENGINE_FIRST)/engine.gds: $(ENGINE_FIRST)/engine.def
	$(call stream,engine,$<,,,$(ENGINE_PNR)/7_first_gds.log)

# Fill again after the diodes, the final database, DEF and netlist, then parasitics for a last timing report
$(ENGINE_FINAL)/engine.odb: $(ENGINE_PNR)/6_diodes.odb flow/stages/7_finish.tcl flow/stages/grid_gaps.tcl flow/engine/closure.tcl
	mkdir -p $(@D)
	FINISH_IN=6_diodes.odb FINAL=$(@D) $(engine_run) -log $(ENGINE_PNR)/7_finish.log flow/stages/7_finish.tcl
	$(call source_record,$(@D)/source.txt)

$(ENGINE_FINAL)/engine.def $(ENGINE_FINAL)/engine.spef $(ENGINE_FINAL)/engine.v: $(ENGINE_FINAL)/engine.odb
	test -f $@

# Top
$(SPECTROMETER_PNR)/5_cts.odb: $(SPECTROMETER_PNR)/4_place.odb $(DONT_USE) flow/stages/5_cts.tcl flow/stages/clock_balance.tcl flow/stages/clock_detours.tcl flow/spectrometer/closure.tcl
	$(spectrometer_run) -log $(@D)/5_cts.log flow/stages/5_cts.tcl

$(SPECTROMETER_PNR)/6_groute.odb: $(SPECTROMETER_PNR)/5_cts.odb flow/stages/6_groute.tcl flow/stages/clock_detours.tcl flow/spectrometer/closure.tcl
	$(spectrometer_run) -log $(@D)/6_groute.log flow/stages/6_groute.tcl

$(SPECTROMETER_PNR)/6_route.odb: $(SPECTROMETER_PNR)/6_groute.odb flow/stages/6_droute.tcl
	$(spectrometer_run) -log $(@D)/6_route.log flow/stages/6_droute.tcl

# Supply stacks that the router shorted to, out of the grid; pads in front of early clock groups;
# slew, capacitance and hold repair on extracted parasitics, and the changed nets routed again
$(SPECTROMETER_PNR)/6_eco.odb: $(SPECTROMETER_PNR)/6_route.odb flow/stages/6_eco.tcl flow/stages/extract.tcl flow/stages/clock_balance.tcl flow/stages/clock_rebalance.tcl flow/stages/clock_detours.tcl flow/spectrometer/closure.tcl
	$(spectrometer_run) -log $(@D)/6_eco.log flow/stages/6_eco.tcl

# Last repair, first loading the layout again under this run's engine abstract
$(SPECTROMETER_PNR)/6_touch.odb: $(SPECTROMETER_PNR)/6_eco.odb $(ENGINE_VIEWS)/engine.lef $(ENGINE_LIBS) flow/stages/6_touch.tcl flow/stages/extract.tcl flow/spectrometer/closure.tcl
	$(spectrometer_run) -log $(@D)/6_touch.log flow/stages/6_touch.tcl

# A second round on a new extraction: hold after routing the first round's buffers, and long nets
# that the first round's placement estimate left unbuffered
$(SPECTROMETER_PNR)/6_touch2.odb: $(SPECTROMETER_PNR)/6_touch.odb flow/stages/6_touch.tcl flow/stages/extract.tcl flow/spectrometer/closure.tcl
	TOUCH_ROUND=2 $(spectrometer_run) -log $(@D)/6_touch2.log flow/stages/6_touch.tcl

# A third and a fourth round repair hold alone, each on the extraction of the round before: a
# round's hold repair reads a net that its own edits split with the net's old extracted wire
$(SPECTROMETER_PNR)/6_touch3.odb: $(SPECTROMETER_PNR)/6_touch2.odb flow/stages/6_touch.tcl flow/stages/extract.tcl flow/spectrometer/closure.tcl
	TOUCH_ROUND=3 $(spectrometer_run) -log $(@D)/6_touch3.log flow/stages/6_touch.tcl

$(SPECTROMETER_PNR)/6_touch4.odb: $(SPECTROMETER_PNR)/6_touch3.odb flow/stages/6_touch.tcl flow/stages/extract.tcl flow/spectrometer/closure.tcl
	TOUCH_ROUND=4 $(spectrometer_run) -log $(@D)/6_touch4.log flow/stages/6_touch.tcl

# A fifth round repairs slew and capacitance alone, buffering heavy nets at their drivers
$(SPECTROMETER_PNR)/6_touch5.odb: $(SPECTROMETER_PNR)/6_touch4.odb flow/stages/6_touch.tcl flow/stages/extract.tcl flow/spectrometer/closure.tcl
	TOUCH_ROUND=5 $(spectrometer_run) -log $(@D)/6_touch5.log flow/stages/6_touch.tcl

# Metal-only ECO: the nets that the closure settings name lose their wires and are routed again
$(SPECTROMETER_PNR)/6_reroute.odb: $(SPECTROMETER_PNR)/6_touch5.odb flow/stages/eco_reroute.tcl flow/spectrometer/closure.tcl
	ECO_IN=6_touch5.odb ECO_OUT=6_reroute.odb $(spectrometer_run) -log $(@D)/6_reroute.log flow/stages/eco_reroute.tcl

# Fill and a first stream for the strict antenna reading, as in the engine
$(SPECTROMETER_FIRST)/spectrometer.odb: $(SPECTROMETER_PNR)/6_reroute.odb flow/stages/7_finish.tcl flow/stages/grid_gaps.tcl flow/spectrometer/closure.tcl
	mkdir -p $(@D)
	FINISH_IN=6_reroute.odb FINAL=$(@D) $(spectrometer_run) -log $(SPECTROMETER_PNR)/7_first.log flow/stages/7_finish.tcl

$(SPECTROMETER_FIRST)/spectrometer.def: $(SPECTROMETER_FIRST)/spectrometer.odb
	test -f $@

$(SPECTROMETER_FIRST)/spectrometer.gds: $(SPECTROMETER_FIRST)/spectrometer.def $(ENGINE_FINAL)/engine.gds $(ENGINE_VIEWS)/engine.lef
	$(call stream,spectrometer,$<,$(abspath $(ENGINE_VIEWS)/engine.lef),$(abspath $(ENGINE_FINAL)/engine.gds),$(SPECTROMETER_PNR)/7_first_gds.log)

$(SPECTROMETER_FINAL)/spectrometer.odb: $(SPECTROMETER_PNR)/6_diodes.odb flow/stages/7_finish.tcl flow/stages/grid_gaps.tcl flow/spectrometer/closure.tcl
	mkdir -p $(@D)
	FINISH_IN=6_diodes.odb FINAL=$(@D) $(spectrometer_run) -log $(SPECTROMETER_PNR)/7_finish.log flow/stages/7_finish.tcl
	$(call source_record,$(@D)/source.txt)

$(SPECTROMETER_FINAL)/spectrometer.def $(SPECTROMETER_FINAL)/spectrometer.spef $(SPECTROMETER_FINAL)/spectrometer.v: $(SPECTROMETER_FINAL)/spectrometer.odb
	test -f $@

# The SRAM layouts name bit-cell kit cells that they leave empty on purpose
SRAM_EMPTY_CELLS = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Stream from the DEF with the platform's layer table, copied outside the checkout
# with LEF paths relative to the DEF's folder, or the GDS loses its vias
# (design name, DEF, extra LEFs, extra GDS, log)
define stream
tech=$$(mktemp -d) && \
cp $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map $$tech && \
$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $$tech/sg13g2.lyt \
  --output $$tech/$(1).lyt --reference-dir $(dir $(2)) --map-files $$tech/sg13g2.map \
  --lef-files $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(SRAM_LEFS) $(3) && \
GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(2) -rd in_files="$(KIT_GDS) $(SRAM_GDS) $(4)" \
  -rd seal_file="" -rd out_file=$@ -rd tech_file=$$tech/$(1).lyt -rd layer_map=$$tech/sg13g2.map \
  -r $(FLOW_HOME)/util/def2stream.py > $(5) 2>&1; \
status=$$?; rm -rf $$tech; tail -5 $(5); \
if [ $$status -ne 0 ]; then rm -f $@; fi; exit $$status
endef

$(ENGINE_FINAL)/engine.gds: $(ENGINE_FINAL)/engine.def
	$(call stream,engine,$<,,,$(ENGINE_PNR)/7_gds.log)

$(SPECTROMETER_FINAL)/spectrometer.gds: $(SPECTROMETER_FINAL)/spectrometer.def $(ENGINE_FINAL)/engine.gds $(ENGINE_VIEWS)/engine.lef
	$(call stream,spectrometer,$<,$(abspath $(ENGINE_VIEWS)/engine.lef),$(abspath $(ENGINE_FINAL)/engine.gds),$(SPECTROMETER_PNR)/7_gds.log)
