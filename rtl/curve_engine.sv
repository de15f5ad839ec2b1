module curve_engine (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  input  logic [15:0]       smooth_mid,
  input  logic [15:0]       smooth_hi,
  input  logic [11:0]       tone_mid,
  input  logic [11:0]       tone_white,
  input  logic [3:0]        points,
  input  logic [13:0][7:0]  point_x,
  input  logic [13:0][15:0] point_scale,
  output logic              busy,
  output logic              gain_write,
  output logic [7:0]        gain_write_addr,
  output logic [31:0]       gain_write_data,
  output logic              scale_write,
  output logic [7:0]        scale_write_addr,
  output logic [31:0]       scale_write_data
);

  localparam logic [8:0] LAST_INDEX = 9'd257;

  // sequencing
  logic               setup;
  logic [2:0]         setup_step;
  logic               pass;
  logic [2:0]         phase;
  logic [8:0]         index;
  logic [7:0]         bin;
  logic               index_handed;
  logic               stall;
  logic               advance;
  logic               handover;
  logic               handover_next;
  logic               divide_end;

  // curve constants
  logic [8:0]         middle_round;
  logic [8:0]         high_round;
  logic [7:0]         middle_next;
  logic [7:0]         high_next;
  logic [7:0]         middle;
  logic [7:0]         high;
  logic [11:0]        tone;
  logic [11:0]        span;
  logic [27:0]        k1;
  logic [27:0]        k2;

  // tables
  logic [128:0][23:0] level_even;
  logic [127:0][23:0] level_odd;
  logic [7:0]         level_addr;
  logic [7:0]         level_even_addr;
  logic [23:0]        level_even_word;
  logic [23:0]        level_odd_word;
  logic [23:0]        level_low;
  logic [23:0]        level_high;
  logic [7:0]         recip_addr;
  logic [16:0]        recip;

  // base scale point
  logic [3:0]         point_last;
  logic [12:0]        point_beyond;
  logic [3:0]         point_found;
  logic [3:0]         point;
  logic [3:0]         point_upper;
  logic               before_first;

  // entry datapath
  logic               segment_low;
  logic               segment_top;
  logic [15:0]        point_base;
  logic               flat;
  logic signed [16:0] scale_step;
  logic [7:0]         point_offset;
  logic [3:0]         position_fraction;
  logic [11:0]        position_next;
  logic [23:0]        level_lo;
  logic [23:0]        level_hi;
  logic [23:0]        level_index;
  logic [23:0]        light;
  logic [25:0]        light3;
  logic [30:0]        light_hundred;
  logic [15:0]        output_level;
  logic [15:0]        scale_base;
  logic               scale_flat;
  logic signed [18:0] scale_shifted;
  logic signed [17:0] scale_sum;
  logic [15:0]        scale;

  // position, offset and level products
  logic [7:0]         mc_a;
  logic [27:0]        mc_b;
  logic [7:0][35:0]   mc_rows;
  logic [1:0][35:0]   mc_tree;
  logic [1:0][35:0]   mc_sum;
  logic [35:0]        mc_product;

  // scale and setup products
  logic [15:0]        mb_a;
  logic signed [17:0] mb_b;
  logic [15:0][34:0]  mb_rows;
  logic [34:0]        mb_correction;
  logic [1:0][34:0]   mb_tree;
  logic [1:0][34:0]   mb_sum;
  logic signed [34:0] mb_product;

  // gain divider
  logic               divide_saturate;
  logic [23:0]        divide_rest;
  logic [1:0]         divide_low;
  logic [23:0]        divide_by;
  logic [25:0]        divide_by3;
  logic [13:0]        divide_quotient;
  logic [25:0]        divide_shifted;
  logic [26:0]        divide_minus1;
  logic [26:0]        divide_minus2;
  logic [26:0]        divide_minus3;
  logic [1:0]         divide_digit;
  logic [23:0]        divide_next;
  logic [15:0]        gain;
  logic [15:0]        gain_prev;
  logic signed [16:0] gain_slope;

  // scale remap
  logic               remap_running;
  logic               remap_armed;
  logic               remap_all;
  logic [8:0]         remap_index;
  logic [7:0]         remap_level_addr;
  logic [15:0]        remap_level;
  logic [15:0]        remap_ahead;
  logic [15:0]        remap_ahead2;
  logic [15:0]        remap_output;
  logic [15:0]        remap_scale;
  logic [15:0]        remap_prev;
  logic               remap_step;
  logic               remap_busy_next;
  logic               remap_final;
  logic signed [16:0] remap_slope;

  assign bin = index[7:0];
  assign index_handed = (index != 9'd0) & (~index[8] | (index[7:0] == 8'd0));

  // sequencing
  // The stall is decided a cycle ahead, so that the enable of the entry registers comes from a flop.
  assign advance = pass & ~stall;
  assign handover = pass & (phase == 3'd3) & index_handed & ~stall;
  assign handover_next = pass & (((phase == 3'd2) & ~stall) | stall) & index_handed;
  assign divide_end = advance & (phase == 3'd3) & (index >= 9'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      setup <= 1'b0;
      setup_step <= '0;
      pass <= 1'b0;
      phase <= '0;
      index <= '0;
      stall <= 1'b0;
    end else if (start) begin
      setup <= 1'b1;
      setup_step <= '0;
      pass <= 1'b0;
      phase <= '0;
      index <= '0;
      stall <= 1'b0;
    end else begin
      stall <= handover_next & remap_busy_next;
      if (setup) begin
        setup_step <= setup_step + 3'd1;
        if (setup_step == 3'd7) begin
          setup <= 1'b0;
          pass <= 1'b1;
        end
      end
      if (advance) begin
        phase <= phase + 3'd1;
        if (phase == 3'd7) begin
          index <= index + 9'd1;
        end
        if (index == LAST_INDEX && phase == 3'd5) begin
          pass <= 1'b0;
        end
      end
    end
  end

  assign busy = setup | pass | remap_running | gain_write | scale_write;

  // curve constants
  assign middle_round = 9'((17'(smooth_mid) + 17'd128) >> 8);
  assign high_round = 9'((17'(smooth_hi) + 17'd128) >> 8);

  always_comb begin
    middle_next = middle_round[7:0];
    if (middle_round == 9'd0) begin
      middle_next = 8'd1;
    end else if (middle_round > 9'd254) begin
      middle_next = 8'd254;
    end
  end

  always_comb begin
    high_next = high_round[7:0];
    if (high_round <= {1'b0, middle}) begin
      high_next = middle + 8'd1;
    end else if (high_round[8]) begin
      high_next = 8'd255;
    end
  end

  always_ff @(posedge clk) begin
    if (setup && setup_step == 3'd0) begin
      middle <= middle_next;
      tone <= (tone_mid < tone_white) ? tone_mid : tone_white;
    end
    if (setup && setup_step == 3'd1) begin
      high <= high_next;
      span <= tone_white - tone;
    end
    if (setup && setup_step == 3'd6) begin
      k1 <= mb_product[27:0];
    end
    if (setup && setup_step == 3'd7) begin
      k2 <= mb_product[27:0];
    end
  end

  // reciprocal table, addressed from a register
  always_ff @(posedge clk) begin
    if (setup && setup_step == 3'd1) begin
      recip_addr <= middle;
    end
    if (setup && setup_step == 3'd2) begin
      recip_addr <= high - middle;
    end
    if (advance && phase == 3'd1) begin
      recip_addr <= point_x[point_upper] - point_x[point];
    end
    if ((setup && (setup_step == 3'd2 || setup_step == 3'd3)) || (advance && phase == 3'd2)) begin
      recip <= tables_pkg::RECIPROCAL[recip_addr];
    end
  end

  // level table
  // The table is split by parity, so that one read gives T[a] and T[a + 1].
  for (genvar k = 0; k < 129; k++) begin : g_level_even
    assign level_even[k] = tables_pkg::PQ_LEVEL[2 * k];
  end

  for (genvar k = 0; k < 128; k++) begin : g_level_odd
    assign level_odd[k] = tables_pkg::PQ_LEVEL[2 * k + 1];
  end

  assign level_even_word = level_even[level_even_addr];
  assign level_odd_word = level_odd[level_addr[7:1]];
  assign level_low = level_addr[0] ? level_odd_word : level_even_word;
  assign level_high = level_addr[0] ? level_even_word : level_odd_word;

  always_ff @(posedge clk) begin
    if (advance && phase == 3'd3) begin
      level_addr <= position_next[11:4];
      level_even_addr <= {1'b0, position_next[11:5]} + {7'd0, position_next[4]};
    end
    if (advance && phase == 3'd4) begin
      level_addr <= bin;
      level_even_addr <= {1'b0, bin[7:1]} + {7'd0, bin[0]};
      level_lo <= level_low;
      level_hi <= level_high;
    end
    if (advance && phase == 3'd5) begin
      level_index <= level_low;
    end
  end

  // base scale point
  // The first point whose successor lies beyond the bin is where a moving pointer would stop.
  assign point_last = (points == 4'd0) ? 4'd0 : (points > 4'd14) ? 4'd13 : points - 4'd1;

  for (genvar k = 0; k < 13; k++) begin : g_point_beyond
    assign point_beyond[k] = (4'(k) < point_last) & (point_x[k + 1] <= bin);
  end

  always_comb begin
    point_found = point_last;
    for (int k = 12; k >= 0; k--) begin
      if (!point_beyond[k]) begin
        point_found = 4'(k);
      end
    end
  end

  assign point_upper = (point == 4'd13) ? 4'd13 : point + 4'd1;

  // entry, phase 0
  always_ff @(posedge clk) begin
    if (advance && phase == 3'd0) begin
      point <= point_found;
      before_first <= bin < point_x[0];
      segment_low <= bin <= middle;
      segment_top <= bin > high;
    end
  end

  // entry, phase 1
  always_ff @(posedge clk) begin
    if (advance && phase == 3'd1) begin
      point_base <= before_first ? point_scale[0] : point_scale[point];
      flat <= before_first | (point == point_last);
      scale_step <= $signed({1'b0, point_scale[point_upper]}) - $signed({1'b0, point_scale[point]});
      point_offset <= bin - point_x[point];
    end
  end

  // entry, phase 3
  always_comb begin
    if (segment_top) begin
      position_next = tone_white;
    end else if (segment_low) begin
      position_next = mc_product[27:16];
    end else begin
      position_next = tone + mc_product[27:16];
    end
  end

  always_ff @(posedge clk) begin
    if (advance && phase == 3'd3) begin
      position_fraction <= position_next[3:0];
    end
  end

  // level and scale results
  assign light_hundred = {light3, 5'd0} + {5'd0, light, 2'd0};
  assign scale_shifted = 19'(mb_product >>> 16);
  assign scale_sum = 18'($signed({2'b0, scale_base}) + scale_shifted);

  // These follow their sources every cycle and are read only in the phase after the product.
  always_ff @(posedge clk) begin
    light <= level_lo + mc_product[27:4];
    light3 <= {2'd0, light} + {1'b0, light, 1'b0};
  end

  always_ff @(posedge clk) begin
    if (advance && phase == 3'd6) begin
      scale_base <= point_base;
      scale_flat <= flat;
    end
    if (advance && phase == 3'd2) begin
      output_level <= (light_hundred[30:24] != 7'd0) ? 16'hFFFF : light_hundred[23:8];
    end
    if (advance && phase == 3'd1) begin
      if (scale_flat) begin
        scale <= scale_base;
      end else if (scale_sum < 0) begin
        scale <= '0;
      end else if (scale_sum > 18'sd65535) begin
        scale <= 16'hFFFF;
      end else begin
        scale <= scale_sum[15:0];
      end
    end
  end

  // position, offset and level products
  // Operands are loaded at phases 0, 3 and 5, and each product is ready two cycles later.
  always_ff @(posedge clk) begin
    if (advance && phase == 3'd0) begin
      mc_a <= (bin <= middle) ? bin : bin - middle;
      mc_b <= (bin <= middle) ? k1 : k2;
    end
    if (advance && phase == 3'd3) begin
      mc_a <= point_offset;
      mc_b <= {11'd0, recip};
    end
    if (advance && phase == 3'd5) begin
      mc_a <= {4'd0, position_fraction};
      mc_b <= {4'd0, level_hi - level_lo};
    end
  end

  partial_products #(
    .A_WIDTH(28),
    .A_SIGNED(1'b0),
    .B_WIDTH(8),
    .B_SIGNED(1'b0),
    .WIDTH(36)
  ) u_mc_products (
    .multiplicand(mc_b),
    .multiplier(mc_a),
    .rows(mc_rows),
    .correction()
  );

  compressor_tree #(
    .ROWS(8),
    .WIDTH(36),
    .OUTPUTS(2)
  ) u_mc_tree (
    .rows(mc_rows),
    .result(mc_tree)
  );

  // The operands hold through a stall, so the product stages can run every cycle.
  always_ff @(posedge clk) begin
    mc_sum <= mc_tree;
    mc_product <= mc_sum[0] + mc_sum[1];
  end

  // scale and setup products
  always_ff @(posedge clk) begin
    if (setup && setup_step == 3'd3) begin
      mb_a <= {4'd0, tone};
      mb_b <= $signed({1'b0, recip});
    end
    if (setup && setup_step == 3'd4) begin
      mb_a <= {4'd0, span};
      mb_b <= $signed({1'b0, recip});
    end
    if (advance && phase == 3'd6) begin
      mb_a <= mc_product[15:0];
      mb_b <= $signed({scale_step[16], scale_step});
    end
  end

  partial_products #(
    .A_WIDTH(18),
    .A_SIGNED(1'b1),
    .B_WIDTH(16),
    .B_SIGNED(1'b0),
    .WIDTH(35)
  ) u_mb_products (
    .multiplicand(mb_b),
    .multiplier(mb_a),
    .rows(mb_rows),
    .correction(mb_correction)
  );

  compressor_tree #(
    .ROWS(17),
    .WIDTH(35),
    .OUTPUTS(2)
  ) u_mb_tree (
    .rows({mb_correction, mb_rows}),
    .result(mb_tree)
  );

  always_ff @(posedge clk) begin
    mb_sum <= mb_tree;
    mb_product <= $signed(mb_sum[0] + mb_sum[1]);
  end

  // gain divider
  // It is loaded at a handover and gives its quotient at the next one, eight phases later.
  assign divide_shifted = {divide_rest, divide_low};
  assign divide_minus1 = {1'b0, divide_shifted} - {3'd0, divide_by};
  assign divide_minus2 = {1'b0, divide_shifted} - {2'd0, divide_by, 1'b0};
  assign divide_minus3 = {1'b0, divide_shifted} - {1'b0, divide_by3};

  always_comb begin
    if (!divide_minus3[26]) begin
      divide_digit = 2'd3;
      divide_next = divide_minus3[23:0];
    end else if (!divide_minus2[26]) begin
      divide_digit = 2'd2;
      divide_next = divide_minus2[23:0];
    end else if (!divide_minus1[26]) begin
      divide_digit = 2'd1;
      divide_next = divide_minus1[23:0];
    end else begin
      divide_digit = 2'd0;
      divide_next = divide_shifted[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (handover) begin
      divide_saturate <= {10'd0, output_level} >= {level_index, 2'd0};
      divide_rest <= {10'd0, output_level[15:2]};
      divide_low <= output_level[1:0];
      divide_by <= level_index;
      divide_by3 <= {2'd0, level_index} + {1'b0, level_index, 1'b0};
    end else if (advance) begin
      divide_rest <= divide_next;
      divide_low <= 2'd0;
      divide_quotient <= {divide_quotient[11:0], divide_digit};
    end
    if (divide_end) begin
      gain <= divide_saturate ? 16'hFFFF : {divide_quotient, divide_digit};
    end
  end

  // gain words
  // Each word is written once the next gain is known, because it holds the slope to it.
  assign gain_slope = $signed({1'b0, gain}) - $signed({1'b0, gain_prev});

  always_ff @(posedge clk) begin
    if (rst) begin
      gain_write <= 1'b0;
    end else begin
      gain_write <= advance & (((phase == 3'd4) & (index >= 9'd3)) | ((phase == 3'd5) & (index == LAST_INDEX)));
    end
  end

  always_ff @(posedge clk) begin
    if (advance && phase == 3'd4 && index >= 9'd2) begin
      gain_prev <= gain;
      gain_write_addr <= 8'(index - 9'd3);
      gain_write_data <= {saturate(gain_slope), gain_prev};
    end
    if (advance && phase == 3'd5 && index == LAST_INDEX) begin
      gain_write_addr <= 8'd255;
      gain_write_data <= {16'd0, gain_prev};
    end
  end

  // scale remap, one entry a cycle
  assign remap_step = remap_armed & ~remap_index[8] & (remap_all | (remap_level <= remap_output));
  assign remap_busy_next = remap_step & (remap_index < 9'd254) & (remap_all | (remap_ahead <= remap_output)) & (remap_ahead2 <= remap_output);
  assign remap_final = remap_running & remap_armed & remap_index[8];
  assign remap_slope = $signed({1'b0, remap_scale}) - $signed({1'b0, remap_prev});

  always_ff @(posedge clk) begin
    if (rst) begin
      remap_running <= 1'b0;
      remap_armed <= 1'b0;
      remap_index <= '0;
      scale_write <= 1'b0;
    end else begin
      scale_write <= (remap_step & (remap_index != 9'd0)) | remap_final;
      if (start) begin
        remap_running <= 1'b1;
        remap_armed <= 1'b0;
        remap_index <= '0;
      end else begin
        if (handover) begin
          remap_armed <= 1'b1;
        end
        if (remap_step) begin
          remap_index <= remap_index + 9'd1;
        end
        if (remap_final) begin
          remap_running <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remap_level <= tables_pkg::OUTPUT_LEVEL[0];
      remap_ahead <= tables_pkg::OUTPUT_LEVEL[1];
      remap_ahead2 <= tables_pkg::OUTPUT_LEVEL[2];
      remap_level_addr <= 8'd3;
    end else if (remap_step) begin
      remap_level <= remap_ahead;
      remap_ahead <= remap_ahead2;
      remap_ahead2 <= tables_pkg::OUTPUT_LEVEL[remap_level_addr];
      remap_level_addr <= remap_level_addr + 8'd1;
    end
    if (handover) begin
      remap_output <= output_level;
      remap_scale <= scale;
      remap_all <= index[8];
    end
    if (remap_step) begin
      remap_prev <= remap_scale;
      scale_write_addr <= 8'(remap_index - 9'd1);
      scale_write_data <= {saturate(remap_slope), remap_prev};
    end else if (remap_final) begin
      scale_write_addr <= 8'd255;
      scale_write_data <= {16'd0, remap_prev};
    end
  end

  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -17'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

endmodule
