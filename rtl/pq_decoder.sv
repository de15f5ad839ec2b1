module pq_decoder (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        in_valid,
  input  logic [11:0] code,
  output logic        out_valid,
  output logic [23:0] linear,
  output logic        busy
);

  localparam int STAGES = 5;

  logic              gclk;
  logic [STAGES-1:0] valid;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable | rst),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // uniform segments, index from the top bits of the code
  quad_evaluator #(
    .SIZE(coeff_pkg::SEGMENTS),
    .C0(coeff_pkg::PQ_C0),
    .C1(coeff_pkg::PQ_C1),
    .C2(coeff_pkg::PQ_C2),
    .FRACTION(coeff_pkg::PQ_FRAC),
    .WIDTH(24),
    .ROUND(1'b0),
    .COEFFICIENT_STAGE(1'b1)
  ) u_evaluator (
    .clk(gclk),
    .index(code[11:coeff_pkg::PQ_FRAC]),
    .fraction(code[coeff_pkg::PQ_FRAC-1:0]),
    .result(linear)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  assign out_valid = valid[STAGES-1];
  assign busy = |valid;

endmodule
