module bsync_regs #(
  parameter int SEQ_DEPTH = 64
) (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        cmd_empty,
  input  logic [46:0] cmd_data,
  output logic        cmd_pop,
  input  logic        rsp_full,
  output logic        rsp_push,
  output logic [32:0] rsp_data,

  output logic        run,
  output logic        restart,
  output logic        restart_write,
  output logic [6:0]  seq_len,

  input  logic [5:0]  status_entry,
  input  logic        status_line_open,
  input  logic [15:0] status_line_index,
  input  logic        event_line_ignored,
  input  logic        event_short_line,
  input  logic        event_orphan,
  input  logic        event_line_accepted,
  input  logic        event_burst_begun,

  output logic        entry_write,
  output logic [SEQ_DEPTH-1:0] entry_select,
  output logic [1:0]  entry_write_word,
  output logic [31:0] entry_write_data,
  output logic [1:0]  entry_read_word,
  input  logic [31:0] entry_read_data,

  output logic        table_request,
  output logic        table_write,
  output logic [2:0]  table_select,
  output logic [8:0]  table_address,
  output logic [31:0] table_write_data,
  input  logic        table_grant,
  input  logic        table_read_valid,
  input  logic [31:0] table_read_data,

  input  logic [31:0] out_line_count
);

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    ANSWER,
    TABLE,
    READ_WAIT,
    RESPOND
  } state_t;

  state_t state;

  localparam logic [2:0] REG_CTRL = 3'd0;
  localparam logic [2:0] REG_SEQ_LEN = 3'd1;
  localparam logic [2:0] REG_STATUS = 3'd2;
  localparam logic [2:0] REG_ERROR = 3'd3;
  localparam logic [2:0] REG_LINE_COUNT = 3'd4;
  localparam logic [2:0] REG_BURST_COUNT = 3'd5;
  localparam logic [2:0] REG_OUT_LINE_COUNT = 3'd6;

  // command registers
  logic        command_write;
  logic [15:2] command_address;
  logic [31:0] command_data;
  logic        data_clk;

  assign cmd_pop = state == IDLE && !cmd_empty;

  // the entry is decoded as the command is taken, so that no table access waits for it
  always_ff @(posedge clk) begin
    if (cmd_pop) begin
      command_write <= cmd_data[46];
      command_address <= cmd_data[45:32];
      for (int e = 0; e < SEQ_DEPTH; e++) begin
        entry_select[e] <= cmd_data[39:34] == 6'(e);
      end
    end
  end

  bsync_icg u_data_icg (
    .clk     (clk),
    .enable  (cmd_pop),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    command_data <= cmd_data[31:0];
  end

  // address decode
  logic       register_hit;
  logic       entry_hit;
  logic       start_hit;
  logic       run_hit;
  logic [2:0] register_offset;
  logic [1:0] start_kind;
  logic [1:0] subswath;

  assign register_offset = command_address[4:2];
  assign start_kind = command_address[13:12];
  assign subswath = command_address[11:10];

  assign register_hit = command_address[15:5] == 11'd0;
  assign entry_hit = command_address[15:12] == 4'h1 && command_address[11:4] < 8'(SEQ_DEPTH);
  assign start_hit = command_address[15:12] >= 4'h4 && command_address[15:12] <= 4'h6 && subswath != 2'd3;
  assign run_hit = command_address[15:11] == 5'b01110;

  // refused writes
  logic register_refused;
  logic seq_len_valid;
  logic entry_valid;
  logic refused;

  assign seq_len_valid = command_data[6:0] != 7'd0 && command_data[6:0] <= 7'(SEQ_DEPTH);
  assign entry_valid = command_data[8:0] >= 9'd2 && command_data[8:0] <= 9'd256
                    && command_data[13:12] != 2'd3 && command_data[31:16] != 16'd0;

  always_comb begin
    case (register_offset)
      REG_CTRL: register_refused = 1'b0;
      REG_SEQ_LEN: register_refused = !seq_len_valid;
      REG_ERROR: register_refused = 1'b0;
      default: register_refused = 1'b1;
    endcase
  end

  always_comb begin
    if (register_hit) begin
      refused = command_write && register_refused;
    end else if (entry_hit) begin
      refused = command_write && command_address[3:2] == 2'd0 && !entry_valid;
    end else if (start_hit) begin
      refused = 1'b0;
    end else if (run_hit) begin
      refused = command_write;
    end else begin
      refused = 1'b1;
    end
  end

  // register writes
  logic        register_write;
  logic [2:0]  error_flags;
  logic [2:0]  error_clear;
  logic [31:0] line_count;
  logic [31:0] burst_count;

  assign register_write = state == EXECUTE && register_hit && command_write && !refused;
  assign restart_write = register_write && register_offset == REG_CTRL && command_data[0] && !run;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      run <= 1'b0;
      restart <= 1'b0;
      seq_len <= 7'd1;
    end else begin
      restart <= restart_write;
      if (register_write && register_offset == REG_CTRL) begin
        run <= command_data[0];
      end
      if (register_write && register_offset == REG_SEQ_LEN) begin
        seq_len <= command_data[6:0];
      end
    end
  end

  // a flag set in the same cycle as its clear stays set
  assign error_clear = register_write && register_offset == REG_ERROR ? command_data[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      error_flags <= 3'd0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | {event_orphan, event_short_line, event_line_ignored};
    end
  end

  // a restart clears the counts ahead of an event at the same edge
  always_ff @(posedge clk) begin
    if (core_reset || restart_write) begin
      line_count <= 32'd0;
      burst_count <= 32'd0;
    end else begin
      if (event_line_accepted) begin
        line_count <= line_count + 32'd1;
      end
      if (event_burst_begun) begin
        burst_count <= burst_count + 32'd1;
      end
    end
  end

  // read data, params hold L0 and the table depth
  logic [31:0] register_data;

  always_comb begin
    case (register_offset)
      REG_CTRL: register_data = {31'd0, run};
      REG_SEQ_LEN: register_data = {25'd0, seq_len};
      REG_STATUS: register_data = {status_line_index, 7'd0, status_line_open, 2'd0, status_entry};
      REG_ERROR: register_data = {29'd0, error_flags};
      REG_LINE_COUNT: register_data = line_count;
      REG_BURST_COUNT: register_data = burst_count;
      REG_OUT_LINE_COUNT: register_data = out_line_count;
      default: register_data = {16'd0, 8'd14, 1'b0, 7'(SEQ_DEPTH)};
    endcase
  end

  // sequence entries
  assign entry_write = state == EXECUTE && entry_hit && command_write && !refused;
  assign entry_write_word = command_address[3:2];
  assign entry_write_data = command_data;
  assign entry_read_word = command_address[3:2];

  // table requests, subswath 2 in the lower half of the b macros
  assign table_request = state == TABLE;
  assign table_write = command_write;
  assign table_write_data = command_data;

  always_comb begin
    if (run_hit) begin
      table_select = {2'd0, command_address[10]};
      table_address = {1'b0, command_address[9:2]};
    end else if (subswath == 2'd2) begin
      table_select = 3'd5 + {1'b0, start_kind};
      table_address = {1'b0, command_address[9:2]};
    end else begin
      table_select = 3'd2 + {1'b0, start_kind};
      table_address = {subswath[0], command_address[9:2]};
    end
  end

  // sequencing and response
  // A register or entry read is taken at execution and answered a cycle later, so that the
  // entry multiplexer has the whole cycle.
  logic        response_error;
  logic [31:0] response_data;
  logic [31:0] response_word;

  assign rsp_push = state == RESPOND && !rsp_full;
  assign rsp_data = {response_error, response_word};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (!cmd_empty) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if ((start_hit || run_hit) && !refused) begin
            state <= TABLE;
          end else if (refused || command_write) begin
            state <= RESPOND;
          end else begin
            state <= ANSWER;
          end
        end
        ANSWER: begin
          state <= RESPOND;
        end
        TABLE: begin
          if (table_grant && command_write) begin
            state <= RESPOND;
          end else if (table_grant) begin
            state <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          if (table_read_valid) begin
            state <= RESPOND;
          end
        end
        default: begin
          if (!rsp_full) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    response_data <= register_hit ? register_data : entry_read_data;
  end

  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      response_error <= refused;
      response_word <= 32'd0;
    end else if (state == ANSWER) begin
      response_word <= response_data;
    end else if (state == READ_WAIT) begin
      response_word <= table_read_data;
    end
  end

endmodule
