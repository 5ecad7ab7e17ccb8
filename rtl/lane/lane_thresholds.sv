module lane_thresholds (
  input  logic                      clk,
  input  logic [7:0]                h1,
  input  logic [7:0]                pre,
  input  logic [23:0]               thr,
  output logic [3:0][2:0][7:0]      raw_set,
  output logic [3:0][3:0][1:0][8:0] boundary_set,
  output logic [3:0][3:0][2:0][8:0] branch_set
);

  // A sample spans -128..127, so clamping an offset threshold to -128..+128 leaves every
  // sample comparison unchanged and saves two bits in each registered copy.
  function automatic logic [8:0] clamp(input logic signed [10:0] value);
    if (value < -11'sd128) begin
      return 9'h180;
    end
    if (value > 11'sd128) begin
      return 9'h080;
    end
    return value[8:0];
  endfunction

  // tap multiples for levels -3, -1, +1, +3
  logic signed [10:0] h1_one;
  logic signed [10:0] h1_three;
  logic signed [10:0] pre_one;
  logic signed [10:0] pre_three;
  logic [3:0][10:0]   h1_times;
  logic [3:0][10:0]   pre_times;

  assign h1_one = {{3{h1[7]}}, h1};
  assign h1_three = h1_one + (h1_one <<< 1);
  assign pre_one = {{3{pre[7]}}, pre};
  assign pre_three = pre_one + (pre_one <<< 1);

  assign h1_times[0] = -h1_three;
  assign h1_times[1] = -h1_one;
  assign h1_times[2] = h1_one;
  assign h1_times[3] = h1_three;
  assign pre_times[0] = -pre_three;
  assign pre_times[1] = -pre_one;
  assign pre_times[2] = pre_one;
  assign pre_times[3] = pre_three;

  // pair boundaries at the floor midpoints
  logic [2:0][10:0] thr_wide;
  logic signed [10:0] low_sum;
  logic signed [10:0] high_sum;
  logic [1:0][10:0] boundary_wide;

  for (genvar index = 0; index < 3; index++) begin : g_thr
    assign thr_wide[index] = {{3{thr[8*index+7]}}, thr[8*index +: 8]};
  end

  assign low_sum = thr_wide[0] + thr_wide[1];
  assign high_sum = thr_wide[1] + thr_wide[2];
  assign boundary_wide[0] = low_sum >>> 1;
  assign boundary_wide[1] = high_sum >>> 1;

  // offset sets
  logic [3:0][1:0][8:0] boundary_next;
  logic [3:0][2:0][8:0] branch_next;

  for (genvar level = 0; level < 4; level++) begin : g_level
    for (genvar index = 0; index < 2; index++) begin : g_boundary
      assign boundary_next[level][index] = clamp(boundary_wide[index] + pre_times[level]);
    end
    for (genvar index = 0; index < 3; index++) begin : g_branch
      assign branch_next[level][index] = clamp(thr_wide[index] + h1_times[level]);
    end
  end

  // one copy per group of 16 samples
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 4; copy++) begin
      raw_set[copy] <= thr;
      boundary_set[copy] <= boundary_next;
      branch_set[copy] <= branch_next;
    end
  end

endmodule
