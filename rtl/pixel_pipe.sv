module pixel_pipe (
  input  logic              clk,
  input  logic              port_rst,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [47:0]       s_pix_tdata,
  input  logic              s_pix_tvalid,
  input  logic              s_pix_tuser,
  input  logic              s_pix_tlast,
  output logic              s_pix_tready,
  output logic [31:0]       m_pix_tdata,
  output logic              m_pix_tvalid,
  output logic              m_pix_tuser,
  output logic              m_pix_tlast,
  input  logic              m_pix_tready,
  input  hdr_pkg::params_t  copy,
  input  logic              gap_done,
  output logic              frame_end,
  input  logic [15:0]       frame_seed,
  input  logic              gain_sel,
  input  logic              scale_sel,
  input  logic              template_sel,
  input  logic              grain_active,
  output logic              pipe_empty,
  output logic              frame_open,
  output logic              event_dropped,
  output logic              event_line_error,
  output logic              event_early_sof,
  output logic              hist_valid,
  output logic [7:0]        hist_bin,
  output logic [1:0]        gain_rd_req,
  output logic [7:0]        gain_rd_addr,
  input  logic [1:0][31:0]  gain_rd_data,
  output logic [1:0]        scale_rd_req,
  output logic [7:0]        scale_rd_addr,
  input  logic [1:0][31:0]  scale_rd_data,
  output logic [1:0]        template_rd_req,
  output logic [7:0]        template_rd_addr,
  input  logic [1:0][127:0] template_rd_data
);

  logic enable;

  logic             input_valid;
  logic [2:0][11:0] input_codes;
  logic             input_start;
  logic             input_line_end;
  logic             input_gain_select;
  logic             input_scale_select;
  logic             input_template_select;
  logic             input_grain_on;
  logic [7:0]       input_template_word;
  logic [3:0]       input_template_byte;
  logic             input_busy;

  logic             decode_valid;
  logic [2:0][23:0] decode_linear;
  logic             decode_busy;

  logic             matrix_valid;
  logic [2:0][23:0] matrix_linear;
  logic             matrix_busy;

  logic        peak_valid;
  logic [11:0] peak;
  logic        peak_busy;
  logic        peak_gain_select;

  logic             lookup_valid;
  logic [15:0]      gain;
  logic             lookup_busy;
  logic [2:0][23:0] delayed_linear;

  logic             apply_valid;
  logic [2:0][15:0] sdr_level;
  logic             apply_busy;

  logic            encode_valid;
  logic [2:0][9:0] encode_codes;
  logic            encode_busy;
  logic            encode_scale_select;
  logic            encode_template_select;
  logic            encode_grain_on;
  logic [7:0]      encode_template_word;
  logic [3:0]      encode_template_byte;
  logic            encode_start;
  logic            encode_line_end;

  logic            grain_valid;
  logic [9:0]      grain_sum;
  logic [9:0]      grain_carry;
  logic            grain_carry_in;
  logic            grain_busy;
  logic [2:0][9:0] grain_codes;
  logic            grain_start;
  logic            grain_line_end;

  // input register and frame checks
  pixel_input u_pixel_input (
    .clk(clk),
    .rst(rst),
    .port_rst(port_rst),
    .scan_en(scan_en),
    .enable(enable),
    .s_pix_tdata(s_pix_tdata),
    .s_pix_tvalid(s_pix_tvalid),
    .s_pix_tuser(s_pix_tuser),
    .s_pix_tlast(s_pix_tlast),
    .s_pix_tready(s_pix_tready),
    .width(copy.width),
    .height(copy.height),
    .grain_en(copy.grain_en),
    .gap_done(gap_done),
    .frame_seed(frame_seed),
    .gain_sel(gain_sel),
    .scale_sel(scale_sel),
    .template_sel(template_sel),
    .grain_active(grain_active),
    .out_valid(input_valid),
    .codes(input_codes),
    .start(input_start),
    .line_end(input_line_end),
    .gain_select(input_gain_select),
    .scale_select(input_scale_select),
    .template_select(input_template_select),
    .grain_on(input_grain_on),
    .template_word(input_template_word),
    .template_byte(input_template_byte),
    .frame_end(frame_end),
    .frame_open(frame_open),
    .event_dropped(event_dropped),
    .event_line_error(event_line_error),
    .event_early_sof(event_early_sof),
    .busy(input_busy)
  );

  // PQ decode, one evaluator per component
  pq_decoder u_pq_decoder_red (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .enable(enable),
    .in_valid(input_valid),
    .code(input_codes[0]),
    .out_valid(decode_valid),
    .linear(decode_linear[0]),
    .busy(decode_busy)
  );

  pq_decoder u_pq_decoder_green (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .enable(enable),
    .in_valid(input_valid),
    .code(input_codes[1]),
    .out_valid(),
    .linear(decode_linear[1]),
    .busy()
  );

  pq_decoder u_pq_decoder_blue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .enable(enable),
    .in_valid(input_valid),
    .code(input_codes[2]),
    .out_valid(),
    .linear(decode_linear[2]),
    .busy()
  );

  color_matrix u_color_matrix (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .enable(enable),
    .in_valid(decode_valid),
    .linear_in(decode_linear),
    .matrix(copy.matrix),
    .out_valid(matrix_valid),
    .linear_out(matrix_linear),
    .busy(matrix_busy)
  );

  peak_encoder u_peak_encoder (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .enable(enable),
    .in_valid(matrix_valid),
    .linear(matrix_linear),
    .out_valid(peak_valid),
    .peak(peak),
    .busy(peak_busy)
  );

  assign hist_valid = peak_valid & enable;
  assign hist_bin = peak[11:4];

  // gain bank select, carried from the input register to the gain read
  delay_line #(
    .WIDTH(1),
    .DEPTH(15)
  ) u_select_delay (
    .clk(clk),
    .enable(enable),
    .scan_en(scan_en),
    .data_in(input_gain_select),
    .data_out(peak_gain_select)
  );

  gain_lookup u_gain_lookup (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .enable(enable),
    .in_valid(peak_valid),
    .peak(peak),
    .in_select(peak_gain_select),
    .gain_rd_req(gain_rd_req),
    .gain_rd_addr(gain_rd_addr),
    .gain_rd_data(gain_rd_data),
    .out_valid(lookup_valid),
    .gain(gain),
    .busy(lookup_busy)
  );

  // linear light waits beside the peak encoder and the gain lookup
  delay_line #(
    .WIDTH(72),
    .DEPTH(10)
  ) u_linear_delay (
    .clk(clk),
    .enable(enable),
    .scan_en(scan_en),
    .data_in(matrix_linear),
    .data_out(delayed_linear)
  );

  gain_apply u_gain_apply (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .enable(enable),
    .in_valid(lookup_valid),
    .linear(delayed_linear),
    .gain(gain),
    .out_valid(apply_valid),
    .level(sdr_level),
    .busy(apply_busy)
  );

  bt709_encoder u_bt709_encoder_red (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .enable(enable),
    .in_valid(apply_valid),
    .level(sdr_level[0]),
    .out_valid(encode_valid),
    .code(encode_codes[0]),
    .busy(encode_busy)
  );

  bt709_encoder u_bt709_encoder_green (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .enable(enable),
    .in_valid(apply_valid),
    .level(sdr_level[1]),
    .out_valid(),
    .code(encode_codes[1]),
    .busy()
  );

  bt709_encoder u_bt709_encoder_blue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .enable(enable),
    .in_valid(apply_valid),
    .level(sdr_level[2]),
    .out_valid(),
    .code(encode_codes[2]),
    .busy()
  );

  // frame flags, bank selects and template address, carried from the input register to the grain
  delay_line #(
    .WIDTH(17),
    .DEPTH(28)
  ) u_grain_side_delay (
    .clk(clk),
    .enable(enable),
    .scan_en(scan_en),
    .data_in({input_scale_select, input_template_select, input_grain_on, input_template_word,
              input_template_byte, input_start, input_line_end}),
    .data_out({encode_scale_select, encode_template_select, encode_grain_on, encode_template_word,
               encode_template_byte, encode_start, encode_line_end})
  );

  grain_synth u_grain_synth (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .enable(enable),
    .in_valid(encode_valid),
    .codes(encode_codes),
    .scale_select(encode_scale_select),
    .template_select(encode_template_select),
    .grain_on(encode_grain_on),
    .template_word(encode_template_word),
    .template_byte(encode_template_byte),
    .scale_rd_req(scale_rd_req),
    .scale_rd_addr(scale_rd_addr),
    .scale_rd_data(scale_rd_data),
    .template_rd_req(template_rd_req),
    .template_rd_addr(template_rd_addr),
    .template_rd_data(template_rd_data),
    .out_valid(grain_valid),
    .grain_sum(grain_sum),
    .grain_carry(grain_carry),
    .grain_carry_in(grain_carry_in),
    .busy(grain_busy)
  );

  // output codes wait beside the grain synthesis
  delay_line #(
    .WIDTH(32),
    .DEPTH(5)
  ) u_code_delay (
    .clk(clk),
    .enable(enable),
    .scan_en(scan_en),
    .data_in({encode_start, encode_line_end, encode_codes}),
    .data_out({grain_start, grain_line_end, grain_codes})
  );

  output_stage u_output_stage (
    .clk(clk),
    .rst(rst),
    .port_rst(port_rst),
    .scan_en(scan_en),
    .enable(enable),
    .in_valid(grain_valid),
    .codes(grain_codes),
    .start(grain_start),
    .line_end(grain_line_end),
    .grain_sum(grain_sum),
    .grain_carry(grain_carry),
    .grain_carry_in(grain_carry_in),
    .clip_min(copy.clip_min),
    .clip_max(copy.clip_max),
    .m_pix_tdata(m_pix_tdata),
    .m_pix_tvalid(m_pix_tvalid),
    .m_pix_tuser(m_pix_tuser),
    .m_pix_tlast(m_pix_tlast),
    .m_pix_tready(m_pix_tready)
  );

  // a pixel entering at this edge counts too, so frame_end never meets a flag older than its last pixel
  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_empty <= 1'b1;
    end else begin
      pipe_empty <= ~(input_busy | decode_busy | matrix_busy | peak_busy | lookup_busy | apply_busy |
                      encode_busy | grain_busy);
    end
  end

endmodule
