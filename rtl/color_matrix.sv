module color_matrix (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             in_valid,
  input  logic [2:0][23:0] linear_in,
  input  logic [8:0][15:0] matrix,
  output logic             out_valid,
  output logic [2:0][23:0] linear_out,
  output logic             busy
);

  localparam int STAGES = 4;
  localparam int WIDTH = 42;
  localparam logic [WIDTH-1:0] ROUNDING = WIDTH'(8192);

  logic              gclk;
  logic [STAGES-1:0] valid;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable | rst),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  for (genvar row = 0; row < 3; row++) begin : rows
    logic [2:0][15:0][WIDTH-1:0] products;
    logic [2:0][WIDTH-1:0]       corrections;
    logic [3:0][WIDTH-1:0]       first_rows;
    logic [3:0][WIDTH-1:0]       first_stage;
    logic [1:0][WIDTH-1:0]       second_rows;
    logic [14:0]                 second_low;
    logic [WIDTH-15:0]           second_sum;
    logic [WIDTH-15:0]           second_carry;
    logic                        second_carry_in;
    logic signed [WIDTH-15:0]    total;
    logic [23:0]                 clipped;

    // three products and the rounding constant, reduced to four rows
    for (genvar column = 0; column < 3; column++) begin : columns
      partial_products #(
        .A_WIDTH(24),
        .A_SIGNED(1'b0),
        .B_WIDTH(16),
        .B_SIGNED(1'b1),
        .WIDTH(WIDTH)
      ) u_products (
        .multiplicand(linear_in[column]),
        .multiplier(matrix[3 * row + column]),
        .rows(products[column]),
        .correction(corrections[column])
      );
    end

    compressor_tree #(
      .ROWS(52),
      .WIDTH(WIDTH),
      .OUTPUTS(4)
    ) u_first_tree (
      .rows({ROUNDING, corrections, products}),
      .result(first_rows)
    );

    always_ff @(posedge gclk) begin
      first_stage <= first_rows;
    end

    // two rows, and the carry out of the 14 bits that the shift drops
    compressor_tree #(
      .ROWS(4),
      .WIDTH(WIDTH),
      .OUTPUTS(2)
    ) u_second_tree (
      .rows(first_stage),
      .result(second_rows)
    );

    assign second_low = {1'b0, second_rows[0][13:0]} + {1'b0, second_rows[1][13:0]};

    always_ff @(posedge gclk) begin
      second_sum <= second_rows[0][WIDTH-1:14];
      second_carry <= second_rows[1][WIDTH-1:14];
      second_carry_in <= second_low[14];
    end

    always_ff @(posedge gclk) begin
      total <= second_sum + second_carry + (WIDTH - 14)'(second_carry_in);
    end

    // clip to 0 and full scale
    always_ff @(posedge gclk) begin
      if (total[WIDTH-15]) begin
        clipped <= '0;
      end else if (|total[WIDTH-16:24]) begin
        clipped <= '1;
      end else begin
        clipped <= total[23:0];
      end
    end

    assign linear_out[row] = clipped;
  end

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
