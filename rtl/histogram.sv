module histogram (
  input  logic             clk,
  input  logic             rst,
  input  logic             hist_valid,
  input  logic [7:0]       hist_bin,
  input  logic             flip,
  output logic             idle,
  output logic             clear_busy,
  output logic [31:0]      pixel_total,
  input  logic             readout_req,
  input  logic [6:0]       readout_addr,
  output logic [63:0]      readout_data,
  output logic [1:0]       bank_read,
  output logic [1:0][6:0]  bank_read_addr,
  input  logic [1:0][63:0] bank_read_data,
  output logic [1:0]       bank_write,
  output logic [1:0][6:0]  bank_write_addr,
  output logic [1:0][63:0] bank_write_data,
  output logic [1:0][63:0] bank_write_mask
);

  logic        sel;
  logic        read_valid;
  logic [7:0]  read_bin;
  logic        write_valid;
  logic [7:0]  write_bin;
  logic [31:0] write_count;
  logic        last_valid;
  logic [7:0]  last_bin;
  logic [31:0] last_count;
  logic [63:0] read_word;
  logic [31:0] read_count;
  logic        match_write;
  logic        match_last;
  logic [31:0] forward_count;
  logic [31:0] next_count;
  logic [31:0] pixel_count;
  logic [6:0]  clear_addr;
  logic        readout_valid;
  logic [6:0]  readout_clear_addr;
  logic        sel_next;
  logic        clear_next;
  logic [1:0]  mask_high;
  logic [1:0]  mask_low;

  // read of the current bank
  assign read_word = sel ? bank_read_data[1] : bank_read_data[0];
  assign read_count = read_bin[0] ? read_word[63:32] : read_word[31:0];

  // The two newer updates of a bin are not yet in the word read, so their counts are forwarded.
  assign match_write = write_valid & (write_bin == read_bin);
  assign match_last = last_valid & (last_bin == read_bin);
  assign forward_count = match_write ? write_count : last_count;
  assign next_count = ((match_write | match_last) ? forward_count : read_count) + 32'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      write_valid <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      read_valid <= hist_valid;
      write_valid <= read_valid;
      last_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bin <= hist_bin;
    write_bin <= read_bin;
    write_count <= next_count;
    last_bin <= write_bin;
    last_count <= write_count;
  end

  assign idle = ~hist_valid & ~read_valid & ~write_valid;

  // bank select and pixel total
  always_ff @(posedge clk) begin
    if (rst) begin
      sel <= 1'b0;
      pixel_count <= '0;
      pixel_total <= '0;
    end else if (flip) begin
      sel <= ~sel;
      pixel_count <= '0;
      pixel_total <= pixel_count;
    end else if (read_valid) begin
      pixel_count <= pixel_count + 32'd1;
    end
  end

  // initial clear of both banks
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_busy <= 1'b1;
      clear_addr <= '0;
    end else if (clear_busy) begin
      clear_busy <= clear_addr != 7'd127;
      clear_addr <= clear_addr + 7'd1;
    end
  end

  // read and clear of the other bank
  // The clear is written a cycle after the read, so a read never meets the write of its own word.
  always_ff @(posedge clk) begin
    if (rst) begin
      readout_valid <= 1'b0;
    end else begin
      readout_valid <= readout_req;
    end
  end

  always_ff @(posedge clk) begin
    readout_clear_addr <= readout_addr;
  end

  assign readout_data = sel ? bank_read_data[0] : bank_read_data[1];

  // write masks, from flops because each bit drives 32 macro pins
  assign sel_next = flip ? ~sel : sel;
  assign clear_next = rst | (clear_busy & (clear_addr != 7'd127));

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      mask_high[b] <= clear_next | (sel_next != 1'(b)) | read_bin[0];
      mask_low[b] <= clear_next | (sel_next != 1'(b)) | ~read_bin[0];
    end
  end

  // bank ports
  for (genvar b = 0; b < 2; b++) begin : g_port
    logic current;

    assign current = sel == 1'(b);
    assign bank_read[b] = current ? hist_valid : readout_req;
    assign bank_read_addr[b] = current ? hist_bin[7:1] : readout_addr;
    assign bank_write[b] = clear_busy | (current ? write_valid : readout_valid);
    assign bank_write_mask[b] = {{32{mask_high[b]}}, {32{mask_low[b]}}};

    always_comb begin
      if (clear_busy) begin
        bank_write_addr[b] = clear_addr;
        bank_write_data[b] = '0;
      end else if (current) begin
        bank_write_addr[b] = write_bin[7:1];
        bank_write_data[b] = {write_count, write_count};
      end else begin
        bank_write_addr[b] = readout_clear_addr;
        bank_write_data[b] = '0;
      end
    end
  end

endmodule
