module bsync_tb_core_clock_states;

  initial begin
    logic [2:0] gray;
    wait (bsync_tb_core_clock.states_wanted);
    gray = 3'(bsync_tb_core_clock.pointer) ^ (3'(bsync_tb_core_clock.pointer) >> 1);
    bsync_tb_core_clock.dut.u_core_rst_sync.u_sync.stage1 = 1'b0;
    bsync_tb_core_clock.dut.u_core_rst_sync.u_sync.stage2 = 1'b0;
    bsync_tb_core_clock.dut.u_rsp_fifo.write_pointer_gray = gray;
    for (int i = 0; i < 4; i++)
      bsync_tb_core_clock.dut.u_rsp_fifo.storage[i] = {1'b0, bsync_tb_core_clock.stale_word};

    // the hclk sides take their input's level once it has settled, before the first hclk edge
    #0.5;
    bsync_tb_core_clock.dut.u_cmd_fifo.u_sync_write_peer_reset.stage1 = bsync_tb_core_clock.dut.u_cmd_fifo.u_sync_write_peer_reset.d;
    bsync_tb_core_clock.dut.u_cmd_fifo.u_sync_write_peer_reset.stage2 = bsync_tb_core_clock.dut.u_cmd_fifo.u_sync_write_peer_reset.d;
    bsync_tb_core_clock.dut.u_rsp_fifo.u_sync_read_peer_reset.stage1 = bsync_tb_core_clock.dut.u_rsp_fifo.u_sync_read_peer_reset.d;
    bsync_tb_core_clock.dut.u_rsp_fifo.u_sync_read_peer_reset.stage2 = bsync_tb_core_clock.dut.u_rsp_fifo.u_sync_read_peer_reset.d;
    bsync_tb_core_clock.states_laid = 1;
  end

endmodule

bind bsync_tb_core_clock bsync_tb_core_clock_states u_states ();
