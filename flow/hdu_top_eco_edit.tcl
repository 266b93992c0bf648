# Revision 2 of the top: event counter clear, ID and the tiles' enable

# The edit is written against release 1.1's routed top. Registers are found by name, and the two
# gates of the read multiplexer that carry the ID constant by name and structure, which the edit
# checks first.

# Registers' outputs
# Scan flops have only QN, so each register is read inverted.
proc register_qn {name} {
  return [eco_pin_net $name QN]
}

set write_ready_n [register_qn {u_register_file.write_ready$_DFF_P_}]
set axil_reset [register_qn {u_clock_divider.axil_reset_n$_DFFE_PP_}]
for {set bit 0} {$bit < 12} {incr bit} {
  set address($bit) [register_qn "u_register_file.write_address\[$bit\]\$_DFFE_PP_"]
}
for {set bit 0} {$bit < 4} {incr bit} {
  set strobe($bit) [register_qn "u_register_file.write_strobe\[$bit\]\$_DFFE_PP_"]
}

# The divider's gate enable is high in the clk cycle before each clk_axi edge
set axil_edge [eco_pin_net u_clock_divider.u_gate.u_cell ENA]

# Take the core reset from the counters' own copy, high in reset, since its register stands at the
# west edge and its net there would cross the die
eco_expect _34297_ NOR2x1_ASAP7_75t_R Y _14186_
eco_expect {u_event_counters.count_timeout[0]$_DFF_P_} SDFHx2_ASAP7_75t_L D _14186_
eco_expect _34297_ NOR2x1_ASAP7_75t_R A _12506_
set core_reset [eco_pin_net _34297_ A]

# Decode an accepted write with a strobe to the counters' addresses, 0x020 to 0x028
eco_cell eco_clear_address_high AND5x1_ASAP7_75t_R \
  [list A $address(11) B $address(10) C $address(9) D $address(8) E $address(7) Y [eco_net eco_clear_address_high]]
eco_cell eco_clear_address_low AND4x1_ASAP7_75t_R \
  [list A $address(6) B $address(4) C $address(1) D $address(0) Y [eco_net eco_clear_address_low]]
eco_cell eco_clear_enables NOR3x2_ASAP7_75t_R \
  [list A $write_ready_n B $axil_reset C $core_reset Y [eco_net eco_clear_enables]]
eco_cell eco_clear_strobes_low AND4x1_ASAP7_75t_R \
  [list A $strobe(0) B $strobe(1) C $strobe(2) D $strobe(3) Y [eco_net eco_clear_strobes_low]]
eco_cell eco_clear_select NOR2x1_ASAP7_75t_R \
  [list A [eco_net eco_clear_strobes_low] B $address(5) Y [eco_net eco_clear_select]]
eco_cell eco_clear_common AND5x1_ASAP7_75t_R \
  [list A [eco_net eco_clear_address_high] B [eco_net eco_clear_address_low] C [eco_net eco_clear_enables] \
    D [eco_net eco_clear_select] E $axil_edge Y [eco_net eco_clear_common]]

# Pick each counter's address, as an active-low clear
set common [eco_net eco_clear_common]
eco_cell eco_clear_timeout NAND3x2_ASAP7_75t_R \
  [list A $common B $address(3) C $address(2) Y [eco_net eco_clear_timeout_n]]
eco_cell eco_clear_late_pick NAND2x2_ASAP7_75t_R [list A $common B $address(3) Y [eco_net eco_clear_late_pick]]
eco_cell eco_clear_late OR2x2_ASAP7_75t_R \
  [list A [eco_net eco_clear_late_pick] B $address(2) Y [eco_net eco_clear_late_n]]
eco_cell eco_clear_stray_pick NAND2x2_ASAP7_75t_R [list A $common B $address(2) Y [eco_net eco_clear_stray_pick]]
eco_cell eco_clear_stray OR2x2_ASAP7_75t_R \
  [list A [eco_net eco_clear_stray_pick] B $address(3) Y [eco_net eco_clear_stray_n]]

