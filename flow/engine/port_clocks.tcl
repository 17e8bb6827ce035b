# Engine port registers' clock arrival, read and mended by the repair stage on the routed database
#
# The sign-off holds each port register to within 0.5 ns of the mean clock arrival of all registers at
# every corner. In run 32 six of the sample store's write-data registers, fed from the south pins, hung
# on a register-tree branch that runs round the store's ends and came 0.622 ns after the mean (2.812 ns)
# at the slow corner.
set port_clock clk_core
# Inputs that the functional mode's constraints hold constant, which start no port path
set port_clock_constant_ports {scan_mode scan_enable}
# Port registers beyond this distance from the mean at any corner are reported; the late ones move. The
# flow's extraction and the sign-off's differ by some tens of picoseconds on the tree, so the window
# keeps 0.15 ns from the sign-off's.
set port_clock_window_ns 0.35
# A moved register's estimated arrival at the slow corner: at most this far after the mean
set port_clock_target_ns 0.2
# The first two rounds, each followed by hold repair; the second reads the first's moves on its extraction
set port_clock_rounds {1 2}
set port_clock_buffer sg13g2_buf_8
# Liberty's fanout limit, which holds on clock nets too, and how many nets up the tree the search goes
set port_clock_fanout 8
set port_clock_levels 6
