// DCAL top level
module dcal #(
  parameter int TAPS = 6
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [63:0] smp_data,
  input  logic        smp_valid,
  input  logic [47:0] obs_data,
  input  logic        obs_valid,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [15:0] c0_data,
  output logic [15:0] c1_data,
  output logic [27:0] f0_data,
  output logic [27:0] f1_data,
  output logic [3:0]  dac_ck,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  // Scan chains are stitched in the layout, which connects scan_in.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int COEF_BITS = 4 * TAPS * 12;
  localparam int SHADOW_BITS = (4 * TAPS + 4) * 20;

  // Clocks and resets
  logic clk_core;
  logic clk_h;
  logic rst_core;
  logic h_rst;

  dcal_clk_mux u_clk_mux_core (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (clk_core)
  );

  dcal_clk_mux u_clk_mux_h (
    .clk0    (hclk),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (clk_h)
  );

  dcal_rst_sync u_rst_sync_core (
    .clk      (clk_core),
    .rst_n_in (core_rst_n),
    .rst_out  (rst_core)
  );

  assign scan_out = 16'd0;

  // AHB front end and bridge
  logic        h_start;
  logic        h_write;
  logic [15:2] h_addr;
  logic [31:0] h_wdata;
  logic        h_done;
  logic        h_error;
  logic [31:0] h_rdata;
  logic        h_core_reset;
  logic        req_valid;
  logic        req_write;
  logic [15:2] req_addr;
  logic [31:0] req_wdata;
  logic        rsp_valid;
  logic        rsp_error;
  logic [31:0] rsp_rdata;

  dcal_ahb_slave u_ahb_slave (
    .clk        (clk_h),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .h_rst      (h_rst),
    .start      (h_start),
    .write      (h_write),
    .addr       (h_addr),
    .wdata      (h_wdata),
    .done       (h_done),
    .error      (h_error),
    .rdata      (h_rdata),
    .core_reset (h_core_reset)
  );

  dcal_cdc_bridge u_bridge (
    .h_clk        (clk_h),
    .h_rst        (h_rst),
    .h_start      (h_start),
    .h_write      (h_write),
    .h_addr       (h_addr),
    .h_wdata      (h_wdata),
    .h_done       (h_done),
    .h_error      (h_error),
    .h_rdata      (h_rdata),
    .h_core_reset (h_core_reset),
    .core_clk     (clk_core),
    .core_rst     (rst_core),
    .req_valid    (req_valid),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .rsp_valid    (rsp_valid),
    .rsp_error    (rsp_error),
    .rsp_rdata    (rsp_rdata)
  );

  // Register file
  logic                   cfg_enable;
  logic                   cfg_cal_auto;
  logic [3:0]             cfg_lane_en;
  logic [5:0]             cfg_delay;
  logic [7:0]             cfg_cap_lag;
  logic [4:0]             cfg_tap_shift;
  logic [4:0]             cfg_ofs_shift;
  logic [8:0]             frame_cnt;
  logic                   tbl_req;
  logic                   tbl_we;
  logic [1:0]             tbl_phase;
  logic [7:0]             tbl_addr;
  logic [31:0]            tbl_wdata;
  logic                   tbl_ack;
  logic [31:0]            tbl_rdata;
  logic                   shadow_we;
  logic                   shadow_ofs;
  logic [1:0]             shadow_phase;
  logic [2:0]             shadow_tap;
  logic [19:0]            shadow_wdata;
  logic                   sw_commit;
  logic [SHADOW_BITS-1:0] shadow;
  logic [COEF_BITS-1:0]   coef;
  logic [47:0]            ofs;
  logic                   commit_pending;
  logic                   lms_owns;
  logic                   lms_pending;
  logic                   swap;
  logic                   lms_commit;
  logic                   capture_cmd;
  logic                   calibrate_cmd;
  logic                   cap_rd;
  logic [8:0]             cap_rd_word;
  logic                   rd_valid;
  logic                   rd_last;
  logic [48:0]            rd_obs;
  logic [55:0]            rd_ref;
  logic                   cap_busy;
  logic                   cal_pending;
  logic                   cap_valid;
  logic                   aborted;
  logic                   lms_busy;

  dcal_regs #(
    .TAPS (TAPS)
  ) u_regs (
    .clk            (clk_core),
    .rst            (rst_core),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .rsp_valid      (rsp_valid),
    .rsp_error      (rsp_error),
    .rsp_rdata      (rsp_rdata),
    .cfg_enable     (cfg_enable),
    .cfg_cal_auto   (cfg_cal_auto),
    .cfg_lane_en    (cfg_lane_en),
    .cfg_delay      (cfg_delay),
    .cfg_cap_lag    (cfg_cap_lag),
    .cfg_tap_shift  (cfg_tap_shift),
    .cfg_ofs_shift  (cfg_ofs_shift),
    .frame_cnt      (frame_cnt),
    .tbl_req        (tbl_req),
    .tbl_we         (tbl_we),
    .tbl_phase      (tbl_phase),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_ack        (tbl_ack),
    .tbl_rdata      (tbl_rdata),
    .shadow_we      (shadow_we),
    .shadow_ofs     (shadow_ofs),
    .shadow_phase   (shadow_phase),
    .shadow_tap     (shadow_tap),
    .shadow_wdata   (shadow_wdata),
    .sw_commit      (sw_commit),
    .shadow         (shadow),
    .coef           (coef),
    .ofs            (ofs),
    .commit_pending (commit_pending),
    .lms_owns       (lms_owns),
    .swap           (swap),
    .lms_commit     (lms_commit),
    .capture_cmd    (capture_cmd),
    .calibrate_cmd  (calibrate_cmd),
    .cap_rd         (cap_rd),
    .cap_rd_word    (cap_rd_word),
    .cap_rd_valid   (rd_valid),
    .cap_rd_obs     (rd_obs),
    .cap_rd_ref     (rd_ref),
    .cap_busy       (cap_busy),
    .cal_pending    (cal_pending),
    .cap_valid      (cap_valid),
    .aborted        (aborted),
    .lms_busy       (lms_busy)
  );

  // Coefficient bank and LMS engine
  logic        lms_go;
  logic        lms_request;
  logic        lms_we;
  logic        lms_ofs;
  logic [1:0]  lms_phase;
  logic [2:0]  lms_tap;
  logic [19:0] lms_wdata;

  dcal_coef_bank #(
    .TAPS (TAPS)
  ) u_coef_bank (
    .clk            (clk_core),
    .rst            (rst_core),
    .enable         (cfg_enable),
    .frame_cnt      (frame_cnt),
    .reg_we         (shadow_we),
    .reg_ofs        (shadow_ofs),
    .reg_phase      (shadow_phase),
    .reg_tap        (shadow_tap),
    .reg_wdata      (shadow_wdata),
    .sw_commit      (sw_commit),
    .lms_request    (lms_request),
    .lms_we         (lms_we),
    .lms_ofs        (lms_ofs),
    .lms_phase      (lms_phase),
    .lms_tap        (lms_tap),
    .lms_wdata      (lms_wdata),
    .lms_commit     (lms_commit),
    .lms_owns       (lms_owns),
    .lms_pending    (lms_pending),
    .commit_pending (commit_pending),
    .swap           (swap),
    .shadow         (shadow),
    .coef           (coef),
    .ofs            (ofs)
  );

  dcal_lms #(
    .TAPS (TAPS)
  ) u_lms (
    .clk       (clk_core),
    .rst       (rst_core),
    .enable    (cfg_enable),
    .go        (lms_go),
    .rd_valid  (rd_valid),
    .rd_last   (rd_last),
    .rd_obs    (rd_obs),
    .rd_ref    (rd_ref),
    .tap_shift (cfg_tap_shift),
    .ofs_shift (cfg_ofs_shift),
    .shadow    (shadow),
    .owns      (lms_owns),
    .busy      (lms_busy),
    .request   (lms_request),
    .wr_en     (lms_we),
    .wr_ofs    (lms_ofs),
    .wr_phase  (lms_phase),
    .wr_tap    (lms_tap),
    .wr_data   (lms_wdata),
    .commit    (lms_commit)
  );

  // Capture unit and memories
  // Bits 63:49 of an observation word and 63:56 of a residual word are written as zero.
  logic [55:0] res_s4;
  logic [1:0]  obs_ce;
  logic        obs_we;
  logic [7:0]  obs_addr;
  logic [63:0] obs_wdata;
  logic [1:0]  ref_ce;
  logic        ref_we;
  logic [7:0]  ref_addr;
  logic [63:0] ref_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] obs_rdata0;
  logic [63:0] obs_rdata1;
  logic [63:0] ref_rdata0;
  logic [63:0] ref_rdata1;
  /* verilator lint_on UNUSEDSIGNAL */

  dcal_capture u_capture (
    .clk           (clk_core),
    .rst           (rst_core),
    .enable        (cfg_enable),
    .cal_auto      (cfg_cal_auto),
    .cap_lag       (cfg_cap_lag),
    .frame_cnt     (frame_cnt),
    .capture_cmd   (capture_cmd),
    .calibrate_cmd (calibrate_cmd),
    .lms_busy      (lms_busy),
    .lms_pending   (lms_pending),
    .res_s4        (res_s4),
    .obs_data      (obs_data),
    .obs_valid     (obs_valid),
    .reg_rd        (cap_rd),
    .reg_rd_word   (cap_rd_word),
    .rd_valid      (rd_valid),
    .rd_last       (rd_last),
    .rd_obs        (rd_obs),
    .rd_ref        (rd_ref),
    .lms_go        (lms_go),
    .cap_busy      (cap_busy),
    .cal_pending   (cal_pending),
    .cap_valid     (cap_valid),
    .aborted       (aborted),
    .obs_ce        (obs_ce),
    .obs_we        (obs_we),
    .obs_addr      (obs_addr),
    .obs_wdata     (obs_wdata),
    .obs_rdata0    (obs_rdata0[48:0]),
    .obs_rdata1    (obs_rdata1[48:0]),
    .ref_ce        (ref_ce),
    .ref_we        (ref_we),
    .ref_addr      (ref_addr),
    .ref_wdata     (ref_wdata),
    .ref_rdata0    (ref_rdata0[55:0]),
    .ref_rdata1    (ref_rdata1[55:0])
  );

  dcal_sram_256x64 u_cap_obs0 (
    .clk   (clk_core),
    .ce    (obs_ce[0]),
    .we    (obs_we),
    .addr  (obs_addr),
    .wdata (obs_wdata),
    .rdata (obs_rdata0)
  );

  dcal_sram_256x64 u_cap_obs1 (
    .clk   (clk_core),
    .ce    (obs_ce[1]),
    .we    (obs_we),
    .addr  (obs_addr),
    .wdata (obs_wdata),
    .rdata (obs_rdata1)
  );

  dcal_sram_256x64 u_cap_ref0 (
    .clk   (clk_core),
    .ce    (ref_ce[0]),
    .we    (ref_we),
    .addr  (ref_addr),
    .wdata (ref_wdata),
    .rdata (ref_rdata0)
  );

  dcal_sram_256x64 u_cap_ref1 (
    .clk   (clk_core),
    .ce    (ref_ce[1]),
    .we    (ref_we),
    .addr  (ref_addr),
    .wdata (ref_wdata),
    .rdata (ref_rdata1)
  );

  // Coarse-code units and level tables
  // Unit j serves coarse DAC phase j and its table.
  logic [63:0] x_s0_all;
  logic [31:0] code_s3;
  logic [55:0] res_s3;
  logic [3:0]  mem_ce;
  logic [3:0]  mem_we;
  logic [7:0]  mem_addr [4];
  logic [31:0] mem_wdata [4];
  logic [31:0] mem_rdata [4];
  logic [3:0]  acc_req;
  logic [3:0]  acc_ack;
  logic [31:0] acc_rdata [4];

  for (genvar j = 0; j < 4; j++) begin : gen_acc_req
    assign acc_req[j] = tbl_req && tbl_phase == 2'(j);
  end

  assign tbl_ack = |acc_ack;
  assign tbl_rdata = acc_rdata[tbl_phase];

  dcal_coarse_unit #(
    .PHASE (0)
  ) u_coarse0 (
    .clk       (clk_core),
    .rst       (rst_core),
    .run       (cfg_enable),
    .rot       (cfg_delay[1:0]),
    .smp_lane  (smp_data[15:0]),
    .smp_valid (smp_valid),
    .x_s0      (x_s0_all[15:0]),
    .x_s0_all  (x_s0_all),
    .mem_ce    (mem_ce[0]),
    .mem_we    (mem_we[0]),
    .mem_addr  (mem_addr[0]),
    .mem_wdata (mem_wdata[0]),
    .mem_rdata (mem_rdata[0]),
    .acc_req   (acc_req[0]),
    .acc_we    (tbl_we),
    .acc_addr  (tbl_addr),
    .acc_wdata (tbl_wdata),
    .acc_ack   (acc_ack[0]),
    .acc_rdata (acc_rdata[0]),
    .code_s3   (code_s3[7:0]),
    .res_s3    (res_s3[13:0])
  );

  dcal_coarse_unit #(
    .PHASE (1)
  ) u_coarse1 (
    .clk       (clk_core),
    .rst       (rst_core),
    .run       (cfg_enable),
    .rot       (cfg_delay[1:0]),
    .smp_lane  (smp_data[31:16]),
    .smp_valid (smp_valid),
    .x_s0      (x_s0_all[31:16]),
    .x_s0_all  (x_s0_all),
    .mem_ce    (mem_ce[1]),
    .mem_we    (mem_we[1]),
    .mem_addr  (mem_addr[1]),
    .mem_wdata (mem_wdata[1]),
    .mem_rdata (mem_rdata[1]),
    .acc_req   (acc_req[1]),
    .acc_we    (tbl_we),
    .acc_addr  (tbl_addr),
    .acc_wdata (tbl_wdata),
    .acc_ack   (acc_ack[1]),
    .acc_rdata (acc_rdata[1]),
    .code_s3   (code_s3[15:8]),
    .res_s3    (res_s3[27:14])
  );

  dcal_coarse_unit #(
    .PHASE (2)
  ) u_coarse2 (
    .clk       (clk_core),
    .rst       (rst_core),
    .run       (cfg_enable),
    .rot       (cfg_delay[1:0]),
    .smp_lane  (smp_data[47:32]),
    .smp_valid (smp_valid),
    .x_s0      (x_s0_all[47:32]),
    .x_s0_all  (x_s0_all),
    .mem_ce    (mem_ce[2]),
    .mem_we    (mem_we[2]),
    .mem_addr  (mem_addr[2]),
    .mem_wdata (mem_wdata[2]),
    .mem_rdata (mem_rdata[2]),
    .acc_req   (acc_req[2]),
    .acc_we    (tbl_we),
    .acc_addr  (tbl_addr),
    .acc_wdata (tbl_wdata),
    .acc_ack   (acc_ack[2]),
    .acc_rdata (acc_rdata[2]),
    .code_s3   (code_s3[23:16]),
    .res_s3    (res_s3[41:28])
  );

  dcal_coarse_unit #(
    .PHASE (3)
  ) u_coarse3 (
    .clk       (clk_core),
    .rst       (rst_core),
    .run       (cfg_enable),
    .rot       (cfg_delay[1:0]),
    .smp_lane  (smp_data[63:48]),
    .smp_valid (smp_valid),
    .x_s0      (x_s0_all[63:48]),
    .x_s0_all  (x_s0_all),
    .mem_ce    (mem_ce[3]),
    .mem_we    (mem_we[3]),
    .mem_addr  (mem_addr[3]),
    .mem_wdata (mem_wdata[3]),
    .mem_rdata (mem_rdata[3]),
    .acc_req   (acc_req[3]),
    .acc_we    (tbl_we),
    .acc_addr  (tbl_addr),
    .acc_wdata (tbl_wdata),
    .acc_ack   (acc_ack[3]),
    .acc_rdata (acc_rdata[3]),
    .code_s3   (code_s3[31:24]),
    .res_s3    (res_s3[55:42])
  );

  dcal_sram_256x32 u_table0 (
    .clk   (clk_core),
    .ce    (mem_ce[0]),
    .we    (mem_we[0]),
    .addr  (mem_addr[0]),
    .wdata (mem_wdata[0]),
    .rdata (mem_rdata[0])
  );

  dcal_sram_256x32 u_table1 (
    .clk   (clk_core),
    .ce    (mem_ce[1]),
    .we    (mem_we[1]),
    .addr  (mem_addr[1]),
    .wdata (mem_wdata[1]),
    .rdata (mem_rdata[1])
  );

  dcal_sram_256x32 u_table2 (
    .clk   (clk_core),
    .ce    (mem_ce[2]),
    .we    (mem_we[2]),
    .addr  (mem_addr[2]),
    .wdata (mem_wdata[2]),
    .rdata (mem_rdata[2])
  );

  dcal_sram_256x32 u_table3 (
    .clk   (clk_core),
    .ce    (mem_ce[3]),
    .we    (mem_we[3]),
    .addr  (mem_addr[3]),
    .wdata (mem_wdata[3]),
    .rdata (mem_rdata[3])
  );

  // Coarse delay, FIR and lanes
  logic [31:0] code_s7;
  logic [55:0] y_s7;

  dcal_coarse_delay u_coarse_delay (
    .clk     (clk_core),
    .rst     (rst_core),
    .delay   (cfg_delay),
    .code_s3 (code_s3),
    .code_s7 (code_s7)
  );

  dcal_fir #(
    .TAPS (TAPS)
  ) u_fir (
    .clk     (clk_core),
    .rst     (rst_core),
    .rot     (cfg_delay[1:0]),
    .res_s3  (res_s3),
    .coef    (coef),
    .ofs     (ofs),
    .res_s4  (res_s4),
    .y_s7    (y_s7)
  );

  dcal_lane_out #(
    .WIDTH       (16),
    .RESET_VALUE (16'h8080)
  ) u_lane_c0 (
    .clk       (clk_core),
    .rst       (rst_core),
    .lane_en   (cfg_lane_en[0]),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .data_s7   (code_s7[15:0]),
    .data_out  (c0_data),
    .dac_ck    (dac_ck[0])
  );

  dcal_lane_out #(
    .WIDTH       (16),
    .RESET_VALUE (16'h8080)
  ) u_lane_c1 (
    .clk       (clk_core),
    .rst       (rst_core),
    .lane_en   (cfg_lane_en[1]),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .data_s7   (code_s7[31:16]),
    .data_out  (c1_data),
    .dac_ck    (dac_ck[1])
  );

  dcal_lane_out #(
    .WIDTH       (28),
    .RESET_VALUE (28'd0)
  ) u_lane_f0 (
    .clk       (clk_core),
    .rst       (rst_core),
    .lane_en   (cfg_lane_en[2]),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .data_s7   (y_s7[27:0]),
    .data_out  (f0_data),
    .dac_ck    (dac_ck[2])
  );

  dcal_lane_out #(
    .WIDTH       (28),
    .RESET_VALUE (28'd0)
  ) u_lane_f1 (
    .clk       (clk_core),
    .rst       (rst_core),
    .lane_en   (cfg_lane_en[3]),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .data_s7   (y_s7[55:28]),
    .data_out  (f1_data),
    .dac_ck    (dac_ck[3])
  );

endmodule
