module register_file (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             write_fire,
  input  logic [11:0]      write_addr,
  input  logic [31:0]      write_data,
  input  logic [3:0]       write_strb,
  output logic             write_error,
  input  logic [11:0]      read_addr,
  output logic [31:0]      read_data,
  output logic             read_error,
  output hdr_pkg::params_t committed,
  output logic             commit_pending,
  output logic             commit_sequence,
  input  logic             copy_ack,
  input  logic             copy_ack_sequence,
  input  hdr_pkg::status_t status,
  input  logic [2:0]       irq_events,
  output logic             irq
);

  import hdr_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h48445201;

  params_t     live;
  params_t     live_next;
  params_t     live_store;
  logic [31:0] byte_mask;
  logic [31:0] write_word;
  logic [31:0] merged;
  logic        write_known;
  logic        write_ok;
  logic        commit;
  logic        live_clk;
  logic        committed_clk;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [31:0] read_word;
  logic        read_known;

  // byte merge into the live word
  assign byte_mask = {{8{write_strb[3]}}, {8{write_strb[2]}}, {8{write_strb[1]}}, {8{write_strb[0]}}};
  assign write_known = listed(write_addr);
  assign write_error = ~write_known;
  assign write_ok = write_fire & write_known;
  assign write_word = parameter_word(live, write_addr[11:2]);
  assign merged = (write_word & ~byte_mask) | (write_data & byte_mask);

  always_comb begin
    live_next = live;
    case (write_addr[11:2])
      10'h001: begin
        live_next.cut = merged[1];
        live_next.grain_en = merged[2];
      end
      10'h005: begin
        live_next.width = merged[11:0];
        live_next.height = merged[27:16];
      end
      10'h011: begin
        live_next.tone_mid = merged[11:0];
        live_next.tone_white = merged[27:16];
      end
      10'h012: begin
        live_next.alpha = merged[7:0];
        live_next.threshold = merged[31:16];
      end
      10'h013: begin
        live_next.clip_min = merged[9:0];
        live_next.clip_max = merged[25:16];
      end
      10'h014: begin
        live_next.seed = merged[15:0];
        live_next.points = merged[19:16];
      end
      default: begin
      end
    endcase
    for (int n = 0; n < 9; n++) begin
      if (write_addr[11:2] == 10'(8 + n)) begin
        live_next.matrix[n] = merged[15:0];
      end
    end
    for (int k = 0; k < 14; k++) begin
      if (write_addr[11:2] == 10'(24 + k)) begin
        live_next.point_x[k] = merged[7:0];
        live_next.point_scale[k] = merged[31:16];
      end
    end
  end

  // A commit takes the CTRL bits of its own write, and the live CUT clears once committed.
  assign commit = write_ok & (write_addr[11:2] == 10'h001) & write_strb[0] & write_data[0];

  always_comb begin
    live_store = live_next;
    if (commit) begin
      live_store.cut = 1'b0;
    end
  end

  clock_gate u_live_gate (
    .clk(clk),
    .enable(write_ok | rst),
    .test_enable(scan_en),
    .gclk(live_clk)
  );

  always_ff @(posedge live_clk) begin
    if (rst) begin
      live <= PARAMS_RESET;
    end else begin
      live <= live_store;
    end
  end

  clock_gate u_committed_gate (
    .clk(clk),
    .enable(commit | rst),
    .test_enable(scan_en),
    .gclk(committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (rst) begin
      committed <= PARAMS_RESET;
    end else begin
      committed <= live_next;
    end
  end

  // pending flag
  // Only an acknowledge of the current sequence clears it.
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_pending <= 1'b0;
      commit_sequence <= 1'b0;
    end else if (commit) begin
      commit_pending <= 1'b1;
      commit_sequence <= ~commit_sequence;
    end else if (copy_ack && copy_ack_sequence == commit_sequence) begin
      commit_pending <= 1'b0;
    end
  end

  // interrupts
  // An event wins over a clear at the same edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
      irq_enable <= '0;
    end else begin
      if (write_ok && write_addr[11:2] == 10'h003 && write_strb[0]) begin
        irq_status <= (irq_status & ~write_data[2:0]) | irq_events;
      end else begin
        irq_status <= irq_status | irq_events;
      end
      if (write_ok && write_addr[11:2] == 10'h004 && write_strb[0]) begin
        irq_enable <= write_data[2:0];
      end
    end
  end

  assign irq = |(irq_status & irq_enable);

  // read
  always_comb begin
    read_known = listed(read_addr);
    case (read_addr[11:2])
      10'h000: read_word = ID_VALUE;
      10'h002: read_word = {28'd0, status.frame_open, status.grain_active, status.init_busy, commit_pending};
      10'h003: read_word = {29'd0, irq_status};
      10'h004: read_word = {29'd0, irq_enable};
      10'h040: read_word = status.frame_count;
      10'h041: read_word = status.dropped_pixels;
      10'h042: read_word = status.line_errors;
      10'h043: read_word = status.early_sof;
      10'h044: read_word = status.template_errors;
      10'h045: read_word = status.template_late;
      10'h046: read_word = status.template_count;
      10'h047: read_word = status.scene_cuts;
      10'h048: read_word = {status.smooth_hi, status.smooth_mid};
      10'h049: read_word = status.pixel_total;
      default: read_word = parameter_word(live, read_addr[11:2]);
    endcase
    if (!read_known) begin
      read_word = '0;
    end
  end

  assign read_data = read_word;
  assign read_error = ~read_known;

  function automatic logic [31:0] parameter_word(input params_t values, input logic [9:0] word_addr);
    logic [31:0] word;
    case (word_addr)
      10'h001: word = {29'd0, values.grain_en, values.cut, 1'b0};
      10'h005: word = {4'd0, values.height, 4'd0, values.width};
      10'h011: word = {4'd0, values.tone_white, 4'd0, values.tone_mid};
      10'h012: word = {values.threshold, 8'd0, values.alpha};
      10'h013: word = {6'd0, values.clip_max, 6'd0, values.clip_min};
      10'h014: word = {12'd0, values.points, values.seed};
      default: word = '0;
    endcase
    for (int n = 0; n < 9; n++) begin
      if (word_addr == 10'(8 + n)) begin
        word = {16'd0, values.matrix[n]};
      end
    end
    for (int k = 0; k < 14; k++) begin
      if (word_addr == 10'(24 + k)) begin
        word = {values.point_scale[k], 8'd0, values.point_x[k]};
      end
    end
    return word;
  endfunction

  function automatic logic listed(input logic [11:0] addr);
    logic [9:0] word_addr;
    word_addr = addr[11:2];
    if (addr[1:0] != 2'd0) begin
      return 1'b0;
    end
    return (word_addr <= 10'h005) | (word_addr >= 10'h008 && word_addr <= 10'h014) | (word_addr >= 10'h018 && word_addr <= 10'h025) | (word_addr >= 10'h040 && word_addr <= 10'h049);
  endfunction

endmodule
