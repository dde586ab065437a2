// Register file. It decodes one access at a time from the bridge, answers register and
// coefficient accesses in the next cycle, and passes table and capture accesses on to the
// units that own those memories, answering when they are done. Every access that the
// register map refuses is answered with an error and changes nothing.
module dcal_regs #(
  parameter int TAPS = 6
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     req_valid,
  input  logic                     req_write,
  input  logic [15:2]              req_addr,
  input  logic [31:0]              req_wdata,
  output logic                     rsp_valid,
  output logic                     rsp_error,
  output logic [31:0]              rsp_rdata,
  output logic                     cfg_enable,
  output logic                     cfg_cal_auto,
  output logic [3:0]               cfg_lane_en,
  output logic [5:0]               cfg_delay,
  output logic [7:0]               cfg_cap_lag,
  output logic [4:0]               cfg_tap_shift,
  output logic [4:0]               cfg_ofs_shift,
  output logic [8:0]               frame_cnt,
  output logic                     tbl_req,
  output logic                     tbl_we,
  output logic [1:0]               tbl_phase,
  output logic [7:0]               tbl_addr,
  output logic [31:0]              tbl_wdata,
  input  logic                     tbl_ack,
  input  logic [31:0]              tbl_rdata,
  output logic                     shadow_we,
  output logic                     shadow_ofs,
  output logic [1:0]               shadow_phase,
  output logic [2:0]               shadow_tap,
  output logic [19:0]              shadow_wdata,
  output logic                     sw_commit,
  input  logic [(4*TAPS+4)*20-1:0] shadow,
  input  logic [4*TAPS*12-1:0]     coef,
  input  logic [47:0]              ofs,
  input  logic                     commit_pending,
  input  logic                     lms_owns,
  input  logic                     swap,
  input  logic                     lms_commit,
  output logic                     capture_cmd,
  output logic                     calibrate_cmd,
  output logic                     cap_rd,
  output logic [8:0]               cap_rd_word,
  input  logic                     cap_rd_valid,
  input  logic [48:0]              cap_rd_obs,
  input  logic [55:0]              cap_rd_ref,
  input  logic                     cap_busy,
  input  logic                     cal_pending,
  input  logic                     cap_valid,
  input  logic                     aborted,
  input  logic                     lms_busy
);

  localparam int K0 = (TAPS - 1) / 2;
  localparam logic [31:0] ID_VALUE = 32'hDCA1_0100 + 32'(TAPS);

  // Decode
  logic [15:2] addr;
  logic [3:0]  reg_index;
  logic        reg_hit;
  logic        tap_listed;
  logic        shadow_tap_hit;
  logic        shadow_ofs_hit;
  logic        active_tap_hit;
  logic        active_ofs_hit;
  logic        table_hit;
  logic        capture_hit;

  assign addr = req_addr;
  assign reg_index = addr[5:2];
  assign reg_hit = addr[15:6] == 10'd0 && reg_index <= 4'd8;
  assign tap_listed = 32'(addr[4:2]) < TAPS;
  assign shadow_tap_hit = addr[15:7] == 9'h040 && tap_listed;
  assign shadow_ofs_hit = addr[15:4] == 12'h208;
  assign active_tap_hit = addr[15:7] == 9'h042 && tap_listed;
  assign active_ofs_hit = addr[15:4] == 12'h218;
  assign table_hit = addr[15:12] == 4'h1;
  assign capture_hit = addr[15:13] == 3'b010;

  localparam logic [3:0] ID = 4'd0;
  localparam logic [3:0] CTRL = 4'd1;
  localparam logic [3:0] CMD = 4'd2;
  localparam logic [3:0] STATUS = 4'd3;
  localparam logic [3:0] COARSE_DELAY = 4'd4;
  localparam logic [3:0] CAP_LAG = 4'd5;
  localparam logic [3:0] LMS_STEP = 4'd6;
  localparam logic [3:0] COUNT = 4'd7;
  localparam logic [3:0] FRAME = 4'd8;

  // Refusals
  logic run_busy;
  logic delay_ok;
  logic cmd_ok;
  logic write_ok;
  logic read_ok;
  logic refused;

  assign run_busy = cap_busy || cal_pending || lms_busy;
  assign delay_ok = req_wdata[5:0] >= 6'd36 && req_wdata[5:0] <= 6'd44
                    && (!cfg_enable || req_wdata[1:0] == cfg_delay[1:0]);
  assign cmd_ok = !(req_wdata[0] && lms_owns)
                  && !((req_wdata[1] || req_wdata[2]) && (!cfg_enable || run_busy));

  always_comb begin
    write_ok = 1'b0;
    if (reg_hit) begin
      case (reg_index)
        CTRL: write_ok = 1'b1;
        CMD: write_ok = cmd_ok;
        COARSE_DELAY: write_ok = delay_ok;
        CAP_LAG: write_ok = 1'b1;
        LMS_STEP: write_ok = 1'b1;
        default: write_ok = 1'b0;
      endcase
    end else if (shadow_tap_hit || shadow_ofs_hit) begin
      write_ok = !lms_owns && !commit_pending;
    end else if (table_hit) begin
      write_ok = !cfg_enable;
    end
  end

  assign read_ok = reg_hit || shadow_tap_hit || shadow_ofs_hit || active_tap_hit || active_ofs_hit
                   || ((table_hit || capture_hit) && !cfg_enable);
  assign refused = req_write ? !write_ok : !read_ok;

  // Commands and coefficient writes
  logic accepted;
  logic cmd_write;

  assign accepted = req_valid && !refused;
  assign cmd_write = accepted && req_write && reg_hit && reg_index == CMD;
  assign sw_commit = cmd_write && req_wdata[0];
  assign capture_cmd = cmd_write && (req_wdata[1] || req_wdata[2]);
  assign calibrate_cmd = cmd_write && req_wdata[2];

  assign shadow_we = accepted && req_write && (shadow_tap_hit || shadow_ofs_hit);
  assign shadow_ofs = addr[7];
  assign shadow_phase = addr[7] ? addr[3:2] : addr[6:5];
  assign shadow_tap = addr[4:2];
  assign shadow_wdata = req_wdata[19:0];

  // Table and capture windows
  assign tbl_we = req_write;
  assign tbl_phase = addr[11:10];
  assign tbl_addr = addr[9:2];
  assign tbl_wdata = req_wdata;
  assign cap_rd_word = addr[11:3];

  // Configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable <= 1'b0;
      cfg_cal_auto <= 1'b0;
      cfg_lane_en <= 4'hF;
      cfg_delay <= 6'(36 + K0);
      cfg_cap_lag <= 8'd0;
      cfg_tap_shift <= 5'd8;
      cfg_ofs_shift <= 5'd3;
    end else if (accepted && req_write && reg_hit) begin
      case (reg_index)
        CTRL: begin
          cfg_enable <= req_wdata[0];
          cfg_cal_auto <= req_wdata[1];
          cfg_lane_en <= req_wdata[7:4];
        end
        COARSE_DELAY: begin
          cfg_delay <= req_wdata[5:0];
        end
        CAP_LAG: begin
          cfg_cap_lag <= req_wdata[7:0];
        end
        LMS_STEP: begin
          cfg_tap_shift <= req_wdata[4:0];
          cfg_ofs_shift <= req_wdata[12:8];
        end
        default: begin
        end
      endcase
    end
  end

  // Counters
  logic [15:0] pass_count;
  logic [15:0] swap_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_cnt <= 9'd0;
      pass_count <= 16'd0;
      swap_count <= 16'd0;
    end else begin
      frame_cnt <= frame_cnt + 9'd1;
      if (lms_commit) begin
        pass_count <= pass_count + 16'd1;
      end
      if (swap) begin
        swap_count <= swap_count + 16'd1;
      end
    end
  end

  // Read data
  logic        lms_active;
  logic [19:0] shadow_value [4][8];
  logic [11:0] active_value [4][8];
  logic [31:0] read_data;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < 8; k++) begin
        shadow_value[q][k] = k < TAPS ? shadow[(q*TAPS+k)*20 +: 20] : 20'd0;
        active_value[q][k] = k < TAPS ? coef[(q*TAPS+k)*12 +: 12] : 12'd0;
      end
    end
  end

  assign lms_active = lms_busy || cal_pending;

  always_comb begin
    read_data = 32'd0;
    if (shadow_tap_hit) begin
      read_data = 32'(signed'(shadow_value[addr[6:5]][addr[4:2]]));
    end else if (shadow_ofs_hit) begin
      read_data = 32'(signed'(shadow[(4*TAPS+32'(addr[3:2]))*20 +: 20]));
    end else if (active_tap_hit) begin
      read_data = 32'(signed'(active_value[addr[6:5]][addr[4:2]]));
    end else if (active_ofs_hit) begin
      read_data = 32'(signed'(ofs[12*addr[3:2] +: 12]));
    end else begin
      case (reg_index)
        ID: read_data = ID_VALUE;
        CTRL: read_data = {24'd0, cfg_lane_en, 2'b00, cfg_cal_auto, cfg_enable};
        STATUS: read_data = {26'd0, aborted, cap_valid, lms_owns, commit_pending, lms_active, cap_busy};
        COARSE_DELAY: read_data = {26'd0, cfg_delay};
        CAP_LAG: read_data = {24'd0, cfg_cap_lag};
        LMS_STEP: read_data = {19'd0, cfg_ofs_shift, 3'd0, cfg_tap_shift};
        COUNT: read_data = {swap_count, pass_count};
        FRAME: read_data = {23'd0, frame_cnt};
        default: read_data = 32'd0;
      endcase
    end
  end

  // Response
  // Table accesses wait for the coarse unit, which serves them once its pipeline holds no
  // enabled sample. Capture reads take three cycles through the macro pins and read register.
  logic        wait_table;
  logic        wait_capture;
  logic [31:0] capture_data;

  always_comb begin
    case ({addr[12], addr[2]})
      2'b00: capture_data = cap_rd_obs[31:0];
      2'b01: capture_data = {15'd0, cap_rd_obs[48:32]};
      2'b10: capture_data = cap_rd_ref[31:0];
      default: capture_data = {8'd0, cap_rd_ref[55:32]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      tbl_req <= 1'b0;
      cap_rd <= 1'b0;
      wait_table <= 1'b0;
      wait_capture <= 1'b0;
    end else begin
      rsp_valid <= (req_valid && (refused || !(table_hit || capture_hit)))
                   || (wait_table && tbl_ack) || (wait_capture && cap_rd_valid);
      tbl_req <= accepted && table_hit;
      cap_rd <= accepted && capture_hit;
      if (accepted && table_hit) begin
        wait_table <= 1'b1;
      end else if (tbl_ack) begin
        wait_table <= 1'b0;
      end
      if (accepted && capture_hit) begin
        wait_capture <= 1'b1;
      end else if (cap_rd_valid) begin
        wait_capture <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      rsp_error <= refused;
      rsp_rdata <= read_data;
    end else if (wait_table) begin
      rsp_rdata <= tbl_rdata;
    end else if (wait_capture) begin
      rsp_rdata <= capture_data;
    end
  end

endmodule
