# mld_top crossings between clk and hclk, in both modes (ps)

source constraints/grade.sdc

# Each crossing is bounded to one core period from the launching register,
# whatever the clock latencies. None has a hold check, because the receiving
# side samples it through a synchronizer, or only once a synchronized toggle
# shows that it is stable.

# rst_n is asynchronous and enters mld_reset_sync only
set_max_delay $::clk_period -ignore_clock_latency -from [get_ports rst_n]
# no hold check on rst_n, because its synchronizer takes it at any time
set_false_path -hold -from [get_ports rst_n]

# Threshold set crossing
set request [get_cells u_cfg_cdc.req_q*]
set request_sync [get_cells u_cfg_cdc.u_sync_req.sync_stage1_q*]
set acknowledge [get_cells u_cfg_cdc.ack_q*]
set acknowledge_sync [get_cells u_cfg_cdc.u_sync_ack.sync_stage1_q*]
set snapshot [get_cells u_cfg_cdc.snapshot_q*]
set core_copy [get_cells u_cfg_cdc.set_q*]

# request toggle from hclk into its synchronizer on clk
set_max_delay $::clk_period -ignore_clock_latency -from $request -to $request_sync
# no hold check on the request, because its synchronizer takes it at any time
set_false_path -hold -from $request -to $request_sync

# acknowledge toggle from clk into its synchronizer on hclk
set_max_delay $::clk_period -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
# no hold check on the acknowledge, because its synchronizer takes it at any time
set_false_path -hold -from $acknowledge -to $acknowledge_sync

# snapshot words into the core copy, which hold still from the request toggle
# until the acknowledge returns, and the copy is clocked two or more core
# cycles after the toggle, so one core period bounds their skew to it
set_max_delay $::clk_period -ignore_clock_latency -from $snapshot -to $core_copy
# no hold check on the snapshot, because the copy takes it cycles after it settled
set_false_path -hold -from $snapshot -to $core_copy

# List-empty event flag
# The flag changes only at a capture, with the acknowledge toggle, and the
# hclk copy and STATUS take it only when the synchronized acknowledge starts
# the next transfer, so one core period bounds its skew to that toggle.
set empty_event [get_cells u_cfg_cdc.empty_toggle_q*]
set empty_takers [get_cells {u_cfg_cdc.empty_seen_q* u_ahb_regs.list_emptied_q*}]
set_max_delay $::clk_period -ignore_clock_latency -from $empty_event -to $empty_takers
# no hold check, because the takers sample the flag cycles after it settled
set_false_path -hold -from $empty_event -to $empty_takers
