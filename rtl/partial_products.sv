module partial_products #(
  parameter int A_WIDTH = 8,
  parameter bit A_SIGNED = 1'b0,
  parameter int B_WIDTH = 8,
  parameter bit B_SIGNED = 1'b0,
  parameter int WIDTH = 16
) (
  input  logic [A_WIDTH-1:0]            multiplicand,
  input  logic [B_WIDTH-1:0]            multiplier,
  output logic [B_WIDTH-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]              correction
);

  function automatic bit negative(int row, int column);
    return (A_SIGNED && column == A_WIDTH - 1) != (B_SIGNED && row == B_WIDTH - 1);
  endfunction

  // a bit x of weight -2**k is added as (1 - x) 2**k, and the 2**k is taken back here
  function automatic logic [WIDTH-1:0] constant_row();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int row = 0; row < B_WIDTH; row++) begin
      for (int column = 0; column < A_WIDTH; column++) begin
        if (negative(row, column) && row + column < WIDTH) begin
          total = total - (WIDTH'(1) << (row + column));
        end
      end
    end
    return total;
  endfunction

  for (genvar row = 0; row < B_WIDTH; row++) begin : products
    for (genvar position = 0; position < WIDTH; position++) begin : bits
      if (position < row || position - row >= A_WIDTH) begin : empty
        assign rows[row][position] = 1'b0;
      end else if (negative(row, position - row)) begin : inverted
        assign rows[row][position] = ~(multiplicand[position - row] & multiplier[row]);
      end else begin : plain
        assign rows[row][position] = multiplicand[position - row] & multiplier[row];
      end
    end
  end

  assign correction = constant_row();

endmodule
