// Miter of the threshold block against its copy with one change. The slicer reads a boundary
// only as 'wide >= boundary' with a sign-extended sample, so the boundaries are compared through
// that comparison for every sample; the raw and branch sets are compared bit for bit.
module thresholds_miter (
  input  logic        clk,
  input  logic [7:0]  h1,
  input  logic [7:0]  pre,
  input  logic [23:0] thr,
  input  logic [7:0]  sample,
  output logic        differ
);

  logic [3:0][2:0][7:0]      raw_a, raw_b;
  logic [3:0][3:0][1:0][8:0] boundary_a, boundary_b;
  logic [3:0][3:0][2:0][8:0] branch_a, branch_b;

  lane_thresholds_a u_a (.clk(clk), .h1(h1), .pre(pre), .thr(thr),
                         .raw_set(raw_a), .boundary_set(boundary_a), .branch_set(branch_a));
  lane_thresholds_b u_b (.clk(clk), .h1(h1), .pre(pre), .thr(thr),
                         .raw_set(raw_b), .boundary_set(boundary_b), .branch_set(branch_b));

  logic signed [8:0] wide;
  assign wide = {sample[7], sample};

  always_comb begin
    differ = (raw_a != raw_b) || (branch_a != branch_b);
    for (int copy = 0; copy < 4; copy++)
      for (int level = 0; level < 4; level++)
        for (int index = 0; index < 2; index++)
          if ((wide >= $signed(boundary_a[copy][level][index]))
              != (wide >= $signed(boundary_b[copy][level][index])))
            differ = 1'b1;
  end

endmodule
