module cluster_west #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [15:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        tree_reset,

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

  // reset synchronizers
  logic apb_reset;
  logic main_reset_synced;

  reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .reset_n_in(presetn),
    .reset_out (apb_reset)
  );

  reset_sync u_main_reset_sync (
    .clk       (clk),
    .reset_n_in(rst_n),
    .reset_out (main_reset_synced)
  );

  // The root is held for at least 8 cycles after the synchronizer releases it. A short rst_n
  // pulse then still gives the tiles their 4-cycle minimum and lasts long enough to be seen in pclk.
  logic [2:0] hold_count;
  logic       hold_done;

  assign hold_done = hold_count == 3'd7;

  always_ff @(posedge clk) begin
    if (main_reset_synced) begin
      hold_count <= '0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 3'd1;
    end
  end

  // first tree stage, and the west branch that ends one stage after every lane
  logic west_stage2;
  logic west_stage3;
  logic main_reset;

  always_ff @(posedge clk) begin
    tree_reset  <= main_reset_synced || !hold_done;
    west_stage2 <= tree_reset;
    west_stage3 <= west_stage2;
    main_reset  <= west_stage3;
  end

  // handshake between the domains
  logic        request;
  logic [3:0]  request_lane;
  logic [9:0]  request_offset;
  logic        request_write;
  logic [31:0] request_wdata;
  logic [3:0]  request_strb;
  logic        busy;
  logic        acknowledge;
  logic [31:0] answer_rdata;
  logic        answer_error;

  cluster_apb_bridge #(.LANES(LANES)) u_bridge (
    .pclk          (pclk),
    .apb_reset     (apb_reset),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .main_reset    (main_reset),
    .request       (request),
    .request_lane  (request_lane),
    .request_offset(request_offset),
    .request_write (request_write),
    .request_wdata (request_wdata),
    .request_strb  (request_strb),
    .busy          (busy),
    .acknowledge   (acknowledge),
    .answer_rdata  (answer_rdata),
    .answer_error  (answer_error)
  );

  cluster_bus_master u_bus_master (
    .clk           (clk),
    .reset         (main_reset),
    .request       (request),
    .request_lane  (request_lane),
    .request_offset(request_offset),
    .request_write (request_write),
    .request_wdata (request_wdata),
    .request_strb  (request_strb),
    .busy          (busy),
    .acknowledge   (acknowledge),
    .answer_rdata  (answer_rdata),
    .answer_error  (answer_error),
    .bus_valid     (bus_valid),
    .bus_lane      (bus_lane),
    .bus_offset    (bus_offset),
    .bus_write     (bus_write),
    .bus_wdata     (bus_wdata),
    .bus_strb      (bus_strb),
    .response_valid(response_valid),
    .response_error(response_error),
    .response_rdata(response_rdata)
  );

endmodule
