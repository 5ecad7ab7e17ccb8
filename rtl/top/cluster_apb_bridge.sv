module cluster_apb_bridge #(
  parameter int LANES = 16
) (
  input  logic        pclk,
  input  logic        apb_reset,

  input  logic [15:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        main_reset,

  output logic        request,
  output logic [3:0]  request_lane,
  output logic [9:0]  request_offset,
  output logic        request_write,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_strb,
  input  logic        busy,
  input  logic        acknowledge,
  input  logic [31:0] answer_rdata,
  input  logic        answer_error
);

  // crossings from the main domain
  logic busy_synced;
  logic acknowledge_synced;
  logic main_in_reset;

  // reset to 1, so the first access after an APB reset waits for a transfer left in flight
  sync_2ff #(.RESET_VALUE(1'b1)) u_busy_sync (
    .clk     (pclk),
    .reset   (apb_reset),
    .data_in (busy),
    .data_out(busy_synced)
  );

  sync_2ff #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk     (pclk),
    .reset   (apb_reset),
    .data_in (acknowledge),
    .data_out(acknowledge_synced)
  );

  // reset to 0: launch still waits for busy and acknowledge, whose synchronizers clear at the same edge
  sync_2ff #(.RESET_VALUE(1'b0)) u_main_reset_sync (
    .clk     (pclk),
    .reset   (apb_reset),
    .data_in (main_reset),
    .data_out(main_in_reset)
  );

  // address decode
  logic [9:0] word;
  logic       lane_missing;
  logic       offset_mapped;
  logic       decode_error;

  assign word          = apb_paddr[11:2];
  assign lane_missing  = {1'b0, apb_paddr[15:12]} >= 5'(LANES);
  assign offset_mapped = (word[9:8] == 2'b01) || (word <= 10'h008);
  assign decode_error  = lane_missing || !offset_mapped;

  logic unused_byte_address;

  assign unused_byte_address = ^apb_paddr[1:0];

  // access control
  typedef enum logic {IDLE, WAITING} state_t;

  state_t state;
  logic   access;
  logic   launch;

  assign access = apb_psel && apb_penable && !apb_pready;
  assign launch = !apb_reset && state == IDLE && access && !decode_error && !main_in_reset
                  && !busy_synced && !acknowledge_synced;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      state       <= IDLE;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;

      case (state)
        IDLE: begin
          if (access && (decode_error || main_in_reset)) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (launch) begin
            request <= 1'b1;
            state   <= WAITING;
          end
        end

        WAITING: begin
          if (main_in_reset) begin
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            state       <= IDLE;
          end else if (acknowledge_synced) begin
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= answer_error;
            apb_prdata  <= (request_write || answer_error) ? '0 : answer_rdata;
            state       <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // payload, held from launch until the main side has finished with it
  always_ff @(posedge pclk) begin
    if (launch) begin
      request_lane   <= apb_paddr[15:12];
      request_offset <= word;
      request_write  <= apb_pwrite;
      request_wdata  <= apb_pwdata;
      request_strb   <= apb_pstrb;
    end
  end

endmodule
