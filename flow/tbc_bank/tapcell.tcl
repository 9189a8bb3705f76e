# Taps and end caps
#
# The kit allows at most 30 um from any device to a substrate contact
# (ACTIVE.LUP.1). Taps every 25 um in a row, staggered between rows, keep
# every device within that, as the platform's own tap script does.

tapcell \
  -distance $::env(BANK_TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
