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

proc read_mode_constraints {mode} {
  set file [mode_sdc $mode]
  tee -variable messages [list read_sdc -mode $mode $file]
  if {[regexp -line {^.*not found.*$} $messages line]} {
    error "$mode constraint matches nothing: $line"
  }
}

# The first mode named here replaces the default one with its pre-tree
# constraints. Port budgets then count from the mean arrival of the tree.
proc open_scenes {} {
  global timing_modes
  foreach file [concat [kit_libs FF] $::env(MACRO_LIBS_FAST)] {
    read_liberty $file
  }
  set ::clock_tree_built 1
  foreach mode $timing_modes {
    read_mode_constraints $mode
  }
  set slow [corner_libs SS]
  set fast [corner_libs FF]
  foreach mode $timing_modes {
    define_scene ${mode}_slow -mode $mode -liberty $slow
    define_scene ${mode}_fast -mode $mode -liberty $fast
  }
  set_mode [lindex $timing_modes 0]
}

# ----------------------------------------------------------------------------
# Held ports
# ----------------------------------------------------------------------------

# The scan enable is held by case analysis in every mode, so the timer gives
# its tree no slew and repair passes it by. The hold is lifted in every mode
# for one repair and then set again to each mode's own value.
proc repair_held_ports {} {
  global timing_modes scan_enable_port
  set pattern [string map [list PORT $scan_enable_port] \
    {set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?PORT\}?\]}]
  set values {}
  foreach mode $timing_modes {
    set file [open [mode_sdc $mode]]
    set text [read $file]
    close $file
    if {![regexp $pattern $text -> value]} {
      error "$mode constraints hold no value on $scan_enable_port"
    }
    dict set values $mode $value
    set_mode $mode
    unset_case_analysis [get_ports $scan_enable_port]
  }
  repair_design
  dict for {mode value} $values {
    set_mode $mode
    set_case_analysis $value [get_ports $scan_enable_port]
  }
  set_mode [lindex $timing_modes 0]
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
