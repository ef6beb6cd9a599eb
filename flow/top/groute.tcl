# The top's global route, as the route stage and the ECO run it.
proc top_global_route {congestion_report} {
  # The overflow sits in a strip a few um above the partitions' north edges,
  # where every window-bus and deskew bit turns down onto its M3 or M5 pin. With
  # the stock reduction on the vertical layers too few tracks were left there,
  # so M3, M5 and M7 keep more of their tracks.
  set_global_routing_layer_adjustment M2 0.35
  set_global_routing_layer_adjustment M3 0.15
  set_global_routing_layer_adjustment M4 0.2
  set_global_routing_layer_adjustment M5 0.1
  set_global_routing_layer_adjustment M6 0.15
  set_global_routing_layer_adjustment M7 0.05
  # A residue of about 60 overflowing edges in those strips is left to the
  # detailed router, and the figure is kept in the report.
  # Layer assignment weighs each layer's resistance. Without it the router
  # gave M2 30% of its capacity's use and M7 2%, and the window bus's
  # repeater stages took 200 to 400 ps each (-736.6 ps, top-route-4); with it
  # the same placement read -179.0 ps (trial top-grx-4).
  # When its iterations end with overflow the router drops the non-default
  # rule of some clock nets and starts them again, and in that second round
  # it stopped on GRT-0183 (heap underflow in its maze route) on a window
  # net after 70 minutes (top-route-17). The first round had reached no
  # overflow by its 14th iteration on the RTL of 01304d1 (top-route-15), so
  # it has 30, and a congestion report every 5 iterations shows where the
  # overflow stays.
  global_route -congestion_iterations 30 -allow_congestion -resistance_aware \
    -congestion_report_file $congestion_report -congestion_report_iter_step 5 -verbose
}
