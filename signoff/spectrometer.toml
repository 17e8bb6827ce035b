# Top-level sign-off
include = "signoff/spectrometer.limits.toml"
design = "design.json"

# The routed engine's views; the early run before routing reads the placed engine's
[vars]
views = "build/engine/final"

[files]
synth = "build/spectrometer/synth.v"
odb = "build/spectrometer/final/spectrometer.odb"
gds = "build/spectrometer/final/spectrometer.gds"

# The kit's deck without its extra rules, as a release run of over 10,000 cells
# takes it; the engine's own run keeps them, and the top's own cells are the
# kit's standard cells
[decks]
extra_rules = false

# Functional and scan shift modes
[[mode]]
name = "func"
sdc = ["flow/constraints/spectrometer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/spectrometer_shift.sdc"]

# Standard cells at the kit's own Liberty revision, the one that the flow and flat timing read. The
# platform's older copy, which the sign-off takes by default, gives each input pin its nominal
# capacitance where the kit gives a range, and read the top's worst hold 0.048 ns kinder (run 38).
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

# Hardened engine from its own views
[[macro]]
name = "engine"
lef = "$views/engine.lef"
gds = "build/engine/final/engine.gds"
lib = { slow = "$views/engine_slow.lib", typical = "$views/engine_typ.lib", fast = "$views/engine_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan ports in the functional mode, held still by the tester
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Resets. The engines take the raw core reset at their pins and release it through their own
# two-flop reset synchronizers, which each engine's own run checks as a reset crossing.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_engine0.rst_core_n", "u_engine1.rst_core_n", "u_engine2.rst_core_n", "u_engine3.rst_core_n"]
reason = "each engine's rst_core_n pin leads to the engine's own two-flop reset synchronizer (u_reset_sync), which the engine's run checks as a reset crossing"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_link_n", "rst_reg_n"]
reason = "asynchronous resets, released through two-flop reset synchronizers in their own domain and in each engine"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_link_n", "rst_reg_n"]
reason = "in scan shift the tester holds the resets and they reach every flop through the reset synchronizers' bypass"

# Sample FIFO between clk_link and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.write_gray", "u_sample_fifo.read_gray", "u_sample_fifo.write_binary[4]"]
stages = 3
reason = "Gray-coded FIFO pointers through three stages; synthesis merges the top Gray bit with the top binary bit, and the netlist keeps the write side's under write_binary[4] and the read side's under read_gray[4]"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_core.stage2", "u_reset_link.stage2"]
to = ["u_sample_fifo.u_read_reset_seen.stage1", "u_sample_fifo.u_write_reset_seen.stage1"]
reason = "each side of the sample FIFO sees the other domain's reset as data through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.gen_entry[*].entry_word"]
reason = "FIFO words are read only after the synchronized write pointer has released them"

# Register port between clk_reg and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_file.acknowledge"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.payload_we", "u_reg_port.payload_addr", "u_reg_port.payload_wdata", "u_reg_file.read_data"]
reason = "the payload is held from the request until the acknowledge, and the read data from the acknowledge until the next request"

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; scan_out is tied low in the RTL"
