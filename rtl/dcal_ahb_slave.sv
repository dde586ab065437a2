// AHB-Lite front end. It takes one 32-bit transfer at a time and holds the bus with wait
// states while the bridge carries it into the core. Its reset is hresetn or its own
// synchronized copy, so the reset arrives from a flop and is released on the pin's edge.
// Data taken at edge E goes to the bridge three cycles later, once the synchronizer has
// shown hresetn still high at edge E + 1.
module dcal_ahb_slave (
  input  logic        clk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  // SEQ and NONSEQ are served alike, so htrans[0] is not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        h_rst,
  output logic        start,
  output logic        write,
  output logic [15:2] addr,
  output logic [31:0] wdata,
  input  logic        done,
  input  logic        error,
  input  logic [31:0] rdata,
  input  logic        core_reset
);

  // Reset
  // A transfer whose data was taken before hresetn fell at edge E + 1 is still in one of
  // the wait states when this reset takes effect, and so never reaches the bridge.
  logic hresetn_seen;

  dcal_sync u_sync_hresetn (
    .clk (clk),
    .rst (1'b0),
    .d   (hresetn),
    .q   (hresetn_seen)
  );

  assign h_rst = !hresetn && !hresetn_seen;

  // Transfer
  typedef enum logic [2:0] {
    IDLE,
    DATA,
    WAIT1,
    WAIT2,
    WAIT3,
    BUSY,
    ERROR1,
    ERROR2
  } state_t;

  state_t state;
  logic   taken;
  logic   legal;

  assign taken = hsel && hready && htrans[1] && (state == IDLE || state == ERROR2);
  assign legal = hsize == 3'b010 && haddr[1:0] == 2'b00;
  assign start = state == WAIT3;

  always_ff @(posedge clk) begin
    if (h_rst) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'd0;
    end else begin
      case (state)
        IDLE, ERROR2: begin
          if (taken) begin
            state <= legal ? DATA : ERROR1;
            hreadyout <= 1'b0;
            hresp <= !legal;
          end else begin
            state <= IDLE;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
          end
        end
        DATA: begin
          state <= core_reset ? ERROR1 : WAIT1;
          hresp <= core_reset;
        end
        WAIT1: begin
          state <= WAIT2;
        end
        WAIT2: begin
          state <= WAIT3;
        end
        WAIT3: begin
          state <= BUSY;
        end
        BUSY: begin
          if (done) begin
            state <= error ? ERROR1 : IDLE;
            hreadyout <= !error;
            hresp <= error;
            if (!error) begin
              hrdata <= rdata;
            end
          end
        end
        default: begin
          state <= ERROR2;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      write <= hwrite;
      addr <= haddr[15:2];
    end
    if (state == DATA) begin
      wdata <= hwdata;
    end
  end

endmodule
