module bt709_encoder (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        in_valid,
  input  logic [15:0] level,
  output logic        out_valid,
  output logic [9:0]  code,
  output logic        busy
);

  localparam int STAGES = 6;
  localparam int INDEX_BITS = 4 + coeff_pkg::OCTAVE_BITS;

  logic                  gclk;
  logic [STAGES-1:0]     valid;
  logic [INDEX_BITS-1:0] index;
  logic [7:0]            fraction;
  logic [INDEX_BITS-1:0] index_stage;
  logic [7:0]            fraction_stage;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable | rst),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // octave and segment of the level
  octave_index #(
    .INPUT_BITS(16),
    .OCTAVE_BITS(coeff_pkg::OCTAVE_BITS),
    .FRACTION(8)
  ) u_octave_index (
    .value(level),
    .index(index),
    .fraction(fraction)
  );

  always_ff @(posedge gclk) begin
    index_stage <= index;
    fraction_stage <= fraction;
  end

  quad_evaluator #(
    .SIZE(coeff_pkg::SEGMENTS),
    .C0(coeff_pkg::BT709_C0),
    .C1(coeff_pkg::BT709_C1),
    .C2(coeff_pkg::BT709_C2),
    .FRACTION(8),
    .WIDTH(14),
    .ROUND(1'b1),
    .COEFFICIENT_STAGE(1'b1)
  ) u_evaluator (
    .clk(gclk),
    .index(index_stage),
    .fraction(fraction_stage),
    .result(code)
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
