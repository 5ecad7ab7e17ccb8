module lane_tentative_slicer (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [63:0][7:0]          samples,
  input  logic [7:0]                following_sample,
  input  logic                      valid_in,
  input  logic [3:0][2:0][7:0]      raw_set,
  input  logic [3:0][3:0][1:0][8:0] boundary_set,
  output logic [63:0][7:0]          samples_out,
  output logic [63:0][1:0]          pair_codes,
  output logic                      valid_out
);

  function automatic logic [1:0] raw_count(
    input logic signed [7:0] sample,
    input logic signed [7:0] low,
    input logic signed [7:0] middle,
    input logic signed [7:0] high
  );
    return {1'b0, sample >= low} + {1'b0, sample >= middle} + {1'b0, sample >= high};
  endfunction

  function automatic logic [1:0] pair_count(
    input logic signed [7:0] sample,
    input logic signed [8:0] low,
    input logic signed [8:0] high
  );
    logic signed [8:0] wide;
    wide = {sample[7], sample};
    return {1'b0, wide >= low} + {1'b0, wide >= high};
  endfunction

  logic [63:0][1:0] pair_next;

  for (genvar index = 0; index < 64; index++) begin : g_sample
    localparam int GROUP = index / 16;

    logic [7:0]      next_sample;
    logic [1:0]      next_level;
    logic [3:0][1:0] counts;

    // sample 63 looks ahead into the next beat
    if (index == 63) begin : g_last
      assign next_sample = following_sample;
    end else begin : g_inner
      assign next_sample = samples[index+1];
    end

    assign next_level = raw_count(next_sample, raw_set[GROUP][0], raw_set[GROUP][1], raw_set[GROUP][2]);

    for (genvar level = 0; level < 4; level++) begin : g_level
      assign counts[level] = pair_count(samples[index], boundary_set[GROUP][level][0], boundary_set[GROUP][level][1]);
    end

    assign pair_next[index] = counts[next_level];
  end

  always_ff @(posedge clk) begin
    samples_out <= samples;
    pair_codes <= pair_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
    end
  end

endmodule
