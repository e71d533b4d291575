// What two banks do to one register file macro, compared as the macro applies it.
module tmem_macro_match (
  input logic        design_read_enable,
  input logic [6:0]  design_read_row,
  input logic        design_write_enable,
  input logic [6:0]  design_write_row,
  input logic [63:0] design_write_data,
  input logic [63:0] design_write_mask,
  input logic        mutant_read_enable,
  input logic [6:0]  mutant_read_row,
  input logic        mutant_write_enable,
  input logic [6:0]  mutant_write_row,
  input logic [63:0] mutant_write_data,
  input logic [63:0] mutant_write_mask
);

  // The macro writes a bit only where the enable and that bit of the mask are both high
  logic [63:0] design_written;
  logic [63:0] mutant_written;

  assign design_written = {64{design_write_enable}} & design_write_mask;
  assign mutant_written = {64{mutant_write_enable}} & mutant_write_mask;

  // READ PORT
  always_comb begin
    assert (mutant_read_enable == design_read_enable);
    if (design_read_enable) assert (mutant_read_row == design_read_row);
  end

  // WRITE PORT
  always_comb begin
    assert (mutant_written == design_written);
    if (design_written != '0) assert (mutant_write_row == design_write_row);
    assert ((mutant_write_data & mutant_written) == (design_write_data & design_written));
  end

endmodule
