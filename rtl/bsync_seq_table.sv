module bsync_seq_table #(
  parameter int SEQ_DEPTH = 64
) (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        write,
  input  logic [SEQ_DEPTH-1:0] select,
  input  logic [1:0]  write_word,
  input  logic [31:0] write_data,
  input  logic [1:0]  read_word,
  output logic [31:0] read_data,

  input  logic [5:0]  entry_index,
  output logic [1:0]  entry_subswath,
  output logic [7:0]  entry_blocks_m1,
  output logic [15:0] entry_lines,
  output logic [11:0] entry_overlap_start,
  output logic [11:0] entry_overlap_end,
  output logic [31:0] entry_phase_offset,
  output logic [31:0] entry_rate_offset
);

  localparam int INDEX_BITS = $clog2(SEQ_DEPTH);

  typedef struct packed {
    logic [31:0] rate_offset;
    logic [31:0] phase_offset;
    logic [11:0] overlap_end;
    logic [11:0] overlap_start;
    logic [15:0] lines;
    logic [1:0]  subswath;
    logic [7:0]  blocks_m1;
  } entry_t;

  entry_t stored [SEQ_DEPTH];

  // a write rewrites the whole entry, merging the new word into its
  // current fields, so the gated registers need no hold multiplexer
  entry_t selected;
  entry_t merged;

  always_comb begin
    selected = '0;
    for (int e = 0; e < SEQ_DEPTH; e++) begin
      selected = selected | (stored[e] & {$bits(entry_t){select[e]}});
    end
  end

  always_comb begin
    merged = selected;
    case (write_word)
      // blocks stored as nb - 1
      2'd0: begin
        merged.blocks_m1 = write_data[7:0] - 8'd1;
        merged.subswath = write_data[13:12];
        merged.lines = write_data[31:16];
      end
      2'd1: begin
        merged.overlap_start = write_data[11:0];
        merged.overlap_end = write_data[27:16];
      end
      2'd2: merged.phase_offset = write_data;
      default: merged.rate_offset = write_data;
    endcase
  end

  for (genvar e = 0; e < SEQ_DEPTH; e++) begin : entries
    logic   enable;
    logic   gated_clk;
    entry_t fields;

    assign enable = write && select[e];

    bsync_icg u_icg (
      .clk     (clk),
      .enable  (enable),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      fields <= merged;
    end

    assign stored[e] = fields;
  end

  // scheduler port
  entry_t current;

  assign current = stored[entry_index[INDEX_BITS-1:0]];
  assign entry_subswath = current.subswath;
  assign entry_blocks_m1 = current.blocks_m1;
  assign entry_lines = current.lines;
  assign entry_overlap_start = current.overlap_start;
  assign entry_overlap_end = current.overlap_end;
  assign entry_phase_offset = current.phase_offset;
  assign entry_rate_offset = current.rate_offset;

  // register port, blocks read back as nb
  logic [8:0] read_blocks;

  assign read_blocks = {1'b0, selected.blocks_m1} + 9'd1;

  always_comb begin
    case (read_word)
      2'd0: read_data = {selected.lines, 2'b00, selected.subswath, 3'b000, read_blocks};
      2'd1: read_data = {4'd0, selected.overlap_end, 4'd0, selected.overlap_start};
      2'd2: read_data = selected.phase_offset;
      default: read_data = selected.rate_offset;
    endcase
  end

endmodule
