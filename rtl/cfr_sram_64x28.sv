// ----------------------------------------------------------------------------
// cfr_sram_64x28.sv : pulse store macro with gated clock
// ----------------------------------------------------------------------------
module cfr_sram_64x28 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [5:0]  address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  logic macro_clk;

  // The gate latches chip_enable while clk is low, so an access must be
  // decided before the rising edge of the cycle in which the macro samples it.
  cfr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_64x28 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (chip_enable)
  );

endmodule
