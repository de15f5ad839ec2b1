module memory_clock_monitor (
  input logic clk,
  input logic enable
);

  always @(posedge clk) begin
    if (enable === 1'b0) begin
      $display("BENCH FAIL %m: a clock edge with the enable low");
      $error("memory clock edge with the enable low");
    end
  end

endmodule

// A memory clock gate held open changes no output, only power, so the gating is checked at the macro pins.
bind fakeram_256x128 memory_clock_monitor u_clock_monitor (.clk(clk), .enable(ce_in));
bind fakeram7_256x32 memory_clock_monitor u_clock_monitor (.clk(clk), .enable(ce_in));
bind fakeregfile_128x64 memory_clock_monitor u_read_clock_monitor (.clk(rclk), .enable(ren_in));
bind fakeregfile_128x64 memory_clock_monitor u_write_clock_monitor (.clk(wclk), .enable(wen_in));
