module scan_out_monitor (
  input logic        clk,
  input logic [15:0] scan_out
);

  always @(posedge clk) begin
    if (scan_out !== '0) begin
      $display("BENCH FAIL %m: scan_out %h, expected 0", scan_out);
      $error("scan_out not low");
    end
  end

endmodule

// The RTL drives scan_out low in every cycle (interface manual, Ports); the chains drive it only after scan
// insertion on the placed database, so the bench itself does not look at it.
bind hdr_to_sdr scan_out_monitor u_scan_out_monitor (.clk(clk), .scan_out(scan_out));
