`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARKER_BITS = 16;
  localparam int MAX_CYCLES = 4096;

  logic              clk = 1'b0;
  logic              cfg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int inverters [CHAINS];
  bit seen [CHAINS][MAX_CYCLES];

  // both clocks at the shift period, every functional input low
  hdr_to_sdr u_dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_pix_tdata(48'd0),
    .s_pix_tvalid(1'b0),
    .s_pix_tuser(1'b0),
    .s_pix_tlast(1'b0),
    .s_pix_tready(),
    .m_pix_tdata(),
    .m_pix_tvalid(),
    .m_pix_tuser(),
    .m_pix_tlast(),
    .m_pix_tready(1'b0),
    .s_grain_tdata(128'd0),
    .s_grain_tvalid(1'b0),
    .s_grain_tlast(1'b0),
    .s_grain_tready(),
    .cfg_awaddr(12'd0),
    .cfg_awvalid(1'b0),
    .cfg_awready(),
    .cfg_wdata(32'd0),
    .cfg_wstrb(4'd0),
    .cfg_wvalid(1'b0),
    .cfg_wready(),
    .cfg_bresp(),
    .cfg_bvalid(),
    .cfg_bready(1'b0),
    .cfg_araddr(12'd0),
    .cfg_arvalid(1'b0),
    .cfg_arready(),
    .cfg_rdata(),
    .cfg_rresp(),
    .cfg_rvalid(),
    .cfg_rready(1'b0),
    .cfg_irq()
  );

  // one shift cycle of 10 ns
  // The second clock rises 1 ns after the first, so that a chain which mixed the two clocks would lose a bit.
  task automatic shift_cycle(bit cfg_clk_first);
    if (cfg_clk_first) begin
      cfg_clk = 1'b1;
    end else begin
      clk = 1'b1;
    end
    #1;
    clk = 1'b1;
    cfg_clk = 1'b1;
    #4;
    clk = 1'b0;
    cfg_clk = 1'b0;
    #5;
  endtask

  // a marker that names the chain, then alternating bits
  function automatic bit pattern(int chain, int cycle);
    logic [MARKER_BITS-1:0] marker;
    marker = {4'b1101, 4'(chain), ~4'(chain), 4'b0100};
    if (cycle < MARKER_BITS) begin
      return marker[MARKER_BITS-1-cycle];
    end
    return cycle[0];
  endfunction

  // each output repeats its input after the chain's length, inverted once a cell
  function automatic int check_chains(string order, int cycles);
    int failures;
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      bit invert;
      int errors;
      int first_error;
      int marker_at;

      invert = (length[c] + inverters[c]) % 2 == 1;
      errors = 0;
      first_error = -1;
      for (int cycle = length[c]; cycle < cycles; cycle++) begin
        if (seen[c][cycle] != (pattern(c, cycle - length[c]) ^ invert)) begin
          errors++;
          first_error = first_error < 0 ? cycle : first_error;
        end
      end

      marker_at = -1;
      for (int cycle = 0; cycle + MARKER_BITS <= cycles && marker_at < 0; cycle++) begin
        bit match;
        match = 1'b1;
        for (int b = 0; b < MARKER_BITS; b++) begin
          match &= seen[c][cycle + b] == (pattern(c, b) ^ invert);
        end
        marker_at = match ? cycle : -1;
      end

      if (errors == 0) begin
        $display("scan chain %0d, %s: %0d flops, pattern back after %0d cycles", c, order, length[c], length[c]);
      end else if (marker_at < 0) begin
        $display("scan chain %0d, %s: %0d flops, %0d wrong bits from cycle %0d, marker never back",
                 c, order, length[c], errors, first_error);
      end else begin
        $display("scan chain %0d, %s: %0d flops, %0d wrong bits from cycle %0d, marker back after %0d cycles",
                 c, order, length[c], errors, first_error, marker_at);
      end
      failures += errors != 0;
    end
    return failures;
  endfunction

  initial begin
    string lengths_file;
    int file;
    int chain;
    int longest;
    int cycles;
    int failures;

    // chain lengths from the database
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "scan shift: FAIL, no +lengths=FILE");
    end
    file = $fopen(lengths_file, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: FAIL, cannot read %s", lengths_file);
    end
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($fscanf(file, "%d %d %d", chain, length[c], inverters[c]) != 3 || chain != c || length[c] < 1) begin
        $fatal(1, "scan shift: FAIL, %s has no entry for chain %0d", lengths_file, c);
      end
      longest = length[c] > longest ? length[c] : longest;
    end
    $fclose(file);
    cycles = longest + MARKER_BITS + 64;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan shift: FAIL, chains of %0d flops are longer than the bench allows", longest);
    end

    // shift twice, clk first and then cfg_clk first, sampling each output before the next input bit
    failures = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        for (int c = 0; c < CHAINS; c++) begin
          seen[c][cycle] = scan_out[c];
          scan_in[c] = pattern(c, cycle);
        end
        #1;
        shift_cycle(pass == 1);
      end
      failures += check_chains(pass == 1 ? "cfg_clk first" : "clk first", cycles);
    end

    if (failures != 0) begin
      $fatal(1, "scan shift: FAIL, %0d chain passes", failures);
    end
    $display("scan shift: PASS, %0d chains in two passes of %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
