# the partitions are black boxes whose views carry no parameters, and the
# netlist readers of the later stages take none
setparam -unset H_TAPS t:warp_lane
