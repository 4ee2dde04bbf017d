# STATUS.list_emptied safe at every reset, on spare cells of the release 1.2 top
# The RTL change is list_emptied_reset.patch. The event crosses as a toggle
# flag without reset, and the bus side keeps a copy of it.

# Core side: the event flag (spare_c05r3_dff1, reset-free from now on)
# toggles at a capture with an event pending or arriving
spare_rewire spare_c05r3_oai0 {A1 {net eco_capture_n} A2 {net eco_pending_or_event_n} B high Y {net eco_toggle_event}}
spare_cell spare_c05r3_xnor20 {A {pin spare_c05r3_dff1 QN} B {net eco_toggle_event} Y {net eco_toggle_d}}
patch_reconnect spare_c05r3_dff1 D {net eco_toggle_d}

# Bus side: the copy of the flag (spare_c06r3_hdff1), taken at every
# transfer start
spare_rewire spare_c05r3_mux20 {
  A1 {pin u_cfg_cdc.u_gate_snapshot.u_icg ENA} A2 {pin spare_c05r3_dff1 QN}
  B1 {net eco_transfer_start_n} B2 {pin spare_c06r3_hdff1 QN}
  Y {net eco_seen_d_n}
}
spare_cell spare_c06r3_inv1 {A {net eco_seen_d_n} Y {net eco_seen_d}}
spare_cell spare_c06r3_hdff1 {D {net eco_seen_d}}

# Copy valid (spare_c05r3_hdff0 stores it inverted): cleared by the bus
# reset, set by the first transfer after it. Its loads stand two groups
# apart, beyond what the flop's QN drives within the slew limit, so a spare
# buffer drives them.
spare_cell spare_c05r3_buf0 {A {pin spare_c05r3_hdff0 QN} Y {net eco_aligned}}
spare_cell spare_c04r3_oai0 [list A1 {pin u_cfg_cdc.u_gate_snapshot.u_icg ENA} A2 {net eco_aligned} \
  B {tap_port hresetn} Y {net eco_aligned_d_n}]
spare_cell spare_c05r3_hdff0 {D {net eco_aligned_d_n}}

# An event is a flag that differs from its copy at a transfer start
spare_cell spare_c06r3_xor20 {A {pin spare_c05r3_dff1 QN} B {pin spare_c06r3_hdff1 QN} Y {net eco_empty_differs}}
spare_cell spare_c06r3_nand20 {A {net eco_aligned} B {net eco_empty_differs} Y {net eco_empty_new_n}}
spare_rewire spare_c06r3_nor20 {A {net eco_transfer_start_n} B {net eco_empty_new_n} Y {net eco_list_empty_seen}}
