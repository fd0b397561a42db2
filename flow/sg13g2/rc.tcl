source $::env(PLATFORM_DIR)/setRC.tcl

# clock wires on Metal3 to Metal5
# the platform's estimate of 2.5 ohm/um is that of Metal2, against about 0.9
# on the layers that fastroute.tcl gives the clock nets
set_wire_rc -clock -layers {Metal3 Metal4 Metal5}
