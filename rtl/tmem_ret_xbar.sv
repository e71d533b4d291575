// Return crossbar from the eight bank outputs to the four response ports.
module tmem_ret_xbar
  import tmem_pkg::*;
(
  input  logic clk,
  input  logic rst_n,                  // top reset register
  input  logic rst_n_port,             // the rst_n port, for the east reset copy
  input  logic scan_en,

  // RETURN METADATA, ISSUED AT EDGE A1
  input  logic [PORTS-1:0] issue_response,
  input  logic [PORTS-1:0] issue_acknowledge,
  input  logic [PORTS-1:0][$clog2(BANKS)-1:0] issue_bank,
  input  logic [PORTS-1:0][TAG_WIDTH-1:0] issue_tag,

  // BANK OUTPUT REGISTERS
  input  logic [BANKS-1:0][DATA_WIDTH-1:0] bank_rsp_data,

  // RESPONSE PORTS
  output logic [PORTS-1:0] rsp_valid,
  output logic [PORTS*DATA_WIDTH-1:0] rsp_data,
  output logic [PORTS*TAG_WIDTH-1:0] rsp_tag
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int CARRY_STAGES = 4;     // edges a1 to a4

  // METADATA PIPELINE, EDGES A1 TO A4
  logic [CARRY_STAGES-1:0][PORTS-1:0] response_pipe;
  logic [CARRY_STAGES-1:0][PORTS-1:0][BANK_BITS-1:0] bank_pipe;
  logic [CARRY_STAGES-1:0][PORTS-1:0][TAG_WIDTH-1:0] tag_pipe;
  logic [CARRY_STAGES-1:0][PORTS-1:0] acknowledge_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_pipe <= '0;
    end else begin
      response_pipe <= {response_pipe[CARRY_STAGES-2:0], issue_response};
    end
  end

  always_ff @(posedge clk) begin
    bank_pipe <= {bank_pipe[CARRY_STAGES-2:0], issue_bank};
    tag_pipe <= {tag_pipe[CARRY_STAGES-2:0], issue_tag};
    acknowledge_pipe <= {acknowledge_pipe[CARRY_STAGES-2:0], issue_acknowledge};
  end

  // RETURN SELECT, EDGE A5
  // The bank number is decoded one edge early so that registered one-hot bits drive the selection.
  logic [PORTS-1:0] select_response;
  logic [PORTS-1:0][BANKS-1:0] select_bank;
  logic [PORTS-1:0][TAG_WIDTH-1:0] select_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_response <= '0;
    end else begin
      select_response <= response_pipe[CARRY_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      // A store acknowledgement selects no bank, so its rsp_data is zero.
      select_bank[port] <= acknowledge_pipe[CARRY_STAGES-1][port] ? '0 : BANKS'(1) << bank_pipe[CARRY_STAGES-1][port];
    end
    select_tag <= tag_pipe[CARRY_STAGES-1];
  end

  // EAST RESET COPY
  // The east outputs fall in the first cycle of reset, gated by the top reset register. Gated from
  // rst_q at the west edge, that path crossed the die and missed setup by 36.5 ps after the first
  // clock tree, so this module keeps its own copy of the register, sampled from the same rst_n
  // port on the same edge, which the placer puts beside the outputs. Being in another module,
  // synthesis does not merge it back into rst_q.
  logic output_enable;

  always_ff @(posedge clk) begin
    output_enable <= rst_n_port;
  end

  // RESPONSE REGISTERS, EDGE A6
  logic [PORTS-1:0] valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= select_response;
    end
  end

  assign rsp_valid = valid_q & {PORTS{output_enable}};

  for (genvar port = 0; port < PORTS; port++) begin : gen_port
    logic response_clk;
    logic [DATA_WIDTH-1:0] selected;
    logic [DATA_WIDTH-1:0] data_q;
    logic [TAG_WIDTH-1:0] tag_q;

    always_comb begin
      selected = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        selected = selected | ({DATA_WIDTH{select_bank[port][bank]}} & bank_rsp_data[bank]);
      end
    end

    tmem_clock_gate u_response_gate (
      .clk(clk),
      .enable(select_response[port]),
      .test_enable(scan_en),
      .gated_clk(response_clk)
    );

    always_ff @(posedge response_clk) begin
      data_q <= selected;
      tag_q <= select_tag[port];
    end

    assign rsp_data[DATA_WIDTH*port +: DATA_WIDTH] = data_q;
    assign rsp_tag[TAG_WIDTH*port +: TAG_WIDTH] = tag_q;
  end

endmodule
