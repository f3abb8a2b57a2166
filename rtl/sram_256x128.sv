// Single-port 256x128 SRAM on the kit macro.
module sram_256x128 (
  input  logic         clk,
  input  logic         enable,      // access in this cycle
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata        // valid in the cycle after a read
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
