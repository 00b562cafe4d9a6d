# Parasitic estimates, correlated with the sign-off extraction of the routed block
source $::env(PLATFORM_DIR)/setRC.tcl

# Routing layers, for global-route estimates
# The platform's figures read the worst hundred setup paths 45 ps optimistic
# against OpenRCX at the slow corner, most of it in the data wires of the
# crowded reorder logic. Raising every layer's capacitance by 12% brings the
# mean to 1 ps pessimistic. The same figures also set the clock nets here,
# since estimate_parasitics -global_routing ignores set_wire_rc.
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 2.06687E-01
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.72430E-01
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 2.12166E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.92184E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.97284E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.64674E-01

# Placement and clock-tree estimates
# Steiner trees at the platform's signal figures read the same paths 101 ps
# optimistic, so the signal wire is raised until they match.
set_wire_rc -signal -resistance 3.73E-02 -capacitance 2.18E-01

# The tree's trunk runs on M4 or M6 with short ribs on M5, so the clock wire
# takes the platform's M5 figures, not the platform's 51 ohm/um. They are
# given in full because M5 above now carries the signal correction, which
# would put the clock latency 8 to 14 ps high at placement.
set_wire_rc -clock -resistance 1.93005E-02 -capacitance 1.71593E-01
