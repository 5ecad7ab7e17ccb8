module cluster_bus_master (
  input  logic        clk,
  input  logic        reset,

  input  logic        request,
  input  logic [3:0]  request_lane,
  input  logic [9:0]  request_offset,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  input  logic [3:0]  request_strb,
  output logic        busy,
  output logic        acknowledge,
  output logic [31:0] answer_rdata,
  output logic        answer_error,

  output logic        bus_valid,
  output logic [3:0]  bus_lane,
  output logic [9:0]  bus_offset,
  output logic        bus_write,
  output logic [31:0] bus_wdata,
  output logic [3:0]  bus_strb,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  // reset to 1, so a request still high from before the reset is not taken as new
  logic request_synced;

  sync_2ff #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk     (clk),
    .reset   (reset),
    .data_in (request),
    .data_out(request_synced)
  );

  // handshake
  typedef enum logic [2:0] {ARMING, IDLE, ACCESS, ANSWER, RELEASE} state_t;

  state_t state;
  logic   take;

  assign take = state == IDLE && request_synced;

  always_ff @(posedge clk) begin
    if (reset) begin
      state       <= ARMING;
      busy        <= 1'b0;
      acknowledge <= 1'b0;
      bus_valid   <= 1'b0;
    end else begin
      bus_valid <= take;

      case (state)
        ARMING:  if (!request_synced) state <= IDLE;
        IDLE: begin
          if (take) begin
            busy  <= 1'b1;
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (response_valid) begin
            acknowledge <= 1'b1;
            state       <= ANSWER;
          end
        end
        ANSWER: begin
          if (!request_synced) begin
            acknowledge <= 1'b0;
            state       <= RELEASE;
          end
        end
        RELEASE: begin
          busy  <= 1'b0;
          state <= IDLE;
        end
        default: state <= ARMING;
      endcase
    end
  end

  // the payload has been stable since before the request rose
  always_ff @(posedge clk) begin
    if (take) begin
      bus_lane   <= request_lane;
      bus_offset <= request_offset;
      bus_write  <= request_write;
      bus_wdata  <= request_wdata;
      bus_strb   <= request_strb;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ACCESS && response_valid) begin
      answer_rdata <= response_rdata;
      answer_error <= response_error;
    end
  end

endmodule
