module bsync_sincos (
  input  logic               clk,
  input  logic        [19:0] angle_e1,
  output logic signed [15:0] cos_h_e8,
  output logic signed [15:0] sin_h_e8,
  output logic signed [15:0] cos_v_e8,
  output logic signed [15:0] sin_v_e8
);

  // atan(2^-i) / (2 pi) * 2^24, rounded; iteration 0 is folded into the start angle
  localparam logic signed [21:0] ATAN [1:15] = '{
    22'sd1238021, 22'sd654136, 22'sd332050, 22'sd166669,
    22'sd83416,   22'sd41718,  22'sd20860,  22'sd10430,
    22'sd5215,    22'sd2608,   22'sd1304,   22'sd652,
    22'sd326,     22'sd163,    22'sd81
  };

  // x and y never pass 523,671 in magnitude, so 20 bits carry them instead of 21
  localparam logic signed [19:0] START_X = 20'sd318000;

  // iterations 0 to 6 depend only on six signs, so their result is a table
  function automatic logic [39:0] early_vector(input logic [5:0] clockwise);
    logic signed [19:0] x;
    logic signed [19:0] y;
    logic signed [19:0] x_shifted;
    logic signed [19:0] y_shifted;
    x = START_X;
    y = 20'sd0;
    for (int i = 0; i < 7; i++) begin
      x_shifted = x >>> i;
      y_shifted = y >>> i;
      if (i > 0 && clockwise[i - 1]) begin
        x = x + y_shifted;
        y = y - x_shifted;
      end else begin
        x = x - y_shifted;
        y = y + x_shifted;
      end
    end
    return {x, y};
  endfunction

  logic [39:0] early_table [64];

  for (genvar t = 0; t < 64; t++) begin : early_entry
    localparam logic [39:0] VECTOR = early_vector(6'(t));
    assign early_table[t] = VECTOR;
  end

  // angle chain
  // The angle after iteration i - 1 stays within ATAN[i - 1], so each register keeps only the
  // bits that this bound leaves, and the signs a stage needs are registered a stage ahead.
  logic               [1:0] quadrant_e2;
  logic               [4:1] clockwise_e2;
  logic signed       [18:0] angle_e2;
  logic               [1:0] quadrant_e3;
  logic                     clockwise_7_e3;
  logic signed       [15:0] angle_e3;
  logic               [1:0] quadrant_e4;
  logic                     clockwise_9_e4;
  logic signed       [13:0] angle_e4;
  logic               [1:0] quadrant_e5;
  logic                     clockwise_11_e5;
  logic signed       [11:0] angle_e5;
  logic               [1:0] quadrant_e6;
  logic                     clockwise_13_e6;
  logic signed        [9:0] angle_e6;
  logic               [1:0] quadrant_e7;
  logic                     clockwise_15_e7;

  logic signed       [21:0] angle_1 [1:5];
  logic               [4:1] clockwise_1;
  logic signed       [18:0] angle_2 [5:8];
  logic               [7:5] clockwise_2;
  logic signed       [15:0] angle_3 [8:10];
  logic signed       [13:0] angle_4 [10:12];
  logic signed       [11:0] angle_5 [12:14];
  logic signed        [9:0] angle_15;

  // stage 1: fold, iterations 0 to 4
  // iteration 0 always subtracts 2^21 from r * 16, which inverts bit 21
  always_comb begin
    angle_1[1] = {~angle_e1[17], angle_e1[16:0], 4'b0000};
    for (int i = 1; i < 5; i++) begin
      clockwise_1[i] = angle_1[i][21];
      if (clockwise_1[i]) begin
        angle_1[i + 1] = angle_1[i] + ATAN[i];
      end else begin
        angle_1[i + 1] = angle_1[i] - ATAN[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    quadrant_e2 <= angle_e1[19:18];
    clockwise_e2 <= clockwise_1;
    angle_e2 <= angle_1[5][18:0];
  end

  // stage 2: iterations 5 to 7
  always_comb begin
    angle_2[5] = angle_e2;
    for (int i = 5; i < 8; i++) begin
      clockwise_2[i] = angle_2[i][18];
      if (clockwise_2[i]) begin
        angle_2[i + 1] = angle_2[i] + ATAN[i][18:0];
      end else begin
        angle_2[i + 1] = angle_2[i] - ATAN[i][18:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    quadrant_e3 <= quadrant_e2;
    clockwise_7_e3 <= clockwise_2[7];
    angle_e3 <= angle_2[8][15:0];
  end

  // stage 3: iterations 8 and 9
  always_comb begin
    angle_3[8] = angle_e3;
    for (int i = 8; i < 10; i++) begin
      if (angle_3[i][15]) begin
        angle_3[i + 1] = angle_3[i] + ATAN[i][15:0];
      end else begin
        angle_3[i + 1] = angle_3[i] - ATAN[i][15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    quadrant_e4 <= quadrant_e3;
    clockwise_9_e4 <= angle_3[9][15];
    angle_e4 <= angle_3[10][13:0];
  end

  // stage 4: iterations 10 and 11
  always_comb begin
    angle_4[10] = angle_e4;
    for (int i = 10; i < 12; i++) begin
      if (angle_4[i][13]) begin
        angle_4[i + 1] = angle_4[i] + ATAN[i][13:0];
      end else begin
        angle_4[i + 1] = angle_4[i] - ATAN[i][13:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    quadrant_e5 <= quadrant_e4;
    clockwise_11_e5 <= angle_4[11][13];
    angle_e5 <= angle_4[12][11:0];
  end

  // stage 5: iterations 12 and 13
  always_comb begin
    angle_5[12] = angle_e5;
    for (int i = 12; i < 14; i++) begin
      if (angle_5[i][11]) begin
        angle_5[i + 1] = angle_5[i] + ATAN[i][11:0];
      end else begin
        angle_5[i + 1] = angle_5[i] - ATAN[i][11:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    quadrant_e6 <= quadrant_e5;
    clockwise_13_e6 <= angle_5[13][11];
    angle_e6 <= angle_5[14][9:0];
  end

  // stage 6: iteration 14, only its sign is kept
  always_comb begin
    if (angle_e6[9]) begin
      angle_15 = angle_e6 + ATAN[14][9:0];
    end else begin
      angle_15 = angle_e6 - ATAN[14][9:0];
    end
  end

  always_ff @(posedge clk) begin
    quadrant_e7 <= quadrant_e6;
    clockwise_15_e7 <= angle_15[9];
  end

  // vector chain
  logic signed [19:0] x_e3;
  logic signed [19:0] y_e3;
  logic signed [19:0] x_e4;
  logic signed [19:0] y_e4;
  logic signed [19:0] x_e5;
  logic signed [19:0] y_e5;
  logic signed [19:0] x_e6;
  logic signed [19:0] y_e6;
  logic signed [19:0] x_e7;
  logic signed [19:0] y_e7;

  // two iterations from a vector and two signs
  function automatic logic [39:0] iterate_two(input logic [39:0] vector, input logic [1:0] clockwise,
                                              input int first);
    logic signed [19:0] x;
    logic signed [19:0] y;
    logic signed [19:0] x_shifted;
    logic signed [19:0] y_shifted;
    {x, y} = vector;
    for (int k = 0; k < 2; k++) begin
      x_shifted = x >>> (first + k);
      y_shifted = y >>> (first + k);
      if (clockwise[k]) begin
        x = x + y_shifted;
        y = y - x_shifted;
      end else begin
        x = x - y_shifted;
        y = y + x_shifted;
      end
    end
    return {x, y};
  endfunction

  // stage 2: iterations 0 to 6 from the table, the sign of iteration 6 selecting last
  always_ff @(posedge clk) begin
    {x_e3, y_e3} <= early_table[{clockwise_2[6:5], clockwise_e2}];
  end

  // stage 3: iterations 7 and 8
  always_ff @(posedge clk) begin
    {x_e4, y_e4} <= iterate_two({x_e3, y_e3}, {angle_e3[15], clockwise_7_e3}, 7);
  end

  // stage 4: iterations 9 and 10
  always_ff @(posedge clk) begin
    {x_e5, y_e5} <= iterate_two({x_e4, y_e4}, {angle_e4[13], clockwise_9_e4}, 9);
  end

  // stage 5: iterations 11 and 12
  always_ff @(posedge clk) begin
    {x_e6, y_e6} <= iterate_two({x_e5, y_e5}, {angle_e5[11], clockwise_11_e5}, 11);
  end

  // stage 6: iterations 13 and 14
  always_ff @(posedge clk) begin
    {x_e7, y_e7} <= iterate_two({x_e6, y_e6}, {angle_e6[9], clockwise_13_e6}, 13);
  end

  // stage 7: iteration 15, quadrant, rounding and saturation
  logic signed [19:0] x_final;
  logic signed [19:0] y_final;
  logic signed [19:0] cos_source;
  logic signed [19:0] sin_source;
  logic signed [20:0] cos_sum;
  logic signed [20:0] sin_sum;
  logic signed [15:0] cos_value;
  logic signed [15:0] sin_value;

  always_comb begin
    if (clockwise_15_e7) begin
      x_final = x_e7 + (y_e7 >>> 15);
      y_final = y_e7 - (x_e7 >>> 15);
    end else begin
      x_final = x_e7 - (y_e7 >>> 15);
      y_final = y_e7 + (x_e7 >>> 15);
    end
  end

  // a negated result is rounded as (~v + 8) >> 4, which equals -((v + 8) >> 4)
  always_comb begin
    case (quadrant_e7)
      2'd0: begin
        cos_source = x_final;
        sin_source = y_final;
      end
      2'd1: begin
        cos_source = ~y_final;
        sin_source = x_final;
      end
      2'd2: begin
        cos_source = ~x_final;
        sin_source = ~y_final;
      end
      default: begin
        cos_source = y_final;
        sin_source = ~x_final;
      end
    endcase
    cos_sum = 21'(cos_source) + 21'sd8;
    sin_sum = 21'(sin_source) + 21'sd8;
  end

  always_comb begin
    if (cos_sum[20] != cos_sum[19]) begin
      cos_value = {cos_sum[20], {15{~cos_sum[20]}}};
    end else begin
      cos_value = cos_sum[19:4];
    end
    if (sin_sum[20] != sin_sum[19]) begin
      sin_value = {sin_sum[20], {15{~sin_sum[20]}}};
    end else begin
      sin_value = sin_sum[19:4];
    end
  end

  // one copy for each rotator, since each bit drives the coefficient side of four multipliers
  always_ff @(posedge clk) begin
    cos_h_e8 <= cos_value;
    sin_h_e8 <= sin_value;
    cos_v_e8 <= cos_value;
    sin_v_e8 <= sin_value;
  end

endmodule
