module gain_apply (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             in_valid,
  input  logic [2:0][23:0] linear,
  input  logic [15:0]      gain,
  output logic             out_valid,
  output logic [2:0][15:0] level,
  output logic             busy
);

  localparam int STAGES = 3;

  logic              gclk;
  logic [STAGES-1:0] valid;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable | rst),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  for (genvar component = 0; component < 3; component++) begin : components
    logic [15:0][39:0] products;
    logic [1:0][39:0]  product_rows;
    logic [1:0][39:0]  product_stage;
    logic [39:0]       product;
    logic [25:0]       shifted;
    logic [15:0]       clipped;

    // product in carry-save form
    partial_products #(
      .A_WIDTH(24),
      .A_SIGNED(1'b0),
      .B_WIDTH(16),
      .B_SIGNED(1'b0),
      .WIDTH(40)
    ) u_products (
      .multiplicand(linear[component]),
      .multiplier(gain),
      .rows(products),
      .correction()
    );

    compressor_tree #(
      .ROWS(16),
      .WIDTH(40),
      .OUTPUTS(2)
    ) u_tree (
      .rows(products),
      .result(product_rows)
    );

    always_ff @(posedge gclk) begin
      product_stage <= product_rows;
    end

    // carry-propagate add and shift
    assign product = product_stage[0] + product_stage[1];

    always_ff @(posedge gclk) begin
      shifted <= product[39:14];
    end

    // clip to SDR full scale
    always_ff @(posedge gclk) begin
      clipped <= |shifted[25:16] ? 16'hFFFF : shifted[15:0];
    end

    assign level[component] = clipped;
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
