# Top power grid

source [file join [file dirname [info script]] outline.tcl]

# bump map
set bump_file [open $::env(TOP_BUMPS)]
set bump_text [read $bump_file]
close $bump_file
if {![regexp {bumps\.py ([-0-9. ]+);} $bump_text -> bump_die] ||
    [lmap value $bump_die {format %.3f $value}] ne [list 0.000 0.000 $die_width $die_height]} {
  error "$::env(TOP_BUMPS) is not made for a die of $die_width x $die_height um: run make bumps-top"
}
regexp {sources\.VDD = \[\s*\["M9", ([-0-9.]+),} $bump_text -> first_vdd_x

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9

# cell rows of the south strip and the spine
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 is kept sparse, because the spine's horizontal wiring runs on it
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# M7 over the whole core, crossing the banks' M6 supply pins. The straps
# come in VDD and VSS pairs, twelve to a bank column, and one pair straddles
# the middle of every bank. Sign-off draws a bank's current from the middle
# of each of its M6 pins, so without a strap there that current first ran
# 6.8 um along a 0.288 um pin, which cost the banks 8 mV on run top-7.
set m7_width 0.544
set m7_spacing 0.536
set m7_pitch [expr {$bank_pitch / 12}]
set bank_middle [expr {[lindex $bank_x 0] + $bank_width / 2}]
set m7_offset [expr {fmod($bank_middle - ($m7_width + $m7_spacing) / 2 - [lindex $core_box 0], $m7_pitch)}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset

# M8 and M9 mesh at the layers' widest strap, VDD and VSS alternating every
# 3.125 um, so that each bump's pad lies over two straps of its net. The
# thin straps of a first grid (1.6 um every 12.5 um) lost most of the top's
# drop in spreading from the bumps.
set mesh_pitch 6.25
set mesh_width 2.0
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
# offsets count to the centre of the first strap
set m9_offset [expr {fmod($first_vdd_x - [lindex $core_box 0], $mesh_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The stock via arrays break the cut spacing rules above M6.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.4

# banks: the M7 straps drop onto their M6 supply pins
define_pdn_grid -name bank -macro -cells {tbc_bank} -voltage_domains CORE -halo 2.0
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.34 0.08}
