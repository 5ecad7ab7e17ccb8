module lane_input_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] ffe_data,
  input  logic         ffe_valid,
  output logic [7:0]   following_sample,
  output logic [511:0] stage2_data,
  output logic         stage2_valid
);

  // Only sample 0 of the first register is read outside a valid beat, as the sample that
  // follows a beat ahead of a gap, so only that byte holds through gaps. The other bytes load
  // every cycle, which keeps the late ffe_valid off a 504-flop enable.
  logic [511:8] stage1_rest;
  logic [7:0]   stage1_first;
  logic         stage1_valid;
  logic         take;

  assign take = ffe_valid & rst_n;

  always_ff @(posedge clk) begin
    if (take) begin
      stage1_first <= ffe_data[7:0];
    end
    stage1_rest <= ffe_data[511:8];
    stage2_data <= {stage1_rest, stage1_first};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= ffe_valid;
      stage2_valid <= stage1_valid;
    end
  end

  assign following_sample = stage1_first;

endmodule
