module hdr_to_sdr (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic [47:0]  s_pix_tdata,
  input  logic         s_pix_tvalid,
  input  logic         s_pix_tuser,
  input  logic         s_pix_tlast,
  output logic         s_pix_tready,
  output logic [31:0]  m_pix_tdata,
  output logic         m_pix_tvalid,
  output logic         m_pix_tuser,
  output logic         m_pix_tlast,
  input  logic         m_pix_tready,
  input  logic [127:0] s_grain_tdata,
  input  logic         s_grain_tvalid,
  input  logic         s_grain_tlast,
  output logic         s_grain_tready,
  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  output logic [1:0]   cfg_bresp,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  input  logic [11:0]  cfg_araddr,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic         cfg_irq
);

  import hdr_pkg::*;

  // resets
  logic                 core_port_rst;
  logic [4:0]           core_rst;
  logic                 cfg_port_rst;
  logic [1:0]           cfg_rst;

  // pixel pipe
  params_t              copy;
  logic                 gap_done;
  logic                 frame_end;
  logic [15:0]          frame_seed;
  logic                 gain_sel;
  logic                 scale_sel;
  logic                 template_sel;
  logic                 grain_active;
  logic                 pipe_empty;
  logic                 frame_open;
  logic                 event_dropped;
  logic                 event_line_error;
  logic                 event_early_sof;
  logic                 hist_valid;
  logic [7:0]           hist_bin;
  logic [1:0]           gain_rd_req;
  logic [7:0]           gain_rd_addr;
  logic [1:0][31:0]     gain_rd_data;
  logic [1:0]           scale_rd_req;
  logic [7:0]           scale_rd_addr;
  logic [1:0][31:0]     scale_rd_data;
  logic [1:0]           template_rd_req;
  logic [7:0]           template_rd_addr;
  logic [1:0][127:0]    template_rd_data;

  // histogram
  logic                 hist_flip;
  logic                 hist_idle;
  logic                 hist_clear_busy;
  logic [31:0]          pixel_total;
  logic                 readout_req;
  logic [6:0]           readout_addr;
  logic [63:0]          readout_data;
  logic [1:0]           hist_read;
  logic [1:0][6:0]      hist_read_addr;
  logic [1:0][63:0]     hist_read_data;
  logic [1:0]           hist_write;
  logic [1:0][6:0]      hist_write_addr;
  logic [1:0][63:0]     hist_write_data;
  logic [1:0][63:0]     hist_write_mask;

  // sequencer
  logic                 copy_ack;
  logic                 copy_ack_sequence;
  logic [1:0]           gain_write;
  logic [7:0]           gain_write_addr;
  logic [31:0]          gain_write_data;
  logic [1:0]           scale_write;
  logic [7:0]           scale_write_addr;
  logic [31:0]          scale_write_data;
  logic                 swap;
  logic                 init_busy;
  logic                 event_scene_cut;
  logic [15:0]          smooth_mid;
  logic [15:0]          smooth_hi;
  logic [31:0]          frame_count;

  // template loader
  logic [1:0]           template_enable;
  logic [1:0]           template_write;
  logic [1:0][7:0]      template_addr;
  logic [127:0]         template_write_data;
  logic                 event_template_error;
  logic                 event_template_late;
  logic                 event_template_complete;

  // status and registers
  status_t              status;
  logic [31:0]          dropped_pixels;
  logic [31:0]          line_errors;
  logic [31:0]          early_sof;
  logic [31:0]          template_errors;
  logic [31:0]          template_late;
  logic [31:0]          template_count;
  logic [31:0]          scene_cuts;
  logic [2:0]           irq_events;
  params_t              committed;
  logic                 commit_pending;
  logic                 commit_sequence;
  logic                 write_fire;
  logic [11:0]          write_addr;
  logic [31:0]          write_data;
  logic [3:0]           write_strb;
  logic                 write_error;
  logic [11:0]          read_addr;
  logic [31:0]          read_data;
  logic                 read_error;

  // The scan chains are stitched after placement.
  assign scan_out = '0;

  reset_tree #(
    .UNITS(5)
  ) u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst(core_port_rst),
    .unit_rst(core_rst)
  );

  reset_tree #(
    .UNITS(2)
  ) u_cfg_reset (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .port_rst(cfg_port_rst),
    .unit_rst(cfg_rst)
  );

  pixel_pipe u_pixel_pipe (
    .clk(clk),
    .port_rst(core_port_rst),
    .rst(core_rst[0]),
    .scan_en(scan_en),
    .s_pix_tdata(s_pix_tdata),
    .s_pix_tvalid(s_pix_tvalid),
    .s_pix_tuser(s_pix_tuser),
    .s_pix_tlast(s_pix_tlast),
    .s_pix_tready(s_pix_tready),
    .m_pix_tdata(m_pix_tdata),
    .m_pix_tvalid(m_pix_tvalid),
    .m_pix_tuser(m_pix_tuser),
    .m_pix_tlast(m_pix_tlast),
    .m_pix_tready(m_pix_tready),
    .copy(copy),
    .gap_done(gap_done),
    .frame_end(frame_end),
    .frame_seed(frame_seed),
    .gain_sel(gain_sel),
    .scale_sel(scale_sel),
    .template_sel(template_sel),
    .grain_active(grain_active),
    .pipe_empty(pipe_empty),
    .frame_open(frame_open),
    .event_dropped(event_dropped),
    .event_line_error(event_line_error),
    .event_early_sof(event_early_sof),
    .hist_valid(hist_valid),
    .hist_bin(hist_bin),
    .gain_rd_req(gain_rd_req),
    .gain_rd_addr(gain_rd_addr),
    .gain_rd_data(gain_rd_data),
    .scale_rd_req(scale_rd_req),
    .scale_rd_addr(scale_rd_addr),
    .scale_rd_data(scale_rd_data),
    .template_rd_req(template_rd_req),
    .template_rd_addr(template_rd_addr),
    .template_rd_data(template_rd_data)
  );

  histogram u_histogram (
    .clk(clk),
    .rst(core_rst[1]),
    .hist_valid(hist_valid),
    .hist_bin(hist_bin),
    .flip(hist_flip),
    .idle(hist_idle),
    .clear_busy(hist_clear_busy),
    .pixel_total(pixel_total),
    .readout_req(readout_req),
    .readout_addr(readout_addr),
    .readout_data(readout_data),
    .bank_read(hist_read),
    .bank_read_addr(hist_read_addr),
    .bank_read_data(hist_read_data),
    .bank_write(hist_write),
    .bank_write_addr(hist_write_addr),
    .bank_write_data(hist_write_data),
    .bank_write_mask(hist_write_mask)
  );

  frame_sequencer u_frame_sequencer (
    .clk(clk),
    .rst(core_rst[2]),
    .scan_en(scan_en),
    .committed(committed),
    .commit_pending(commit_pending),
    .commit_sequence(commit_sequence),
    .copy_ack(copy_ack),
    .copy_ack_sequence(copy_ack_sequence),
    .copy(copy),
    .frame_end(frame_end),
    .pipe_empty(pipe_empty),
    .gap_done(gap_done),
    .frame_seed(frame_seed),
    .gain_sel(gain_sel),
    .scale_sel(scale_sel),
    .hist_flip(hist_flip),
    .hist_idle(hist_idle),
    .hist_clear_busy(hist_clear_busy),
    .pixel_total(pixel_total),
    .readout_req(readout_req),
    .readout_addr(readout_addr),
    .readout_data(readout_data),
    .gain_write(gain_write),
    .gain_write_addr(gain_write_addr),
    .gain_write_data(gain_write_data),
    .scale_write(scale_write),
    .scale_write_addr(scale_write_addr),
    .scale_write_data(scale_write_data),
    .swap(swap),
    .init_busy(init_busy),
    .event_scene_cut(event_scene_cut),
    .smooth_mid(smooth_mid),
    .smooth_hi(smooth_hi),
    .frame_count(frame_count)
  );

  template_loader u_template_loader (
    .clk(clk),
    .port_rst(core_port_rst),
    .rst(core_rst[3]),
    .scan_en(scan_en),
    .s_grain_tdata(s_grain_tdata),
    .s_grain_tvalid(s_grain_tvalid),
    .s_grain_tlast(s_grain_tlast),
    .s_grain_tready(s_grain_tready),
    .init_busy(init_busy),
    .swap(swap),
    .template_rd_req(template_rd_req),
    .template_rd_addr(template_rd_addr),
    .bank_enable(template_enable),
    .bank_write(template_write),
    .bank_addr(template_addr),
    .bank_write_data(template_write_data),
    .template_sel(template_sel),
    .grain_active(grain_active),
    .event_error(event_template_error),
    .event_late(event_template_late),
    .event_complete(event_template_complete)
  );

  status_counters u_status_counters (
    .clk(clk),
    .rst(core_rst[4]),
    .event_dropped(event_dropped),
    .event_line_error(event_line_error),
    .event_early_sof(event_early_sof),
    .event_template_error(event_template_error),
    .event_template_late(event_template_late),
    .event_template_complete(event_template_complete),
    .event_scene_cut(event_scene_cut),
    .event_frame(swap),
    .dropped_pixels(dropped_pixels),
    .line_errors(line_errors),
    .early_sof(early_sof),
    .template_errors(template_errors),
    .template_late(template_late),
    .template_count(template_count),
    .scene_cuts(scene_cuts),
    .irq_events(irq_events)
  );

  assign status.frame_count = frame_count;
  assign status.dropped_pixels = dropped_pixels;
  assign status.line_errors = line_errors;
  assign status.early_sof = early_sof;
  assign status.template_errors = template_errors;
  assign status.template_late = template_late;
  assign status.template_count = template_count;
  assign status.scene_cuts = scene_cuts;
  assign status.smooth_hi = smooth_hi;
  assign status.smooth_mid = smooth_mid;
  assign status.pixel_total = pixel_total;
  assign status.init_busy = init_busy;
  assign status.grain_active = grain_active;
  assign status.frame_open = frame_open;

  register_file u_register_file (
    .clk(cfg_clk),
    .rst(cfg_rst[1]),
    .scan_en(scan_en),
    .write_fire(write_fire),
    .write_addr(write_addr),
    .write_data(write_data),
    .write_strb(write_strb),
    .write_error(write_error),
    .read_addr(read_addr),
    .read_data(read_data),
    .read_error(read_error),
    .committed(committed),
    .commit_pending(commit_pending),
    .commit_sequence(commit_sequence),
    .copy_ack(copy_ack),
    .copy_ack_sequence(copy_ack_sequence),
    .status(status),
    .irq_events(irq_events),
    .irq(cfg_irq)
  );

  axil_slave u_axil_slave (
    .clk(cfg_clk),
    .port_rst(cfg_port_rst),
    .rst(cfg_rst[0]),
    .cfg_awaddr(cfg_awaddr),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_bresp(cfg_bresp),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_araddr(cfg_araddr),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .write_fire(write_fire),
    .write_addr(write_addr),
    .write_data(write_data),
    .write_strb(write_strb),
    .write_error(write_error),
    .read_addr(read_addr),
    .read_data(read_data),
    .read_error(read_error)
  );

  // memories
  for (genvar b = 0; b < 2; b++) begin : u_template_bank
    sram_256x128 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .chip_enable(template_enable[b]),
      .write_enable(template_write[b]),
      .address(template_addr[b]),
      .write_data(template_write_data),
      .read_data(template_rd_data[b])
    );
  end

  // A gain or scale bank is written only in a gap or at initialization, when no pixel reads it.
  for (genvar b = 0; b < 2; b++) begin : u_gain_bank
    sram_256x32 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .chip_enable(gain_rd_req[b] | gain_write[b]),
      .write_enable(gain_write[b] & ~gain_rd_req[b]),
      .address(gain_rd_req[b] ? gain_rd_addr : gain_write_addr),
      .write_data(gain_write_data),
      .read_data(gain_rd_data[b])
    );
  end

  for (genvar b = 0; b < 2; b++) begin : u_scale_bank
    sram_256x32 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .chip_enable(scale_rd_req[b] | scale_write[b]),
      .write_enable(scale_write[b] & ~scale_rd_req[b]),
      .address(scale_rd_req[b] ? scale_rd_addr : scale_write_addr),
      .write_data(scale_write_data),
      .read_data(scale_rd_data[b])
    );
  end

  for (genvar b = 0; b < 2; b++) begin : u_hist_bank
    sram_128x64_2p u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .read_enable(hist_read[b]),
      .read_address(hist_read_addr[b]),
      .read_data(hist_read_data[b]),
      .write_enable(hist_write[b]),
      .write_address(hist_write_addr[b]),
      .write_data(hist_write_data[b]),
      .write_mask(hist_write_mask[b])
    );
  end

  // A refused curve write would leave the shadow bank incomplete.
  always_ff @(posedge clk) begin
    if (!core_rst[2]) begin
      assert ((gain_write & gain_rd_req) == 2'b00);
      assert ((scale_write & scale_rd_req) == 2'b00);
    end
  end

endmodule
