# ============================================================================
# rneq_top_revision.tcl: flip revision bit 0 in the metal layers
# ============================================================================

# The bit's loads move from the tie-low cell to the tie-high cell beside it,
# and the tie-low cell takes the high cell's open net, so both stay wired as
# a pair for the next change.
set bit 0
set low  ""
set high ""
foreach inst [$block getInsts] {
  if {[regexp "^u_revision\\.g_bit\\\\?\\\[$bit\\\\?\\\]\\.u_(low|high)\$" [$inst getName] -> side]} {
    set $side [$inst getName]
  }
}
if {$low eq "" || $high eq ""} {
  error "revision bit $bit has no tie-cell pair"
}

set used_net [[[$block findInst $low] findITerm L] getNet]
set free_net [[[$block findInst $high] findITerm H] getNet]
if {$used_net eq "NULL" || [llength [$used_net getITerms]] < 2} {
  error "revision bit $bit is not driven by its tie-low cell"
}

reconnect $low  L NULL
reconnect $high H $used_net
if {$free_net ne "NULL"} {
  reconnect $low L $free_net
}
puts "metal_fix: revision bit $bit now from $high, net [$used_net getName]"
