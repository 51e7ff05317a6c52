module bsync #(
  parameter int SEQ_DEPTH = 64
) (
  input  logic         clk_core,
  input  logic         hclk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         hresetn,

  input  logic         west_valid,
  input  logic         west_line_start,
  input  logic [31:0]  west_data_h,
  input  logic [31:0]  west_data_v,

  output logic         east_clk,
  output logic [127:0] east_data,
  output logic [1:0]   east_valid,
  output logic [7:0]   east_tag,

  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // clock roots
  logic clk_core_root;
  logic clk_half_div;
  logic clk_half_root;
  logic hclk_root;

  bsync_clk_mux u_clk_mux_core (
    .clk_func  (clk_core),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_core_root)
  );

  bsync_clk_mux u_clk_mux_half (
    .clk_func  (clk_half_div),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_half_root)
  );

  bsync_clk_mux u_clk_mux_hclk (
    .clk_func  (hclk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (hclk_root)
  );

  assign east_clk = clk_half_root;

  // core reset
  logic core_reset;

  bsync_rst_sync u_core_rst_sync (
    .clk       (clk_core_root),
    .raw_n     (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  // The core reset's assertion also clears the hclk side's synchronizers of the core reset
  // directly, so that hclk sees the core in reset without clk_core, which need not run while
  // core_rst_n is low. Held off in test mode, as the synchronizer is bypassed, so that scan never
  // clears; a kit cell, so that case analysis on test_mode can follow it.
  logic core_rst_hclk_n;

  sky130_fd_sc_hd__or2_1 u_core_rst_hclk (
    .A (core_rst_n),
    .B (test_mode),
    .X (core_rst_hclk_n)
  );

  bsync_clk_div2 u_clk_div (
    .clk        (clk_core_root),
    .core_reset (core_reset),
    .clk_out    (clk_half_div)
  );

  // scheduler and sequence table
  logic        run;
  logic        restart;
  logic        restart_write;
  logic [6:0]  seq_len;
  logic [5:0]  entry_index;
  logic [1:0]  entry_subswath;
  logic [7:0]  entry_blocks_m1;
  logic [15:0] entry_lines;
  logic [11:0] entry_overlap_start;
  logic [11:0] entry_overlap_end;
  logic [31:0] entry_phase_offset;
  logic [31:0] entry_rate_offset;

  logic        line_begin;
  logic        line_reseed;
  logic [1:0]  line_subswath;
  logic [7:0]  line_blocks_m1;
  logic [31:0] line_phase_offset;
  logic [31:0] line_rate_offset;
  logic        sample_take;
  logic        sample_first;
  logic        take_e1;
  logic        first_e1;
  logic [5:0]  attr_e1;

  logic [5:0]  status_entry;
  logic        status_line_open;
  logic [15:0] status_line_index;
  logic        event_line_ignored;
  logic        event_short_line;
  logic        event_orphan;
  logic        event_line_accepted;
  logic        event_burst_begun;

  bsync_sched u_sched (
    .clk                 (clk_core_root),
    .core_reset          (core_reset),
    .west_valid          (west_valid),
    .west_line_start     (west_line_start),
    .run                 (run),
    .restart             (restart),
    .seq_len             (seq_len),
    .entry_index         (entry_index),
    .entry_subswath      (entry_subswath),
    .entry_blocks_m1     (entry_blocks_m1),
    .entry_lines         (entry_lines),
    .entry_overlap_start (entry_overlap_start),
    .entry_overlap_end   (entry_overlap_end),
    .entry_phase_offset  (entry_phase_offset),
    .entry_rate_offset   (entry_rate_offset),
    .line_begin          (line_begin),
    .line_reseed         (line_reseed),
    .line_subswath       (line_subswath),
    .line_blocks_m1      (line_blocks_m1),
    .line_phase_offset   (line_phase_offset),
    .line_rate_offset    (line_rate_offset),
    .sample_take         (sample_take),
    .sample_first        (sample_first),
    .take_e1             (take_e1),
    .first_e1            (first_e1),
    .attr_e1             (attr_e1),
    .status_entry        (status_entry),
    .status_line_open    (status_line_open),
    .status_line_index   (status_line_index),
    .event_line_ignored  (event_line_ignored),
    .event_short_line    (event_short_line),
    .event_orphan        (event_orphan),
    .event_line_accepted (event_line_accepted),
    .event_burst_begun   (event_burst_begun)
  );

  logic        entry_write;
  logic [SEQ_DEPTH-1:0] entry_select;
  logic [1:0]  entry_write_word;
  logic [31:0] entry_write_data;
  logic [1:0]  entry_read_word;
  logic [31:0] entry_read_data;

  bsync_seq_table #(
    .SEQ_DEPTH (SEQ_DEPTH)
  ) u_seq_table (
    .clk                 (clk_core_root),
    .scan_en             (scan_en),
    .write               (entry_write),
    .select              (entry_select),
    .write_word          (entry_write_word),
    .write_data          (entry_write_data),
    .read_word           (entry_read_word),
    .read_data           (entry_read_data),
    .entry_index         (entry_index),
    .entry_subswath      (entry_subswath),
    .entry_blocks_m1     (entry_blocks_m1),
    .entry_lines         (entry_lines),
    .entry_overlap_start (entry_overlap_start),
    .entry_overlap_end   (entry_overlap_end),
    .entry_phase_offset  (entry_phase_offset),
    .entry_rate_offset   (entry_rate_offset)
  );

  // phase engine and tables
  logic        table_request;
  logic        table_write;
  logic [2:0]  table_select;
  logic [8:0]  table_address;
  logic [31:0] table_write_data;
  logic        table_grant;
  logic        table_read_valid;
  logic [31:0] table_read_data;
  logic [19:0] angle_e1;

  logic        run_phase_csb;
  logic        run_phase_web;
  logic [7:0]  run_phase_addr;
  logic [31:0] run_phase_din;
  logic [31:0] run_phase_dout;
  logic        run_rate_csb;
  logic        run_rate_web;
  logic [7:0]  run_rate_addr;
  logic [31:0] run_rate_din;
  logic [31:0] run_rate_dout;
  logic        start_phase_a_csb;
  logic        start_phase_a_web;
  logic [8:0]  start_phase_a_addr;
  logic [31:0] start_phase_a_din;
  logic [31:0] start_phase_a_dout;
  logic        start_rate_a_csb;
  logic        start_rate_a_web;
  logic [8:0]  start_rate_a_addr;
  logic [31:0] start_rate_a_din;
  logic [31:0] start_rate_a_dout;
  logic        curv_a_csb;
  logic        curv_a_web;
  logic [8:0]  curv_a_addr;
  logic [31:0] curv_a_din;
  logic [31:0] curv_a_dout;
  logic        start_phase_b_csb;
  logic        start_phase_b_web;
  logic [8:0]  start_phase_b_addr;
  logic [31:0] start_phase_b_din;
  logic [31:0] start_phase_b_dout;
  logic        start_rate_b_csb;
  logic        start_rate_b_web;
  logic [8:0]  start_rate_b_addr;
  logic [31:0] start_rate_b_din;
  logic [31:0] start_rate_b_dout;
  logic        curv_b_csb;
  logic        curv_b_web;
  logic [8:0]  curv_b_addr;
  logic [31:0] curv_b_din;
  logic [31:0] curv_b_dout;

  bsync_phase_engine u_engine (
    .clk                     (clk_core_root),
    .core_reset              (core_reset),
    .line_begin              (line_begin),
    .line_reseed             (line_reseed),
    .line_subswath           (line_subswath),
    .line_blocks_m1          (line_blocks_m1),
    .line_phase_offset       (line_phase_offset),
    .line_rate_offset        (line_rate_offset),
    .sample_take             (sample_take),
    .sample_first            (sample_first),
    .table_request           (table_request),
    .table_write             (table_write),
    .table_select            (table_select),
    .table_address           (table_address),
    .table_write_data        (table_write_data),
    .table_grant             (table_grant),
    .table_read_valid        (table_read_valid),
    .table_read_data         (table_read_data),
    .angle_e1                (angle_e1),
    .sram_run_phase_csb      (run_phase_csb),
    .sram_run_phase_web      (run_phase_web),
    .sram_run_phase_addr     (run_phase_addr),
    .sram_run_phase_din      (run_phase_din),
    .sram_run_phase_dout     (run_phase_dout),
    .sram_run_rate_csb       (run_rate_csb),
    .sram_run_rate_web       (run_rate_web),
    .sram_run_rate_addr      (run_rate_addr),
    .sram_run_rate_din       (run_rate_din),
    .sram_run_rate_dout      (run_rate_dout),
    .sram_start_phase_a_csb  (start_phase_a_csb),
    .sram_start_phase_a_web  (start_phase_a_web),
    .sram_start_phase_a_addr (start_phase_a_addr),
    .sram_start_phase_a_din  (start_phase_a_din),
    .sram_start_phase_a_dout (start_phase_a_dout),
    .sram_start_rate_a_csb   (start_rate_a_csb),
    .sram_start_rate_a_web   (start_rate_a_web),
    .sram_start_rate_a_addr  (start_rate_a_addr),
    .sram_start_rate_a_din   (start_rate_a_din),
    .sram_start_rate_a_dout  (start_rate_a_dout),
    .sram_curv_a_csb         (curv_a_csb),
    .sram_curv_a_web         (curv_a_web),
    .sram_curv_a_addr        (curv_a_addr),
    .sram_curv_a_din         (curv_a_din),
    .sram_curv_a_dout        (curv_a_dout),
    .sram_start_phase_b_csb  (start_phase_b_csb),
    .sram_start_phase_b_web  (start_phase_b_web),
    .sram_start_phase_b_addr (start_phase_b_addr),
    .sram_start_phase_b_din  (start_phase_b_din),
    .sram_start_phase_b_dout (start_phase_b_dout),
    .sram_start_rate_b_csb   (start_rate_b_csb),
    .sram_start_rate_b_web   (start_rate_b_web),
    .sram_start_rate_b_addr  (start_rate_b_addr),
    .sram_start_rate_b_din   (start_rate_b_din),
    .sram_start_rate_b_dout  (start_rate_b_dout),
    .sram_curv_b_csb         (curv_b_csb),
    .sram_curv_b_web         (curv_b_web),
    .sram_curv_b_addr        (curv_b_addr),
    .sram_curv_b_din         (curv_b_din),
    .sram_curv_b_dout        (curv_b_dout)
  );

  bsync_sram_256x32 u_run_phase (
    .clk     (clk_core_root),
    .scan_en (scan_en),
    .csb     (run_phase_csb),
    .web     (run_phase_web),
    .addr    (run_phase_addr),
    .din     (run_phase_din),
    .dout    (run_phase_dout)
  );

  bsync_sram_256x32 u_run_rate (
    .clk     (clk_core_root),
    .scan_en (scan_en),
    .csb     (run_rate_csb),
    .web     (run_rate_web),
    .addr    (run_rate_addr),
    .din     (run_rate_din),
    .dout    (run_rate_dout)
  );

  bsync_sram_512x32 u_start_phase_a (
    .clk     (clk_core_root),
    .scan_en (scan_en),
    .csb     (start_phase_a_csb),
    .web     (start_phase_a_web),
    .addr    (start_phase_a_addr),
    .din     (start_phase_a_din),
    .dout    (start_phase_a_dout)
  );

  bsync_sram_512x32 u_start_rate_a (
    .clk     (clk_core_root),
    .scan_en (scan_en),
    .csb     (start_rate_a_csb),
    .web     (start_rate_a_web),
    .addr    (start_rate_a_addr),
    .din     (start_rate_a_din),
    .dout    (start_rate_a_dout)
  );

  bsync_sram_512x32 u_curv_a (
    .clk     (clk_core_root),
    .scan_en (scan_en),
    .csb     (curv_a_csb),
    .web     (curv_a_web),
    .addr    (curv_a_addr),
    .din     (curv_a_din),
    .dout    (curv_a_dout)
  );

  bsync_sram_512x32 u_start_phase_b (
    .clk     (clk_core_root),
    .scan_en (scan_en),
    .csb     (start_phase_b_csb),
    .web     (start_phase_b_web),
    .addr    (start_phase_b_addr),
    .din     (start_phase_b_din),
    .dout    (start_phase_b_dout)
  );

  bsync_sram_512x32 u_start_rate_b (
    .clk     (clk_core_root),
    .scan_en (scan_en),
    .csb     (start_rate_b_csb),
    .web     (start_rate_b_web),
    .addr    (start_rate_b_addr),
    .din     (start_rate_b_din),
    .dout    (start_rate_b_dout)
  );

  bsync_sram_512x32 u_curv_b (
    .clk     (clk_core_root),
    .scan_en (scan_en),
    .csb     (curv_b_csb),
    .web     (curv_b_web),
    .addr    (curv_b_addr),
    .din     (curv_b_din),
    .dout    (curv_b_dout)
  );

  // converter and rotators
  logic [15:0] cos_h_e8;
  logic [15:0] sin_h_e8;
  logic [15:0] cos_v_e8;
  logic [15:0] sin_v_e8;
  logic [31:0] rot_h_e11;
  logic [31:0] rot_v_e11;

  bsync_sincos u_sincos (
    .clk      (clk_core_root),
    .angle_e1 (angle_e1),
    .cos_h_e8 (cos_h_e8),
    .sin_h_e8 (sin_h_e8),
    .cos_v_e8 (cos_v_e8),
    .sin_v_e8 (sin_v_e8)
  );

  bsync_rotator u_rot_h (
    .clk        (clk_core_root),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .west_valid (west_valid),
    .west_data  (west_data_h),
    .cos_e8     (cos_h_e8),
    .sin_e8     (sin_h_e8),
    .out_e11    (rot_h_e11)
  );

  bsync_rotator u_rot_v (
    .clk        (clk_core_root),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .west_valid (west_valid),
    .west_data  (west_data_v),
    .cos_e8     (cos_v_e8),
    .sin_e8     (sin_v_e8),
    .out_e11    (rot_v_e11)
  );

  // gearbox and east port
  logic [31:0] out_line_count;

  bsync_gearbox u_gearbox (
    .clk            (clk_core_root),
    .clk_half       (clk_half_root),
    .core_reset     (core_reset),
    .test_mode      (test_mode),
    .restart_write  (restart_write),
    .restart        (restart),
    .take_e1        (take_e1),
    .first_e1       (first_e1),
    .attr_e1        (attr_e1),
    .rot_h_e11      (rot_h_e11),
    .rot_v_e11      (rot_v_e11),
    .east_data      (east_data),
    .east_valid     (east_valid),
    .east_tag       (east_tag),
    .out_line_count (out_line_count)
  );

  // ahb and crossings
  logic        cmd_push;
  logic [46:0] cmd_write_data;
  logic        cmd_pop;
  logic        cmd_empty;
  logic [46:0] cmd_data;
  logic        rsp_push;
  logic        rsp_full;
  logic [32:0] rsp_data;
  logic        rsp_pop;
  logic        rsp_empty;
  logic [32:0] rsp_read_data;
  logic        core_reset_seen;
  logic        bus_reset;

  bsync_ahb u_ahb (
    .hclk            (hclk_root),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .core_reset_seen (core_reset_seen),
    .cmd_push        (cmd_push),
    .cmd_data        (cmd_write_data),
    .rsp_pop         (rsp_pop),
    .rsp_empty       (rsp_empty),
    .rsp_data        (rsp_read_data),
    .bus_reset       (bus_reset)
  );

  bsync_regs #(
    .SEQ_DEPTH (SEQ_DEPTH)
  ) u_regs (
    .clk                 (clk_core_root),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .cmd_empty           (cmd_empty),
    .cmd_data            (cmd_data),
    .cmd_pop             (cmd_pop),
    .rsp_full            (rsp_full),
    .rsp_push            (rsp_push),
    .rsp_data            (rsp_data),
    .run                 (run),
    .restart             (restart),
    .restart_write       (restart_write),
    .seq_len             (seq_len),
    .status_entry        (status_entry),
    .status_line_open    (status_line_open),
    .status_line_index   (status_line_index),
    .event_line_ignored  (event_line_ignored),
    .event_short_line    (event_short_line),
    .event_orphan        (event_orphan),
    .event_line_accepted (event_line_accepted),
    .event_burst_begun   (event_burst_begun),
    .entry_write         (entry_write),
    .entry_select        (entry_select),
    .entry_write_word    (entry_write_word),
    .entry_write_data    (entry_write_data),
    .entry_read_word     (entry_read_word),
    .entry_read_data     (entry_read_data),
    .table_request       (table_request),
    .table_write         (table_write),
    .table_select        (table_select),
    .table_address       (table_address),
    .table_write_data    (table_write_data),
    .table_grant         (table_grant),
    .table_read_valid    (table_read_valid),
    .table_read_data     (table_read_data),
    .out_line_count      (out_line_count)
  );

  bsync_cdc_fifo #(
    .WIDTH (47)
  ) u_cmd_fifo (
    .write_clk      (hclk_root),
    .write_arst_n   (hresetn),
    .write_srst     (1'b0),
    .write_peer_rst (core_reset),
    .write_peer_arst_n (core_rst_hclk_n),
    .push           (cmd_push),
    .write_data     (cmd_write_data),
    .full           (),
    .write_peer_reset_seen (core_reset_seen),
    .read_clk       (clk_core_root),
    .read_arst_n    (1'b1),
    .read_srst      (core_reset),
    .read_peer_rst  (bus_reset),
    .read_peer_arst_n (1'b1),
    .pop            (cmd_pop),
    .empty          (cmd_empty),
    .read_data      (cmd_data),
    .read_peer_reset_seen  ()
  );

  bsync_cdc_fifo #(
    .WIDTH (33)
  ) u_rsp_fifo (
    .write_clk      (clk_core_root),
    .write_arst_n   (1'b1),
    .write_srst     (core_reset),
    .write_peer_rst (bus_reset),
    .write_peer_arst_n (1'b1),
    .push           (rsp_push),
    .write_data     (rsp_data),
    .full           (rsp_full),
    .write_peer_reset_seen (),
    .read_clk       (hclk_root),
    .read_arst_n    (hresetn),
    .read_srst      (1'b0),
    .read_peer_rst  (core_reset),
    .read_peer_arst_n (core_rst_hclk_n),
    .pop            (rsp_pop),
    .empty          (rsp_empty),
    .read_data      (rsp_read_data),
    .read_peer_reset_seen  ()
  );

  assign scan_out = 8'h00;

endmodule
