set design warp_lane
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set thread_count 4

# kit views
set vt_flavors [lmap vt $::env(LANE_VT) { string map {VT ""} $vt }]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vt_flavors { format %s/lef/asap7sc7p5t_28_%s_1x_220121a.lef $platform_dir $vt }]
set corners {SS TT FF}
set timing_corner SS

# floorplan
set utilization 0.54
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set core_margin 1.08
set outline_grid 0.432
# The outline with which the top was placed and routed (derived from the
# netlist of run lane-final-3 at 0.54), held while the utilization in it
# stays within the band.
set held_die {95.040 65.340}
set held_utilization_band {0.53 0.55}

# pins
set south_pattern lane_*
set west_pattern ring_in_*
set east_pattern ring_out_*
set middle_ports {core_clk core_rst_n ring_clk ring_rst_n scan_clk scan_mode scan_en scan_in scan_out}
set middle_slots 3
set north_layers {M3 M5}
set north_pitch 0.144
set side_layer M4
set side_pitch 0.480
set south_layer M5
set south_pitch 0.480
set pin_length 0.200
set corner_keepout 2.160
set ring_pin_offset 5.0

# power grid
set rail_width 0.018
set strap_m5 {width 0.120 spacing 0.072 pitch 5.400 offset 0.300}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.400 offset 0.513}
set supply_pin_layer M6

# taps
set tap_distance 25

# scan
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
set lockup_cell DLLx1
set lockup_prefix scan_lockup
set segment_order {core_clk lane_rclk ring_clk}

# placement
set placement_density 0.64
set placement_padding 1
set utilization_ceiling 0.70

# routing
set min_routing_layer M1
set max_routing_layer M6
set min_signal_layer M2
set min_clock_layer M4
