`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 3000;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic [15:0] scan_out;
  logic [31:0] m_pix_tdata;
  logic [31:0] cfg_rdata;
  logic        s_pix_tready;
  logic        m_pix_tvalid;
  logic        m_pix_tuser;
  logic        m_pix_tlast;
  logic        s_grain_tready;
  logic        cfg_awready;
  logic        cfg_wready;
  logic [1:0]  cfg_bresp;
  logic        cfg_bvalid;
  logic        cfg_arready;
  logic [1:0]  cfg_rresp;
  logic        cfg_rvalid;
  logic        cfg_irq;

  // every input low but the clocks and resets
  hdr_to_sdr u_dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .s_pix_tdata(48'd0),
    .s_pix_tvalid(1'b0),
    .s_pix_tuser(1'b0),
    .s_pix_tlast(1'b0),
    .s_pix_tready(s_pix_tready),
    .m_pix_tdata(m_pix_tdata),
    .m_pix_tvalid(m_pix_tvalid),
    .m_pix_tuser(m_pix_tuser),
    .m_pix_tlast(m_pix_tlast),
    .m_pix_tready(1'b0),
    .s_grain_tdata(128'd0),
    .s_grain_tvalid(1'b0),
    .s_grain_tlast(1'b0),
    .s_grain_tready(s_grain_tready),
    .cfg_awaddr(12'd0),
    .cfg_awvalid(1'b0),
    .cfg_awready(cfg_awready),
    .cfg_wdata(32'd0),
    .cfg_wstrb(4'd0),
    .cfg_wvalid(1'b0),
    .cfg_wready(cfg_wready),
    .cfg_bresp(cfg_bresp),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(1'b0),
    .cfg_araddr(12'd0),
    .cfg_arvalid(1'b0),
    .cfg_arready(cfg_arready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(1'b0),
    .cfg_irq(cfg_irq)
  );

  // cfg_clk is clk divided by two, rising with every second clk edge
  always #0.5 clk = ~clk;

  always begin
    #0.5 cfg_clk = 1'b1;
    #1.0 cfg_clk = 1'b0;
    #0.5;
  end

  // every output but the data words and the scan outputs
  function automatic string unknown_outputs();
    string names;
    names = "";
    if ($isunknown(s_pix_tready)) names = {names, " s_pix_tready"};
    if ($isunknown(m_pix_tvalid)) names = {names, " m_pix_tvalid"};
    if ($isunknown(m_pix_tuser)) names = {names, " m_pix_tuser"};
    if ($isunknown(m_pix_tlast)) names = {names, " m_pix_tlast"};
    if ($isunknown(s_grain_tready)) names = {names, " s_grain_tready"};
    if ($isunknown(cfg_awready)) names = {names, " cfg_awready"};
    if ($isunknown(cfg_wready)) names = {names, " cfg_wready"};
    if ($isunknown(cfg_bresp)) names = {names, " cfg_bresp"};
    if ($isunknown(cfg_bvalid)) names = {names, " cfg_bvalid"};
    if ($isunknown(cfg_arready)) names = {names, " cfg_arready"};
    if ($isunknown(cfg_rresp)) names = {names, " cfg_rresp"};
    if ($isunknown(cfg_rvalid)) names = {names, " cfg_rvalid"};
    if ($isunknown(cfg_irq)) names = {names, " cfg_irq"};
    if (names == "") names = " none";
    return names;
  endfunction

  initial begin
    int failures;
    string names;
    string previous;
    int ready_cycle;

    // both resets at their minimum length, from a state of X in every flop and memory
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge cfg_clk);
        @(negedge clk);
        cfg_rst_n = 1'b1;
      end
    join
    $display("reset xcheck: rst_n low for %0d clk cycles, cfg_rst_n for %0d cfg_clk cycles", RESET_CYCLES, RESET_CYCLES);

    failures = 0;
    previous = " none";
    ready_cycle = -1;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      names = unknown_outputs();
      if (names != previous) begin
        $display("reset xcheck: from cycle %0d after the resets, unknown:%s", cycle, names);
        previous = names;
      end
      failures += names != " none";
      if (ready_cycle < 0 && s_pix_tready === 1'b1) begin
        ready_cycle = cycle;
      end
    end

    $display("reset xcheck: s_pix_tready first high %0d cycles after the resets", ready_cycle);
    if (failures != 0) begin
      $display("reset xcheck: FAIL, unknown control outputs in %0d of %0d cycles", failures, CHECK_CYCLES);
      $fatal(1);
    end
    $display("reset xcheck: PASS, every control output known for %0d cycles after the resets", CHECK_CYCLES);
    $finish;
  end

endmodule
