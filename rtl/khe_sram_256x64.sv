// ===========================================================================
// khe_sram_256x64.sv : single-port 256 x 64 SRAM wrapper with test path
// ===========================================================================

module khe_sram_256x64 #(
  parameter bit TEST_BYPASS = 1'b1
) (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data
);

  logic [63:0]  ram_data;

  // Read data is valid only in the cycle after a read
  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (ram_data)
  );

  // Test path
  // Test patterns cannot know the array's contents, so in scan mode the
  // read data is the write data, which makes the read logic controllable
  // and the write data's logic observable, or else held at zero.
  if (TEST_BYPASS) begin : g_bypass
    assign read_data = scan_mode ? write_data : ram_data;
  end else begin : g_clamp
    assign read_data = scan_mode ? '0 : ram_data;
  end

endmodule
