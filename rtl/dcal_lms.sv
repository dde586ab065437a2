// LMS engine. A pass streams the 512 capture words, one per cycle, into exact sums of every
// phase's error-regressor products and error values. Once the last word is in, we ask the
// coefficient bank for the shadow set and walk through the 4 x TAPS taps and four offsets,
// adding the rounded, shifted sum to each shadow value with saturation. The last write
// carries the commit.
module dcal_lms #(
  parameter int TAPS = 6
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     enable,
  input  logic                     go,
  input  logic                     rd_valid,
  input  logic                     rd_last,
  input  logic [48:0]              rd_obs,
  input  logic [55:0]              rd_ref,
  input  logic [4:0]               tap_shift,
  input  logic [4:0]               ofs_shift,
  input  logic [(4*TAPS+4)*20-1:0] shadow,
  input  logic                     owns,
  output logic                     busy,
  output logic                     request,
  output logic                     wr_en,
  output logic                     wr_ofs,
  output logic [1:0]               wr_phase,
  output logic [2:0]               wr_tap,
  output logic [19:0]              wr_data,
  output logic                     commit
);

  localparam int WINDOW = TAPS + 3;
  localparam logic [2:0] LAST_TAP = 3'(TAPS - 1);

  logic abort;

  assign abort = !enable;

  // Input stage
  // The errors are Booth coded (radix 4, six digits) here because each digit selects in
  // TAPS products, and a word that is not taken gets zero digits, which add nothing.
  // window[u] holds rc[4i + 3 - u] for word i, so tap k of phase q reads window[3 - q + k].
  // It shifts every cycle and takes zeros between words, so it has cleared long before the
  // next pass (a sweep has no gaps).
  logic               taken;
  logic [5:0]         booth_neg [4];
  logic [5:0]         booth_one [4];
  logic [5:0]         booth_two [4];
  logic signed [13:0] window [WINDOW];
  logic               in_last;

  assign taken = rd_valid && rd_obs[48];

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      for (int d = 0; d < 6; d++) begin
        logic [12:0] coded;
        logic [2:0]  bits;
        coded = {rd_obs[12*q +: 12], 1'b0};
        bits = coded[2*d +: 3];
        booth_neg[q][d] <= taken && bits[2];
        booth_one[q][d] <= taken && bits[1] != bits[0];
        booth_two[q][d] <= taken && (bits == 3'b100 || bits == 3'b011);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      window[u] <= rd_valid ? rd_ref[14*(3-u) +: 14] : 14'sd0;
    end
    for (int u = 4; u < WINDOW; u++) begin
      window[u] <= window[u-4];
    end
  end

  // Products in carry-save form
  // A partial product is kept as an unsigned 15-bit row with its sign bit inverted, which
  // adds 2^14 to it. The negate bit of digit d sits in the free low bits of row d + 1.
  // The rows then sum to less than 2^26, so the sum and carry words cannot overflow, and
  // the accumulator stage takes off the offsets and adds the negate bit of digit 5.
  logic [25:0] row [4][TAPS][6];
  logic [25:0] part_sum [4][TAPS];
  logic [25:0] part_carry [4][TAPS];
  logic [3:0]  part_neg;
  logic        mul_last;

  // Full-adder row, returned as {carry, sum}
  function automatic logic [51:0] csa(input logic [25:0] a, input logic [25:0] b, input logic [25:0] c);
    logic [24:0] majority;
    majority = (a[24:0] & b[24:0]) | (a[24:0] & c[24:0]) | (b[24:0] & c[24:0]);
    return {majority, 1'b0, a ^ b ^ c};
  endfunction

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < TAPS; k++) begin
        for (int d = 0; d < 6; d++) begin
          logic [14:0] pick;
          logic [14:0] flip;
          if (booth_one[q][d]) begin
            pick = {window[3-q+k][13], window[3-q+k]};
          end else if (booth_two[q][d]) begin
            pick = {window[3-q+k], 1'b0};
          end else begin
            pick = 15'd0;
          end
          flip = pick ^ {15{booth_neg[q][d]}};
          row[q][k][d] = 26'({!flip[14], flip[13:0]}) << (2 * d);
          if (d > 0) begin
            row[q][k][d][2*d-2] = booth_neg[q][d-1];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < TAPS; k++) begin
        logic [25:0] sum_a;
        logic [25:0] carry_a;
        logic [25:0] sum_b;
        logic [25:0] carry_b;
        logic [25:0] sum_c;
        logic [25:0] carry_c;
        {carry_a, sum_a} = csa(row[q][k][0], row[q][k][1], row[q][k][2]);
        {carry_b, sum_b} = csa(row[q][k][3], row[q][k][4], row[q][k][5]);
        {carry_c, sum_c} = csa(sum_a, carry_a, sum_b);
        {part_carry[q][k], part_sum[q][k]} <= csa(sum_c, carry_c, carry_b);
      end
      part_neg[q] <= booth_neg[q][5];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_last <= 1'b0;
      mul_last <= 1'b0;
    end else begin
      in_last <= rd_last;
      mul_last <= in_last;
    end
  end

  // Accumulators
  // 512 products of at most 2^24 fit in 35 bits, and 512 errors in 22. BOOTH_OFFSET is
  // minus the six 2^14 offsets of the rows, 2^14 * (1 + 4 + ... + 4^5), modulo 2^35.
  localparam logic [34:0] BOOTH_OFFSET = 35'd0 - 35'd22364160;

  // Each tap sum is kept in two halves. The carry out of the low 18 bits is registered and
  // added to the high half in the next cycle, so no cycle carries across all 35 bits. A cycle
  // without a product adds nothing, so the last carry has folded in one cycle after the last
  // product, which is before the walk below can read the sum.
  localparam int LOW = 18;
  localparam int HIGH = 35 - LOW;

  // The clear is taken from a register of its own because it fans out to every sum bit.
  // The first word of the pass reaches the sums three cycles later.
  logic               clear;
  logic [1:0]         product_taken;
  logic [LOW-1:0]     tap_low [4][TAPS];
  logic [2:0]         tap_carry [4][TAPS];
  logic [HIGH-1:0]    tap_high [4][TAPS];
  logic signed [34:0] tap_sum [4][TAPS];
  logic signed [11:0] obs_err [4];
  logic signed [21:0] ofs_sum [4];

  always_ff @(posedge clk) begin
    clear <= go;
    product_taken <= {product_taken[0], taken};
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < TAPS; k++) begin
        logic [LOW+2:0]  low_total;
        logic [HIGH-1:0] high_total;
        low_total = clear ? '0 : (LOW+3)'(tap_low[q][k]);
        high_total = clear ? '0 : tap_high[q][k] + HIGH'(tap_carry[q][k]);
        if (product_taken[1]) begin
          low_total = low_total + (LOW+3)'(part_sum[q][k][LOW-1:0]) + (LOW+3)'(part_carry[q][k][LOW-1:0])
                      + (LOW+3)'(BOOTH_OFFSET[LOW-1:0]) + (LOW+3)'({part_neg[q], 10'd0});
          high_total = high_total + HIGH'(part_sum[q][k][25:LOW]) + HIGH'(part_carry[q][k][25:LOW])
                       + BOOTH_OFFSET[34:LOW];
        end
        tap_low[q][k] <= low_total[LOW-1:0];
        tap_carry[q][k] <= low_total[LOW+2:LOW];
        tap_high[q][k] <= high_total;
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < TAPS; k++) begin
        tap_sum[q][k] = {tap_high[q][k], tap_low[q][k]};
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      obs_err[q] = taken ? rd_obs[12*q +: 12] : 12'sd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      ofs_sum[q] <= (clear ? 22'sd0 : ofs_sum[q]) + 22'(obs_err[q]);
    end
  end

  // Pass control
  logic accumulating;
  logic requesting;
  logic issue;
  logic issue_ofs;
  logic [1:0] issue_phase;
  logic [2:0] issue_tap;
  logic issue_end;
  logic shift_valid;

  assign issue_end = issue_ofs && issue_phase == 2'd3;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      accumulating <= 1'b0;
      requesting <= 1'b0;
      issue <= 1'b0;
    end else begin
      if (go) begin
        accumulating <= 1'b1;
      end else if (mul_last) begin
        accumulating <= 1'b0;
      end

      if (accumulating && mul_last) begin
        requesting <= 1'b1;
      end else if (owns) begin
        requesting <= 1'b0;
      end

      if (requesting && owns) begin
        issue <= 1'b1;
      end else if (issue_end) begin
        issue <= 1'b0;
      end
    end
  end

  // The walk starts one cycle after the grant is seen, so a register-file write that met
  // the grant is already in the shadow when we read it.
  always_ff @(posedge clk) begin
    if (!issue) begin
      issue_ofs <= 1'b0;
      issue_phase <= 2'd0;
      issue_tap <= 3'd0;
    end else if (issue_ofs) begin
      issue_phase <= issue_phase + 2'd1;
    end else if (issue_tap == LAST_TAP) begin
      issue_tap <= 3'd0;
      issue_phase <= issue_phase + 2'd1;
      issue_ofs <= issue_phase == 2'd3;
    end else begin
      issue_tap <= issue_tap + 3'd1;
    end
  end

  assign busy = accumulating || requesting || issue || shift_valid || wr_en;
  assign request = requesting;

  // Select and shift
  // rshift(g, s) = floor((g + 2^(s-1)) / 2^s) = floor((floor(2g / 2^s) + 1) / 2), which also
  // holds for s = 0. This stage forms floor(2g / 2^s) and the next adds the one.
  logic signed [19:0] shadow_tap [4][TAPS];
  logic signed [19:0] shadow_ofs [4];
  logic signed [34:0] pick_sum;
  logic signed [19:0] pick_shadow;
  logic [4:0]         pick_shift;
  logic signed [35:0] doubled;
  logic signed [35:0] shifted;
  logic signed [19:0] shift_shadow;
  logic               shift_ofs;
  logic [1:0]         shift_phase;
  logic [2:0]         shift_tap;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < TAPS; k++) begin
        shadow_tap[q][k] = shadow[(q*TAPS+k)*20 +: 20];
      end
      shadow_ofs[q] = shadow[(4*TAPS+q)*20 +: 20];
    end
  end

  always_comb begin
    if (issue_ofs) begin
      pick_sum = 35'(ofs_sum[issue_phase]);
      pick_shadow = shadow_ofs[issue_phase];
      pick_shift = ofs_shift;
    end else begin
      pick_sum = tap_sum[issue_phase][0];
      pick_shadow = shadow_tap[issue_phase][0];
      for (int k = 1; k < TAPS; k++) begin
        if (issue_tap == 3'(k)) begin
          pick_sum = tap_sum[issue_phase][k];
          pick_shadow = shadow_tap[issue_phase][k];
        end
      end
      pick_shift = tap_shift;
    end
  end

  assign doubled = {pick_sum, 1'b0};

  always_ff @(posedge clk) begin
    shifted <= doubled >>> pick_shift;
    shift_shadow <= pick_shadow;
    shift_ofs <= issue_ofs;
    shift_phase <= issue_phase;
    shift_tap <= issue_tap;
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      shift_valid <= 1'b0;
      wr_en <= 1'b0;
    end else begin
      shift_valid <= issue;
      wr_en <= shift_valid;
    end
  end

  // Round, add and saturate
  // floor((shifted + 1) / 2) is half of shifted with its low bit as carry in.
  logic signed [35:0] halved;
  logic signed [35:0] updated;

  assign halved = shifted >>> 1;
  assign updated = 36'(shift_shadow) + halved + {35'd0, shifted[0]};

  always_ff @(posedge clk) begin
    if (updated > 36'sd524287) begin
      wr_data <= 20'h7FFFF;
    end else if (updated < -36'sd524288) begin
      wr_data <= 20'h80000;
    end else begin
      wr_data <= updated[19:0];
    end
    wr_ofs <= shift_ofs;
    wr_phase <= shift_phase;
    wr_tap <= shift_tap;
  end

  assign commit = wr_en && wr_ofs && wr_phase == 2'd3;

endmodule
