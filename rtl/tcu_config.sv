// Configuration and status registers in the clk domain, behind the AXI4-Lite slave. The
// slave holds a write request for one axi_clk cycle, and we apply it at the clk edge that is
// also the next axi_clk edge (axi_phase high), so every write lands exactly once. The ERROR
// bits belong to the issue side, and a write of ones to ERROR becomes a one-cycle error_clear
// that ends at that same edge. A write that arrives while we are in reset is refused whole.
module tcu_config
  import tcu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         axi_phase,

  // The map ignores address bits 1:0, the data above its fields and the upper strobes.
  // verilator lint_off UNUSEDSIGNAL

  // write request from the slave
  input  logic                         write_valid,
  input  logic [11:0]                  write_addr,
  input  logic [31:0]                  write_data,
  input  logic [3:0]                   write_strobe,
  output logic                         write_error,

  // read port of the slave
  input  logic [11:0]                  read_addr,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]                  read_data,
  output logic                         read_error,

  // issue side
  output logic                         policy,
  output logic [NUM_THREADS-1:0]       halt,
  output logic [NUM_THREADS-1:0]       error_clear,
  input  logic [NUM_THREADS-1:0]       error,
  input  logic [NUM_THREADS-1:0][4:0]  status
);

  // word addresses
  localparam logic [9:0] WORD_ID     = 10'h000;
  localparam logic [9:0] WORD_POLICY = 10'h001;
  localparam logic [9:0] WORD_HALT   = 10'h002;
  localparam logic [9:0] WORD_ERROR  = 10'h003;
  localparam logic [9:0] WORD_IDLE   = 10'h004;
  localparam logic [9:0] WORD_STATUS = 10'h008;

  localparam logic [23:0] ID_CODE = 24'h544355;

  logic [1:0]             reset_delay;
  logic                   config_reset;
  logic [9:0]             write_word;
  logic                   write_low_byte;
  logic [9:0]             read_word;
  logic [NUM_THREADS-1:0] idle;
  logic                   status_hit;
  logic [4:0]             status_word;

  // Our reset trails the core's by two cycles, so at every axi_clk edge it equals the slave's
  // copy of the core reset, which closes the AXI port. A write taken before the port closed
  // then lands before this reset or is refused with SLVERR, never in part.
  always_ff @(posedge clk) begin
    reset_delay <= {reset_delay[0], rst};
  end

  assign config_reset = reset_delay[1];

  // write decode
  assign write_word     = write_addr[11:2];
  assign write_low_byte = write_valid & axi_phase & write_strobe[0] & ~config_reset;
  assign write_error    = config_reset |
                          ~(write_word == WORD_POLICY || write_word == WORD_HALT || write_word == WORD_ERROR);

  // POLICY
  always_ff @(posedge clk) begin
    if (config_reset) begin
      policy <= 1'b0;
    end else if (write_low_byte && write_word == WORD_POLICY) begin
      policy <= write_data[0];
    end
  end

  // HALT
  always_ff @(posedge clk) begin
    if (config_reset) begin
      halt <= '0;
    end else if (write_low_byte && write_word == WORD_HALT) begin
      halt <= write_data[NUM_THREADS-1:0];
    end
  end

  // ERROR clear
  assign error_clear = (write_low_byte && write_word == WORD_ERROR) ? write_data[NUM_THREADS-1:0] : '0;

  // IDLE and STATUS select
  for (genvar t = 0; t < NUM_THREADS; t++) begin : g_idle
    assign idle[t] = status[t][0];
  end

  assign read_word = read_addr[11:2];

  always_comb begin
    status_hit  = 1'b0;
    status_word = '0;
    for (int t = 0; t < NUM_THREADS; t++) begin
      if (read_word == WORD_STATUS + 10'(t)) begin
        status_hit  = 1'b1;
        status_word = status[t];
      end
    end
  end

  // read mux
  always_comb begin
    read_data  = '0;
    read_error = 1'b0;
    case (read_word)
      WORD_ID: begin
        read_data = {ID_CODE, 8'(NUM_THREADS)};
      end
      WORD_POLICY: begin
        read_data[0] = policy;
      end
      WORD_HALT: begin
        read_data[NUM_THREADS-1:0] = halt;
      end
      WORD_ERROR: begin
        read_data[NUM_THREADS-1:0] = error;
      end
      WORD_IDLE: begin
        read_data[NUM_THREADS-1:0] = idle;
      end
      default: begin
        read_data[4:0] = status_word;
        read_error     = ~status_hit;
      end
    endcase
  end

endmodule
