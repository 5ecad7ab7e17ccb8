module lane_correction (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [63:0][3:0][1:0] decisions,
  input  logic                  valid,
  output logic [127:0]          fec_symbols,
  output logic                  fec_valid,
  output logic [1:0]            last_symbol
);

  localparam int SPLIT_LEVEL = 4;

  // Maps are held in the Gray domain: entry g is the Gray code of the decision for the level
  // whose Gray code is g. Composition is unchanged, so the selected entry is already the output code.
  function automatic logic [1:0] gray(input logic [1:0] code);
    return {code[1], code[1] ^ code[0]};
  endfunction

  logic [63:0][7:0] maps;

  for (genvar index = 0; index < 64; index++) begin : g_map
    assign maps[index][1:0] = gray(decisions[index][0]);
    assign maps[index][3:2] = gray(decisions[index][1]);
    assign maps[index][5:4] = gray(decisions[index][3]);
    assign maps[index][7:6] = gray(decisions[index][2]);
  end

  // prefix tree, split by the register at edge 5
  logic [63:0][7:0] front_prefix;
  logic [63:0][7:0] partial_prefix;
  logic [63:0][7:0] prefix;

  lane_map_prefix #(
    .FIRST_LEVEL(0),
    .LAST_LEVEL (SPLIT_LEVEL)
  ) u_front (
    .maps  (maps),
    .prefix(front_prefix)
  );

  always_ff @(posedge clk) begin
    partial_prefix <= front_prefix;
  end

  lane_map_prefix #(
    .FIRST_LEVEL(SPLIT_LEVEL),
    .LAST_LEVEL (6)
  ) u_back (
    .maps  (partial_prefix),
    .prefix(prefix)
  );

  // selection by the corrected last symbol, held in Gray code
  logic [63:0][1:0] symbols;

  for (genvar index = 0; index < 64; index++) begin : g_symbol
    assign symbols[index] = prefix[index][{last_symbol, 1'b0} +: 2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fec_symbols <= '0;
      fec_valid <= 1'b0;
      last_symbol <= 2'b01;
    end else begin
      fec_valid <= valid;
      if (valid) begin
        fec_symbols <= symbols;
        last_symbol <= symbols[63];
      end
    end
  end

endmodule