# Gate each accumulator's D pin
# A clear loads the events of its edge in place of the sum, so the low bits take the total's register
# and the others go to 0. The old adders and the reset stay in the old D nets.
foreach {counter total width} {timeout timeouts 6 late late 5 stray stray 5} {
  set clear_n [eco_net eco_clear_${counter}_n]
  for {set bit 0} {$bit < 32} {incr bit} {
    set register "u_event_counters.count_$counter\[$bit\]\$_DFF_P_"
    set sum [eco_pin_net $register D]
    set gated [eco_net eco_count_${counter}_$bit]
    if {$bit < $width} {
      set total_n [register_qn "u_event_counters.total_$total\[$bit\]\$_DFF_P_"]
      eco_cell eco_count_${counter}_${bit}_load NOR2x1_ASAP7_75t_R \
        [list A $clear_n B $total_n Y [eco_net eco_count_${counter}_${bit}_load]]
      eco_cell eco_count_${counter}_$bit AO21x1_ASAP7_75t_R \
        [list A1 $clear_n A2 $sum B [eco_net eco_count_${counter}_${bit}_load] Y $gated]
    } else {
      eco_cell eco_count_${counter}_$bit AND2x2_ASAP7_75t_R [list A $sum B $clear_n Y $gated]
    }
    eco_reconnect $register D $gated
  }
}

# Read the new ID, 0x4844_5502
# The ID address's decode enters bit 0 of the read value as an OR term, and bit 1 has none. The term
# moves to a new OR gate ahead of bit 1's output register, and bit 0's OR input is tied low.
eco_expect _33790_ OR4x1_ASAP7_75t_R D _12453_
eco_expect _33814_ AO32x1_ASAP7_75t_R A1 _13692_
eco_expect {u_register_file.axil_rdata[0]$_DFFE_PP_} SDFHx1_ASAP7_75t_R D _13673_
eco_expect {u_register_file.axil_rdata[1]$_DFFE_PP_} SDFHx1_ASAP7_75t_R D _13693_
eco_expect _33814_ AO32x1_ASAP7_75t_R Y _13693_
set id_decode [eco_pin_net _33790_ D]
eco_cell eco_id_bit0_tie TIELOx1_ASAP7_75t_R [list L [eco_net eco_id_bit0_low]]
eco_reconnect _33790_ D [eco_net eco_id_bit0_low]
eco_cell eco_id_bit1 OR2x2_ASAP7_75t_R [list A [eco_pin_net _33814_ A1] B $id_decode Y [eco_net eco_id_bit1]]
eco_reconnect _33814_ A1 [eco_net eco_id_bit1]

# Close the tiles' call ports once the divider has decided to reset the AXI4-Lite domain
# The enable's AND takes axil_reset_n on its B pin, and a NOR of the QN outputs of axil_reset_n and
# axil_release gives it axil_reset_n && axil_release instead.
eco_expect _32196_ AND2x2_ASAP7_75t_L Y _12054_
eco_expect _32196_ AND2x2_ASAP7_75t_L A _12053_
eco_expect _32196_ AND2x2_ASAP7_75t_L B net17487
eco_expect _32195_ INVx2_ASAP7_75t_R Y _12053_
eco_expect _32195_ INVx2_ASAP7_75t_R A [[register_qn {u_register_file.config_enable$_DFFE_PP_}] getName]
set axil_release_n [register_qn {u_clock_divider.axil_release$_DFF_P_}]
eco_cell eco_tile_enable_release NOR2x2_ASAP7_75t_R \
  [list A $axil_reset B $axil_release_n Y [eco_net eco_tile_enable_release]]
eco_reconnect _32196_ B [eco_net eco_tile_enable_release]

# Buffer each clear across its counter's 43 loads, once the new cells are placed
foreach counter {timeout late stray} {
  lappend eco_fanouts [list [eco_net eco_clear_${counter}_n] BUFx4_ASAP7_75t_R 12]
}
