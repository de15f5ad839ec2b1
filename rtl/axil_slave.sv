module axil_slave (
  input  logic        clk,
  input  logic        port_rst,
  input  logic        rst,
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  output logic [1:0]  cfg_bresp,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  input  logic [11:0] cfg_araddr,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic        write_fire,
  output logic [11:0] write_addr,
  output logic [31:0] write_data,
  output logic [3:0]  write_strb,
  input  logic        write_error,
  output logic [11:0] read_addr,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        open;
  logic        address_held;
  logic [11:0] address_q;
  logic        data_held;
  logic [31:0] data_q;
  logic [3:0]  strb_q;
  logic        address_take;
  logic        data_take;
  logic        response_valid;
  logic        read_valid;
  logic        read_fire;

  assign open = ~port_rst & ~rst;

  // write channels
  // The later of the address and data handshakes performs the write.
  assign cfg_awready = open & ~address_held & ~response_valid;
  assign cfg_wready = open & ~data_held & ~response_valid;
  assign address_take = cfg_awvalid & cfg_awready;
  assign data_take = cfg_wvalid & cfg_wready;
  assign write_fire = (address_take | address_held) & (data_take | data_held);
  assign write_addr = address_held ? address_q : cfg_awaddr;
  assign write_data = data_held ? data_q : cfg_wdata;
  assign write_strb = data_held ? strb_q : cfg_wstrb;

  always_ff @(posedge clk) begin
    if (rst) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      response_valid <= 1'b0;
      cfg_bresp <= OKAY;
    end else if (write_fire) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      response_valid <= 1'b1;
      cfg_bresp <= write_error ? SLVERR : OKAY;
    end else begin
      address_held <= address_held | address_take;
      data_held <= data_held | data_take;
      if (cfg_bready) begin
        response_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (address_take) begin
      address_q <= cfg_awaddr;
    end
    if (data_take) begin
      data_q <= cfg_wdata;
      strb_q <= cfg_wstrb;
    end
  end

  assign cfg_bvalid = response_valid & ~port_rst;

  // read channels
  assign cfg_arready = open & ~read_valid;
  assign read_fire = cfg_arvalid & cfg_arready;
  assign read_addr = cfg_araddr;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      cfg_rresp <= OKAY;
    end else if (read_fire) begin
      read_valid <= 1'b1;
      cfg_rresp <= read_error ? SLVERR : OKAY;
    end else if (cfg_rready) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      cfg_rdata <= read_data;
    end
  end

  assign cfg_rvalid = read_valid & ~port_rst;

endmodule
