module gain_lookup (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             in_valid,
  input  logic [11:0]      peak,
  input  logic             in_select,
  output logic [1:0]       gain_rd_req,
  output logic [7:0]       gain_rd_addr,
  input  logic [1:0][31:0] gain_rd_data,
  output logic             out_valid,
  output logic [15:0]      gain,
  output logic             busy
);

  localparam int STAGES = 4;

  logic               gclk;
  logic [STAGES-1:0]  valid;
  logic               read_valid;
  logic               read_select;
  logic [7:0]         bin_first;
  logic [3:0]         fraction_first;
  logic               select_first;
  logic [31:0]        word;
  logic [3:0]         fraction_second;
  logic signed [20:0] step;
  logic [15:0]        base;
  logic signed [17:0] interpolated;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable | rst),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // bank read, repeated for the pixel in the first stage while the pipe is stopped
  assign read_valid = enable ? in_valid : valid[0];
  assign read_select = enable ? in_select : select_first;
  assign gain_rd_addr = enable ? peak[11:4] : bin_first;
  assign gain_rd_req = {read_valid & read_select, read_valid & ~read_select};

  always_ff @(posedge gclk) begin
    bin_first <= peak[11:4];
    fraction_first <= peak[3:0];
    select_first <= in_select;
  end

  // capture
  always_ff @(posedge gclk) begin
    word <= select_first ? gain_rd_data[1] : gain_rd_data[0];
    fraction_second <= fraction_first;
  end

  // slope times fraction
  always_ff @(posedge gclk) begin
    step <= $signed(word[31:16]) * $signed({1'b0, fraction_second});
    base <= word[15:0];
  end

  // interpolated gain, clipped
  assign interpolated = $signed({2'b00, base}) + 18'(step >>> 4);

  always_ff @(posedge gclk) begin
    if (interpolated[17]) begin
      gain <= '0;
    end else if (interpolated[16]) begin
      gain <= '1;
    end else begin
      gain <= interpolated[15:0];
    end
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
