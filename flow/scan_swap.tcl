# ============================================================================
# scan_swap.tcl: flops swapped for their scan twins
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

# No constraints are read here, because rebuilt flops would drop the
# exceptions that name them.
read_timing_views
read_db $build_dir/3_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
  error "scan enable port $scan_enable_port has no net"
}

proc excluded {name} {
  global scan_exclude
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Each flop is rebuilt on its twin with the same name and nets. The scan input
# loops back to the flop's own output until the chains are stitched, and the
# enable holds it in functional mode.
set swapped  0
set skipped  0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> base vt]} {
    continue
  }
  if {![dict exists $scan_twins $base]} {
    continue
  }
  set name [$inst getName]
  if {[excluded $name]} {
    incr skipped
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $base]_ASAP7_75t_$vt]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# ----------------------------------------------------------------------------
# Flops left as they are
# ----------------------------------------------------------------------------

set plain [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDF* [$master getName]] && ![$master isBlock]} {
    dict incr plain [$master getName]
  }
}
puts [format "scan swap: %d flops swapped, %d excluded by name" $swapped $skipped]
dict for {master count} $plain {
  puts [format "scan swap: %6d %s left as it is" $count $master]
}

global_connect
close_stage 4_scan
