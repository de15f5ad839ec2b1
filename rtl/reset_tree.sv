module reset_tree #(
  parameter int UNITS = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic             port_rst,
  output logic [UNITS-1:0] unit_rst
);

  logic middle_rst;

  // port stage and two levels
  // The last level has one flop a unit, so that each can sit beside its unit.
  always_ff @(posedge clk) begin
    port_rst <= ~rst_n;
    middle_rst <= port_rst;
  end

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    logic unit_q;

    // Synthesis would merge these identical flops without the keep.
    (* keep *) always_ff @(posedge clk) begin
      unit_q <= middle_rst;
    end

    assign unit_rst[u] = unit_q;
  end

endmodule
