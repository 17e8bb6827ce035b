# Four-state simulation of the gate-level netlists

PYTHON ?= python3
FOURSTATE_FOLDER := build/fourstate
FOURSTATE_TOP_NETLIST ?= build/spectrometer/final/spectrometer.v
FOURSTATE_ENGINE_NETLIST ?= build/engine/final/engine.v
FOURSTATE_PLUSARGS ?=
FOURSTATE_VPI := $(FOURSTATE_FOLDER)/flop_delay.vpi
FOURSTATE_BROKEN := $(FOURSTATE_FOLDER)/broken

.PHONY: fourstate fourstate-selftest

# Clock-to-output delay for the kit's flops, loaded by vvp
$(FOURSTATE_VPI): tb/fourstate/flop_delay.c
	mkdir -p $(@D)
	cd $(@D) && iverilog-vpi --name=flop_delay $(CURDIR)/$< > flop_delay.log 2>&1 \
		|| (cat flop_delay.log; exit 1)

# No control output unknown after reset, for example on the synthesized netlists:
# make fourstate FOURSTATE_TOP_NETLIST=build/spectrometer/synth.v FOURSTATE_ENGINE_NETLIST=build/engine/synth.v
fourstate: $(FOURSTATE_VPI)
	FOURSTATE_VPI=$(FOURSTATE_VPI) tb/fourstate/run.sh $(FOURSTATE_FOLDER)/design \
		$(FOURSTATE_TOP_NETLIST) $(FOURSTATE_ENGINE_NETLIST) $(FOURSTATE_PLUSARGS)

# The same check must fail once reg_ack and each engine's status_ready lose their reset
fourstate-selftest: $(FOURSTATE_VPI)
	mkdir -p $(FOURSTATE_BROKEN)
	$(PYTHON) tb/fourstate/tie_reset.py $(FOURSTATE_TOP_NETLIST) $(FOURSTATE_BROKEN)/spectrometer.v \
		'u_reg_port[./]reg_ack\$$'
	$(PYTHON) tb/fourstate/tie_reset.py $(FOURSTATE_ENGINE_NETLIST) $(FOURSTATE_BROKEN)/engine.v \
		'u_clear_seq[./]status_ready\$$'
	@if FOURSTATE_VPI=$(FOURSTATE_VPI) tb/fourstate/run.sh $(FOURSTATE_BROKEN)/run \
		$(FOURSTATE_BROKEN)/spectrometer.v $(FOURSTATE_BROKEN)/engine.v; then \
		echo "FOURSTATE SELFTEST FAIL: the check passed on the broken netlists"; exit 1; \
	fi
	@for signal in reg_ack u_engine0.status_ready u_engine1.status_ready u_engine2.status_ready \
		u_engine3.status_ready; do \
		grep -q "^FOURSTATE FAIL: $$signal is " $(FOURSTATE_BROKEN)/run/sim.log \
			|| { echo "FOURSTATE SELFTEST FAIL: no unknown $$signal reported"; exit 1; }; \
	done
	@echo "FOURSTATE SELFTEST PASS: the check failed on unknown reg_ack and status_ready"
