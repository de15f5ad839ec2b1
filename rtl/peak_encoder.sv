module peak_encoder (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             in_valid,
  input  logic [2:0][23:0] linear,
  output logic             out_valid,
  output logic [11:0]      peak,
  output logic             busy
);

  localparam int STAGES = 6;
  localparam int INDEX_BITS = 5 + coeff_pkg::OCTAVE_BITS;

  logic                  gclk;
  logic [STAGES-1:0]     valid;
  logic [23:0]           first_maximum;
  logic [23:0]           largest;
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

  // largest component
  assign first_maximum = linear[0] > linear[1] ? linear[0] : linear[1];

  always_ff @(posedge gclk) begin
    largest <= first_maximum > linear[2] ? first_maximum : linear[2];
  end

  // octave and segment
  octave_index #(
    .INPUT_BITS(24),
    .OCTAVE_BITS(coeff_pkg::OCTAVE_BITS),
    .FRACTION(8)
  ) u_octave_index (
    .value(largest),
    .index(index),
    .fraction(fraction)
  );

  always_ff @(posedge gclk) begin
    index_stage <= index;
    fraction_stage <= fraction;
  end

  quad_evaluator #(
    .SIZE(24 * coeff_pkg::OCTAVE_SEGMENTS),
    .C0(coeff_pkg::PEAK_C0),
    .C1(coeff_pkg::PEAK_C1),
    .C2(coeff_pkg::PEAK_C2),
    .FRACTION(8),
    .WIDTH(16),
    .ROUND(1'b1),
    .COEFFICIENT_STAGE(1'b0)
  ) u_evaluator (
    .clk(gclk),
    .index(index_stage),
    .fraction(fraction_stage),
    .result(peak)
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
