module dsc_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request_level,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_write_data,
  input  logic        done_level,
  input  logic [31:0] read_data
);

  logic        done_synced;
  logic        acknowledge;
  logic        start;
  logic        finish;
  logic        request_seen;
  logic        write_seen;
  logic [15:0] address_seen;
  logic [31:0] write_data_seen;

  // the port's inputs are registered before any logic reads them
  always_ff @(posedge reg_clk) begin
    request_seen <= reg_req;
    write_seen <= reg_we;
    address_seen <= reg_addr;
    write_data_seen <= reg_wdata;
  end

  dsc_sync u_done_sync (
    .clk      (reg_clk),
    .async_in (done_level),
    .sync_out (done_synced)
  );

  // a new request waits until the core has dropped the previous done level
  assign start = request_seen & ~request_level & ~acknowledge & ~done_synced;
  // no access finishes while the core is in reset, nor before done_synced shows a done level sampled after the
  // reset (core_rst_n, the core reset on reg_clk, releases two edges after rst_n): a done level from before the
  // reset belongs to an access that the reset undid, so the request level stays high and the core performs the
  // access again once it leaves reset
  assign finish = request_level & done_synced & core_rst_n;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (start) begin
        request_level <= 1'b1;
      end else if (finish) begin
        request_level <= 1'b0;
      end
      if (finish) begin
        acknowledge <= 1'b1;
      end else if (!request_seen && !done_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // request fields, held while request_level is high
  always_ff @(posedge reg_clk) begin
    if (start) begin
      request_write <= write_seen;
      request_address <= address_seen;
      request_write_data <= write_data_seen;
    end
  end

  // read data is held by the core while its done level is high
  always_ff @(posedge reg_clk) begin
    if (finish) begin
      reg_rdata <= read_data;
    end
  end

  // the synchronized reset asserts asynchronously, so reg_ack drops at once
  assign reg_ack = acknowledge & reg_rst_n;

endmodule
