source constraints/bsync_func.sdc

# names a synchronizer stage that the design does not have
set_false_path -hold -to [get_pins u_cmd_fifo.u_sync_write_pointer.stage3*/D]
