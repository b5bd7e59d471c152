set design capuchin_se

# SOURCES
set sdc_file $::env(SDC_FILE)
set blackboxes {se_channel}
# The partition's RTL is parsed though black-boxed, so its macros need a view.
set synth_macro_libs [lmap views [dict values $regfile_views] {lindex $views 1}]
# Kogge-Stone carry trees, faster than the default map on the address adders
set synth_options {-noabc -extra-map +/choices/kogge-stone.v}

# VIEWS
# The partition is hardened and read through its abstract.
set partition_master se_channel
set partition_build [expr {[info exists ::env(PARTITION_BUILD)] ? $::env(PARTITION_BUILD) : "build/se_channel"}]
# The register files' view is read too, since the shared constraints name
# them for the flat sign-off.
set regfile_master fakeregfile_32x46
set macro_lefs [list $partition_build/$partition_master.lef]
set macro_libs {}
foreach corner $corners {
  dict set macro_libs $corner [list $partition_build/${partition_master}_$corner.lib [lindex [dict get $regfile_views $regfile_master] 1]]
}

# FLOORPLAN
set spine_width 100.0
set north_bar 10.0
set south_bar 20.0
set mid_channel 8.0
set core_margin 2.16
set macro_halo 1.0
set min_route_layer M2
set min_clock_layer M4
set max_route_layer M7
set supply_layer M9

# PLACEMENT
set place_density 0.60

# TIMING REPAIR
# The routed top lost up to 29 ps of setup from global route to
# extraction, and hold up to 19 ps.
set setup_margin 20
set hold_margin 15

# The ECO repairs on extracted parasitics, and its detailed route redraws
# every wire. That route cost the arbiter's paths 12 ps of setup and raised
# repaired slews by up to 28% (first ECO on top-route-3 and part-route-3).
set eco_setup_margin 20
set eco_hold_margin 8
set eco_slew_margin 40
set eco_wire_cap_scale 2.0

# Vt swaps after the ECO's route, on extracted parasitics. Each round takes
# the cells of the paths under the margin one flavour faster, where hold
# keeps its margin.
set vt_setup_margin 10
set vt_hold_margin 8
set vt_rounds 5
# The vt stage also trims the top's clock (vt_swap.tcl, CLOCK TRIM), with
# clock nets held 5 ps under the SDC's clock-path slew limit.
set vt_clock_trim 1
set vt_clock_slew 55.0

# The ECO pads the spine's clock leaves again on extracted wires, towards
# the partitions' register arrival (eco.tcl, CLOCK LEAF BALANCE), at SS
# and FF together. TT gets no corner of its own, since a clock stage's TT
# delay lies within 2% of 0.39 of its SS delay plus 0.59 of its FF delay,
# for cells and wires alike (1st to 99th percentile, top-branch sign-off).
set eco_leaf_balance 1
set eco_leaf_corners {SS FF}
# The ECO aims the leaves 8 ps late, because the vt stage can bring a late
# leaf in without new wires but cannot delay an early one. In top-branch
# the routed spine registers sat a median 6 ps early against their partners
# at SS.
set eco_leaf_offset 8.0

# CLOCK
# The spine's registers are balanced to the partitions' registers: the
# estimated arrival at the partitions' clock pins plus the register arrival
# that the partition's abstract measured. Routed, the spine's early leaves
# came in up to 50 ps earlier than estimated and its late ones about as
# estimated, and the partition pins 12 to 35 ps earlier (late arrivals at
# SS, top-eco-2 against its tree stage). The ECO pads early leaves up to
# the partitions' routed port-register arrival but cannot speed up a late
# one, so the tree aims 25 ps early.
set partition_leaf_offset -25.0
# Spine leaf drivers are split so that the partition registers behind
# each one's ports lie within this span (ps, late at SS, from the
# partition's clock pin). The boundary limit is 30 ps, and the ECO's pads
# and its route take up to half of it.
set leaf_port_span 10.0

# SCAN
set scan_chains 32
set max_chain_length 1600
set scan_band 5.0
