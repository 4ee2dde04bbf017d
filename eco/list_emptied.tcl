# STATUS.list_emptied on spare cells of the routed top
# The RTL change is list_emptied.patch. Flops store the inverted value where
# that saves a gate, since the scan flops have only QN.

# Event at the east end, as the last beat of a vector whose paths are all
# empty leaves the delay line. Paths leave in state order, so every beat is
# tested; spare_c11r3_dff0 holds whether the earlier beats were empty. The
# base already tests each of the beat's two metrics, as a net that is 0 when
# all its bits are 1 and 1 when any is 0.
proc metric_test {word} {
  set pins {}
  set vectors [list [list [lrepeat 16 0] 0]]
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend pins [list "u_out.g_line\[5\].stage_q\[[expr {16 * $word + $bit}]\]\$_DFF_P_" QN]
    set one_zero [lrepeat 16 0]
    lset one_zero $bit 1
    lappend vectors [list $one_zero 1]
  }
  return [list function $pins $vectors]
}
set last_valid_n {pin {u_out.line_valid_q[5]$_DFF_P_} QN}
set last_first_n {pin {u_out.g_line[5].stage_q[40]$_DFF_P_} QN}

spare_cell spare_c11r3_nor20 [list A [metric_test 0] B [metric_test 1] Y {net eco_beat_empty}]
spare_cell spare_c11r3_nand20 [list A $last_first_n B {pin spare_c11r3_dff0 QN} Y {net eco_first_or_earlier}]
spare_cell spare_c11r3_mux20 {A1 {net eco_beat_empty} A2 {net eco_first_or_earlier} B1 low B2 low Y {net eco_empty_so_far}}
spare_cell spare_c11r3_inv0 [list A $last_valid_n Y {net eco_last_valid}]
spare_cell spare_c11r3_inv1 {A {pin spare_c11r3_dff0 QN} Y {net eco_earlier_empty}}
spare_cell spare_c11r2_mux20 [list A1 {net eco_last_valid} A2 {net eco_empty_so_far} B1 $last_valid_n \
  B2 {net eco_earlier_empty} Y {net eco_earlier_empty_d}]
spare_cell spare_c11r3_dff0 {D {net eco_earlier_empty_d}}

# The last beat: beat_q at 1 on a beat that is not the first
spare_cell spare_c11r3_xor20 [list A $last_first_n B high Y {net eco_last_first}]
spare_cell spare_c11r3_oai0 {A1 {net eco_last_first} A2 {pin {u_out.beat_q$_DFF_P_} QN} B high Y {net eco_last_beat}}
spare_cell spare_c11r3_aoi0 {A1 {net eco_last_beat} A2 {net eco_empty_so_far} B low Y {net eco_list_empty_last_n}}
spare_cell spare_c11r2_nor20 [list A $last_valid_n B {net eco_list_empty_last_n} Y {net eco_list_empty_d}]

# The event register at the east end (spare_c11r2_dff0), whose QN carries
# the event inverted across the die
spare_cell spare_c11r2_dff0 {D {net eco_list_empty_d}}

# Repeaters along the spine to the crossing
spare_cell spare_c10r3_buf0 {A {pin spare_c11r2_dff0 QN} Y {net eco_list_empty_n1}}
spare_cell spare_c08r3_buf0 {A {net eco_list_empty_n1} Y {net eco_list_empty_n}}

# Core side of the crossing: pending events (spare_c05r3_dff0) and the
# snapshot that changes with ack (spare_c05r3_dff1), both cleared by the core
# reset
spare_cell spare_c05r3_nand20 {A {pin spare_c05r3_dff0 QN} B {net eco_list_empty_n} Y {net eco_pending_or_event}}
spare_cell spare_c05r3_inv0 {A {net eco_pending_or_event} Y {net eco_pending_or_event_n}}
spare_cell spare_c05r3_inv1 {A {pin u_cfg_cdc.u_gate_capture.u_icg ENA} Y {net eco_capture_n}}
spare_cell spare_c05r3_aoi0 {A1 {net eco_capture_n} A2 {net eco_pending_or_event} B low Y {net eco_pending_drop}}
spare_cell spare_c05r3_nor20 {A {tap {core_rst_n_q$_DFF_P_} QN} B {net eco_pending_drop} Y {net eco_pending_d}}
spare_cell spare_c05r3_dff0 {D {net eco_pending_d}}
spare_cell spare_c05r3_mux20 {
  A1 {pin u_cfg_cdc.u_gate_capture.u_icg ENA} A2 {net eco_pending_or_event_n}
  B1 {net eco_capture_n} B2 {pin spare_c05r3_dff1 QN}
  Y {net eco_snapshot_d_n}
}
spare_cell spare_c05r3_oai0 {A1 {tap {core_rst_n_q$_DFF_P_} QN} A2 {net eco_snapshot_d_n} B high Y {net eco_snapshot_d}}
spare_cell spare_c05r3_dff1 {D {net eco_snapshot_d}}

