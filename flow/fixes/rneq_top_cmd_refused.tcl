# ============================================================================
# rneq_top_cmd_refused.tcl: STATUS bit 12 from spare cells
# ============================================================================

# Release 1.3 adds CMD_REFUSED to the release 1.2 layout of the top with
# the spares of groups 00, 01 and 14 alone. Every tapped net is a register
# output or a gate output of the released netlist whose wires stay on M4
# and below, so that a branch on M2 to M4 reaches it. The functions of the
# nets named here are checked against the released netlist before the
# edit (flow/fixes/rneq_top_cmd_refused.nets).

proc released_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the released layout"
  }
  return $net
}

proc register_pin {register pin} {
  global block
  set inst [$block findInst $register]
  if {$inst eq "NULL"} {
    error "no register $register in the released layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "register $register has no net on $pin"
  }
  return [$iterm getNet]
}

proc gate {inst_name args} {
  foreach {pin net} $args {
    reconnect $inst_name $pin $net
  }
}

# ----------------------------------------------------------------------------
# Tapped nets
# ----------------------------------------------------------------------------

foreach bit {6 7 8 9 10 11} {
  set address_n($bit) [register_pin "u_ahb.reg_address\[$bit\]\$_DFFE_PP_" QN]
}
set address3_n       [register_pin {u_ahb.reg_address[3]$_DFFE_PP_} QN]
set done_n           [register_pin {u_regs.reg_done$_DFF_P_} QN]
set write_n          [register_pin {u_ahb.reg_write$_DFFE_PP_} QN]
set request_n        [register_pin {u_ahb.reg_request$_SDFF_PP0_} QN]
set error_n          [register_pin {u_regs.reg_error$_DFFE_PP_} QN]
set read_data_flop   {u_regs.reg_read_data[12]$_DFFE_PP_}
set clock_leaf       [register_pin $read_data_flop CLK]

set address_low_zero [released_net _06250_]
set address_3_not_2_n [released_net _06258_]
set write            [released_net _06263_]
set reset_n          [released_net _06135_]
set read_data_next_n [released_net _06297_]

# The read-data register's D net is an inverter's output, and the new
# logic takes the inverter's input, so the inverter is left without load.
set read_data_next   [register_pin $read_data_flop D]
set inverter [$block findInst _17767_]
if {$inverter eq "NULL" || [[$inverter findITerm A] getNet] ne $read_data_next_n ||
    [[$inverter findITerm Y] getNet] ne $read_data_next} {
  error "the read-data register of bit 12 is not fed by _17767_ from _06297_"
}

# ----------------------------------------------------------------------------
# New nets
# ----------------------------------------------------------------------------

foreach name {
  upper_pair_n middle_pair_n address_8_11_zero lower_pair_n address_4_11_n
  address_4_11_zero address_4_11_nonzero address_3_not_2 address_3_2
  done_write answered_n answered answered_inverse refused_next_n refused_next
  refused_n read_request word_refused status_reset status_set_n status_set
  status_read_n read_data_12
} {
  set fix($name) [new_net fix_$name]
}
set high00 [released_net spare_g00_high]
set low00  [released_net spare_g00_low]
set high01 [released_net spare_g01_high]
set low14  [released_net spare_g14_low]
set high14 [released_net spare_g14_high]

# ----------------------------------------------------------------------------
# Word decode, group 00
# ----------------------------------------------------------------------------

gate spare_g00_nand2_0 A $address_n(10) B $address_n(11) Y $fix(upper_pair_n)
gate spare_g00_nand2_1 A $address_n(8) B $address_n(9) Y $fix(middle_pair_n)
gate spare_g00_nor2_0 A $fix(upper_pair_n) B $fix(middle_pair_n) Y $fix(address_8_11_zero)
gate spare_g00_oai21_0 A1 $address_n(6) A2 $low00 B $address_n(7) Y $fix(lower_pair_n)
gate spare_g00_nor2_1 A $done_n B $write_n Y $fix(done_write)

# ----------------------------------------------------------------------------
# COMMAND answered, group 01
# ----------------------------------------------------------------------------

gate spare_g01_nand2_0 A $fix(address_8_11_zero) B $address_low_zero Y $fix(address_4_11_n)
gate spare_g01_nor2_0 A $fix(address_4_11_n) B $fix(lower_pair_n) Y $fix(address_4_11_zero)
gate spare_g01_inv_0 A $fix(address_4_11_zero) Y $fix(address_4_11_nonzero)
gate spare_g01_inv_1 A $address_3_not_2_n Y $fix(address_3_not_2)
gate spare_g01_nor2_1 A $address3_n B $fix(address_3_not_2) Y $fix(address_3_2)
gate spare_g01_nand2_1 A $fix(done_write) B $fix(address_3_2) Y $fix(answered_n)
gate spare_g01_aoi21_0 A1 $fix(answered_n) A2 $high01 B $fix(address_4_11_nonzero) Y $fix(answered)
gate spare_g01_xor2_0 A $fix(answered) B $high01 Y $fix(answered_inverse)
gate spare_g01_oai21_0 A1 $address_3_not_2_n A2 $reset_n B $high01 Y $fix(status_reset)

# ----------------------------------------------------------------------------
# CMD_REFUSED register and its read, group 14
# ----------------------------------------------------------------------------

gate spare_g14_ao22_0 A1 $fix(answered) A2 $error_n B1 $fix(answered_inverse) B2 $fix(refused_n) \
  Y $fix(refused_next_n)
gate spare_g14_nor2_0 A $fix(refused_next_n) B $reset_n Y $fix(refused_next)
gate spare_g14_dffr_0 D $fix(refused_next) CLK $clock_leaf QN $fix(refused_n)

gate spare_g14_nor2_1 A $request_n B $write Y $fix(read_request)
gate spare_g14_aoi21_0 A1 $fix(address_4_11_nonzero) A2 $high14 B $fix(refused_n) Y $fix(word_refused)
gate spare_g14_nand2_0 A $fix(read_request) B $fix(word_refused) Y $fix(status_read_n)
gate spare_g14_inv_0 A $fix(status_read_n) Y $fix(status_set)
gate spare_g14_nand2_1 A $fix(status_set) B $fix(status_reset) Y $fix(status_set_n)
gate spare_g14_oai21_0 A1 $fix(status_set_n) A2 $low14 B $read_data_next_n Y $fix(read_data_12)
reconnect $read_data_flop D $fix(read_data_12)

puts [format "metal_fix: CMD_REFUSED from groups 00, 01 and 14, clock from %s" [$clock_leaf getName]]
