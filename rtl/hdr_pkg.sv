package hdr_pkg;

  // parameter set, held live, committed and as the frame copy
  typedef struct packed {
    logic              cut;
    logic              grain_en;
    logic [11:0]       width;
    logic [11:0]       height;
    logic [8:0][15:0]  matrix;
    logic [11:0]       tone_mid;
    logic [11:0]       tone_white;
    logic [7:0]        alpha;
    logic [15:0]       threshold;
    logic [9:0]        clip_min;
    logic [9:0]        clip_max;
    logic [15:0]       seed;
    logic [3:0]        points;
    logic [13:0][7:0]  point_x;
    logic [13:0][15:0] point_scale;
  } params_t;

  localparam logic [8:0][15:0] MATRIX_RESET = {
    16'h479A, 16'hF990, 16'hFED6,
    16'hFF78, 16'h4881, 16'hF807,
    16'hFB57, 16'hDA65, 16'h6A44
  };

  localparam logic [13:0][7:0] POINT_X_RESET = {{12{8'd0}}, 8'd255, 8'd0};
  localparam logic [13:0][15:0] POINT_SCALE_RESET = {{12{16'd0}}, 16'h0800, 16'h1000};

  localparam params_t PARAMS_RESET = '{
    cut:         1'b0,
    grain_en:    1'b1,
    width:       12'd3840,
    height:      12'd2160,
    matrix:      MATRIX_RESET,
    tone_mid:    12'd1462,
    tone_white:  12'd2081,
    alpha:       8'd64,
    threshold:   16'h1800,
    clip_min:    10'd64,
    clip_max:    10'd940,
    seed:        16'hACE1,
    points:      4'd2,
    point_x:     POINT_X_RESET,
    point_scale: POINT_SCALE_RESET
  };

  // status read by the register file, all in the clk domain
  typedef struct packed {
    logic [31:0] frame_count;
    logic [31:0] dropped_pixels;
    logic [31:0] line_errors;
    logic [31:0] early_sof;
    logic [31:0] template_errors;
    logic [31:0] template_late;
    logic [31:0] template_count;
    logic [31:0] scene_cuts;
    logic [15:0] smooth_hi;
    logic [15:0] smooth_mid;
    logic [31:0] pixel_total;
    logic        init_busy;
    logic        grain_active;
    logic        frame_open;
  } status_t;

endpackage
