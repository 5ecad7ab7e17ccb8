module lane_branch_bank (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [63:0][7:0]          samples,
  input  logic [63:0][1:0]          pair_codes,
  input  logic                      valid_in,
  input  logic [3:0][3:0][2:0][8:0] branch_set,
  output logic [63:0][3:0][1:0]     decisions,
  output logic [63:0][1:0]          pair_codes_out,
  output logic [3:0][7:0]           lms_samples,
  output logic                      valid_out
);

  function automatic logic [1:0] level_count(
    input logic signed [7:0] sample,
    input logic signed [8:0] low,
    input logic signed [8:0] middle,
    input logic signed [8:0] high
  );
    logic signed [8:0] wide;
    wide = {sample[7], sample};
    return {1'b0, wide >= low} + {1'b0, wide >= middle} + {1'b0, wide >= high};
  endfunction

  logic [63:0][3:0][1:0] decisions_next;

  for (genvar index = 0; index < 64; index++) begin : g_sample
    localparam int GROUP = index / 16;

    for (genvar level = 0; level < 4; level++) begin : g_level
      assign decisions_next[index][level] = level_count(
        samples[index],
        branch_set[GROUP][level][0],
        branch_set[GROUP][level][1],
        branch_set[GROUP][level][2]
      );
    end
  end

  always_ff @(posedge clk) begin
    decisions <= decisions_next;
    pair_codes_out <= pair_codes;
    for (int group = 0; group < 4; group++) begin
      lms_samples[group] <= samples[16*group];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
    end
  end

endmodule
