module output_stage (
  input  logic            clk,
  input  logic            rst,
  input  logic            port_rst,
  input  logic            scan_en,
  output logic            enable,
  input  logic            in_valid,
  input  logic [2:0][9:0] codes,
  input  logic            start,
  input  logic            line_end,
  input  logic [9:0]      grain_sum,
  input  logic [9:0]      grain_carry,
  input  logic            grain_carry_in,
  input  logic [9:0]      clip_min,
  input  logic [9:0]      clip_max,
  output logic [31:0]     m_pix_tdata,
  output logic            m_pix_tvalid,
  output logic            m_pix_tuser,
  output logic            m_pix_tlast,
  input  logic            m_pix_tready
);

  logic              gclk;
  logic              output_gclk;
  logic signed [9:0] grain;
  logic [2:0][9:0]   clipped;
  logic              valid;
  logic [31:0]       pixel;
  logic [31:0]       skid_pixel;
  logic              skid_valid;
  logic              out_valid;
  logic [31:0]       out_pixel;
  logic              ready;
  logic              out_load;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable | rst),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  clock_gate u_output_clock_gate (
    .clk(clk),
    .enable(out_load | rst),
    .test_enable(scan_en),
    .gclk(output_gclk)
  );

  // grain added to each code and clipped to the programmed range
  assign grain = grain_sum + grain_carry + 10'(grain_carry_in);

  for (genvar component = 0; component < 3; component++) begin : components
    logic signed [11:0] total;
    logic [9:0]         result;

    assign total = $signed({2'b00, codes[component]}) + 12'(grain);

    always_comb begin
      if (total < $signed({2'b00, clip_min})) begin
        result = clip_min;
      end else if (total > $signed({2'b00, clip_max})) begin
        result = clip_max;
      end else begin
        result = total[9:0];
      end
    end

    assign clipped[component] = result;
  end

  always_ff @(posedge gclk) begin
    pixel <= {start, line_end, clipped[0], clipped[2], clipped[1]};
    skid_pixel <= pixel;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      valid <= 1'b0;
    end else begin
      valid <= in_valid;
    end
  end

  // the pipe stops one cycle after a pixel lands in the skid buffer
  assign ready = m_pix_tready & ~port_rst;
  assign out_load = ~out_valid | ready;
  assign enable = ~skid_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= ~ready;
    end else begin
      skid_valid <= out_valid & ~ready & valid;
    end
  end

  always_ff @(posedge output_gclk) begin
    out_pixel <= skid_valid ? skid_pixel : pixel;
  end

  always_ff @(posedge output_gclk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= skid_valid | valid;
    end
  end

  assign m_pix_tdata = {2'b00, out_pixel[29:0]};
  assign m_pix_tvalid = out_valid & ~port_rst;
  // the output register has no reset, so the flags are qualified to stay known after reset
  assign m_pix_tuser = out_pixel[31] & out_valid;
  assign m_pix_tlast = out_pixel[30] & out_valid;

endmodule
