module bsync_sincos_tb;
  import bsync_tb_pkg::*;

  localparam int ANGLES = 1 << 20;
  localparam int DEPTH = 7;

  logic clk = 1'b0;
  logic [19:0] angle = '0;
  logic signed [15:0] cos_h;
  logic signed [15:0] sin_h;
  logic signed [15:0] cos_v;
  logic signed [15:0] sin_v;

  bsync_sincos dut (
    .clk      (clk),
    .angle_e1 (angle),
    .cos_h_e8 (cos_h),
    .sin_h_e8 (sin_h),
    .cos_v_e8 (cos_v),
    .sin_v_e8 (sin_v)
  );

  always #5 clk = ~clk;

  int errors = 0;
  int saturated = 0;
  int largest = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("TB ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  // a saturated sum leaves as 32767 or -32768, which no unsaturated one reaches
  function automatic void watch(string name, logic signed [15:0] value);
    int magnitude;
    if (value == 16'sh7fff || value == 16'sh8000) begin
      errors++;
      saturated++;
      if (saturated == 1)
        $display("TB ERROR %0.1f ns: %s is %0d, the converter saturated", $realtime, name, value);
    end
    magnitude = value < 0 ? -int'(value) : int'(value);
    if (magnitude > largest)
      largest = magnitude;
  endfunction

  // every angle once, from registers at zero; the outputs are watched from the first edge on,
  // so the cycles in which the pipeline still holds its start state are judged too
  initial begin
    logic [31:0] expected;
    logic [19:0] applied;
    for (int n = 0; n < ANGLES + DEPTH; n++) begin
      angle = 20'(n);
      @(posedge clk);
      #1;
      watch("cos_h", cos_h);
      watch("sin_h", sin_h);
      watch("cos_v", cos_v);
      watch("sin_v", sin_v);
      if (n >= DEPTH - 1 && n - (DEPTH - 1) < ANGLES) begin
        applied = 20'(n - (DEPTH - 1));
        expected = cos_sin(applied);
        if ({cos_h, sin_h} != expected || {cos_v, sin_v} != expected)
          fail($sformatf("angle %05h: h %0d %0d, v %0d %0d, expected %0d %0d", applied, cos_h, sin_h,
                         cos_v, sin_v, $signed(expected[31:16]), $signed(expected[15:0])));
      end
    end
    $display("sincos: %0d angles, largest magnitude %0d, %0d saturated outputs", ANGLES, largest, saturated);
    if (errors != 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
