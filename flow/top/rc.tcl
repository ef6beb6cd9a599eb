set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/setRC.tcl

# the platform leaves M8 and M9 without resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Clock wires are estimated as M6 east-west and M7 north-south, at the
# minimum spacing that the clock tree's own nets keep: the platform's values
# of those layers above.
set_wire_rc -clock -h_resistance 1.18619E-02 -h_capacitance 1.76146E-01 -v_resistance 1.25311E-02 -v_capacitance 1.47030E-01
