module lane_loop_resolution (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [63:0][3:0][1:0] decisions,
  input  logic [63:0][1:0]      pair_codes,
  input  logic                  valid_in,
  output logic [63:0]           event_flags,
  output logic                  valid_out
);

  logic [1:0] last_symbol;
  logic [1:0] last_pair;

  function automatic logic outside(input logic [1:0] symbol, input logic [1:0] pair);
    return (symbol < pair) || ({1'b0, symbol} > {1'b0, pair} + 3'd1);
  endfunction

  // Each sample maps the previous symbol x to its upper branch when x > pair, else to its
  // lower branch. A map is kept as a 4-bit mask of the inputs that take the upper branch,
  // since every composed map still ends in the two branches of its last sample.
  logic [63:0][1:0] previous_pairs;
  logic [63:0][1:0] lower;
  logic [63:0][1:0] upper;
  logic [63:0][3:0] masks;

  assign previous_pairs = {pair_codes[62:0], last_pair};

  for (genvar index = 0; index < 64; index++) begin : g_map
    logic [1:0] pair;

    assign pair = previous_pairs[index];
    assign lower[index] = decisions[index][pair];
    assign upper[index] = decisions[index][pair + 2'd1];
    assign masks[index] = {1'b1, pair <= 2'd1, pair == 2'd0, 1'b0};
  end

  // Sklansky tree over the masks, updated in place as in the map prefix unit
  logic [63:0][3:0] prefix;

  always_comb begin
    prefix = masks;
    for (int level = 0; level < 6; level++) begin
      for (int index = 0; index < 64; index++) begin
        if (index[level]) begin
          int         earlier;
          logic [3:0] joined;

          earlier = ((index >> level) << level) - 1;
          for (int symbol = 0; symbol < 4; symbol++) begin
            joined[symbol] = prefix[earlier][symbol] ? prefix[index][upper[earlier]] : prefix[index][lower[earlier]];
          end
          prefix[index] = joined;
        end
      end
    end
  end

  // selection by the last symbol of the previous beat
  logic [63:0] take_upper;
  logic [1:0]  resolved_last;

  for (genvar index = 0; index < 64; index++) begin : g_select
    assign take_upper[index] = prefix[index][last_symbol];
  end

  assign resolved_last = take_upper[63] ? upper[63] : lower[63];

  // a symbol outside the pair of its sample is an event of the next sample
  logic [63:0] event_next;

  assign event_next[0] = outside(last_symbol, last_pair);

  for (genvar index = 0; index < 63; index++) begin : g_event
    logic upper_outside;
    logic lower_outside;

    assign upper_outside = outside(upper[index], pair_codes[index]);
    assign lower_outside = outside(lower[index], pair_codes[index]);
    assign event_next[index+1] = take_upper[index] ? upper_outside : lower_outside;
  end

  always_ff @(posedge clk) begin
    event_flags <= event_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_symbol <= 2'd1;
      last_pair <= 2'd1;
      valid_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
      if (valid_in) begin
        last_symbol <= resolved_last;
        last_pair <= pair_codes[63];
      end
    end
  end

endmodule
