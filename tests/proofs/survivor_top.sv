// The block with the inputs that the proof allows
module survivor_top (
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
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

  dcal u_dcal (.*);

  survivor_env u_env (.*);

endmodule
