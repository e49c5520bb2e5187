source $::env(PLATFORM_DIR)/setRC.tcl

# METAL5
# The platform gives Metal5 half the capacitance of Metal2 to Metal4. Sign-off's extraction of signoff_7
# reads 0.09 to 0.28 fF/um on Metal5 (0.22 fitted over 560 nets), most of it over the SRAMs and the dense
# Metal4 below, so the global-route estimate saw a third of the load on long Metal5 nets and left their
# drivers over the slew limit after routing.
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.2E-04
