# Wire values of the platform, and of M8 and M9, which it leaves out

source $::env(PLATFORM_DIR)/setRC.tcl

# The power grid's drop analysis stops on layers without resistance (PSM-0021).
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
