// Port trace on every dcal instance
bind dcal dcal_port_trace port_trace (
  .core_clk(core_clk), .core_rst_n(core_rst_n),
  .smp_data(smp_data), .smp_valid(smp_valid), .obs_data(obs_data), .obs_valid(obs_valid),
  .hclk(hclk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite),
  .hsize(hsize), .hwdata(hwdata), .hready(hready), .hrdata(hrdata), .hreadyout(hreadyout), .hresp(hresp),
  .c0_data(c0_data), .c1_data(c1_data), .f0_data(f0_data), .f1_data(f1_data), .dac_ck(dac_ck),
  .scan_clk(scan_clk), .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
);
