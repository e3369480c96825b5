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

# ----------------------------------------------------------------------------
# Edit helpers
# ----------------------------------------------------------------------------

# Spares, revision pairs and their nets are dont_touch, which also bars a
# reconnection, so the flag is dropped for the edit and set again after.
proc reconnect {inst_name pin_name net} {
  global block fix_nets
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
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  $inst setDoNotTouch $held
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

  # Guides for the new wires stay on M2 to M4, below every strap of the
  # grid, while the detailed router keeps the level's own range, because a
  # narrower one makes it rework every net that reaches above.
  lassign [split $routing_layers -] bottom_layer top_layer
  set_routing_layers -signal $fix_layers
  global_route -start_incremental
  puts $report [format "%-40s %8s %10s" net pins "old um"]
  foreach net $fix_nets {
    set length 0.0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set length [expr {[$wire getLength] / double([$block getDbUnitsPerMicron])}]
      odb::dbWire_destroy $wire
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    puts $report [format "%-40s %8d %10.2f" [$net getName] $pins $length]
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $fix_dir/reports/fix_drc.rpt -verbose 1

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

write_db  $fix_dir/8_fix.odb
write_def $fix_dir/8_fix.def
write_verilog $fix_dir/8_fix.v
