module sram_256x128 (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // chip enable held low in test mode so that scan shift never touches the array
  logic macro_enable;

  assign macro_enable = chip_enable & ~scan_mode;

  fakeram_256x128 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (macro_enable)
  );

endmodule
