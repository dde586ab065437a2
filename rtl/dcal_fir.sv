// Fine-path FIR of the four output phases. The residuals arrive in the order of the table units and are put back in
// lane order as they enter the stage-4 history, which holds the current cycle and the TAPS - 1 samples before it.
// Each phase module takes its own window of that history and the active taps and offset of its phase.
module dcal_fir #(
    parameter int TAPS = 6
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic [1:0]             rot,
    input  logic [55:0]            res_s3,
    input  logic [4*TAPS*12-1:0]   coef,
    input  logic [47:0]            ofs,
    output logic [55:0]            res_s4,
    output logic [55:0]            y_s7
);

  logic [13:0] by_unit [4];
  logic [13:0] current [4];
  logic [13:0] past [1:TAPS-1];

  // Lane order
  for (genvar unit = 0; unit < 4; unit++) begin : g_unit
    assign by_unit[unit] = res_s3[14*unit+:14];
  end

  // Stage 4 history
  for (genvar lane = 0; lane < 4; lane++) begin : g_current
    logic [13:0] value;

    always_ff @(posedge clk) begin
      if (rst) begin
        value <= '0;
      end else begin
        value <= by_unit[2'(lane+rot)];
      end
    end

    assign current[lane] = value;
    assign res_s4[14*lane+:14] = value;
  end

  for (genvar age = 1; age < TAPS; age++) begin : g_past
    logic [13:0] earlier;
    logic [13:0] value;

    if (age <= 4) begin : g_last_cycle
      assign earlier = current[4-age];
    end else begin : g_older
      assign earlier = past[age-4];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        value <= '0;
      end else begin
        value <= earlier;
      end
    end

    assign past[age] = value;
  end

  // Phases, tap k of phase q on sample 4m + q - k
  for (genvar phase = 0; phase < 4; phase++) begin : g_phase
    logic [TAPS*14-1:0] taps;

    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      if (tap <= phase) begin : g_current_cycle
        assign taps[14*tap+:14] = current[phase-tap];
      end else begin : g_earlier
        assign taps[14*tap+:14] = past[tap-phase];
      end
    end

    dcal_fir_phase #(
        .TAPS(TAPS)
    ) u_phase (
        .clk (clk),
        .res (taps),
        .coef(coef[phase*TAPS*12+:TAPS*12]),
        .ofs (ofs[12*phase+:12]),
        .y   (y_s7[14*phase+:14])
    );
  end

endmodule
