package bsync_tb_west_pkg;
  import bsync_tb_pkg::*;

  typedef struct packed {
    logic        valid;
    logic        line_start;
    logic [31:0] data_h;
    logic [31:0] data_v;
  } cycle_t;

  // the west stream, built ahead and taken one cycle per clk_core edge
  class WestSchedule;
    cycle_t schedule[$];
    int corner_percent = 2;

    function logic [31:0] sample_word();
      logic [15:0] i;
      logic [15:0] q;
      if (chance(corner_percent)) begin
        i = chance(50) ? 16'h8000 : 16'h7FFF;
        q = chance(50) ? 16'h8000 : 16'h7FFF;
        return {i, q};
      end
      return random32();
    endfunction

    function void push(bit valid, bit line_start);
      cycle_t item;
      item.valid = valid;
      item.line_start = line_start;
      item.data_h = valid ? sample_word() : random32();
      item.data_v = valid ? sample_word() : random32();
      schedule.push_back(item);
    endfunction

    function void push_data(bit valid, bit line_start, logic [31:0] data_h, logic [31:0] data_v);
      cycle_t item;
      item.valid = valid;
      item.line_start = line_start;
      item.data_h = data_h;
      item.data_v = data_v;
      schedule.push_back(item);
    endfunction

    function void idle(int cycles);
      repeat (cycles) push(0, 0);
    endfunction

    // a line start and its samples, with gaps of the given chance
    function void line(int samples, int gap_percent = 0);
      push(0, 1);
      repeat (NOTICE - 1) push(0, 0);
      for (int k = 0; k < samples; ) begin
        if (gap_percent > 0 && chance(gap_percent)) begin
          push(0, 0);
        end else begin
          push(1, 0);
          k++;
        end
      end
    endfunction

    // back-to-back lines: each line start sits NOTICE cycles before the end of the line ahead,
    // and with chain set the first one does too
    function void lines_full_rate(int count, int samples, bit chain);
      for (int n = 0; n < count; n++) begin
        if ((n > 0 || chain) && schedule.size() >= NOTICE) begin
          schedule[schedule.size() - NOTICE].line_start = 1'b1;
        end else begin
          push(0, 1);
          repeat (NOTICE - 1) push(0, 0);
        end
        repeat (samples) push(1, 0);
      end
    endfunction
  endclass

endpackage

module bsync_tb_west (
  input  logic        clk,
  input  logic        east_clk,
  output logic        west_valid,
  output logic        west_line_start,
  output logic [31:0] west_data_h,
  output logic [31:0] west_data_v
);
  import bsync_tb_pkg::*;
  import bsync_tb_west_pkg::*;

  realtime drive_delay = 2.0;
  WestSchedule plan = new;
  int wait_slot = -1;
  longint edges = 0;
  longint start_edge = -1;

  initial begin
    west_valid = 1'b0;
    west_line_start = 1'b0;
    west_data_h = '0;
    west_data_v = '0;
  end

  task automatic drain();
    while (plan.schedule.size() != 0)
      @(posedge clk);
    @(posedge clk);
  endtask

  always @(posedge clk) begin
    cycle_t item;
    edges++;
    #(drive_delay);
    // east_clk high now marks this edge as a clk_half edge, so the next edge loads slot 1
    if (plan.schedule.size() != 0 && (wait_slot < 0 || wait_slot == (east_clk ? 1 : 0))) begin
      if (wait_slot >= 0)
        start_edge = edges;
      wait_slot = -1;
      item = plan.schedule.pop_front();
    end else begin
      item.valid = 1'b0;
      item.line_start = 1'b0;
      item.data_h = random32();
      item.data_v = random32();
    end
    west_valid = item.valid;
    west_line_start = item.line_start;
    west_data_h = item.data_h;
    west_data_v = item.data_v;
  end

endmodule
