module bsync_rotator (
  input  logic               clk,
  input  logic               core_reset,
  input  logic               scan_en,
  input  logic               west_valid,
  input  logic        [31:0] west_data,
  input  logic signed [15:0] cos_e8,
  input  logic signed [15:0] sin_e8,
  output logic        [31:0] out_e11
);

  // input register
  logic [31:0] data_e0;

  always_ff @(posedge clk) begin
    data_e0 <= west_data;
  end

  // valid pipeline, bit k for a sample at edge E(k)
  logic [10:0] valid_stage;
  logic        pipeline_enable;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[9:0], west_valid};
    end
  end

  assign pipeline_enable = |valid_stage;

  logic gated_clk;

  bsync_icg u_icg (
    .clk     (clk),
    .enable  (pipeline_enable),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // sample delay to E8
  logic [31:0] sample_delay [1:8];

  always_ff @(posedge gated_clk) begin
    sample_delay[1] <= data_e0;
    for (int k = 2; k <= 8; k++) begin
      sample_delay[k] <= sample_delay[k - 1];
    end
  end

  // products, each coefficient taken in its signed upper and unsigned lower byte
  logic signed [15:0] in_phase;
  logic signed [15:0] quadrature;
  logic signed [8:0]  cos_low;
  logic signed [8:0]  sin_low;
  logic signed [23:0] in_phase_cos_high_e9;
  logic signed [23:0] in_phase_cos_low_e9;
  logic signed [23:0] in_phase_sin_high_e9;
  logic signed [23:0] in_phase_sin_low_e9;
  logic signed [23:0] quadrature_cos_high_e9;
  logic signed [23:0] quadrature_cos_low_e9;
  logic signed [23:0] quadrature_sin_high_e9;
  logic signed [23:0] quadrature_sin_low_e9;

  assign in_phase = sample_delay[8][31:16];
  assign quadrature = sample_delay[8][15:0];
  assign cos_low = {1'b0, cos_e8[7:0]};
  assign sin_low = {1'b0, sin_e8[7:0]};

  always_ff @(posedge gated_clk) begin
    in_phase_cos_high_e9 <= in_phase * $signed(cos_e8[15:8]);
    in_phase_cos_low_e9 <= in_phase * cos_low;
    in_phase_sin_high_e9 <= in_phase * $signed(sin_e8[15:8]);
    in_phase_sin_low_e9 <= in_phase * sin_low;
    quadrature_cos_high_e9 <= quadrature * $signed(cos_e8[15:8]);
    quadrature_cos_low_e9 <= quadrature * cos_low;
    quadrature_sin_high_e9 <= quadrature * $signed(sin_e8[15:8]);
    quadrature_sin_low_e9 <= quadrature * sin_low;
  end

  // sums rounded half up; 33 bits, since two products of -32768 reach 2^31
  logic signed [32:0] in_phase_sum;
  logic signed [32:0] quadrature_sum;
  logic signed [17:0] in_phase_e10;
  logic signed [17:0] quadrature_e10;

  assign in_phase_sum = (33'(in_phase_cos_high_e9) <<< 8) + 33'(in_phase_cos_low_e9)
                      - (33'(quadrature_sin_high_e9) <<< 8) - 33'(quadrature_sin_low_e9) + 33'sd16384;
  assign quadrature_sum = (33'(in_phase_sin_high_e9) <<< 8) + 33'(in_phase_sin_low_e9)
                        + (33'(quadrature_cos_high_e9) <<< 8) + 33'(quadrature_cos_low_e9) + 33'sd16384;

  always_ff @(posedge gated_clk) begin
    in_phase_e10 <= in_phase_sum[32:15];
    quadrature_e10 <= quadrature_sum[32:15];
  end

  // saturation to E11
  logic [31:0] saturated;

  always_comb begin
    if (in_phase_e10[17:15] != {3{in_phase_e10[17]}}) begin
      saturated[31:16] = {in_phase_e10[17], {15{~in_phase_e10[17]}}};
    end else begin
      saturated[31:16] = in_phase_e10[15:0];
    end
    if (quadrature_e10[17:15] != {3{quadrature_e10[17]}}) begin
      saturated[15:0] = {quadrature_e10[17], {15{~quadrature_e10[17]}}};
    end else begin
      saturated[15:0] = quadrature_e10[15:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    out_e11 <= saturated;
  end

endmodule
