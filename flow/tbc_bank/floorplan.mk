# Floorplan stage

# Outline from the scan-swapped netlist
export BANK_UTILIZATION = 54
export BANK_ASPECT      = 1.4
export BANK_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(BANK_FLOW_DIR)/outline.tcl

# Pins on the spine edge, which is north for a bank of the lower row
export BANK_PIN_LAYER      = M5
export BANK_PIN_CORNER_GAP = 2
export FOOTPRINT_TCL       = $(BANK_FLOW_DIR)/pins.tcl

# Macro walls below the spine band, which is at least BANK_BAND_DEPTH deep
export BANK_BAND_DEPTH     = 20
export BANK_MACRO_HALO     = 2
export MACRO_ROWS_HALO_X   = $(BANK_MACRO_HALO)
export MACRO_ROWS_HALO_Y   = $(BANK_MACRO_HALO)
export MACRO_PLACE_HALO    = $(BANK_MACRO_HALO) $(BANK_MACRO_HALO)
export MACRO_PLACEMENT_TCL = $(BANK_FLOW_DIR)/macros.tcl

export BANK_TAP_DISTANCE = 25
export TAPCELL_TCL       = $(BANK_FLOW_DIR)/tapcell.tcl

# Power grid: M1 and M2 rails, M5 and M6 straps, M6 as the supply pins
export BANK_M5_STRAP_WIDTH   = 0.12
export BANK_M5_STRAP_SPACING = 0.072
export BANK_M5_STRAP_PITCH   = 5.4
export BANK_M5_STRAP_OFFSET  = 0.3
export BANK_M6_STRAP_WIDTH   = 0.288
export BANK_M6_STRAP_SPACING = 0.096
export BANK_M6_STRAP_PITCH   = 5.4
export BANK_M6_STRAP_OFFSET  = 0.513
export BANK_TAG_M5_PITCH     = 1.08
export BANK_TAG_M5_OFFSET    = 0.3
export PDN_TCL               = $(BANK_FLOW_DIR)/pdn.tcl

# Scan flop swap
export SCAN_FLOP_MAP      = DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
export POST_FLOORPLAN_TCL = $(FLOW_COMMON_DIR)/scan_swap.tcl
