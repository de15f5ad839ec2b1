module quad_evaluator #(
  parameter int SIZE = 16,
  parameter logic [26*SIZE-1:0] C0 = '0,
  parameter logic [26*SIZE-1:0] C1 = '0,
  parameter logic [26*SIZE-1:0] C2 = '0,
  parameter int FRACTION = 8,
  parameter int WIDTH = 24,
  parameter bit ROUND = 1'b0,
  parameter bit COEFFICIENT_STAGE = 1'b0
) (
  input  logic                                   clk,
  input  logic [$clog2(SIZE)-1:0]                index,
  input  logic [FRACTION-1:0]                    fraction,
  output logic [(ROUND ? WIDTH - 4 : WIDTH)-1:0] result
);

  // narrowest two's complement width that holds every entry of a table
  function automatic int signed_width(logic [26*SIZE-1:0] entries);
    int width;
    logic signed [25:0] value;
    width = 2;
    for (int entry = 0; entry < SIZE; entry++) begin
      value = entries[26 * entry +: 26];
      while (width < 26 && (value < -(1 << (width - 1)) || value >= (1 << (width - 1)))) begin
        width++;
      end
    end
    return width;
  endfunction

  localparam int INDEX_BITS = $clog2(SIZE);
  localparam int RESULT_BITS = ROUND ? WIDTH - 4 : WIDTH;
  localparam int C0_BITS = signed_width(C0);
  localparam int C1_BITS = signed_width(C1);
  localparam int C2_BITS = signed_width(C2);
  localparam int SLOPE_BITS = (C1_BITS > C2_BITS ? C1_BITS : C2_BITS) + 1;
  localparam int VALUE_BITS = (SLOPE_BITS > C0_BITS ? SLOPE_BITS : C0_BITS) + 2;
  localparam int FIRST_BITS = SLOPE_BITS + FRACTION;
  localparam int SECOND_BITS = VALUE_BITS + FRACTION;
  localparam int SCALED_BITS = ROUND ? VALUE_BITS - 4 : VALUE_BITS;
  localparam logic [SECOND_BITS-1:0] ROUNDING = ROUND ? SECOND_BITS'(8) << FRACTION : '0;

  logic [C1_BITS-1:0]                   c1;
  logic [C2_BITS-1:0]                   c2;
  logic [INDEX_BITS-1:0]                index_first;
  logic [FRACTION-1:0]                  fraction_first;
  logic [FRACTION-1:0][FIRST_BITS-1:0]  first_products;
  logic [FIRST_BITS-1:0]                first_correction;
  logic [FIRST_BITS-1:0]                first_addend;
  logic [1:0][FIRST_BITS-1:0]           first_rows;
  logic [FRACTION:0]                    first_low;
  logic [SLOPE_BITS-1:0]                first_sum;
  logic [SLOPE_BITS-1:0]                first_carry;
  logic                                 first_carry_in;
  logic [INDEX_BITS-1:0]                index_second;
  logic [FRACTION-1:0]                  fraction_second;
  logic [SLOPE_BITS-1:0]                slope;
  logic [INDEX_BITS-1:0]                index_third;
  logic [FRACTION-1:0]                  fraction_third;
  logic [C0_BITS-1:0]                   c0;
  logic [FRACTION-1:0][SECOND_BITS-1:0] second_products;
  logic [SECOND_BITS-1:0]               second_correction;
  logic [SECOND_BITS-1:0]               second_addend;
  logic [1:0][SECOND_BITS-1:0]          second_rows;
  logic [FRACTION:0]                    second_low;
  logic [VALUE_BITS-1:0]                second_sum;
  logic [VALUE_BITS-1:0]                second_carry;
  logic                                 second_carry_in;
  logic signed [VALUE_BITS-1:0]         total;
  logic signed [SCALED_BITS-1:0]        scaled;
  logic                                 overflow;

  // coefficient lookup
  if (COEFFICIENT_STAGE) begin : lookup_stage
    always_ff @(posedge clk) begin
      c1 <= C1[26 * index +: C1_BITS];
      c2 <= C2[26 * index +: C2_BITS];
      index_first <= index;
      fraction_first <= fraction;
    end
  end else begin : lookup_direct
    assign c1 = C1[26 * index +: C1_BITS];
    assign c2 = C2[26 * index +: C2_BITS];
    assign index_first = index;
    assign fraction_first = fraction;
  end

  // c2 t + c1 2**F in carry-save form, low fraction bits reduced to their carry
  partial_products #(
    .A_WIDTH(C2_BITS),
    .A_SIGNED(1'b1),
    .B_WIDTH(FRACTION),
    .B_SIGNED(1'b0),
    .WIDTH(FIRST_BITS)
  ) u_first_products (
    .multiplicand(c2),
    .multiplier(fraction_first),
    .rows(first_products),
    .correction(first_correction)
  );

  assign first_addend = {{(SLOPE_BITS - C1_BITS){c1[C1_BITS-1]}}, c1, {FRACTION{1'b0}}};

  compressor_tree #(
    .ROWS(FRACTION + 2),
    .WIDTH(FIRST_BITS)
  ) u_first_tree (
    .rows({first_addend, first_correction, first_products}),
    .result(first_rows)
  );

  assign first_low = {1'b0, first_rows[0][FRACTION-1:0]} + {1'b0, first_rows[1][FRACTION-1:0]};

  always_ff @(posedge clk) begin
    first_sum <= first_rows[0][FIRST_BITS-1:FRACTION];
    first_carry <= first_rows[1][FIRST_BITS-1:FRACTION];
    first_carry_in <= first_low[FRACTION];
    index_second <= index_first;
    fraction_second <= fraction_first;
  end

  // slope = c1 + ((c2 t) >>> F)
  always_ff @(posedge clk) begin
    slope <= first_sum + first_carry + SLOPE_BITS'(first_carry_in);
    index_third <= index_second;
    fraction_third <= fraction_second;
  end

  // t slope + c0 2**F in carry-save form
  assign c0 = C0[26 * index_third +: C0_BITS];

  partial_products #(
    .A_WIDTH(SLOPE_BITS),
    .A_SIGNED(1'b1),
    .B_WIDTH(FRACTION),
    .B_SIGNED(1'b0),
    .WIDTH(SECOND_BITS)
  ) u_second_products (
    .multiplicand(slope),
    .multiplier(fraction_third),
    .rows(second_products),
    .correction(second_correction)
  );

  assign second_addend = {{(VALUE_BITS - C0_BITS){c0[C0_BITS-1]}}, c0, {FRACTION{1'b0}}};

  compressor_tree #(
    .ROWS(FRACTION + 2),
    .WIDTH(SECOND_BITS)
  ) u_second_tree (
    .rows({second_addend, second_correction + ROUNDING, second_products}),
    .result(second_rows)
  );

  assign second_low = {1'b0, second_rows[0][FRACTION-1:0]} + {1'b0, second_rows[1][FRACTION-1:0]};

  always_ff @(posedge clk) begin
    second_sum <= second_rows[0][SECOND_BITS-1:FRACTION];
    second_carry <= second_rows[1][SECOND_BITS-1:FRACTION];
    second_carry_in <= second_low[FRACTION];
  end

  // y, rounded to the output code when asked, and clipped
  assign total = second_sum + second_carry + VALUE_BITS'(second_carry_in);
  assign scaled = SCALED_BITS'(total >>> (VALUE_BITS - SCALED_BITS));
  assign overflow = |(scaled >>> RESULT_BITS);

  always_ff @(posedge clk) begin
    if (scaled[SCALED_BITS-1]) begin
      result <= '0;
    end else if (overflow) begin
      result <= '1;
    end else begin
      result <= scaled[RESULT_BITS-1:0];
    end
  end

endmodule
