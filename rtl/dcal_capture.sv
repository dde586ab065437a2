// Capture unit. It owns the four capture macros and starts a requested capture at a frame
// boundary once the datapath has been enabled for the whole frame before. Two channels
// write the residual and observation words, each after its own lag, and later sweep both
// memories for the LMS engine or serve one register-file read. Clearing ENABLE drops every
// request and capture in flight.
module dcal_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        cal_auto,
  input  logic [7:0]  cap_lag,
  input  logic [8:0]  frame_cnt,
  input  logic        capture_cmd,
  input  logic        calibrate_cmd,
  input  logic        lms_busy,
  input  logic        lms_pending,
  input  logic [55:0] res_s4,
  input  logic [47:0] obs_data,
  input  logic        obs_valid,
  input  logic        reg_rd,
  input  logic [8:0]  reg_rd_word,
  output logic        rd_valid,
  output logic        rd_last,
  output logic [48:0] rd_obs,
  output logic [55:0] rd_ref,
  output logic        lms_go,
  output logic        cap_busy,
  output logic        cal_pending,
  output logic        cap_valid,
  output logic        aborted,
  output logic [1:0]  obs_ce,
  output logic        obs_we,
  output logic [7:0]  obs_addr,
  output logic [63:0] obs_wdata,
  input  logic [48:0] obs_rdata0,
  input  logic [48:0] obs_rdata1,
  output logic [1:0]  ref_ce,
  output logic        ref_we,
  output logic [7:0]  ref_addr,
  output logic [63:0] ref_wdata,
  input  logic [55:0] ref_rdata0,
  input  logic [55:0] ref_rdata1
);

  // Input registers
  // The observation register is taken on the same edges as the sample input register, and
  // the residual register one stage after stage 4. Both drive the macro data pins.
  logic [48:0] obs_in;
  logic [55:0] ref_in;

  always_ff @(posedge clk) begin
    obs_in <= {obs_valid, obs_data};
    ref_in <= res_s4;
  end

  assign obs_wdata = {15'd0, obs_in};
  assign ref_wdata = {8'd0, ref_in};

  // Requests
  logic boundary;
  logic frame_enabled;
  logic cap_request;
  logic capturing;
  logic auto_request;
  logic start;
  logic done;
  logic channels_idle;
  logic abort;

  assign abort = !enable;
  assign boundary = frame_cnt == 9'd0;
  assign cap_busy = cap_request || capturing;
  assign auto_request = cal_auto && !cap_busy && !cal_pending && !lms_busy;
  assign start = boundary && cap_request && frame_enabled && !lms_pending;
  assign done = capturing && channels_idle;
  assign lms_go = done && cal_pending;

  // frame_enabled is set when every input cycle since the last boundary was enabled.
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_enabled <= 1'b0;
    end else if (boundary) begin
      frame_enabled <= enable;
    end else begin
      frame_enabled <= frame_enabled && enable;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_request <= 1'b0;
      cal_pending <= 1'b0;
      capturing <= 1'b0;
      cap_valid <= 1'b0;
      aborted <= 1'b0;
    end else if (abort) begin
      cap_request <= 1'b0;
      cal_pending <= 1'b0;
      capturing <= 1'b0;
      if (cap_busy || cal_pending || lms_busy) begin
        cap_valid <= 1'b0;
        aborted <= 1'b1;
      end
    end else begin
      if (capture_cmd || calibrate_cmd || auto_request) begin
        cap_request <= 1'b1;
      end else if (start) begin
        cap_request <= 1'b0;
      end

      if (calibrate_cmd || auto_request) begin
        cal_pending <= 1'b1;
      end else if (lms_go) begin
        cal_pending <= 1'b0;
      end

      if (start) begin
        capturing <= 1'b1;
        cap_valid <= 1'b0;
        aborted <= 1'b0;
      end else if (done) begin
        capturing <= 1'b0;
        cap_valid <= 1'b1;
      end
    end
  end

  // Channels
  // Channel 0 writes the residual words, which reach ref_in five cycles after the
  // boundary, and channel 1 the observation words, CAP_LAG cycles after it. For the LMS
  // sweep both start together and read.
  logic [1:0] waiting;
  logic [1:0] running;
  logic [7:0] count [2];
  logic [8:0] word [2];
  logic       sweep;
  logic       single;

  assign channels_idle = waiting == 2'b00 && running == 2'b00;

  for (genvar c = 0; c < 2; c++) begin : gen_channel
    logic [7:0] lag;

    assign lag = c == 0 ? 8'd5 : cap_lag;

    always_ff @(posedge clk) begin
      if (rst || abort) begin
        waiting[c] <= 1'b0;
        running[c] <= 1'b0;
      end else if (start) begin
        waiting[c] <= lag != 8'd0;
        running[c] <= lag == 8'd0;
      end else if (lms_go) begin
        running[c] <= 1'b1;
      end else if (waiting[c] && count[c] == 8'd1) begin
        waiting[c] <= 1'b0;
        running[c] <= 1'b1;
      end else if (running[c] && word[c] == 9'd511) begin
        running[c] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        count[c] <= lag;
        word[c] <= 9'd0;
      end else if (lms_go) begin
        word[c] <= 9'd0;
      end else if (waiting[c]) begin
        count[c] <= count[c] - 8'd1;
      end else if (running[c]) begin
        word[c] <= word[c] + 9'd1;
      end else if (reg_rd) begin
        word[c] <= reg_rd_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep <= 1'b0;
      single <= 1'b0;
    end else begin
      if (lms_go) begin
        sweep <= 1'b1;
      end else if (start) begin
        sweep <= 1'b0;
      end
      single <= reg_rd;
    end
  end

  // Macro pins
  assign ref_ce[0] = (running[0] || single) && !word[0][8];
  assign ref_ce[1] = (running[0] || single) && word[0][8];
  assign ref_we = running[0] && !sweep;
  assign ref_addr = word[0][7:0];
  assign obs_ce[0] = (running[1] || single) && !word[1][8];
  assign obs_ce[1] = (running[1] || single) && word[1][8];
  assign obs_we = running[1] && !sweep;
  assign obs_addr = word[1][7:0];

  // Read data
  // The macros answer in the cycle after their pins, and we register the selected half.
  logic read_pending;
  logic read_bank;
  logic read_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_end <= 1'b0;
      rd_valid <= 1'b0;
      rd_last <= 1'b0;
    end else begin
      read_pending <= (running[0] && sweep) || single;
      read_end <= running[0] && sweep && word[0] == 9'd511;
      rd_valid <= read_pending;
      rd_last <= read_end;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= word[0][8];
    rd_obs <= read_bank ? obs_rdata1 : obs_rdata0;
    rd_ref <= read_bank ? ref_rdata1 : ref_rdata0;
  end

endmodule
