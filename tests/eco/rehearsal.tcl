# Rehearsal of a metal-only change on spare cells of the routed top
# It only observes: the spares load two registers of the output stage and
# feed a spare flop of their own, so no functional net gains a driver and
# no output of the top changes.

set line_valid_n {pin {u_out.line_valid_q[5]$_DFF_P_} QN}
set beat_n {pin {u_out.beat_q$_DFF_P_} QN}

# Both registers observed at the east end
spare_cell spare_c11r3_inv0 [list A $line_valid_n Y {net eco_rehearsal_valid}]
spare_cell spare_c11r3_nand20 [list A {net eco_rehearsal_valid} B $beat_n Y {net eco_rehearsal_beat_n}]

# One group west, so that the net between the groups takes the upper layers
spare_cell spare_c10r3_buf0 {A {net eco_rehearsal_beat_n} Y {net eco_rehearsal_far}}

# The flop sits on the core clock tree already, and its output stays on its scan chain
spare_cell spare_c10r3_dff0 {D {net eco_rehearsal_far}}
