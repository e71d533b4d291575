// Shifts a pseudo-random stream through every scan chain of a netlist and measures each chain.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam int MAX_LENGTH = 1100;
  localparam int CYCLES = 2 * MAX_LENGTH + 64;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stream_in [CYCLES];
  logic [CHAINS-1:0] stream_out [CYCLES];
  logic [31:0] lfsr = 32'h1ACE_B00C;
  integer cycle;
  integer total;
  integer errors;

  `DUT dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  // CHAIN LENGTH AND POLARITY
  // Every SDFH stage inverts, so a chain of odd length returns the stream inverted.
  function automatic integer chain_length(input integer chain);
    integer length;
    integer t;
    logic invert;
    logic match;
    chain_length = -1;
    for (length = 1; length <= MAX_LENGTH && chain_length < 0; length = length + 1) begin
      invert = length[0];
      match = 1'b1;
      for (t = length + 8; t < CYCLES; t = t + 1) begin
        if (stream_out[t][chain] !== (stream_in[t - length + 1][chain] ^ invert)) begin
          match = 1'b0;
        end
      end
      if (match) begin
        chain_length = length;
      end
    end
  endfunction

  initial begin
    errors = 0;
    total = 0;
    scan_in = '0;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      for (integer chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        scan_in[chain] = lfsr[0];
      end
      stream_in[cycle] = scan_in;
      @(posedge clk);
      #1;
      stream_out[cycle] = scan_out;
    end

    for (integer chain = 0; chain < CHAINS; chain = chain + 1) begin
      integer length;
      length = chain_length(chain);
      if (length < 0) begin
        $display("ERROR chain %0d: scan_out does not follow scan_in at any length up to %0d", chain, MAX_LENGTH);
        errors = errors + 1;
      end else begin
        $display("chain %0d: %0d flops", chain, length);
        total = total + length;
      end
    end
    $display("SCAN FLOPS ON CHAINS %0d", total);
    if (errors == 0) begin
      $display("SCAN-SHIFT PASS");
    end else begin
      $display("SCAN-SHIFT FAIL: %0d chains broken", errors);
    end
    $finish;
  end

endmodule
