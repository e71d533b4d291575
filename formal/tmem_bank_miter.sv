// Two bank partitions on the same inputs, the second built from the mutated RTL.
module tmem_bank_miter
  import tmem_pkg::*;
#(
  parameter bit SCAN_HELD_LOW = 1'b0
)
(
  input logic                  rst_n,
  input logic                  scan_en,
  input logic [3:0]            scan_in,
  input logic                  req_valid,
  input logic [3:0]            req_op,
  input logic [WORD_WIDTH-1:0] req_word,
  input logic [1:0]            req_format,
  input logic [1:0]            req_component,
  input logic [DATA_WIDTH-1:0] req_data,
  input logic [MASK_WIDTH-1:0] req_mask,
  input logic [63:0]           read_data_0_0,
  input logic [63:0]           read_data_0_1,
  input logic [63:0]           read_data_1_0,
  input logic [63:0]           read_data_1_1
);

  // CLOCK
  // One proof step is half a period, so every latch and gated clock is modelled.
  (* gclk *) logic formal_step;
  logic clk = 1'b0;

  always @(posedge formal_step) begin
    clk <= ~clk;
  end

  // FUNCTIONAL MODE
  // The RTL does not model the scan chains, which the flow stitches, and a shift must be followed by a
  // reset, so a mutant that shows only while scan_en is high is proved with scan_en held low.
  if (SCAN_HELD_LOW) begin : g_scan_held_low
    always_comb begin
      assume (!scan_en);
    end
  end

  // BANKS
  logic [3:0]            design_scan_out;
  logic                  design_rsp_valid;
  logic [DATA_WIDTH-1:0] design_rsp_data;
  logic [3:0]            mutant_scan_out;
  logic                  mutant_rsp_valid;
  logic [DATA_WIDTH-1:0] mutant_rsp_data;

  tmem_bank u_design (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (design_scan_out),
    .req_valid     (req_valid),
    .req_op        (req_op),
    .req_word      (req_word),
    .req_format    (req_format),
    .req_component (req_component),
    .req_data      (req_data),
    .req_mask      (req_mask),
    .rsp_valid     (design_rsp_valid),
    .rsp_data      (design_rsp_data)
  );

  tmem_bank_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (mutant_scan_out),
    .req_valid     (req_valid),
    .req_op        (req_op),
    .req_word      (req_word),
    .req_format    (req_format),
    .req_component (req_component),
    .req_data      (req_data),
    .req_mask      (req_mask),
    .rsp_valid     (mutant_rsp_valid),
    .rsp_data      (mutant_rsp_data)
  );

  // PORTS
  always_comb begin
    assert (mutant_rsp_valid == design_rsp_valid);
    assert (mutant_rsp_data == design_rsp_data);
    assert (mutant_scan_out == design_scan_out);
  end

  // MACROS
  // The macros are cut at their pins. Both banks read the same free data, and every pin that can change the
  // contents or a later read must match, so the banks stay equal with any contents.
  assign u_design.u_sram_0_0.u_macro.read_value = read_data_0_0;
  assign u_design.u_sram_0_1.u_macro.read_value = read_data_0_1;
  assign u_design.u_sram_1_0.u_macro.read_value = read_data_1_0;
  assign u_design.u_sram_1_1.u_macro.read_value = read_data_1_1;
  assign u_mutant.u_sram_0_0.u_macro.read_value = read_data_0_0;
  assign u_mutant.u_sram_0_1.u_macro.read_value = read_data_0_1;
  assign u_mutant.u_sram_1_0.u_macro.read_value = read_data_1_0;
  assign u_mutant.u_sram_1_1.u_macro.read_value = read_data_1_1;

  tmem_macro_match u_match_0_0 (
    .design_read_enable  (u_design.u_sram_0_0.u_macro.ren_in),
    .design_read_row     (u_design.u_sram_0_0.u_macro.raddr_in),
    .design_write_enable (u_design.u_sram_0_0.u_macro.wen_in),
    .design_write_row    (u_design.u_sram_0_0.u_macro.waddr_in),
    .design_write_data   (u_design.u_sram_0_0.u_macro.wdata_in),
    .design_write_mask   (u_design.u_sram_0_0.u_macro.wmask_in),
    .mutant_read_enable  (u_mutant.u_sram_0_0.u_macro.ren_in),
    .mutant_read_row     (u_mutant.u_sram_0_0.u_macro.raddr_in),
    .mutant_write_enable (u_mutant.u_sram_0_0.u_macro.wen_in),
    .mutant_write_row    (u_mutant.u_sram_0_0.u_macro.waddr_in),
    .mutant_write_data   (u_mutant.u_sram_0_0.u_macro.wdata_in),
    .mutant_write_mask   (u_mutant.u_sram_0_0.u_macro.wmask_in)
  );

  tmem_macro_match u_match_0_1 (
    .design_read_enable  (u_design.u_sram_0_1.u_macro.ren_in),
    .design_read_row     (u_design.u_sram_0_1.u_macro.raddr_in),
    .design_write_enable (u_design.u_sram_0_1.u_macro.wen_in),
    .design_write_row    (u_design.u_sram_0_1.u_macro.waddr_in),
    .design_write_data   (u_design.u_sram_0_1.u_macro.wdata_in),
    .design_write_mask   (u_design.u_sram_0_1.u_macro.wmask_in),
    .mutant_read_enable  (u_mutant.u_sram_0_1.u_macro.ren_in),
    .mutant_read_row     (u_mutant.u_sram_0_1.u_macro.raddr_in),
    .mutant_write_enable (u_mutant.u_sram_0_1.u_macro.wen_in),
    .mutant_write_row    (u_mutant.u_sram_0_1.u_macro.waddr_in),
    .mutant_write_data   (u_mutant.u_sram_0_1.u_macro.wdata_in),
    .mutant_write_mask   (u_mutant.u_sram_0_1.u_macro.wmask_in)
  );

  tmem_macro_match u_match_1_0 (
    .design_read_enable  (u_design.u_sram_1_0.u_macro.ren_in),
    .design_read_row     (u_design.u_sram_1_0.u_macro.raddr_in),
    .design_write_enable (u_design.u_sram_1_0.u_macro.wen_in),
    .design_write_row    (u_design.u_sram_1_0.u_macro.waddr_in),
    .design_write_data   (u_design.u_sram_1_0.u_macro.wdata_in),
    .design_write_mask   (u_design.u_sram_1_0.u_macro.wmask_in),
    .mutant_read_enable  (u_mutant.u_sram_1_0.u_macro.ren_in),
    .mutant_read_row     (u_mutant.u_sram_1_0.u_macro.raddr_in),
    .mutant_write_enable (u_mutant.u_sram_1_0.u_macro.wen_in),
    .mutant_write_row    (u_mutant.u_sram_1_0.u_macro.waddr_in),
    .mutant_write_data   (u_mutant.u_sram_1_0.u_macro.wdata_in),
    .mutant_write_mask   (u_mutant.u_sram_1_0.u_macro.wmask_in)
  );

  tmem_macro_match u_match_1_1 (
    .design_read_enable  (u_design.u_sram_1_1.u_macro.ren_in),
    .design_read_row     (u_design.u_sram_1_1.u_macro.raddr_in),
    .design_write_enable (u_design.u_sram_1_1.u_macro.wen_in),
    .design_write_row    (u_design.u_sram_1_1.u_macro.waddr_in),
    .design_write_data   (u_design.u_sram_1_1.u_macro.wdata_in),
    .design_write_mask   (u_design.u_sram_1_1.u_macro.wmask_in),
    .mutant_read_enable  (u_mutant.u_sram_1_1.u_macro.ren_in),
    .mutant_read_row     (u_mutant.u_sram_1_1.u_macro.raddr_in),
    .mutant_write_enable (u_mutant.u_sram_1_1.u_macro.wen_in),
    .mutant_write_row    (u_mutant.u_sram_1_1.u_macro.waddr_in),
    .mutant_write_data   (u_mutant.u_sram_1_1.u_macro.wdata_in),
    .mutant_write_mask   (u_mutant.u_sram_1_1.u_macro.wmask_in)
  );

endmodule
