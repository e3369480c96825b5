# ============================================================================
# rneq_slice_inverter_pair.tcl: spare inverter pair into a scan input
# ============================================================================

# The net into the first scan flop of chain 0 carries only scan data, so an
# inverter pair there leaves the function unchanged.
set port [$block findBTerm {scan_in[0]}]
if {$port eq "NULL"} {
  error "no port scan_in\[0\]"
}
set net [$port getNet]
set flop ""
for {set depth 0} {$depth < 8 && $flop eq ""} {incr depth} {
  set next ""
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* [$master getName]] && $pin eq "SI"} {
      set flop [$iterm getInst]
    } elseif {[string match BUF* [$master getName]] && ![$iterm isOutputSignal]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$flop eq ""} {
    if {$next eq ""} {
      error "no scan flop found behind scan_in\[0\]"
    }
    set net $next
  }
}
if {$flop eq ""} {
  error "no scan flop found behind scan_in\[0\]"
}
foreach iterm [$net getITerms] {
  if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
    error "net [$net getName] reaches [[$iterm getInst] getName], not only scan inputs"
  }
}

# Nearest spare group to the flop
lassign [$flop getLocation] flop_x flop_y
set group ""
set best 1e30
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g\d\d)_inv_0$} [$inst getName] -> prefix]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {hypot($x - $flop_x, $y - $flop_y)}]
  if {$distance < $best} {
    set best $distance
    set group $prefix
  }
}
if {$group eq ""} {
  error "no spare group found"
}

set middle [new_net fix_scan_in0_middle]
set output [new_net fix_scan_in0_output]
reconnect ${group}_inv_0 A $net
reconnect ${group}_inv_0 Y $middle
reconnect ${group}_inv_1 A $middle
reconnect ${group}_inv_1 Y $output
reconnect [$flop getName] SI $output
puts [format "metal_fix: %s inverters into %s before %s/SI, %.1f um away" \
  $group [$net getName] [$flop getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
