// Coefficient bank. Software and the LMS engine write the 20-bit shadow set, and the FIR
// reads the active set. A commit marks the shadow pending, and the swap at the next frame
// boundary (frame counter 4 to 5, when stage 4 takes cycle 0) copies every shadow value,
// rounded to 12 bits and saturated, into the active set. The bank also grants the shadow
// to the LMS engine and keeps it there until the engine's commit is swapped.
module dcal_coef_bank #(
  parameter int TAPS = 6
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     enable,
  input  logic [8:0]               frame_cnt,
  input  logic                     reg_we,
  input  logic                     reg_ofs,
  input  logic [1:0]               reg_phase,
  input  logic [2:0]               reg_tap,
  input  logic [19:0]              reg_wdata,
  input  logic                     sw_commit,
  input  logic                     lms_request,
  input  logic                     lms_we,
  input  logic                     lms_ofs,
  input  logic [1:0]               lms_phase,
  input  logic [2:0]               lms_tap,
  input  logic [19:0]              lms_wdata,
  input  logic                     lms_commit,
  output logic                     lms_owns,
  output logic                     lms_pending,
  output logic                     commit_pending,
  output logic                     swap,
  output logic [(4*TAPS+4)*20-1:0] shadow,
  output logic [4*TAPS*12-1:0]     coef,
  output logic [47:0]              ofs
);

  localparam int K0 = (TAPS - 1) / 2;

  logic [19:0] shadow_tap [4][TAPS];
  logic [19:0] shadow_ofs [4];
  logic [11:0] active_tap [4][TAPS];
  logic [11:0] active_ofs [4];
  logic        sw_pending;

  // sat(rshift(S, 8), 12) from the upper bits S >>> 7, which is at most 4095, so only
  // the top can overflow.
  function automatic logic [11:0] to_active(input logic [12:0] upper);
    logic [12:0] half;
    half = {upper[12], upper[12:1]} + {12'd0, upper[0]};
    if (!half[12] && half[11]) begin
      return 12'h7FF;
    end
    return half[11:0];
  endfunction

  // Commit and ownership
  // The LMS engine gets the shadow only with no commit pending and none arriving in the
  // same cycle, so a swap always carries one whole set. The register file refuses software
  // commits and shadow writes while the engine owns the set.
  assign commit_pending = sw_pending || lms_pending;
  assign swap = frame_cnt == 9'd4 && commit_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      sw_pending <= 1'b0;
    end else if (swap) begin
      sw_pending <= 1'b0;
    end else if (sw_commit) begin
      sw_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      lms_owns <= 1'b0;
      lms_pending <= 1'b0;
    end else begin
      if (swap) begin
        lms_owns <= 1'b0;
      end else if (lms_request && !commit_pending && !sw_commit) begin
        lms_owns <= 1'b1;
      end

      if (swap) begin
        lms_pending <= 1'b0;
      end else if (lms_commit) begin
        lms_pending <= 1'b1;
      end
    end
  end

  // Shadow set
  logic        wr_en;
  logic        wr_ofs;
  logic [1:0]  wr_phase;
  logic [2:0]  wr_tap;
  logic [19:0] wr_data;

  assign wr_en = reg_we || lms_we;
  assign wr_ofs = lms_we ? lms_ofs : reg_ofs;
  assign wr_phase = lms_we ? lms_phase : reg_phase;
  assign wr_tap = lms_we ? lms_tap : reg_tap;
  assign wr_data = lms_we ? lms_wdata : reg_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int q = 0; q < 4; q++) begin
        for (int k = 0; k < TAPS; k++) begin
          shadow_tap[q][k] <= k == K0 ? 20'h40000 : 20'h00000;
        end
        shadow_ofs[q] <= 20'h00000;
      end
    end else if (wr_en) begin
      for (int q = 0; q < 4; q++) begin
        for (int k = 0; k < TAPS; k++) begin
          if (!wr_ofs && wr_phase == 2'(q) && wr_tap == 3'(k)) begin
            shadow_tap[q][k] <= wr_data;
          end
        end
        if (wr_ofs && wr_phase == 2'(q)) begin
          shadow_ofs[q] <= wr_data;
        end
      end
    end
  end

  // Active set
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int q = 0; q < 4; q++) begin
        for (int k = 0; k < TAPS; k++) begin
          active_tap[q][k] <= k == K0 ? 12'd1024 : 12'd0;
        end
        active_ofs[q] <= 12'd0;
      end
    end else if (swap) begin
      for (int q = 0; q < 4; q++) begin
        for (int k = 0; k < TAPS; k++) begin
          active_tap[q][k] <= to_active(shadow_tap[q][k][19:7]);
        end
        active_ofs[q] <= to_active(shadow_ofs[q][19:7]);
      end
    end
  end

  // Flat views
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < TAPS; k++) begin
        shadow[(q*TAPS+k)*20 +: 20] = shadow_tap[q][k];
        coef[(q*TAPS+k)*12 +: 12] = active_tap[q][k];
      end
      shadow[(4*TAPS+q)*20 +: 20] = shadow_ofs[q];
      ofs[12*q +: 12] = active_ofs[q];
    end
  end

endmodule
