module bsync_gearbox (
  input  logic         clk,
  input  logic         clk_half,
  input  logic         core_reset,
  input  logic         test_mode,
  input  logic         restart_write,
  input  logic         restart,
  input  logic         take_e1,
  input  logic         first_e1,
  input  logic   [5:0] attr_e1,
  input  logic  [31:0] rot_h_e11,
  input  logic  [31:0] rot_v_e11,
  output logic [127:0] east_data,
  output logic   [1:0] east_valid,
  output logic   [7:0] east_tag,
  output logic  [31:0] out_line_count
);

  // copy of the divider, high after a clk_half edge
  logic reset_delay;
  logic stop;
  logic half;

  always_ff @(posedge clk) begin
    reset_delay <= core_reset;
    stop <= reset_delay;
  end

  always_ff @(posedge clk) begin
    if (stop) begin
      half <= 1'b0;
    end else begin
      half <= ~half;
    end
  end

  // line flags to E12, one stage past the rotator output
  logic [12:2] take_stage;
  logic [12:2] first_stage;
  logic  [5:0] attr_stage [2:12];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      take_stage <= '0;
    end else begin
      take_stage <= {take_stage[11:2], take_e1};
    end
  end

  always_ff @(posedge clk) begin
    first_stage <= {first_stage[11:2], first_e1};
    attr_stage[2] <= attr_e1;
    for (int k = 3; k <= 12; k++) begin
      attr_stage[k] <= attr_stage[k - 1];
    end
  end

  // slot 0 register at E12, loaded at every edge
  logic [63:0] slot0_e12;

  always_ff @(posedge clk) begin
    slot0_e12 <= {rot_v_e11, rot_h_e11};
  end

  // the beat registers load only between clk_half edges, so nothing that
  // clk_half captures changes at its edge. this avoids a same-edge hold and
  // the simulator race of a clock that comes from a register.
  logic         beat_take0;
  logic         beat_take1;
  logic         beat_first0;
  logic         beat_first1;
  logic   [5:0] beat_attr0;
  logic   [5:0] beat_attr1;
  logic [127:0] beat_data;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_take0 <= 1'b0;
      beat_take1 <= 1'b0;
    end else if (half) begin
      beat_take0 <= take_stage[12];
      beat_take1 <= take_stage[11];
    end
  end

  always_ff @(posedge clk) begin
    if (half) begin
      beat_first0 <= first_stage[12];
      beat_first1 <= first_stage[11];
      beat_attr0 <= attr_stage[12];
      beat_attr1 <= attr_stage[11];
      beat_data <= {rot_v_e11, rot_h_e11, slot0_e12};
    end
  end

  // a power-on reset can find the divider already stopped, so that no
  // clk_half edge sees core_reset. the east registers are therefore also
  // cleared at the first clk_half edge after the release.
  logic clear_pending;
  logic east_clear;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      clear_pending <= 1'b1;
    end else if (half) begin
      clear_pending <= 1'b0;
    end
  end

  assign east_clear = core_reset | clear_pending;

  // the same power-on case leaves the east registers unknown through the whole
  // reset, so they are also cleared asynchronously once the divider is stopped.
  // in any other reset they are already zero by then, and the clear releases
  // two clk_core cycles before the first clk_half edge. scan shift never clears.
  logic stopped_clear;
  logic east_clear_n;

  always_ff @(posedge clk) begin
    stopped_clear <= core_reset & stop;
  end

  assign east_clear_n = ~(stopped_clear & ~test_mode);

  // east registers
  logic line_first0;
  logic line_first1;

  assign line_first0 = beat_take0 & beat_first0;
  assign line_first1 = beat_take1 & beat_first1;

  always_ff @(posedge clk_half or negedge east_clear_n) begin
    if (!east_clear_n) begin
      east_data <= '0;
      east_valid <= '0;
      east_tag <= '0;
    end else if (east_clear) begin
      east_data <= '0;
      east_valid <= '0;
      east_tag <= '0;
    end else begin
      east_data[63:0] <= beat_take0 ? beat_data[63:0] : 64'd0;
      east_data[127:64] <= beat_take1 ? beat_data[127:64] : 64'd0;
      east_valid <= {beat_take1, beat_take0};
      east_tag[1:0] <= {line_first1, line_first0};
      if (beat_take1) begin
        east_tag[7:2] <= beat_attr1;
      end else if (beat_take0) begin
        east_tag[7:2] <= beat_attr0;
      end
    end
  end

  // a restart clears the count. the request loads only between clk_half edges, as the beat
  // registers do: the decode where it falls in a cycle with half high, else the restart
  // register in the next cycle, so that exactly one clk_half edge takes it
  logic count_clear_request;
  logic count_clear;

  always_ff @(posedge clk) begin
    if (half) begin
      count_clear_request <= restart_write | restart;
    end
  end

  assign count_clear = east_clear | count_clear_request;

  always_ff @(posedge clk_half or negedge east_clear_n) begin
    if (!east_clear_n) begin
      out_line_count <= '0;
    end else if (count_clear) begin
      out_line_count <= '0;
    end else begin
      out_line_count <= out_line_count + 32'(line_first0) + 32'(line_first1);
    end
  end

endmodule
