# ============================================================================
# scenes.tcl: timing modes and corners behind the clock tree
# ============================================================================

# ----------------------------------------------------------------------------
# Corner views
# ----------------------------------------------------------------------------

# The memories have a typical view only, which serves both corners.
proc corner_libs {corner} {
  global sram_lib
  set files [concat [kit_libs $corner] [list $sram_lib]]
  set views [expr {$corner eq "SS" ? $::env(MACRO_LIBS) : $::env(MACRO_LIBS_FAST)}]
  return [concat $files $views]
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Each mode's own file sits beside the functional one.
proc mode_sdc {mode} {
  global sdc_file level
  return [file join [file dirname $sdc_file] ${level}_$mode.sdc]
}

proc read_mode_constraints {scene} {
  set file [mode_sdc [scene_mode $scene]]
  tee -variable messages [list read_sdc -mode $scene $file]
  if {[regexp -line {^.*not found.*$} $messages line]} {
    error "$scene constraint matches nothing: $line"
  }
}

# Each mode and corner is a scene with a mode of its own, named like the
# scene, so that every scene gets the port budgets of its own tree.
proc scene_names {} {
  global timing_modes
  set names {}
  foreach mode $timing_modes {
    foreach corner {slow fast} {
      lappend names ${mode}_$corner
    }
  }
  return $names
}

proc scene_mode {scene} {
  return [lindex [split $scene _] 0]
}

# The scenes stand with their parasitics before their constraints are read,
# because port budgets are measured on the tree. The mean arrival that
# references them is ranked over every scene that the session lists, so
# while a mode's file is read the session lists only that mode's scene, as
# sign-off loads one corner at a time. The first mode named here replaces
# the default one with its pre-tree constraints.
proc open_scenes {parasitics} {
  foreach file [concat [kit_libs FF] $::env(MACRO_LIBS_FAST)] {
    read_liberty $file
  }
  set libraries [dict create slow [corner_libs SS] fast [corner_libs FF]]
  set empty [file tempfile empty_file]
  close $empty
  foreach scene [scene_names] {
    read_sdc -mode $scene $empty_file
    define_scene $scene -mode $scene -liberty [dict get $libraries [lindex [split $scene _] 1]]
  }
  file delete $empty_file
  uplevel #0 $parasitics

  set ::clock_tree_built 1
  rename ::sta::scenes ::sta::session_scenes
  proc ::sta::scenes {} {
    lmap scene [::sta::session_scenes] {
      if {[$scene name] ne $::reading_scene} continue
      set scene
    }
  }
  try {
    foreach scene [scene_names] {
      set ::reading_scene $scene
      set_mode $scene
      read_mode_constraints $scene
    }
  } finally {
    rename ::sta::scenes {}
    rename ::sta::session_scenes ::sta::scenes
  }

  # Loads that the constraints set count the wire only when the parasitics
  # come after them.
  uplevel #0 $parasitics
  set_mode [lindex [scene_names] 0]
}

# ----------------------------------------------------------------------------
# Held ports
# ----------------------------------------------------------------------------

# Ports that a scene's constraints hold by case analysis, with their values
proc held_port_cases {scene} {
  set cases {}
  set in [open [mode_sdc [scene_mode $scene]]]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+?)\}?\]} $line -> value port]} {
      lappend cases $port $value
    }
  }
  close $in
  return $cases
}

proc set_held_ports {held} {
  foreach scene [scene_names] {
    set_mode $scene
    foreach {port value} [held_port_cases $scene] {
      if {$held} {
        set_case_analysis $value [get_ports $port]
      } else {
        unset_case_analysis [get_ports $port]
      }
    }
  }
}

# The scan enable and test mode are held by case analysis in every mode, so
# their trees carry no transition in the timer and repair passes them by,
# while sign-off judges their slew all the same. Their cases are lifted for
# the design rules and set again after.
proc repair_held_ports {} {
  set_held_ports 0
  repair_design -case_ports
  set_held_ports 1
}

proc held_slew_violations {} {
  set_held_ports 0
  set count [sta::max_slew_violation_count]
  set_held_ports 1
  return $count
}

# ----------------------------------------------------------------------------
# Summary by scene
# ----------------------------------------------------------------------------

proc scene_slack {scene side} {
  set paths [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc report_scenes {name} {
  global build_dir
  file mkdir $build_dir/reports
  set out [open $build_dir/reports/$name.rpt w]
  puts $out [format "%-14s %12s %12s" scene "setup (ps)" "hold (ps)"]
  foreach scene [get_scenes *] {
    set scene_name [get_name $scene]
    set line [format "%-14s %12s %12s" $scene_name \
      [scene_slack $scene_name max] [scene_slack $scene_name min]]
    puts $out $line
    puts "$name: $line"
  }
  close $out
}
