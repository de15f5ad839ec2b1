module delay_line #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic                        gclk;
  logic [DEPTH-1:0][WIDTH-1:0] stages;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  always_ff @(posedge gclk) begin
    stages[0] <= data_in;
    for (int stage = 1; stage < DEPTH; stage++) begin
      stages[stage] <= stages[stage - 1];
    end
  end

  assign data_out = stages[DEPTH - 1];

endmodule
