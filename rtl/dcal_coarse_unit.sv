// Coarse-code unit of one coarse DAC phase, with the level table of that phase. The input register holds lane PHASE,
// and the unit takes the code of the lane that its phase converts, (PHASE - rot) mod 4, straight to the macro address
// pins. The level is registered at the macro pins and subtracted from the sample into a 14-bit residual. Register-file
// accesses to the table wait until no enabled sample is left in stages 0 to 2.
module dcal_coarse_unit #(
    parameter int PHASE = 0
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        run,
    input  logic [1:0]  rot,
    input  logic [15:0] smp_lane,
    input  logic        smp_valid,
    output logic [15:0] x_s0,
    input  logic [63:0] x_s0_all,
    output logic        mem_ce,
    output logic        mem_we,
    output logic [7:0]  mem_addr,
    output logic [31:0] mem_wdata,
    input  logic [31:0] mem_rdata,
    input  logic        acc_req,
    input  logic        acc_we,
    input  logic [7:0]  acc_addr,
    input  logic [31:0] acc_wdata,
    output logic        acc_ack,
    output logic [31:0] acc_rdata,
    output logic [7:0]  code_s3,
    output logic [13:0] res_s3
);

  logic        run_s0;
  logic [1:0]  lane;
  logic [15:0] x_sel;
  logic [15:0] x_s1;
  logic        run_s1;
  logic [15:0] x_s2;
  logic        run_s2;
  logic [31:0] level_s2;
  logic        busy;
  logic        pending;
  logic        serve;
  logic        served;
  logic [17:0] difference;
  logic        fits;

  // Stage 0
  always_ff @(posedge clk) begin
    x_s0 <= smp_valid ? smp_lane : '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run_s0 <= 1'b0;
    end else begin
      run_s0 <= run;
    end
  end

  // Code select and table address
  assign lane = 2'(PHASE) - rot;
  assign x_sel = x_s0_all[16*lane+:16];

  assign mem_ce = run_s0 | serve;
  assign mem_we = serve & acc_we;
  assign mem_addr = run_s0 ? (x_sel[15:8] ^ 8'h80) : acc_addr;
  assign mem_wdata = acc_wdata;

  // Sample copies beside the macro's own address register (stage 1) and the level register (stage 2)
  always_ff @(posedge clk) begin
    x_s1 <= x_sel;
    x_s2 <= x_s1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run_s1 <= 1'b0;
      run_s2 <= 1'b0;
    end else begin
      run_s1 <= run_s0;
      run_s2 <= run_s1;
    end
  end

  // Stage 2, level at the macro pins. It also carries the read data of a register-file access.
  always_ff @(posedge clk) begin
    level_s2 <= mem_rdata;
  end

  // Stage 3
  assign difference = 18'($signed(x_s2)) - 18'($signed(level_s2[16:0]));
  assign fits = (&difference[17:13]) | ~(|difference[17:13]);

  always_ff @(posedge clk) begin
    if (!run_s2) begin
      code_s3 <= 8'h80;
      res_s3 <= '0;
    end else begin
      code_s3 <= x_s2[15:8] ^ 8'h80;
      res_s3 <= fits ? difference[13:0] : {difference[17], {13{~difference[17]}}};
    end
  end

  // Register-file access
  assign busy = run_s0 | run_s1 | run_s2;
  assign serve = (acc_req | pending) & ~busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      served <= 1'b0;
      acc_ack <= 1'b0;
    end else begin
      pending <= (acc_req | pending) & busy;
      served <= serve;
      acc_ack <= served;
    end
  end

  assign acc_rdata = level_s2;

endmodule
