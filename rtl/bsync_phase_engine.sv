module bsync_phase_engine (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        line_begin,
  input  logic        line_reseed,
  input  logic [1:0]  line_subswath,
  input  logic [7:0]  line_blocks_m1,
  input  logic [31:0] line_phase_offset,
  input  logic [31:0] line_rate_offset,
  input  logic        sample_take,
  input  logic        sample_first,

  input  logic        table_request,
  input  logic        table_write,
  input  logic [2:0]  table_select,
  input  logic [8:0]  table_address,
  input  logic [31:0] table_write_data,
  output logic        table_grant,
  output logic        table_read_valid,
  output logic [31:0] table_read_data,

  output logic [19:0] angle_e1,

  output logic        sram_run_phase_csb,
  output logic        sram_run_phase_web,
  output logic [7:0]  sram_run_phase_addr,
  output logic [31:0] sram_run_phase_din,
  input  logic [31:0] sram_run_phase_dout,
  output logic        sram_run_rate_csb,
  output logic        sram_run_rate_web,
  output logic [7:0]  sram_run_rate_addr,
  output logic [31:0] sram_run_rate_din,
  input  logic [31:0] sram_run_rate_dout,
  output logic        sram_start_phase_a_csb,
  output logic        sram_start_phase_a_web,
  output logic [8:0]  sram_start_phase_a_addr,
  output logic [31:0] sram_start_phase_a_din,
  input  logic [31:0] sram_start_phase_a_dout,
  output logic        sram_start_rate_a_csb,
  output logic        sram_start_rate_a_web,
  output logic [8:0]  sram_start_rate_a_addr,
  output logic [31:0] sram_start_rate_a_din,
  input  logic [31:0] sram_start_rate_a_dout,
  output logic        sram_curv_a_csb,
  output logic        sram_curv_a_web,
  output logic [8:0]  sram_curv_a_addr,
  output logic [31:0] sram_curv_a_din,
  input  logic [31:0] sram_curv_a_dout,
  output logic        sram_start_phase_b_csb,
  output logic        sram_start_phase_b_web,
  output logic [8:0]  sram_start_phase_b_addr,
  output logic [31:0] sram_start_phase_b_din,
  input  logic [31:0] sram_start_phase_b_dout,
  output logic        sram_start_rate_b_csb,
  output logic        sram_start_rate_b_web,
  output logic [8:0]  sram_start_rate_b_addr,
  output logic [31:0] sram_start_rate_b_din,
  input  logic [31:0] sram_start_rate_b_dout,
  output logic        sram_curv_b_csb,
  output logic        sram_curv_b_web,
  output logic [8:0]  sram_curv_b_addr,
  output logic [31:0] sram_curv_b_din,
  input  logic [31:0] sram_curv_b_dout
);

  // line fields
  logic        reseed;
  logic        bank_b;
  logic        odd;
  logic [7:0]  last_block;
  logic [31:0] phase_offset;
  logic [31:0] rate_offset;

  always_ff @(posedge clk) begin
    if (line_begin) begin
      reseed <= line_reseed;
      bank_b <= line_subswath[1];
      odd <= line_subswath[0];
      last_block <= line_blocks_m1;
      phase_offset <= line_reseed ? line_phase_offset : 32'd0;
      rate_offset <= line_reseed ? line_rate_offset : 32'd0;
    end
  end

  // sample position
  logic [2:0]  sample_index;
  logic        block_start;
  logic        trigger;

  assign block_start = sample_take & (sample_first | (sample_index == 3'd0));

  always_ff @(posedge clk) begin
    if (sample_take) begin
      sample_index <= sample_first ? 3'd1 : sample_index + 3'd1;
    end
    trigger <= block_start;
  end

  // read requests
  logic [2:0]  issued;
  logic [2:0]  captured;
  logic [2:0]  fetched;
  logic [2:0]  formed;
  logic        read_more;
  logic [7:0]  read_block;
  logic [7:0]  write_block;
  logic        ahead_request;
  logic        read_request;
  logic        read_reseed;
  logic        read_bank_b;
  logic        read_odd;
  logic [7:0]  read_address;

  assign ahead_request = trigger & read_more;
  assign read_request = line_begin | issued[0] | ahead_request;
  assign read_reseed = line_begin ? line_reseed : reseed;
  assign read_bank_b = line_begin ? line_subswath[1] : bank_b;
  assign read_odd = line_begin ? line_subswath[0] : odd;
  assign read_address = line_begin ? 8'd0 : read_block;

  // a new line arms its block reads only at its first sample, because the
  // old line may still start its last block until then
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_more <= 1'b0;
    end else if (sample_take & sample_first) begin
      read_more <= last_block != 8'd1;
    end else if (ahead_request) begin
      read_more <= read_block != last_block;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_block <= read_address + 8'd1;
    end
    if (ahead_request) begin
      write_block <= read_block;
    end
  end

  // read pipeline, bit 0 block 0, bit 1 block 1, bit 2 block ahead
  logic        write_back;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      issued <= 3'b000;
      captured <= 3'b000;
      fetched <= 3'b000;
      formed <= 3'b000;
    end else begin
      issued <= {ahead_request, issued[0], line_begin};
      captured <= issued;
      fetched <= captured;
      formed <= fetched;
    end
  end

  assign write_back = |formed;

  // read data and nodes
  // these run freely and are valid only in the cycle after a capture
  logic [31:0] phase_read;
  logic [31:0] rate_read;
  logic [31:0] curvature_read;
  logic [31:0] node_phase;
  logic [31:0] node_rate;
  logic [31:0] node_curvature;

  always_ff @(posedge clk) begin
    if (!reseed) begin
      phase_read <= sram_run_phase_dout;
      rate_read <= sram_run_rate_dout;
    end else if (bank_b) begin
      phase_read <= sram_start_phase_b_dout;
      rate_read <= sram_start_rate_b_dout;
    end else begin
      phase_read <= sram_start_phase_a_dout;
      rate_read <= sram_start_rate_a_dout;
    end
    curvature_read <= bank_b ? sram_curv_b_dout : sram_curv_a_dout;
  end

  always_ff @(posedge clk) begin
    node_phase <= phase_read + phase_offset;
    node_rate <= rate_read + rate_offset;
    node_curvature <= curvature_read;
  end

  // node queue
  logic [31:0] start_node;
  logic [31:0] far_node;
  logic [31:0] next_node;
  logic [31:0] next_slope;
  logic [31:0] slope;
  logic [31:0] base_node;

  assign base_node = formed[1] ? start_node : next_node;

  always_ff @(posedge clk) begin
    if (formed[0]) begin
      start_node <= node_phase;
    end
    if (formed[1] | formed[2]) begin
      far_node <= node_phase;
      next_slope <= node_phase - base_node;
    end
    if (block_start) begin
      slope <= next_slope;
      next_node <= far_node;
    end
  end

  // sample phase
  logic [34:0] sample_phase;
  logic [34:0] phase_step;
  logic [34:0] phase_next;

  assign phase_step = sample_phase + {{3{slope[31]}}, slope};

  always_comb begin
    if (sample_first) begin
      phase_next = {start_node, 3'b000};
    end else if (sample_index == 3'd0) begin
      phase_next = {next_node, 3'b000};
    end else begin
      phase_next = phase_step;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_take) begin
      sample_phase <= phase_next;
    end
    angle_e1 <= phase_next[34:15];
  end

  // macro use, in table_select order
  logic        run_use;
  logic        start_use;
  logic [7:0]  engine_use;
  logic [7:0]  table_hit;
  logic [7:0]  chip_select_n;

  assign run_use = (read_request & ~read_reseed) | write_back;
  assign start_use = read_request & read_reseed;
  assign engine_use[0] = run_use;
  assign engine_use[1] = run_use;
  assign engine_use[2] = start_use & ~read_bank_b;
  assign engine_use[3] = start_use & ~read_bank_b;
  assign engine_use[4] = read_request & ~read_bank_b;
  assign engine_use[5] = start_use & read_bank_b;
  assign engine_use[6] = start_use & read_bank_b;
  assign engine_use[7] = read_request & read_bank_b;

  assign table_grant = table_request & ~engine_use[table_select];
  assign table_hit = {7'd0, table_grant} << table_select;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      chip_select_n <= 8'hff;
    end else begin
      chip_select_n <= ~(engine_use | table_hit);
    end
  end

  assign sram_run_phase_csb = chip_select_n[0];
  assign sram_run_rate_csb = chip_select_n[1];
  assign sram_start_phase_a_csb = chip_select_n[2];
  assign sram_start_rate_a_csb = chip_select_n[3];
  assign sram_curv_a_csb = chip_select_n[4];
  assign sram_start_phase_b_csb = chip_select_n[5];
  assign sram_start_rate_b_csb = chip_select_n[6];
  assign sram_curv_b_csb = chip_select_n[7];

  // pins shared by the macros that the engine uses together
  logic        run_web;
  logic [7:0]  write_address;
  logic [7:0]  run_address;
  logic [7:0]  run_pin_address;
  logic [8:0]  source_address;
  logic [3:0]  source_use;
  logic [3:0]  source_pin_web;
  logic [8:0]  source_pin_address [4];
  logic [31:0] source_din;

  assign write_address = formed[2] ? write_block : {7'd0, formed[1]};
  assign run_address = write_back ? write_address : read_address;

  always_ff @(posedge clk) begin
    run_web <= ~write_back;
    run_pin_address <= run_use ? run_address : table_address[7:0];
    sram_run_phase_din <= node_phase + node_rate;
    sram_run_rate_din <= node_rate + node_curvature;
  end

  assign sram_run_phase_web = run_web;
  assign sram_run_rate_web = run_web;
  assign sram_run_phase_addr = run_pin_address;
  assign sram_run_rate_addr = run_pin_address;

  // start a, curvature a, start b, curvature b
  // subswath 2 has bit 0 clear, so one address serves the a and b macros
  assign source_address = {read_odd, read_address};
  assign source_use = {engine_use[7], engine_use[5], engine_use[4], engine_use[2]};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      source_pin_web[i] <= source_use[i] | ~table_write;
      source_pin_address[i] <= source_use[i] ? source_address : table_address;
    end
    source_din <= table_write_data;
  end

  assign sram_start_phase_a_web = source_pin_web[0];
  assign sram_start_rate_a_web = source_pin_web[0];
  assign sram_curv_a_web = source_pin_web[1];
  assign sram_start_phase_b_web = source_pin_web[2];
  assign sram_start_rate_b_web = source_pin_web[2];
  assign sram_curv_b_web = source_pin_web[3];
  assign sram_start_phase_a_addr = source_pin_address[0];
  assign sram_start_rate_a_addr = source_pin_address[0];
  assign sram_curv_a_addr = source_pin_address[1];
  assign sram_start_phase_b_addr = source_pin_address[2];
  assign sram_start_rate_b_addr = source_pin_address[2];
  assign sram_curv_b_addr = source_pin_address[3];
  assign sram_start_phase_a_din = source_din;
  assign sram_start_rate_a_din = source_din;
  assign sram_curv_a_din = source_din;
  assign sram_start_phase_b_din = source_din;
  assign sram_start_rate_b_din = source_din;
  assign sram_curv_b_din = source_din;

  // table read-back
  logic        table_issued;
  logic        table_captured;
  logic [2:0]  issued_select;
  logic [2:0]  captured_select;
  logic [31:0] table_dout;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      table_issued <= 1'b0;
      table_captured <= 1'b0;
      table_read_valid <= 1'b0;
    end else begin
      table_issued <= table_grant & ~table_write;
      table_captured <= table_issued;
      table_read_valid <= table_captured;
    end
  end

  always_ff @(posedge clk) begin
    issued_select <= table_select;
    captured_select <= issued_select;
  end

  always_comb begin
    case (captured_select)
      3'd0: table_dout = sram_run_phase_dout;
      3'd1: table_dout = sram_run_rate_dout;
      3'd2: table_dout = sram_start_phase_a_dout;
      3'd3: table_dout = sram_start_rate_a_dout;
      3'd4: table_dout = sram_curv_a_dout;
      3'd5: table_dout = sram_start_phase_b_dout;
      3'd6: table_dout = sram_start_rate_b_dout;
      default: table_dout = sram_curv_b_dout;
    endcase
  end

  always_ff @(posedge clk) begin
    if (table_captured) begin
      table_read_data <= table_dout;
    end
  end

endmodule
