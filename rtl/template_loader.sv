module template_loader (
  input  logic             clk,
  input  logic             port_rst,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [127:0]     s_grain_tdata,
  input  logic             s_grain_tvalid,
  input  logic             s_grain_tlast,
  output logic             s_grain_tready,
  input  logic             init_busy,
  input  logic             swap,
  input  logic [1:0]       template_rd_req,
  input  logic [7:0]       template_rd_addr,
  output logic [1:0]       bank_enable,
  output logic [1:0]       bank_write,
  output logic [1:0][7:0]  bank_addr,
  output logic [127:0]     bank_write_data,
  output logic             template_sel,
  output logic             grain_active,
  output logic             event_error,
  output logic             event_late,
  output logic             event_complete
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    DISCARD
  } mode_t;

  mode_t      mode;
  mode_t      mode_seen;
  logic [7:0] beat;
  logic [7:0] beat_index;
  logic       complete;
  logic       take;
  logic       late;
  logic       swap_taken;
  logic       write_valid;
  logic       write_bank;
  logic [7:0] write_addr;
  logic       data_clk;

  assign s_grain_tready = ~port_rst & ~rst & ~init_busy;
  assign take = s_grain_tvalid & s_grain_tready;

  // A template in progress at the swap edge is late, and the beat of that edge is discarded with it.
  assign late = swap & (mode == LOAD);

  always_comb begin
    mode_seen = mode;
    if (late) begin
      mode_seen = DISCARD;
    end
  end

  assign swap_taken = swap & complete;
  assign beat_index = (mode_seen == IDLE) ? 8'd0 : beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= IDLE;
      beat <= '0;
      complete <= 1'b0;
      template_sel <= 1'b0;
      grain_active <= 1'b0;
      event_error <= 1'b0;
      event_late <= 1'b0;
      event_complete <= 1'b0;
    end else begin
      event_error <= 1'b0;
      event_late <= late;
      event_complete <= 1'b0;
      mode <= mode_seen;

      if (swap_taken) begin
        template_sel <= ~template_sel;
        grain_active <= 1'b1;
        complete <= 1'b0;
      end

      if (take && mode_seen == DISCARD) begin
        if (s_grain_tlast) begin
          mode <= IDLE;
        end
      end else if (take) begin
        if (mode_seen == IDLE) begin
          complete <= 1'b0;
        end
        if (beat_index == 8'd255 && s_grain_tlast) begin
          complete <= 1'b1;
          event_complete <= 1'b1;
          mode <= IDLE;
        end else if (s_grain_tlast) begin
          event_error <= 1'b1;
          mode <= IDLE;
        end else if (beat_index == 8'd255) begin
          event_error <= 1'b1;
          mode <= DISCARD;
        end else begin
          beat <= beat_index + 8'd1;
          mode <= LOAD;
        end
      end
    end
  end

  // beat register
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= take & (mode_seen != DISCARD);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      write_addr <= beat_index;
      write_bank <= swap_taken ? template_sel : ~template_sel;
    end
  end

  clock_gate u_data_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    bank_write_data <= s_grain_tdata;
  end

  // bank ports, pixel read first
  for (genvar b = 0; b < 2; b++) begin : g_port
    logic write_here;

    assign write_here = write_valid & (write_bank == 1'(b));
    assign bank_enable[b] = template_rd_req[b] | write_here;
    assign bank_write[b] = write_here & ~template_rd_req[b];
    assign bank_addr[b] = template_rd_req[b] ? template_rd_addr : write_addr;

    // The pipe reads only the active bank and the loader writes only the shadow, so no write is refused.
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(write_here && template_rd_req[b]));
      end
    end
  end

endmodule
