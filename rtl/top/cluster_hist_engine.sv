module cluster_hist_engine (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [511:0] ffe_data,
  input  logic         ffe_valid,

  input  logic         hist_en,
  input  logic [5:0]   hist_index,
  input  logic         clear_start,
  output logic         clearing,

  input  logic         bin_request,
  input  logic         bin_write,
  input  logic [7:0]   bin_index,
  input  logic [31:0]  bin_wdata,
  input  logic [3:0]   bin_strb,
  output logic         bin_done,
  output logic [31:0]  bin_rdata
);

  logic sample_valid;
  logic phase;
  logic write_pending;

  // The gate also stays open while the engine's own slot state is nonzero, so an update in flight
  // completes and a stale sample is never counted when hist_en is set again.
  logic gated_clk;
  logic clock_enable;

  assign clock_enable = hist_en || clear_start || clearing || bin_request || reset
                        || phase || sample_valid || write_pending;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // sample register
  logic [7:0] sample;

  always_ff @(posedge gated_clk) begin
    sample <= ffe_data[8*hist_index +: 8];
  end

  // read slots
  logic       read_slot;
  logic       update_read;
  logic       bus_read;
  logic [7:0] sample_bin;

  assign read_slot   = phase && !clearing && !clear_start;
  assign update_read = read_slot && sample_valid && !bin_request;
  assign bus_read    = read_slot && bin_request;
  assign sample_bin  = {~sample[7], sample[6:0]};

  logic       bus_cycle;
  logic [7:0] rmw_index;
  logic [7:0] clear_address;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      sample_valid  <= 1'b0;
      phase         <= 1'b0;
      write_pending <= 1'b0;
      bus_cycle     <= 1'b0;
      clearing      <= 1'b0;
      clear_address <= '0;
    end else begin
      sample_valid  <= hist_en && ffe_valid;
      // phase also runs while a bus access waits, so bins can be reached with hist_en off
      phase         <= (hist_en || bin_request) && !phase;
      write_pending <= update_read || bus_read;
      bus_cycle     <= bus_read;
      if (clear_start) begin
        clearing      <= 1'b1;
        clear_address <= '0;
      end else if (clearing) begin
        clear_address <= clear_address + 8'd1;
        if (clear_address == 8'hFF) clearing <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (update_read || bus_read) begin
      rmw_index <= bus_read ? bin_index : sample_bin;
    end
  end

  // memory port
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;
  logic [31:0] incremented;
  logic [31:0] merged;

  assign incremented = &ram_rdata ? ram_rdata : ram_rdata + 32'd1;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = bin_strb[b] ? bin_wdata[8*b +: 8] : ram_rdata[8*b +: 8];
    end
  end

  always_comb begin
    ram_enable  = 1'b0;
    ram_write   = 1'b0;
    ram_address = sample_bin;
    ram_wdata   = '0;
    if (clearing) begin
      ram_enable  = 1'b1;
      ram_write   = 1'b1;
      ram_address = clear_address;
    end else if (write_pending) begin
      ram_enable  = !bus_cycle || bin_write;
      ram_write   = 1'b1;
      ram_address = rmw_index;
      ram_wdata   = bus_cycle ? merged : incremented;
    end else if (bus_read) begin
      ram_enable  = 1'b1;
      ram_address = bin_index;
    end else if (update_read) begin
      ram_enable  = 1'b1;
    end
  end

  hist_ram u_ram (
    .clk         (gated_clk),
    .chip_enable (ram_enable),
    .write_enable(ram_write),
    .address     (ram_address),
    .write_data  (ram_wdata),
    .read_data   (ram_rdata)
  );

  assign bin_done  = write_pending && bus_cycle;
  assign bin_rdata = ram_rdata;

endmodule
