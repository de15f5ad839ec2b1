module frame_sequencer (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  hdr_pkg::params_t committed,
  input  logic             commit_pending,
  input  logic             commit_sequence,
  output logic             copy_ack,
  output logic             copy_ack_sequence,
  output hdr_pkg::params_t copy,
  input  logic             frame_end,
  input  logic             pipe_empty,
  output logic             gap_done,
  output logic [15:0]      frame_seed,
  output logic             gain_sel,
  output logic             scale_sel,
  output logic             hist_flip,
  input  logic             hist_idle,
  input  logic             hist_clear_busy,
  input  logic [31:0]      pixel_total,
  output logic             readout_req,
  output logic [6:0]       readout_addr,
  input  logic [63:0]      readout_data,
  output logic [1:0]       gain_write,
  output logic [7:0]       gain_write_addr,
  output logic [31:0]      gain_write_data,
  output logic [1:0]       scale_write,
  output logic [7:0]       scale_write_addr,
  output logic [31:0]      scale_write_data,
  output logic             swap,
  output logic             init_busy,
  output logic             event_scene_cut,
  output logic [15:0]      smooth_mid,
  output logic [15:0]      smooth_hi,
  output logic [31:0]      frame_count
);

  typedef enum logic [2:0] {
    INIT_COPY,
    RUN,
    DRAIN,
    COPY,
    READOUT,
    SMOOTH,
    CURVE,
    SWAP
  } state_t;

  state_t      state;
  logic [7:0]  step;
  logic        initializing;
  logic        drained;
  logic        copy_load;
  logic        copy_clk;
  logic        ack_first;
  logic        curve_start;
  logic        curve_busy;
  logic        curve_gain_write;
  logic        curve_scale_write;
  logic [15:0] seed_next;

  // percentiles
  logic [31:0] limit_mid;
  logic [31:0] limit_hi;
  logic        total_zero;
  logic        read_pending;
  logic        word_captured;
  logic [63:0] word;
  logic        word_valid;
  logic [31:0] word_low;
  logic [31:0] word_pair;
  logic [6:0]  word_index;
  logic        sum_valid;
  logic [6:0]  sum_index;
  logic [31:0] sum_even;
  logic [31:0] sum_odd;
  logic [31:0] cumulative;
  logic        found_mid;
  logic        found_hi;
  logic [7:0]  percentile_mid;
  logic [7:0]  percentile_hi;

  // smoothing
  logic               first_frame;
  logic               cut_request;
  logic signed [17:0] difference_mid;
  logic signed [17:0] difference_hi;
  logic [7:0][25:0]   rows_mid;
  logic [7:0][25:0]   rows_hi;
  logic [25:0]        correction_mid;
  logic [25:0]        correction_hi;
  logic [1:0][25:0]   tree_mid;
  logic [1:0][25:0]   tree_hi;
  logic [1:0][25:0]   sum_mid;
  logic [1:0][25:0]   sum_hi;
  logic signed [25:0] product_mid;
  logic signed [25:0] product_hi;
  logic [16:0]        magnitude_mid;
  logic [16:0]        magnitude_hi;
  logic               far;
  logic               cut;
  logic signed [17:0] smooth_mid_next;
  logic signed [17:0] smooth_hi_next;

  // state machine
  assign drained = pipe_empty & hist_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= INIT_COPY;
      step <= '0;
      initializing <= 1'b1;
    end else begin
      step <= step + 8'd1;
      case (state)
        INIT_COPY: begin
          state <= CURVE;
        end
        RUN: begin
          if (frame_end) begin
            state <= DRAIN;
            step <= '0;
          end
        end
        DRAIN: begin
          // The pipe's empty flag may lag its stages by a cycle, so it must hold for four cycles.
          if (!drained) begin
            step <= '0;
          end else if (step == 8'd3) begin
            state <= COPY;
            step <= '0;
          end
        end
        COPY: begin
          if (step == 8'd1) begin
            state <= READOUT;
            step <= '0;
          end
        end
        READOUT: begin
          if (step == 8'd130) begin
            state <= SMOOTH;
            step <= '0;
          end
        end
        SMOOTH: begin
          if (step == 8'd3) begin
            state <= CURVE;
            step <= '0;
          end
        end
        CURVE: begin
          if (!curve_busy && !(initializing && hist_clear_busy)) begin
            state <= SWAP;
            step <= '0;
          end
        end
        SWAP: begin
          if (step == 8'd1) begin
            state <= RUN;
            initializing <= 1'b0;
          end
        end
      endcase
    end
  end

  assign init_busy = initializing;
  assign hist_flip = (state == DRAIN) & drained & (step == 8'd3);
  assign gap_done = (state == SWAP) & (step == 8'd1);
  assign swap = (state == SWAP) & (step == 8'd0) & ~initializing;
  assign curve_start = (state == INIT_COPY) | ((state == SMOOTH) & (step == 8'd3));

  // frame copy
  assign copy_load = (state == INIT_COPY) | ((state == COPY) & (step == 8'd0) & commit_pending);

  clock_gate u_copy_gate (
    .clk(clk),
    .enable(copy_load),
    .test_enable(scan_en),
    .gclk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy <= committed;
  end

  // acknowledge
  // It is held two cycles, so that exactly one cfg_clk edge samples it.
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_first <= 1'b0;
      copy_ack <= 1'b0;
      copy_ack_sequence <= 1'b0;
    end else begin
      ack_first <= copy_load & ~initializing;
      copy_ack <= (copy_load & ~initializing) | ack_first;
      if (copy_load && !initializing) begin
        copy_ack_sequence <= commit_sequence;
      end
    end
  end

  // bank selects, frame count and seed
  assign seed_next = copy.seed ^ (initializing ? frame_count[15:0] : frame_count[15:0] + 16'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      gain_sel <= 1'b0;
      scale_sel <= 1'b0;
      frame_count <= '0;
      frame_seed <= 16'hACE1;
    end else if (state == SWAP && step == 8'd0) begin
      if (!initializing) begin
        gain_sel <= ~gain_sel;
        scale_sel <= ~scale_sel;
        frame_count <= frame_count + 32'd1;
      end
      frame_seed <= (seed_next == 16'd0) ? 16'hACE1 : seed_next;
    end
  end

  // readout and percentiles
  // The first word is read in the second copy cycle, because the memory output is registered before the sums.
  assign readout_req = ((state == COPY) & (step == 8'd1)) | ((state == READOUT) & (step < 8'd127));
  assign readout_addr = (state == COPY) ? 7'd0 : step[6:0] + 7'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      word_captured <= 1'b0;
      word_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      read_pending <= readout_req;
      word_captured <= read_pending;
      word_valid <= word_captured;
      sum_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (state == COPY) begin
      limit_mid <= {1'b0, pixel_total[31:1]};
      limit_hi <= pixel_total - 32'd1 - {7'd0, pixel_total[31:7]};
      total_zero <= pixel_total == 32'd0;
      cumulative <= '0;
      word_index <= '0;
      found_mid <= 1'b0;
      found_hi <= 1'b0;
    end
    if (read_pending) begin
      word <= readout_data;
    end
    if (word_captured) begin
      word_low <= word[31:0];
      word_pair <= word[31:0] + word[63:32];
    end
    if (word_valid) begin
      sum_even <= cumulative + word_low;
      sum_odd <= cumulative + word_pair;
      cumulative <= cumulative + word_pair;
      sum_index <= word_index;
      word_index <= word_index + 7'd1;
    end
    if (sum_valid && !found_mid) begin
      if (sum_even > limit_mid) begin
        percentile_mid <= {sum_index, 1'b0};
        found_mid <= 1'b1;
      end else if (sum_odd > limit_mid) begin
        percentile_mid <= {sum_index, 1'b1};
        found_mid <= 1'b1;
      end
    end
    if (sum_valid && !found_hi) begin
      if (sum_even > limit_hi) begin
        percentile_hi <= {sum_index, 1'b0};
        found_hi <= 1'b1;
      end else if (sum_odd > limit_hi) begin
        percentile_hi <= {sum_index, 1'b1};
        found_hi <= 1'b1;
      end
    end
  end

  // smoothing
  assign magnitude_mid = 17'(difference_mid[17] ? -difference_mid : difference_mid);
  assign magnitude_hi = 17'(difference_hi[17] ? -difference_hi : difference_hi);
  assign cut = first_frame | cut_request | far;
  assign smooth_mid_next = $signed({2'b0, smooth_mid}) + 18'(product_mid >>> 8);
  assign smooth_hi_next = $signed({2'b0, smooth_hi}) + 18'(product_hi >>> 8);

  partial_products #(
    .A_WIDTH(18),
    .A_SIGNED(1'b1),
    .B_WIDTH(8),
    .B_SIGNED(1'b0),
    .WIDTH(26)
  ) u_products_mid (
    .multiplicand(difference_mid),
    .multiplier(copy.alpha),
    .rows(rows_mid),
    .correction(correction_mid)
  );

  partial_products #(
    .A_WIDTH(18),
    .A_SIGNED(1'b1),
    .B_WIDTH(8),
    .B_SIGNED(1'b0),
    .WIDTH(26)
  ) u_products_hi (
    .multiplicand(difference_hi),
    .multiplier(copy.alpha),
    .rows(rows_hi),
    .correction(correction_hi)
  );

  compressor_tree #(
    .ROWS(9),
    .WIDTH(26),
    .OUTPUTS(2)
  ) u_tree_mid (
    .rows({correction_mid, rows_mid}),
    .result(tree_mid)
  );

  compressor_tree #(
    .ROWS(9),
    .WIDTH(26),
    .OUTPUTS(2)
  ) u_tree_hi (
    .rows({correction_hi, rows_hi}),
    .result(tree_hi)
  );

  always_ff @(posedge clk) begin
    if (state == SMOOTH && step == 8'd0) begin
      difference_mid <= $signed({2'b0, percentile_mid, 8'd0}) - $signed({2'b0, smooth_mid});
      difference_hi <= $signed({2'b0, percentile_hi, 8'd0}) - $signed({2'b0, smooth_hi});
    end
    if (state == SMOOTH && step == 8'd1) begin
      far <= (magnitude_mid > {1'b0, copy.threshold}) | (magnitude_hi > {1'b0, copy.threshold});
      sum_mid <= tree_mid;
      sum_hi <= tree_hi;
    end
    if (state == SMOOTH && step == 8'd2) begin
      product_mid <= $signed(sum_mid[0] + sum_mid[1]);
      product_hi <= $signed(sum_hi[0] + sum_hi[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      smooth_mid <= 16'h4000;
      smooth_hi <= 16'hA000;
      first_frame <= 1'b1;
      cut_request <= 1'b0;
      event_scene_cut <= 1'b0;
    end else begin
      event_scene_cut <= 1'b0;
      if (copy_load) begin
        cut_request <= committed.cut;
      end
      if (state == SMOOTH && step == 8'd3 && !total_zero) begin
        smooth_mid <= cut ? {percentile_mid, 8'd0} : smooth_mid_next[15:0];
        smooth_hi <= cut ? {percentile_hi, 8'd0} : smooth_hi_next[15:0];
        event_scene_cut <= cut & ~first_frame;
        first_frame <= 1'b0;
        cut_request <= 1'b0;
      end
    end
  end

  // curve and remap
  curve_engine u_curve (
    .clk(clk),
    .rst(rst),
    .start(curve_start),
    .smooth_mid(smooth_mid),
    .smooth_hi(smooth_hi),
    .tone_mid(copy.tone_mid),
    .tone_white(copy.tone_white),
    .points(copy.points),
    .point_x(copy.point_x),
    .point_scale(copy.point_scale),
    .busy(curve_busy),
    .gain_write(curve_gain_write),
    .gain_write_addr(gain_write_addr),
    .gain_write_data(gain_write_data),
    .scale_write(curve_scale_write),
    .scale_write_addr(scale_write_addr),
    .scale_write_data(scale_write_data)
  );

  // Initialization writes both banks of each pair.
  assign gain_write[0] = curve_gain_write & (initializing | gain_sel);
  assign gain_write[1] = curve_gain_write & (initializing | ~gain_sel);
  assign scale_write[0] = curve_scale_write & (initializing | scale_sel);
  assign scale_write[1] = curve_scale_write & (initializing | ~scale_sel);

endmodule
