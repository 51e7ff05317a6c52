module bsync_rotator (
  input  logic               clk,
  input  logic               core_reset,
  input  logic               scan_en,
  input  logic               west_valid,
  input  logic        [31:0] west_data,
  input  logic signed [15:0] cos_e7,
  input  logic signed [15:0] sin_e7,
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

  // sample delay to E7
  logic [31:0] sample_delay [1:7];

  always_ff @(posedge gated_clk) begin
    sample_delay[1] <= data_e0;
    for (int k = 2; k <= 7; k++) begin
      sample_delay[k] <= sample_delay[k - 1];
    end
  end

  // multiply and add, rounded half up; 33 bits, since two products of
  // -32768 reach 2^31
  logic signed [15:0] in_phase;
  logic signed [15:0] quadrature;
  logic signed [32:0] in_phase_sum;
  logic signed [32:0] quadrature_sum;
  logic signed [17:0] in_phase_e8;
  logic signed [17:0] quadrature_e8;

  assign in_phase = sample_delay[7][31:16];
  assign quadrature = sample_delay[7][15:0];
  assign in_phase_sum = in_phase * cos_e7 - quadrature * sin_e7 + 33'sd16384;
  assign quadrature_sum = in_phase * sin_e7 + quadrature * cos_e7 + 33'sd16384;

  always_ff @(posedge gated_clk) begin
    in_phase_e8 <= in_phase_sum[32:15];
    quadrature_e8 <= quadrature_sum[32:15];
  end

  // saturation
  logic [31:0] saturated;

  always_comb begin
    if (in_phase_e8[17:15] != {3{in_phase_e8[17]}}) begin
      saturated[31:16] = {in_phase_e8[17], {15{~in_phase_e8[17]}}};
    end else begin
      saturated[31:16] = in_phase_e8[15:0];
    end
    if (quadrature_e8[17:15] != {3{quadrature_e8[17]}}) begin
      saturated[15:0] = {quadrature_e8[17], {15{~quadrature_e8[17]}}};
    end else begin
      saturated[15:0] = quadrature_e8[15:0];
    end
  end

  // output delay to E11
  logic [31:0] out_e9;
  logic [31:0] out_e10;

  always_ff @(posedge gated_clk) begin
    out_e9 <= saturated;
    out_e10 <= out_e9;
    out_e11 <= out_e10;
  end

endmodule
