# ============================================================================
# spares.tcl: spare-cell groups and revision pairs after global placement
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

open_stage $build_dir/5_1_gpl.odb
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set vdd   [$block findNet VDD]
set vss   [$block findNet VSS]

proc connect_supply {inst} {
  global vdd vss
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER  { $iterm connect $vdd }
      GROUND { $iterm connect $vss }
    }
  }
}

proc add_cell {name master_name x y} {
  global db block
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name in the libraries"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  connect_supply $inst
  return $inst
}

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

# Every input of a group hangs on its own tie-low net but for the flop's
# asynchronous set and reset, which hang on its tie-high net, so the flop's
# clock pin is tied and no tree reaches it. Outputs stay open.
set high_pins {SETN RESETN}
set group 0
foreach {site_x site_y} $spare_sites {
  set x [expr {round($site_x * $dbu)}]
  set y [expr {round($site_y * $dbu)}]
  set prefix [format spare_g%02d $group]

  set high_net [odb::dbNet_create $block ${prefix}_high]
  set low_net  [odb::dbNet_create $block ${prefix}_low]
  foreach net [list $high_net $low_net] {
    $net setSigType SIGNAL
  }
  set tie [add_cell ${prefix}_tiehi [lindex $tie_high 0] $x $y]
  [$tie findITerm [lindex $tie_high 1]] connect $high_net
  set tie [add_cell ${prefix}_tielo [lindex $tie_low 0] $x $y]
  [$tie findITerm [lindex $tie_low 1]] connect $low_net

  foreach {kind master count} $spare_cells {
    for {set index 0} {$index < $count} {incr index} {
      set inst [add_cell ${prefix}_${kind}_$index $master $x $y]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[lsearch -exact $high_pins [$mterm getName]] >= 0} {
          $iterm connect $high_net
        } else {
          $iterm connect $low_net
        }
      }
    }
  }
  incr group
}
puts "spares: $group groups"

set open {}
foreach inst [$block getInsts] {
  if {![string match spare_g* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      lappend open [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open] > 0} {
  error "[llength $open] spare inputs left open, first [lrange $open 0 4]"
}

# Sizing, buffering and removal leave the groups alone.
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_g* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# Revision pairs
# ----------------------------------------------------------------------------

# A tie output's net, if anything reads it
proc loaded_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    return NULL
  }
  return $net
}

# Each pair stands at the centre of its bit's loads, the unused cell beside
# the used one, so that the bit's net stays short and low and a fix moves
# only a short connection.
set pairs 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^u_revision\.g_bit\\?\[(\d+)\\?\]\.u_high$} $name -> bit]} {
    continue
  }
  set high $inst
  set low  [$block findInst [string map {u_high u_low} $name]]
  if {$low eq "NULL"} {
    error "revision bit $bit has no tie-low cell"
  }
  set high_net [loaded_net [$high findITerm H]]
  set low_net  [loaded_net [$low findITerm L]]
  if {($high_net eq "NULL") == ($low_net eq "NULL")} {
    error "revision bit $bit must drive its loads from exactly one cell"
  }
  if {$high_net ne "NULL"} {
    set used $high
    set free $low
    set net  $high_net
  } else {
    set used $low
    set free $high
    set net  $low_net
  }
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $used} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr loads
  }
  set x [expr {$sum_x / $loads}]
  set y [expr {$sum_y / $loads}]
  $used setLocation $x $y
  $free setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
  foreach cell [list $used $free] {
    $cell setPlacementStatus PLACED
  }
  foreach cell [list $used $free] {
    $cell setDoNotTouch 1
  }
  $net setDoNotTouch 1
  puts [format "spares: revision bit %d from %s at %.2f %.2f, %d loads" $bit [$used getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $loads]
  incr pairs
}
if {$level eq "rneq_top" && $pairs != 4} {
  error "found $pairs revision pairs, four expected"
}
puts "spares: $pairs revision pairs"

close_stage 5_2_spares
