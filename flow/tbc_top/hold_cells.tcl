# Delay cells for hold repair
# The platform's pattern *xp* bars the HB delay cells together with the
# weak gates, and hold repair then pads with plain buffers, which give less
# delay for their area. The RVT delay cells are freed from the clock tree
# on.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
set barred {}
foreach cell [get_lib_cells $::env(DONT_USE_CELLS)] {
  set name [get_name $cell]
  if { ![string match HB*xp67_ASAP7_75t_R $name] } {
    lappend barred $name
  }
}
set ::env(DONT_USE_CELLS) [lsort -unique $barred]
