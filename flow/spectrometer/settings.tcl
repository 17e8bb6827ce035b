# Top settings

# The strip's runs take eight threads, the engine's four; each count is fixed so that runs repeat
set_thread_count 8

# Floorplan
set block_master engine
# Engine index from its instance path
set block_regexp {engine\D{0,2}(\d)}
# The first global route of the strip overflowed the south band (505 nets east of a 450 um west end
# against about 290 tracks in 90 um, and still 10,000 overflow at 130 um by engine 0), so the west end
# and the south band are wider than the plan's
set west_width 700.0
set south_band_height 180.0
set north_band_height 110.0
set engine_channel 40.0
set core_margin_x 3.36
set core_margin_y 3.78

# Keep-out in um north and south of each engine
set keepout_edge 5.0

# Pins, in order from south to north on the west edge and from west to east on the others
set west_layer Metal3
set edge_layer Metal4
set pin_depth 1.0
set west_pins {scan_in* scan_enable scan_mode rst_link_n clk_link rst_reg_n clk_reg reg_* clk_core rst_core_n scan_out*}
set south_pins {link_valid link_frame link_data*}
set north_pins {dump_valid dump_last dump_data* dump_ready}

# Scan
set scan_cells {sg13g2_dfrbpq_ sg13g2_sdfrbpq_}
set scan_domains {clk_core {32 33 34 35} clk_link {36} clk_reg {37}}
set block_chains 8
# A chain never ends on a synchronizer flop, found by its wrapper's first stage or a synchronizer's name
set sync_patterns {*stage1* *sync*}
# Height of the serpentine's bands
set scan_band 20.0

# Power grid
set rail_width 0.44
set rail_via_columns 2
set strap_width 4.0
set strap_pitch 50.4
set strap_offset 12.0
# Metal5 straps run midway between two rails, 2.5 rows above the core's edge and 12 rows apart. A rail's
# via stack to TopMetal1 has a Metal5 pad 0.62 um high on the rail, which then stands 0.58 um from the
# strap (the LEF and the deck, M5.e: 0.24 um); at 10.0 um the pads stood 0.03 um from it.
set metal5_width 2.0
set metal5_pitch 45.36
set metal5_offset 9.45
# TopMetal2 straps cross every engine's TopMetal1 pins, and are the top's own supply pins
set top_strap_width 10.0
set top_strap_pitch 100.0
set top_strap_offset 20.0
set supply_pin_layer TopMetal2

# Placement
set place_density 0.5
set min_signal_layer Metal2
set max_signal_layer TopMetal1
