module octave_index #(
  parameter int INPUT_BITS = 16,
  parameter int OCTAVE_BITS = 1,
  parameter int FRACTION = 8
) (
  input  logic [INPUT_BITS-1:0]                         value,
  output logic [$clog2(INPUT_BITS) + OCTAVE_BITS - 1:0] index,
  output logic [FRACTION-1:0]                           fraction
);

  localparam int OCTAVE_WIDTH = $clog2(INPUT_BITS);

  logic [OCTAVE_WIDTH-1:0] octave;
  logic [INPUT_BITS-1:0]   normalized;
  logic [INPUT_BITS-2:0]   mantissa;

  // leading one, with 0 and 1 both in octave 0
  always_comb begin
    octave = '0;
    for (int position = 1; position < INPUT_BITS; position++) begin
      if (value[position]) begin
        octave = OCTAVE_WIDTH'(position);
      end
    end
  end

  assign normalized = value << (OCTAVE_WIDTH'(INPUT_BITS - 1) - octave);
  assign mantissa = normalized[INPUT_BITS-2:0];

  if (OCTAVE_BITS > 0) begin : segmented
    assign index = {octave, mantissa[INPUT_BITS-2 -: OCTAVE_BITS]};
  end else begin : whole
    assign index = octave;
  end

  assign fraction = mantissa[INPUT_BITS-2-OCTAVE_BITS -: FRACTION];

endmodule
