module bsync_sched (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        west_valid,
  input  logic        west_line_start,

  input  logic        run,
  input  logic        restart,
  input  logic [6:0]  seq_len,

  output logic [5:0]  entry_index,
  input  logic [1:0]  entry_subswath,
  input  logic [7:0]  entry_blocks_m1,
  input  logic [15:0] entry_lines,
  input  logic [11:0] entry_overlap_start,
  input  logic [11:0] entry_overlap_end,
  input  logic [31:0] entry_phase_offset,
  input  logic [31:0] entry_rate_offset,

  output logic        line_begin,
  output logic        line_reseed,
  output logic [1:0]  line_subswath,
  output logic [7:0]  line_blocks_m1,
  output logic [31:0] line_phase_offset,
  output logic [31:0] line_rate_offset,

  output logic        sample_take,
  output logic        sample_first,

  output logic        take_e1,
  output logic        first_e1,
  output logic [5:0]  attr_e1,

  output logic [5:0]  status_entry,
  output logic        status_line_open,
  output logic [15:0] status_line_index,
  output logic        event_line_ignored,
  output logic        event_short_line,
  output logic        event_orphan,
  output logic        event_line_accepted,
  output logic        event_burst_begun
);

  // west input registers
  logic valid_e0;
  logic line_start_e0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid_e0 <= 1'b0;
      line_start_e0 <= 1'b0;
    end else begin
      valid_e0 <= west_valid;
      line_start_e0 <= west_line_start;
    end
  end

  // notice[i] marks a line start accepted i+1 edges ago
  logic [6:0]  notice;
  logic        line_open;
  logic [10:0] remaining_m1;
  logic        first_pending;
  logic        burst_done;
  logic        restart_pending;
  logic        first_line;
  logic [15:0] line_index;

  // line start decision at T, on at most 8 samples still to come
  logic busy;
  logic room;
  logic accept;
  logic new_burst;
  logic last_sample;

  assign busy = |notice;
  assign room = !line_open || remaining_m1[10:3] == 8'd0;
  assign accept = line_start_e0 && run && !busy && room;
  assign new_burst = burst_done || restart_pending || restart;
  assign last_sample = remaining_m1 == 11'd0;

  // samples from T+8 on belong to the new line
  assign sample_take = valid_e0 && line_open;
  assign sample_first = valid_e0 && line_open && first_pending;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      notice <= 7'd0;
    end else begin
      notice <= {notice[5:0], accept};
    end
  end

  // acceptance at T+1
  always_ff @(posedge clk) begin
    if (accept) begin
      first_line <= new_burst;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      line_index <= 16'd0;
    end else if (accept) begin
      if (new_burst) begin
        line_index <= 16'd0;
      end else begin
        line_index <= line_index + 16'd1;
      end
    end
  end

  // seq_len is read when the next burst begins
  logic [6:0] entry_after;

  assign entry_after = {1'b0, entry_index} + 7'd1;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      entry_index <= 6'd0;
    end else if (accept && new_burst) begin
      if (restart_pending || restart || entry_after >= seq_len) begin
        entry_index <= 6'd0;
      end else begin
        entry_index <= entry_after[5:0];
      end
    end
  end

  // entry fields at T+2, held for the whole burst
  logic [15:0] burst_lines;
  logic [11:0] burst_overlap_start;
  logic [11:0] burst_overlap_end;

  always_ff @(posedge clk) begin
    if (notice[0] && first_line) begin
      line_subswath <= entry_subswath;
      line_blocks_m1 <= entry_blocks_m1;
      burst_lines <= entry_lines;
      burst_overlap_start <= entry_overlap_start;
      burst_overlap_end <= entry_overlap_end;
      line_phase_offset <= entry_phase_offset;
      line_rate_offset <= entry_rate_offset;
    end
  end

  assign line_begin = notice[1];
  assign line_reseed = first_line;

  // line attributes at T+3
  logic        last_line;
  logic [16:0] overlap_end_sum;
  logic        pending_last;
  logic        pending_overlap_start;
  logic        pending_overlap_end;

  assign last_line = line_index + 16'd1 == burst_lines;
  assign overlap_end_sum = {1'b0, line_index} + {5'd0, burst_overlap_end};

  always_ff @(posedge clk) begin
    if (notice[1]) begin
      pending_last <= last_line;
      pending_overlap_start <= line_index < {4'd0, burst_overlap_start};
      pending_overlap_end <= overlap_end_sum >= {1'b0, burst_lines};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      burst_done <= 1'b0;
      restart_pending <= 1'b1;
    end else if (accept && new_burst) begin
      burst_done <= 1'b0;
      restart_pending <= 1'b0;
    end else begin
      if (restart) begin
        restart_pending <= 1'b1;
      end
      if (notice[1] && last_line) begin
        burst_done <= 1'b1;
      end
    end
  end

  // line switch at T+8
  logic [5:0] current_attr;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      line_open <= 1'b0;
    end else if (notice[6]) begin
      line_open <= 1'b1;
    end else if (sample_take && last_sample) begin
      line_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (notice[6]) begin
      remaining_m1 <= {line_blocks_m1, 3'b111};
      first_pending <= 1'b1;
      current_attr <= {pending_last, line_subswath, pending_overlap_end, pending_overlap_start, first_line};
    end else if (sample_take) begin
      remaining_m1 <= remaining_m1 - 11'd1;
      first_pending <= 1'b0;
    end
  end

  // e1 stage
  always_ff @(posedge clk) begin
    if (core_reset) begin
      take_e1 <= 1'b0;
      first_e1 <= 1'b0;
    end else begin
      take_e1 <= sample_take;
      first_e1 <= sample_first;
    end
  end

  always_ff @(posedge clk) begin
    attr_e1 <= current_attr;
  end

  // status and events
  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_line_ignored <= 1'b0;
      event_short_line <= 1'b0;
      event_orphan <= 1'b0;
    end else begin
      event_line_ignored <= line_start_e0 && run && !accept;
      event_short_line <= notice[6] && line_open && !(valid_e0 && last_sample);
      event_orphan <= valid_e0 && !line_open && run;
    end
  end

  assign event_line_accepted = notice[0];
  assign event_burst_begun = notice[0] && first_line;

  assign status_entry = entry_index;
  assign status_line_open = line_open;
  assign status_line_index = line_index;

endmodule
