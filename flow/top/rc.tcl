set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/setRC.tcl

# the platform leaves M8 and M9 without resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Clock wires are estimated as M6 east-west and M7 north-south, at the
# minimum spacing that the clock tree's own nets keep: the platform's values
# of those layers above.
set_wire_rc -clock -h_resistance 1.18619E-02 -h_capacitance 1.76146E-01 -v_resistance 1.25311E-02 -v_capacitance 1.47030E-01

# Signal wires keep the platform's resistance, with the capacitance scaled by
# the ratio of extracted to estimated wire capacitance on the routed top's
# nets over 60 um (1.666, top-eco-fix-probe-3 and top-eco-fix-5). On the
# platform's value the resizer left 2,133 routed pins over the slew limit.
set_wire_rc -signal -resistance 3.23151E-02 -capacitance [expr {1.73323E-01 * 1.666}]
