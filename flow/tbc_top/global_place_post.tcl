# After global placement: scan-enable tree, port buffers, the strip's fence

source $::env(FLOW_COMMON_DIR)/scan_enable_tree.tcl

# The ports are buffered only now, where the buffers land beside their
# pins, because before global placement the strip's fence would have kept
# those of the south pins out of the strip.
buffer_ports

source [file join [file dirname [info script]] strip_side.tcl]
