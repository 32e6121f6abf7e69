// ----------------------------------------------------------------------------
// cfr_sram_256x64.sv : block buffer macro with gated clock
// ----------------------------------------------------------------------------
module cfr_sram_256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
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

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (chip_enable)
  );

endmodule
