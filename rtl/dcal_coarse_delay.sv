// Coarse codes from stage 3 to stage 7, with 0, 1 or 2 extra cycles per coarse DAC phase. Phase j takes
// (D - 33 - j) div 4 extra cycles, one from D = 37 + j and two from D = 41 + j, so that coarse output sample t
// carries code[t - D].
module dcal_coarse_delay (
    input  logic        clk,
    input  logic        rst,
    input  logic [5:0]  delay,
    input  logic [31:0] code_s3,
    output logic [31:0] code_s7
);

  for (genvar phase = 0; phase < 4; phase++) begin : g_phase
    logic later;
    logic latest;
    logic [7:0] chain [5];
    logic [7:0] code;

    assign later = delay >= 6'(37 + phase);
    assign latest = delay >= 6'(41 + phase);

    always_ff @(posedge clk) begin
      if (rst) begin
        chain <= '{default: 8'h80};
        code <= 8'h80;
      end else begin
        chain[0] <= code_s3[8*phase+:8];
        for (int index = 1; index < 5; index++) begin
          chain[index] <= chain[index-1];
        end
        if (latest) begin
          code <= chain[4];
        end else if (later) begin
          code <= chain[3];
        end else begin
          code <= chain[2];
        end
      end
    end

    assign code_s7[8*phase+:8] = code;
  end

endmodule
