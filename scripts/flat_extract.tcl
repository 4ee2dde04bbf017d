# Parasitics of the routed top, with the tiles as their abstracts

set platform_dir $::env(PLATFORM_DIR)
source [file dirname [info script]]/../flow/common/platform.tcl
set_thread_count $::env(FLAT_THREADS)

read_db $::env(FLAT_TOP_ODB)
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(FLAT_TOP_SPEF_OUT)
