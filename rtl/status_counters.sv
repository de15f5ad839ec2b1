module status_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        event_dropped,
  input  logic        event_line_error,
  input  logic        event_early_sof,
  input  logic        event_template_error,
  input  logic        event_template_late,
  input  logic        event_template_complete,
  input  logic        event_scene_cut,
  input  logic        event_frame,
  output logic [31:0] dropped_pixels,
  output logic [31:0] line_errors,
  output logic [31:0] early_sof,
  output logic [31:0] template_errors,
  output logic [31:0] template_late,
  output logic [31:0] template_count,
  output logic [31:0] scene_cuts,
  output logic [2:0]  irq_events
);

  logic [2:0] irq_now;
  logic [2:0] irq_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_pixels <= '0;
      line_errors <= '0;
      early_sof <= '0;
      template_errors <= '0;
      template_late <= '0;
      template_count <= '0;
      scene_cuts <= '0;
    end else begin
      dropped_pixels <= dropped_pixels + 32'(event_dropped);
      line_errors <= line_errors + 32'(event_line_error);
      early_sof <= early_sof + 32'(event_early_sof);
      template_errors <= template_errors + 32'(event_template_error);
      template_late <= template_late + 32'(event_template_late);
      template_count <= template_count + 32'(event_template_complete);
      scene_cuts <= scene_cuts + 32'(event_scene_cut);
    end
  end

  // interrupt events
  // Each is held two clk cycles, so that exactly one cfg_clk edge samples it.
  assign irq_now[0] = event_frame;
  assign irq_now[1] = event_dropped | event_line_error | event_early_sof;
  assign irq_now[2] = event_template_error | event_template_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_first <= '0;
      irq_events <= '0;
    end else begin
      irq_first <= irq_now;
      irq_events <= irq_now | irq_first;
    end
  end

endmodule
