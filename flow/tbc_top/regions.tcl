# Port stage in the south strip
#
# The port stage's instances, named by TOP_STRIP_CELLS, are fenced into the
# strip. Synthesis names only registers and gates by their module, so the
# fence also takes every combinational cell whose inputs all come from the
# port stage or the south pins, or whose loads are all there. Other cells are
# kept out of the strip, so the fence has to hold whole cones: a cell left
# outside would put a crossing of the lower bank row into a path that
# otherwise stays in the strip.

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set strip_top [expr {$lower_y - $::env(MACRO_ROWS_HALO_Y)}]

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {[string match CORE* [$master getType]] && ![$master isSequential] && ![$inst isFixed]}]
}

# seeds
set member [dict create]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  foreach pattern $::env(TOP_STRIP_CELLS) {
    if {[string match $pattern $name]} {
      dict set member $inst 1
      break
    }
  }
}
foreach pattern $::env(TOP_STRIP_CELLS) {
  set found 0
  dict for {inst flag} $member {
    if {[string match $pattern [plain_name $inst]]} {
      set found 1
      break
    }
  }
  if {!$found} {
    error "TOP_STRIP_CELLS pattern $pattern names no instance"
  }
}
set seed_count [dict size $member]

# nets that reach the south pins
set south_net [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == [[$block getDieArea] yMin] && [$bterm getNet] ne "NULL"} {
        dict set south_net [$bterm getNet] 1
      }
    }
  }
}

proc on_strip_side {net} {
  upvar member member south_net south_net
  if {[dict exists $south_net $net]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![dict exists $member [$iterm getInst]]} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

proc loads_on_strip_side {net} {
  upvar member member south_net south_net
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {![dict exists $member [$iterm getInst]]} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0 || [dict exists $south_net $net]}]
}

# Cones grow until no cell joins.
set logic {}
foreach inst [$block getInsts] {
  if {[is_logic $inst] && ![dict exists $member $inst]} {
    lappend logic $inst
  }
}
set grown 1
while {$grown} {
  set grown 0
  set rest {}
  foreach inst $logic {
    set inputs_here 1
    set outputs_here 1
    set signals 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial]} {
        continue
      }
      incr signals
      if {[$iterm isInputSignal] && $inputs_here && ![on_strip_side $net]} {
        set inputs_here 0
      }
      if {[$iterm isOutputSignal] && $outputs_here && ![loads_on_strip_side $net]} {
        set outputs_here 0
      }
    }
    if {$signals > 0 && ($inputs_here || $outputs_here)} {
      dict set member $inst 1
      set grown 1
    } else {
      lappend rest $inst
    }
  }
  set logic $rest
}

set region [odb::dbRegion_create $block south_strip]
set core [$block getCoreArea]
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] [ord::microns_to_dbu $strip_top]
set area 0.0
dict for {inst flag} $member {
  $region addInst $inst
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "south strip: %d instances (%d by name), %.0f um2" [dict size $member] $seed_count $area]
