set design se_channel

# SOURCES
set sdc_file $::env(SDC_FILE)
set blackboxes {}
# The RTL names both register files, whichever FIFO_LINES chooses.
set synth_macro_libs [lmap views [dict values $regfile_views] {lindex $views 1}]
# Kogge-Stone carry trees, faster than the default map on the address adders
set synth_options {-noabc -extra-map +/choices/kogge-stone.v}

# VIEWS
# FIFO_LINES = 32 gives twelve 32x46 register files.
set regfile_master fakeregfile_32x46
lassign [dict get $regfile_views $regfile_master] regfile_lef regfile_lib
set macro_lefs [list $regfile_lef]
set macro_libs [dict create SS $regfile_lib TT $regfile_lib FF $regfile_lib]

# FLOORPLAN
set core_utilization 0.52
set aspect_ratio 1.5
# Width and height of the outline fixed at RTL freeze (die 94.608 x 142.56 um).
# Without them the core is derived from the two above and grows with the cells.
set core_size {92.448 140.4}
# Two macros face each other over a channel, about 210 wires at its mouth.
set macro_channel 7.992
set regfile_count 12
set macro_halo 1.0
set core_margin 1.08
set pin_layer M4
set min_route_layer M2
set min_clock_layer M4
set max_route_layer M5
set supply_layer M5

# PLACEMENT
set place_density 0.60

# TIMING REPAIR
# Hold inside the partition reads a few picoseconds worse in flat timing
# than alone, and extraction moved setup by up to 10 ps from global route.
set setup_margin 10
set hold_margin 16

# The ECO repairs on extracted parasitics, and its detailed route redraws
# every wire. That route moved setup by up to 3 ps and raised repaired slews
# by up to 28% (first ECO on part-route-3).
set eco_setup_margin 10
set eco_hold_margin 8
set eco_slew_margin 40
set eco_wire_cap_scale 2.0

# Vt swaps after the ECO's route, on extracted parasitics. Each round takes
# the cells of the paths under the margin one flavour faster, where hold
# keeps its margin.
set vt_setup_margin 10
set vt_hold_margin 8
set vt_rounds 5
# Clock nets held 5 ps under the SDC's clock-path slew limit
set vt_clock_slew 55.0

# The partition's own tree is not padded again in the ECO.
set eco_leaf_balance 0

# SCAN
set scan_chains 8
set max_chain_length 1600
set scan_band 5.0
set partition_master ""
