# List-empty event flag crossing of the top that ships, on the spare flops
# that the two changes take
set empty_event [get_cells spare_c05r3_dff1]
set empty_takers [get_cells {spare_c06r3_hdff0 spare_c06r3_hdff1}]

# The event flag changes only at a capture, with the acknowledge toggle, and
# the bus flag and the flag's copy take it only when the synchronized ack
# starts the next transfer, so one core period bounds its skew to that toggle
set_max_delay 909 -ignore_clock_latency -from $empty_event -to $empty_takers
# no hold check, because the takers sample the flag cycles after it settled
set_false_path -hold -from $empty_event -to $empty_takers
