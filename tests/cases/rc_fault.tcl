# ----------------------------------------------------------------------------
# rc_fault.tcl : wire estimate with the M4 capacitance 25% high
# ----------------------------------------------------------------------------
# The other values are the OpenRCX figures fitted on the routed lane (M7 and
# V6 on the top), so M4 C is the one layer that must miss.

set_layer_rc -layer M2 -resistance 2.971E-02 -capacitance 1.733E-01
set_layer_rc -layer M3 -resistance 3.128E-02 -capacitance 1.791E-01
set_layer_rc -layer M4 -resistance 1.801E-02 -capacitance 2.375E-01
set_layer_rc -layer M5 -resistance 1.898E-02 -capacitance 1.892E-01
set_layer_rc -layer M6 -resistance 1.187E-02 -capacitance 1.419E-01
set_layer_rc -layer M7 -resistance 1.250E-02 -capacitance 1.266E-01
set_wire_rc -signal -resistance 2.303E-02 -capacitance 1.795E-01

set_layer_rc -via V1 -resistance 1.768E-02
set_layer_rc -via V2 -resistance 1.771E-02
set_layer_rc -via V3 -resistance 1.771E-02
set_layer_rc -via V4 -resistance 1.225E-02
set_layer_rc -via V5 -resistance 1.225E-02
set_layer_rc -via V6 -resistance 8.590E-03
