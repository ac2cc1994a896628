// One 256-word bank of node memory.
module lpm_sram (
  input         clock,
  input         enable,
  input         write_enable,
  input  [7:0]  address,
  input  [63:0] write_data,
  output [63:0] read_data
);

  fakeram_256x64 u_ram (
    .clk     (clock),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
