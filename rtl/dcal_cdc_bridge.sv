// Bridge from the AHB front end into the core domain. One transfer at a time crosses with a
// four-phase request and acknowledge, the request holding address and data steady and the
// acknowledge holding the response. While the AHB side sees the core in reset, it gives up
// at once with an error. After its own reset the core side answers a request that was up
// before it saw the request line low with an error, and does nothing.
module dcal_cdc_bridge (
  input  logic        h_clk,
  input  logic        h_rst,
  input  logic        h_start,
  input  logic        h_write,
  input  logic [15:2] h_addr,
  input  logic [31:0] h_wdata,
  output logic        h_done,
  output logic        h_error,
  output logic [31:0] h_rdata,
  output logic        h_core_reset,
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        req_valid,
  output logic        req_write,
  output logic [15:2] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata
);

  logic request;
  logic acknowledge;
  logic failed;

  // AHB side
  // A new request waits until the acknowledge of the last one has fallen, which also
  // covers an acknowledge still up from a transfer that an AHB reset cut short.
  logic ack_seen;
  logic pending;
  logic abort;

  dcal_sync u_sync_ack (
    .clk (h_clk),
    .rst (1'b0),
    .d   (acknowledge),
    .q   (ack_seen)
  );

  dcal_sync u_sync_core_rst (
    .clk (h_clk),
    .rst (1'b0),
    .d   (core_rst),
    .q   (h_core_reset)
  );

  assign abort = (pending || request) && h_core_reset;
  assign h_done = abort || (request && ack_seen);
  assign h_error = abort || failed;
  assign h_rdata = rsp_rdata;

  always_ff @(posedge h_clk) begin
    if (h_rst) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else if (h_done) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else if ((h_start || pending) && !ack_seen && !h_core_reset) begin
      request <= 1'b1;
      pending <= 1'b0;
    end else if (h_start) begin
      pending <= 1'b1;
    end
  end

  // Core side
  // The request fields are taken two or more core cycles after they settled, when the
  // synchronized request rises. The core finishes any access within a few cycles, far
  // sooner than the AHB side can reset and raise its next request.
  logic req_seen;
  logic armed;
  logic busy;

  dcal_sync u_sync_req (
    .clk (core_clk),
    .rst (1'b0),
    .d   (request),
    .q   (req_seen)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      armed <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      req_valid <= 1'b0;
      if (!req_seen) begin
        armed <= 1'b1;
      end

      if (req_seen && !acknowledge && !busy) begin
        if (armed) begin
          req_valid <= 1'b1;
          busy <= 1'b1;
        end else begin
          acknowledge <= 1'b1;
        end
      end else if (busy && rsp_valid) begin
        busy <= 1'b0;
        acknowledge <= 1'b1;
      end else if (acknowledge && !req_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (req_seen && !acknowledge && !busy) begin
      failed <= !armed;
    end else if (busy && rsp_valid) begin
      failed <= rsp_error;
    end
  end

  always_ff @(posedge core_clk) begin
    if (req_seen && !acknowledge && !busy && armed) begin
      req_write <= h_write;
      req_addr <= h_addr;
      req_wdata <= h_wdata;
    end
  end

  // Transfer fields steady
  // The core side takes the fields once, but nothing else stops them changing while it still
  // uses them. The AHB side holds them while its request is up, and takes no new transfer while
  // in reset, so they also stay steady for the whole access of a request that an AHB reset took
  // down before its acknowledge.
  assert property (@(posedge h_clk) request |-> $stable({h_write, h_addr, h_wdata}))
  else $error("dcal_cdc_bridge: transfer fields changed under a request");

  assert property (@(posedge core_clk) busy |-> $stable({h_write, h_addr, h_wdata}))
  else $error("dcal_cdc_bridge: transfer fields changed during the core's access");

endmodule
