module grain_synth (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              enable,
  input  logic              in_valid,
  input  logic [2:0][9:0]   codes,
  input  logic              scale_select,
  input  logic              template_select,
  input  logic              grain_on,
  input  logic [7:0]        template_word,
  input  logic [3:0]        template_byte,
  output logic [1:0]        scale_rd_req,
  output logic [7:0]        scale_rd_addr,
  input  logic [1:0][31:0]  scale_rd_data,
  output logic [1:0]        template_rd_req,
  output logic [7:0]        template_rd_addr,
  input  logic [1:0][127:0] template_rd_data,
  output logic              out_valid,
  output logic [9:0]        grain_sum,
  output logic [9:0]        grain_carry,
  output logic              grain_carry_in,
  output logic              busy
);

  localparam int STAGES = 5;
  localparam logic [47:0] WEIGHTS = {16'd4732, 16'd46871, 16'd13933};
  localparam logic [25:0] LUMA_ROUNDING = 26'd32768;
  localparam logic [23:0] GRAIN_ROUNDING = 24'd8192;

  // row of each set bit of the luma weights, R first
  function automatic int weight_row(int component, int position);
    int row;
    row = 0;
    for (int earlier = 0; earlier < component; earlier++) begin
      for (int place = 0; place < 16; place++) begin
        row += WEIGHTS[16 * earlier + place];
      end
    end
    for (int place = 0; place < position; place++) begin
      row += WEIGHTS[16 * component + place];
    end
    return row;
  endfunction

  localparam int WEIGHT_ROWS = weight_row(3, 0);

  logic                       gclk;
  logic [STAGES-1:0]          valid;
  logic [WEIGHT_ROWS:0][25:0] luma_products;
  logic [1:0][25:0]           luma_rows;
  logic [1:0][25:0]           luma_stage;
  logic [25:0]                luma_total;
  logic                       scale_select_first;
  logic                       template_select_first;
  logic                       grain_on_first;
  logic [7:0]                 template_word_first;
  logic [3:0]                 template_byte_first;
  logic [9:0]                 luma;
  logic                       scale_select_second;
  logic                       template_select_second;
  logic                       grain_on_second;
  logic [7:0]                 template_word_second;
  logic [3:0]                 template_byte_second;
  logic                       scale_read;
  logic                       scale_read_select;
  logic                       template_read;
  logic                       template_read_select;
  logic [31:0]                scale_word;
  logic [127:0]               template_data;
  logic [1:0]                 luma_fraction;
  logic                       grain_on_third;
  logic [3:0]                 template_byte_third;
  logic signed [19:0]         slope_once;
  logic signed [19:0]         slope_twice;
  logic signed [19:0]         scaled;
  logic [15:0]                scale;
  logic [7:0]                 sample;
  logic [7:0][23:0]           grain_products;
  logic [23:0]                grain_correction;
  logic [1:0][23:0]           grain_rows;
  logic [14:0]                grain_low;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable | rst),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // luma weights as shifted codes, reduced to carry-save form
  for (genvar component = 0; component < 3; component++) begin : weights
    for (genvar position = 0; position < 16; position++) begin : bits
      if (WEIGHTS[16 * component + position]) begin : used
        assign luma_products[weight_row(component, position)] = 26'(codes[component]) << position;
      end
    end
  end

  assign luma_products[WEIGHT_ROWS] = LUMA_ROUNDING;

  compressor_tree #(
    .ROWS(WEIGHT_ROWS + 1),
    .WIDTH(26),
    .OUTPUTS(2)
  ) u_luma_tree (
    .rows(luma_products),
    .result(luma_rows)
  );

  always_ff @(posedge gclk) begin
    luma_stage <= luma_rows;
    scale_select_first <= scale_select;
    template_select_first <= template_select;
    grain_on_first <= grain_on;
    template_word_first <= template_word;
    template_byte_first <= template_byte;
  end

  // luma, whose top bits address the scale bank at once
  assign luma_total = luma_stage[0] + luma_stage[1];

  always_ff @(posedge gclk) begin
    luma <= luma_total[25:16];
    scale_select_second <= scale_select_first;
    template_select_second <= template_select_first;
    grain_on_second <= grain_on_first;
    template_word_second <= template_word_first;
    template_byte_second <= template_byte_first;
  end

  // bank reads, repeated for the pixel in the second stage while the pipe is stopped
  assign scale_read = enable ? valid[0] : valid[1];
  assign scale_read_select = enable ? scale_select_first : scale_select_second;
  assign scale_rd_addr = enable ? luma_total[25:18] : luma[9:2];
  assign scale_rd_req = {scale_read & scale_read_select, scale_read & ~scale_read_select};

  assign template_read = enable ? valid[0] : valid[1];
  assign template_read_select = enable ? template_select_first : template_select_second;
  assign template_rd_addr = enable ? template_word_first : template_word_second;
  assign template_rd_req = {template_read & template_read_select, template_read & ~template_read_select};

  // capture
  always_ff @(posedge gclk) begin
    scale_word <= scale_select_second ? scale_rd_data[1] : scale_rd_data[0];
    template_data <= template_select_second ? template_rd_data[1] : template_rd_data[0];
    luma_fraction <= luma[1:0];
    grain_on_third <= grain_on_second;
    template_byte_third <= template_byte_second;
  end

  // scale interpolated with the two low luma bits, and the template byte
  assign slope_once = luma_fraction[0] ? 20'($signed(scale_word[31:16])) : '0;
  assign slope_twice = luma_fraction[1] ? 20'($signed(scale_word[31:16])) <<< 1 : '0;
  assign scaled = $signed({2'b00, scale_word[15:0], 2'b00}) + slope_once + slope_twice;

  always_ff @(posedge gclk) begin
    if (scaled[19]) begin
      scale <= '0;
    end else if (scaled[18]) begin
      scale <= '1;
    end else begin
      scale <= scaled[17:2];
    end
    sample <= grain_on_third ? template_data[{template_byte_third, 3'b000} +: 8] : 8'd0;
  end

  // sample times scale, rounded, in carry-save form with the dropped bits reduced to their carry
  partial_products #(
    .A_WIDTH(16),
    .A_SIGNED(1'b0),
    .B_WIDTH(8),
    .B_SIGNED(1'b1),
    .WIDTH(24)
  ) u_grain_products (
    .multiplicand(scale),
    .multiplier(sample),
    .rows(grain_products),
    .correction(grain_correction)
  );

  compressor_tree #(
    .ROWS(10),
    .WIDTH(24),
    .OUTPUTS(2)
  ) u_grain_tree (
    .rows({GRAIN_ROUNDING, grain_correction, grain_products}),
    .result(grain_rows)
  );

  assign grain_low = {1'b0, grain_rows[0][13:0]} + {1'b0, grain_rows[1][13:0]};

  always_ff @(posedge gclk) begin
    grain_sum <= grain_rows[0][23:14];
    grain_carry <= grain_rows[1][23:14];
    grain_carry_in <= grain_low[14];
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
