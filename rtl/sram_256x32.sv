module sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic macro_clk;

  // the macro sees an edge only in a cycle that reads or writes it
  memory_clock_gate u_clock_gate (
    .clk(clk),
    .enable(chip_enable),
    .test_enable(scan_en),
    .gclk(macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk(macro_clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
