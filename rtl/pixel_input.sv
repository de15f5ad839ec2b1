module pixel_input (
  input  logic             clk,
  input  logic             rst,
  input  logic             port_rst,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [47:0]      s_pix_tdata,
  input  logic             s_pix_tvalid,
  input  logic             s_pix_tuser,
  input  logic             s_pix_tlast,
  output logic             s_pix_tready,
  input  logic [11:0]      width,
  input  logic [11:0]      height,
  input  logic             grain_en,
  input  logic             gap_done,
  input  logic [15:0]      frame_seed,
  input  logic             gain_sel,
  input  logic             scale_sel,
  input  logic             template_sel,
  input  logic             grain_active,
  output logic             out_valid,
  output logic [2:0][11:0] codes,
  output logic             start,
  output logic             line_end,
  output logic             gain_select,
  output logic             scale_select,
  output logic             template_select,
  output logic             grain_on,
  output logic [7:0]       template_word,
  output logic [3:0]       template_byte,
  output logic             frame_end,
  output logic             frame_open,
  output logic             event_dropped,
  output logic             event_line_error,
  output logic             event_early_sof,
  output logic             busy
);

  typedef enum logic [1:0] {
    INIT,
    WAITING,
    OPEN,
    GAP
  } state_t;

  state_t           state;
  logic             gclk;
  logic             held_gclk;
  logic             held;
  logic [2:0][11:0] held_codes;
  logic             held_last;
  logic [2:0][11:0] incoming_codes;
  logic             accepting;
  logic             taken;
  logic             early_start;
  logic             dropped;
  logic             release_held;
  logic             enter;
  logic             first;
  logic [2:0][11:0] entry_codes;
  logic             entry_last;
  logic [11:0]      x_count;
  logic [11:0]      y_count;
  logic [11:0]      x;
  logic [11:0]      y;
  logic [11:0]      width_last;
  logic [11:0]      height_last;
  logic             at_width;
  logic             line_done;
  logic             frame_done;
  logic [15:0]      lfsr_state;
  logic [15:0]      row_state;
  logic             block_start;
  logic             row_start;
  logic [15:0]      base;
  logic [15:0]      stepped;
  logic [15:0]      offsets;
  logic [5:0]       column;
  logic [5:0]       row;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable | rst),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  clock_gate u_held_clock_gate (
    .clk(clk),
    .enable(early_start),
    .test_enable(scan_en),
    .gclk(held_gclk)
  );

  // R, G and B from lanes 2, 0 and 1, each saturated when its top bits are set
  for (genvar component = 0; component < 3; component++) begin : lanes
    localparam int LANE = component == 0 ? 2 : component - 1;
    logic [15:0] lane;

    assign lane = s_pix_tdata[16 * LANE +: 16];
    assign incoming_codes[component] = |lane[15:12] ? 12'hFFF : lane[11:0];
  end

  // handshake
  assign accepting = (state == WAITING) | ((state == OPEN) & ~held);
  assign s_pix_tready = accepting & enable & ~port_rst;
  assign taken = s_pix_tvalid & s_pix_tready;
  assign early_start = taken & s_pix_tuser & (state == OPEN);
  assign dropped = taken & ~s_pix_tuser & (state == WAITING);
  assign release_held = (state == OPEN) & held & enable;
  assign enter = release_held | (taken & ~early_start & ~dropped);

  // a start of frame that closes the open frame waits here for the gap to end
  always_ff @(posedge held_gclk) begin
    held_codes <= incoming_codes;
    held_last <= s_pix_tlast;
  end

  // frame position
  assign first = (state == WAITING) | held;
  assign entry_codes = held ? held_codes : incoming_codes;
  assign entry_last = held ? held_last : s_pix_tlast;
  assign x = first ? 12'd0 : x_count;
  assign y = first ? 12'd0 : y_count;
  assign width_last = width == 12'd0 ? 12'd0 : width - 12'd1;
  assign height_last = height == 12'd0 ? 12'd0 : height - 12'd1;
  assign at_width = x == width_last;
  assign line_done = entry_last | at_width;
  assign frame_done = line_done & (y == height_last);

  // block offsets, with the state of each block row restored at every line
  assign block_start = x[4:0] == 5'd0;
  assign row_start = (x == 12'd0) & (y[4:0] == 5'd0);

  always_comb begin
    if (x != 12'd0) begin
      base = lfsr_state;
    end else if (y == 12'd0) begin
      base = frame_seed;
    end else if (y[4:0] == 5'd0) begin
      base = lfsr_state;
    end else begin
      base = row_state;
    end
  end

  assign stepped = {1'b0, base[15:1]} ^ (base[0] ? 16'hB400 : 16'h0000);
  assign offsets = block_start ? stepped : lfsr_state;
  assign column = {1'b0, offsets[4:0]} + {1'b0, x[4:0]};
  assign row = {1'b0, offsets[12:8]} + {1'b0, y[4:0]};

  // pipe register
  always_ff @(posedge gclk) begin
    codes <= entry_codes;
    start <= first;
    line_end <= line_done;
    gain_select <= gain_sel;
    scale_select <= scale_sel;
    template_select <= template_sel;
    grain_on <= grain_en & grain_active;
    template_word <= {row, column[5:4]};
    template_byte <= column[3:0];
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= enter;
    end
  end

  // frame state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= INIT;
      held <= 1'b0;
    end else begin
      case (state)
        INIT: begin
          if (gap_done) begin
            state <= WAITING;
          end
        end
        WAITING: begin
          if (enter & frame_done) begin
            state <= GAP;
          end else if (enter) begin
            state <= OPEN;
          end
        end
        OPEN: begin
          if (early_start | (enter & frame_done)) begin
            state <= GAP;
          end
        end
        GAP: begin
          if (gap_done & held) begin
            state <= OPEN;
          end else if (gap_done) begin
            state <= WAITING;
          end
        end
      endcase
      if (early_start) begin
        held <= 1'b1;
      end else if (release_held) begin
        held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enter) begin
      x_count <= line_done ? 12'd0 : x + 12'd1;
      y_count <= line_done ? y + 12'd1 : y;
    end
    if (enter & block_start) begin
      lfsr_state <= stepped;
    end
    if (enter & row_start) begin
      row_state <= base;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_end <= 1'b0;
      event_dropped <= 1'b0;
      event_line_error <= 1'b0;
      event_early_sof <= 1'b0;
    end else begin
      frame_end <= early_start | (enter & frame_done);
      event_dropped <= dropped;
      event_line_error <= enter & (entry_last != at_width);
      event_early_sof <= early_start;
    end
  end

  assign frame_open = state == OPEN;
  assign busy = out_valid | enter;

endmodule
