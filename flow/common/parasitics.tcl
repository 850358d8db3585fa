source $::env(PLATFORM_DIR)/setRC.tcl

# the platform leaves M8 and M9 without resistance, which stops the drop analysis; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# clock nets run on M5, not at the platform's 51 ohm/um average
set_wire_rc -clock -layer M5