# STATUS decode at the AHB-Lite address register: address_q == 1
spare_cell spare_c03r3_nand20 {A {pin {u_ahb_regs.address_q[1]$_DFF_P_} QN} B {pin {u_ahb_regs.address_q[2]$_DFF_P_} QN} Y {net eco_status_12_n}}
spare_cell spare_c03r3_aoi0 {A1 {pin {u_ahb_regs.address_q[3]$_DFF_P_} QN} A2 {pin {u_ahb_regs.address_q[4]$_DFF_P_} QN} B low Y {net eco_status_34_n}}
spare_cell spare_c03r3_nor20 {A {net eco_status_12_n} B {net eco_status_34_n} Y {net eco_status_14}}
spare_cell spare_c03r3_oai0 {A1 {net eco_status_14} A2 low B {pin {u_ahb_regs.address_q[5]$_DFF_P_} QN} Y {net eco_status_15_n}}
spare_cell spare_c04r3a_nor20 {A {net eco_status_15_n} B {pin {u_ahb_regs.address_q[0]$_DFF_P_} QN} Y {net eco_status}}

# Bus side: the flag (spare_c06r3_hdff0 stores it inverted) takes the
# snapshot when the synchronized ack starts a transfer, and a word write to
# STATUS with bit 1 set clears it; a set wins over a clear
spare_cell spare_c06r3_inv0 {A {pin u_cfg_cdc.u_gate_snapshot.u_icg ENA} Y {net eco_transfer_start_n}}
spare_cell spare_c06r3_nor20 {A {net eco_transfer_start_n} B {pin spare_c05r3_dff1 QN} Y {net eco_list_empty_seen}}
spare_cell spare_c04r3a_nand20 {A {tap_port {ahb_hwdata[1]}} B {net eco_status} Y {net eco_clear_n}}
spare_cell spare_c03r3_buf0 {A {pin {u_ahb_regs.write_q$_SDFF_PP0_} QN} Y {net eco_write_n}}
spare_cell spare_c06r3_mux20 {
  A1 {pin spare_c06r3_hdff0 QN} A2 {net eco_clear_n}
  B1 {pin spare_c06r3_hdff0 QN} B2 {net eco_write_n}
  Y {net eco_flag_keep}
}
spare_cell spare_c06r3_oai0 {A1 {net eco_list_empty_seen} A2 {net eco_flag_keep} B {tap_port hresetn} Y {net eco_flag_d_n}}
spare_cell spare_c06r3_hdff0 {D {net eco_flag_d_n}}

# Read data bit 1: ORed into the base's value ahead of the port buffer
spare_cell spare_c06r3_buf0 {A {pin spare_c06r3_hdff0 QN} Y {net eco_flag}}
spare_cell spare_c04r3a_aoi0 {A1 {net eco_status} A2 {net eco_flag} B low Y {net eco_read_flag_n}}
spare_cell spare_c04r3a_oai0 {A1 {net eco_read_flag_n} A2 {pin {u_ahb_regs.read_q$_SDFF_PP0_} QN} B high Y {net eco_read_flag}}
spare_cell spare_c04r3a_buf0 {A {net eco_read_flag} Y {net eco_read_flag_1}}
spare_cell spare_c07r3_buf0 {A {net eco_read_flag_1} Y {net eco_read_flag_2}}
spare_cell spare_c07r3a_mux20 {A1 {port_buffer_input {ahb_hrdata[1]}} A2 high B1 {net eco_read_flag_2} B2 high Y {net eco_hrdata_1}}
patch_reconnect [patch_port_buffer {ahb_hrdata[1]}] A {net eco_hrdata_1}
