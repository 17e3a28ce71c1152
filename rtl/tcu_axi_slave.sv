// AXI4-Lite slave for the configuration registers, clocked by axi_clk. Address and data can
// transfer at different edges, and each is held with its ready low until the other arrives. The
// write is taken at the later transfer and passed to the register two axi_clk cycles later, for
// one cycle, with the answer on B at the edge that ends that cycle. The delay lets the AXI reset
// synchronizer catch up with a reset that fell near the transfer, so such a write lands whole or
// not at all. A read registers its address and captures the data at the next edge.
module tcu_axi_slave (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_enable,
  input  logic        core_reset,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // register side
  output logic        write_valid,
  output logic [11:0] write_addr,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_error,
  output logic [11:0] read_addr,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic       core_hold;
  logic       write_ready;
  logic       address_take;
  logic       address_held;
  logic       data_take;
  logic       data_held;
  logic       write_take;
  logic [2:0] write_wait;
  logic       bvalid_q;
  logic       read_ready;
  logic       read_take;
  logic       read_pending;
  logic       rvalid_q;

  // The core reset closes the port only at axi_clk edges, because the master keeps running
  // through it and samples the ready outputs on its own clock.
  always_ff @(posedge clk) begin
    core_hold <= core_reset;
  end

  // handshakes
  assign write_ready = ~(|write_wait | bvalid_q | core_hold);
  assign read_ready  = ~(read_pending | rvalid_q | core_hold);

  // The AXI reset forces the ready and valid outputs low as soon as its pin falls, also while
  // axi_clk is stopped. The takes below use only registered terms, so the pin never reaches a
  // D input here.
  assign s_axi_awready = write_ready & ~address_held & port_enable;
  assign s_axi_wready  = write_ready & ~data_held & port_enable;
  assign s_axi_bvalid  = bvalid_q & port_enable;
  assign s_axi_arready = read_ready & port_enable;
  assign s_axi_rvalid  = rvalid_q & port_enable;

  assign address_take = s_axi_awvalid & write_ready & ~address_held;
  assign data_take    = s_axi_wvalid & write_ready & ~data_held;
  assign write_take   = (s_axi_awvalid | address_held) & (s_axi_wvalid | data_held) & write_ready;
  assign read_take    = s_axi_arvalid & read_ready;

  // These registers sit on axi_clk, whose gate does not include the reset. The AXI reset
  // synchronizer holds rst at the last axi_clk edges before its release, so every register
  // here is reset before the port opens.

  // write request
  always_ff @(posedge clk) begin
    if (rst) begin
      write_wait <= '0;
    end else begin
      write_wait <= {write_wait[1:0], write_take};
    end
  end

  assign write_valid = write_wait[2] & ~rst;

  // address and data channels
  always_ff @(posedge clk) begin
    if (rst | write_take) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
    end else begin
      address_held <= address_held | address_take;
      data_held    <= data_held | data_take;
    end
  end

  always_ff @(posedge clk) begin
    if (address_take) begin
      write_addr <= s_axi_awaddr;
    end
  end

  always_ff @(posedge clk) begin
    if (data_take) begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // write response
  always_ff @(posedge clk) begin
    if (rst) begin
      bvalid_q <= 1'b0;
    end else if (write_valid) begin
      bvalid_q <= 1'b1;
    end else if (s_axi_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      s_axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // read address
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_take;
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      read_addr <= s_axi_araddr;
    end
  end

  // read response
  always_ff @(posedge clk) begin
    if (rst) begin
      rvalid_q <= 1'b0;
    end else if (read_pending) begin
      rvalid_q <= 1'b1;
    end else if (s_axi_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      s_axi_rdata <= read_data;
      s_axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

endmodule
