// Tile memory top level: request and return crossbars, eight banks and the ordering scoreboard.
module tmem
  import tmem_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // ACCESS REQUESTS, WEST
  input  logic [3:0] req_valid,
  output logic [3:0] req_ready,
  input  logic [15:0] req_op,
  input  logic [43:0] req_addr,
  input  logic [11:0] req_field,
  input  logic [7:0] req_component,
  input  logic [511:0] req_data,
  input  logic [63:0] req_mask,
  input  logic [31:0] req_tag,

  // RESPONSES, EAST
  output logic [3:0] rsp_valid,
  output logic [511:0] rsp_data,
  output logic [31:0] rsp_tag,

  // ORDERING CHECKS AND RELEASES, WEST
  input  logic [1:0] ord_valid,
  output logic ord_ready,
  input  logic [23:0] ord_position,
  input  logic [31:0] ord_sequence,
  input  logic [3:0] ord_group,
  input  logic [15:0] ord_tag,
  input  logic [1:0] ord_release_valid,
  input  logic [11:0] ord_release_id,
  output logic ord_release_ready,

  // ORDERING GRANTS, EAST
  output logic [1:0] grant_valid,
  output logic [11:0] grant_id,
  output logic [15:0] grant_tag,

  // SCAN
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0] scan_in,         // bits 39:32 feed the top chains stitched in the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0] scan_out
);

  // RESET
  logic rst_q;
  logic ready_enable;

  tmem_reset_pipe u_reset_pipe (
    .clk(clk),
    .rst_n(rst_n),
    .rst_q(rst_q),
    .ready_enable(ready_enable)
  );

  // REQUEST CROSSBAR
  logic [BANKS-1:0] bank_req_valid;
  logic [BANKS-1:0][3:0] bank_req_op;
  logic [BANKS-1:0][WORD_WIDTH-1:0] bank_req_word;
  logic [BANKS-1:0][1:0] bank_req_format;
  logic [BANKS-1:0][1:0] bank_req_component;
  logic [BANKS-1:0][DATA_WIDTH-1:0] bank_req_data;
  logic [BANKS-1:0][MASK_WIDTH-1:0] bank_req_mask;
  logic [PORTS-1:0] issue_response;
  logic [PORTS-1:0] issue_acknowledge;
  logic [PORTS-1:0][$clog2(BANKS)-1:0] issue_bank;
  logic [PORTS-1:0][TAG_WIDTH-1:0] issue_tag;

  tmem_req_xbar u_req_xbar (
    .clk(clk),
    .rst_n(rst_q),
    .ready_enable(ready_enable),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_op(req_op),
    .req_addr(req_addr),
    .req_field(req_field),
    .req_component(req_component),
    .req_data(req_data),
    .req_mask(req_mask),
    .req_tag(req_tag),
    .bank_req_valid(bank_req_valid),
    .bank_req_op(bank_req_op),
    .bank_req_word(bank_req_word),
    .bank_req_format(bank_req_format),
    .bank_req_component(bank_req_component),
    .bank_req_data(bank_req_data),
    .bank_req_mask(bank_req_mask),
    .issue_response(issue_response),
    .issue_acknowledge(issue_acknowledge),
    .issue_bank(issue_bank),
    .issue_tag(issue_tag)
  );

  // BANKS
  // Responses are steered by the port metadata, so the banks' own valid outputs are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS-1:0] bank_rsp_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [BANKS-1:0][DATA_WIDTH-1:0] bank_rsp_data;

  tmem_bank u_bank_0 (
    .clk(clk),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .req_valid(bank_req_valid[0]),
    .req_op(bank_req_op[0]),
    .req_word(bank_req_word[0]),
    .req_format(bank_req_format[0]),
    .req_component(bank_req_component[0]),
    .req_data(bank_req_data[0]),
    .req_mask(bank_req_mask[0]),
    .rsp_valid(bank_rsp_valid[0]),
    .rsp_data(bank_rsp_data[0])
  );

  tmem_bank u_bank_1 (
    .clk(clk),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .req_valid(bank_req_valid[1]),
    .req_op(bank_req_op[1]),
    .req_word(bank_req_word[1]),
    .req_format(bank_req_format[1]),
    .req_component(bank_req_component[1]),
    .req_data(bank_req_data[1]),
    .req_mask(bank_req_mask[1]),
    .rsp_valid(bank_rsp_valid[1]),
    .rsp_data(bank_rsp_data[1])
  );

  tmem_bank u_bank_2 (
    .clk(clk),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .req_valid(bank_req_valid[2]),
    .req_op(bank_req_op[2]),
    .req_word(bank_req_word[2]),
    .req_format(bank_req_format[2]),
    .req_component(bank_req_component[2]),
    .req_data(bank_req_data[2]),
    .req_mask(bank_req_mask[2]),
    .rsp_valid(bank_rsp_valid[2]),
    .rsp_data(bank_rsp_data[2])
  );

  tmem_bank u_bank_3 (
    .clk(clk),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .req_valid(bank_req_valid[3]),
    .req_op(bank_req_op[3]),
    .req_word(bank_req_word[3]),
    .req_format(bank_req_format[3]),
    .req_component(bank_req_component[3]),
    .req_data(bank_req_data[3]),
    .req_mask(bank_req_mask[3]),
    .rsp_valid(bank_rsp_valid[3]),
    .rsp_data(bank_rsp_data[3])
  );

  tmem_bank u_bank_4 (
    .clk(clk),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .req_valid(bank_req_valid[4]),
    .req_op(bank_req_op[4]),
    .req_word(bank_req_word[4]),
    .req_format(bank_req_format[4]),
    .req_component(bank_req_component[4]),
    .req_data(bank_req_data[4]),
    .req_mask(bank_req_mask[4]),
    .rsp_valid(bank_rsp_valid[4]),
    .rsp_data(bank_rsp_data[4])
  );

  tmem_bank u_bank_5 (
    .clk(clk),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20]),
    .req_valid(bank_req_valid[5]),
    .req_op(bank_req_op[5]),
    .req_word(bank_req_word[5]),
    .req_format(bank_req_format[5]),
    .req_component(bank_req_component[5]),
    .req_data(bank_req_data[5]),
    .req_mask(bank_req_mask[5]),
    .rsp_valid(bank_rsp_valid[5]),
    .rsp_data(bank_rsp_data[5])
  );

  tmem_bank u_bank_6 (
    .clk(clk),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24]),
    .req_valid(bank_req_valid[6]),
    .req_op(bank_req_op[6]),
    .req_word(bank_req_word[6]),
    .req_format(bank_req_format[6]),
    .req_component(bank_req_component[6]),
    .req_data(bank_req_data[6]),
    .req_mask(bank_req_mask[6]),
    .rsp_valid(bank_rsp_valid[6]),
    .rsp_data(bank_rsp_data[6])
  );

  tmem_bank u_bank_7 (
    .clk(clk),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28]),
    .req_valid(bank_req_valid[7]),
    .req_op(bank_req_op[7]),
    .req_word(bank_req_word[7]),
    .req_format(bank_req_format[7]),
    .req_component(bank_req_component[7]),
    .req_data(bank_req_data[7]),
    .req_mask(bank_req_mask[7]),
    .rsp_valid(bank_rsp_valid[7]),
    .rsp_data(bank_rsp_data[7])
  );

  // TOP SCAN CHAINS
  assign scan_out[39:32] = '0;

  // RETURN CROSSBAR
  tmem_ret_xbar u_ret_xbar (
    .clk(clk),
    .rst_n(rst_q),
    .rst_n_port(rst_n),
    .scan_en(scan_en),
    .issue_response(issue_response),
    .issue_acknowledge(issue_acknowledge),
    .issue_bank(issue_bank),
    .issue_tag(issue_tag),
    .bank_rsp_data(bank_rsp_data),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_tag(rsp_tag)
  );

  // ORDERING SCOREBOARD
  tmem_order_sb u_order_sb (
    .clk(clk),
    .rst_n(rst_q),
    .ready_enable(ready_enable),
    .rst_n_port(rst_n),
    .scan_en(scan_en),
    .ord_valid(ord_valid),
    .ord_ready(ord_ready),
    .ord_position(ord_position),
    .ord_sequence(ord_sequence),
    .ord_group(ord_group),
    .ord_tag(ord_tag),
    .ord_release_valid(ord_release_valid),
    .ord_release_id(ord_release_id),
    .ord_release_ready(ord_release_ready),
    .grant_valid(grant_valid),
    .grant_id(grant_id),
    .grant_tag(grant_tag)
  );

endmodule
