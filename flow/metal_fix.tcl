# ============================================================================
# metal_fix.tcl: metal-only change on a routed level
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

set fix_dir $::env(FIX_DIR)
file mkdir $fix_dir/reports
set started [clock milliseconds]

# A change drawn by hand arrives as an edited DEF and needs no routing.
set drawn [expr {[info exists ::env(FIX_DEF)] && $::env(FIX_DEF) ne ""}]
if {$drawn} {
  read_physical_views
  read_def $::env(FIX_DEF)
} else {
  open_stage $::env(FIX_START)
}
set block [ord::get_db_block]
set fix_nets {}
set lost_nets {}

# ----------------------------------------------------------------------------
# Edit helpers
# ----------------------------------------------------------------------------

# Spares, revision pairs and their nets are dont_touch, which also bars a
# reconnection, so the flag is dropped for the edit and set again after.
proc reconnect {inst_name pin_name net} {
  global block fix_nets lost_nets
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "no pin $pin_name on $inst_name"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  foreach touched [list $old $net] {
    if {$touched ne "NULL"} {
      $touched setDoNotTouch 0
      if {[lsearch -exact $fix_nets $touched] < 0} {
        lappend fix_nets $touched
      }
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    if {$old ne $net && [lsearch -exact $lost_nets $old] < 0} {
      lappend lost_nets $old
    }
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  $inst setDoNotTouch $held
}

# Highest routing level of a net's wire, from its paths and vias
proc wire_top_level {wire} {
  set top 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    set level [$layer getRoutingLevel]
    if {$level > $top} {
      set top $level
    }
  }
  return $top
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  $net setSigType SIGNAL
  return $net
}

# ----------------------------------------------------------------------------
# Netlist edit
# ----------------------------------------------------------------------------

if {$drawn} {
  set names [open $::env(FIX_NETS)]
  foreach name [split [string trim [read $names]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name in the edited DEF"
    }
    lappend fix_nets $net
  }
  close $names
} else {
  source $::env(FIX_EDIT)
}
if {[llength $fix_nets] == 0} {
  error "the edit touched no net"
}

# The negative control moves one cell as well, which a metal-only change
# must never do.
if {[info exists ::env(FIX_MOVE_CELL)] && $::env(FIX_MOVE_CELL) ne ""} {
  set inst [$block findInst $::env(FIX_MOVE_CELL)]
  if {$inst eq "NULL"} {
    error "no instance $::env(FIX_MOVE_CELL) to move"
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  set moved [$inst getName]
  puts "metal_fix: moved $moved by its width"
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

set report [open $fix_dir/reports/fix_changes.rpt w]
if {!$drawn} {

  # A net that lost a pin is routed anew, since its old wire would reach a
  # pin of another net. A net that only gained pins keeps its wire and gets
  # a branch. Every touched net stays on the fix layers (the hook holds
  # them), and all other nets are held as special nets while the router
  # works, because it moves neighbours to make way and lifted one onto M5.
  lassign [split $routing_layers -] bottom_layer top_layer
  lassign [split $fix_layers -] fix_bottom fix_top
  set fix_top_level [[[ord::get_db_tech] findLayer $fix_top] getRoutingLevel]
  set_routing_layers -signal $fix_layers
  global_route -start_incremental
  puts $report [format "%-40s %8s %10s  %s" net pins "old um" wire]
  foreach net $fix_nets {
    set length 0.0
    set wire [$net getWire]
    set kind new
    if {$wire ne "NULL"} {
      set length [expr {[$wire getLength] / double([$block getDbUnitsPerMicron])}]
      if {[lsearch -exact $lost_nets $net] >= 0} {
        odb::dbWire_destroy $wire
        set kind "routed anew"
      } else {
        set kind "kept, branch added"
        set top_level [wire_top_level $wire]
        if {$top_level > $fix_top_level} {
          error "net [$net getName] has wire above $fix_top and can take no branch on the fix layers"
        }
      }
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    puts $report [format "%-40s %8d %10.2f  %s" [$net getName] $pins $length $kind]
  }
  global_route -end_incremental

  set names {}
  set tapped {}
  foreach net $fix_nets {
    lappend names [$net getName]
    if {[$net getWire] ne "NULL"} {
      lappend tapped [$net getName]
    }
  }
  set ::fix_route_names $names
  set ::fix_first_names $tapped
  set ::fix_route_options {}
  run_hook fix/route_setup
  set held {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [lsearch -exact $fix_nets $net] < 0} {
      $net setSpecial
      lappend held $net
    }
  }
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer {*}$::fix_route_options \
    -output_drc $fix_dir/reports/fix_drc.rpt -verbose 1
  foreach net $held {
    $net clearSpecial
  }
  puts "metal_fix: [llength $held] nets held while routing"

  foreach net $fix_nets {
    if {[string match spare_g* [$net getName]] || [string match u_revision* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

drt::check_drc -output_file $fix_dir/reports/fix_drc_final.rpt
if {![file exists $fix_dir/reports/fix_drc_final.rpt]} {
  error "the router's checker wrote no report"
}
set drc_file [open $fix_dir/reports/fix_drc_final.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
set wiring_faults 0
run_hook fix/checks

puts $report ""
puts $report [format "%-40s %8s %10s" net pins "new um"]
set routed 0
foreach net $fix_nets {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set wire [$net getWire]
  if {$pins < 2} {
    puts $report [format "%-40s %8d %10s" [$net getName] $pins "open"]
    continue
  }
  if {$wire eq "NULL"} {
    error "net [$net getName] has no wire after routing"
  }
  set length [expr {[$wire getLength] / double([$block getDbUnitsPerMicron])}]
  puts $report [format "%-40s %8d %10.2f" [$net getName] $pins $length]
  incr routed
}
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
puts $report ""
puts $report [format "nets routed again  %d" $routed]
puts $report [format "DRC markers        %d" $markers]
puts $report [format "wiring faults      %d" $wiring_faults]
puts $report [format "edit and route     %.1f s" $seconds]
close $report
puts "metal_fix: $routed nets routed again, $markers DRC markers, [format %.1f $seconds] s"
# The moved cell of the negative control may overlap its neighbour, and
# its copy only has to reach the frozen check.
if {($markers > 0 || $wiring_faults > 0) && ![info exists moved]} {
  error "the fix leaves $markers DRC markers and $wiring_faults wiring faults"
}

set names [open $fix_dir/fixed_nets.txt w]
foreach net $fix_nets {
  puts $names [$net getName]
}
close $names

write_db  $fix_dir/8_fix.odb
write_def $fix_dir/8_fix.def
write_verilog $fix_dir/8_fix.v
