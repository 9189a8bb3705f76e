# Bank power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps. The M6 straps are the bank's supply pins, which the
# top's M7 straps drop onto.
define_pdn_grid -name bank -voltage_domains CORE -pins M6
add_pdn_stripe -grid bank -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M5 -width $::env(BANK_M5_STRAP_WIDTH) -spacing $::env(BANK_M5_STRAP_SPACING) \
  -pitch $::env(BANK_M5_STRAP_PITCH) -offset $::env(BANK_M5_STRAP_OFFSET)
add_pdn_stripe -grid bank -layer M6 -width $::env(BANK_M6_STRAP_WIDTH) -spacing $::env(BANK_M6_STRAP_SPACING) \
  -pitch $::env(BANK_M6_STRAP_PITCH) -offset $::env(BANK_M6_STRAP_OFFSET)
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# Tag SRAMs. One is 6.08 um wide, so the 5.4 um M5 pitch leaves it a
# single strap of each supply, which carried its whole current (IR drop
# 1.58% on run bank-7). They get M5 pairs every 1.08 um of their own,
# joined to their M4 pins and to the M6 straps. The grid has no halo:
# with one, the bank's M5 straps stop short of the rails beside the tags.
define_pdn_grid -name tags -voltage_domains CORE -macro -cells {fakeram_32x46} -halo {0 0 0 0}
add_pdn_stripe -grid tags -layer M5 -width $::env(BANK_M5_STRAP_WIDTH) -spacing $::env(BANK_M5_STRAP_SPACING) \
  -pitch $::env(BANK_TAG_M5_PITCH) -offset $::env(BANK_TAG_M5_OFFSET)
add_pdn_connect -grid tags -layers {M4 M5}
add_pdn_connect -grid tags -layers {M5 M6}

# Macros: their supply pins are M4 stripes across the whole macro, which
# the M5 straps passing over them pick up.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo [lrepeat 4 $::env(BANK_MACRO_HALO)]
add_pdn_connect -grid macros -layers {M4 M5}
