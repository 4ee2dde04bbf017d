# List-empty flag crossing, on the spare flops that the ECO takes
set empty_snapshot [get_cells spare_c05r3_dff1]
set empty_flag [get_cells spare_c06r3_hdff0]

# snapshot flag into the bus flag, which holds still from the ack toggle
# until the next capture, and the flag takes it only when the synchronized
# ack starts a transfer, so one core period bounds its skew to that toggle
set_max_delay 909 -ignore_clock_latency -from $empty_snapshot -to $empty_flag
# no hold check on the snapshot flag, because the bus flag takes it cycles after it settled
set_false_path -hold -from $empty_snapshot -to $empty_flag
