module lane_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] event_flags,
  input  logic        valid,
  input  logic        clear,
  output logic [31:0] count
);

  logic [6:0]  beat_events;
  logic [32:0] sum;

  always_comb begin
    beat_events = '0;
    for (int index = 0; index < 64; index++) begin
      beat_events = beat_events + {6'd0, event_flags[index]};
    end
  end

  assign sum = {1'b0, count} + {26'd0, beat_events};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else if (valid) begin
      count <= sum[32] ? '1 : sum[31:0];
    end
  end

endmodule
