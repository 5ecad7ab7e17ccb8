module lane_map_prefix #(
  parameter int LEVELS      = 6,
  parameter int FIRST_LEVEL = 0,
  parameter int LAST_LEVEL  = LEVELS
) (
  input  logic [(1 << LEVELS)-1:0][7:0] maps,
  output logic [(1 << LEVELS)-1:0][7:0] prefix
);

  localparam int COUNT = 1 << LEVELS;

  // entry x of a map (bits 2x+1:2x) is the symbol that follows symbol x
  function automatic logic [7:0] compose(input logic [7:0] later, input logic [7:0] earlier);
    logic [7:0] result;
    for (int symbol = 0; symbol < 4; symbol++) begin
      result[2*symbol +: 2] = later[{earlier[2*symbol +: 2], 1'b0} +: 2];
    end
    return result;
  endfunction

  // Sklansky tree: level l joins each node with bit l set to the end of the block before it,
  // which that level never writes, so the update can be done in place. The levels from
  // FIRST_LEVEL up to LAST_LEVEL-1 are built here, so the tree can be split by a register.
  always_comb begin
    prefix = maps;
    for (int level = FIRST_LEVEL; level < LAST_LEVEL; level++) begin
      for (int index = 0; index < COUNT; index++) begin
        if (index[level]) begin
          prefix[index] = compose(prefix[index], prefix[((index >> level) << level) - 1]);
        end
      end
    end
  end

endmodule
