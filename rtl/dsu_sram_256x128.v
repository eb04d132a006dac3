// Macro of 256 words of 128 bits with its MBIST collar, for the mask/plane RAM and the raw banks.
module dsu_sram_256x128 (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ce,
  input  wire         we,
  input  wire [7:0]   addr,
  input  wire [127:0] wd,
  output wire [127:0] rd,
  input  wire         mbist_active,
  input  wire         mbist_clear,
  input  wire         mbist_cmd_valid,
  input  wire         mbist_cmd_write,
  input  wire [7:0]   mbist_cmd_addr,
  input  wire         mbist_cmd_data,
  output wire         mbist_fail
);

  wire        macro_ce;
  wire        macro_we;
  wire [7:0]  macro_addr;
  wire [127:0] macro_wd;

  dsu_mbist_collar #(
    .WIDTH (128)
  ) u_collar (
    .clk             (clk),
    .rst_n           (rst_n),
    .func_ce         (ce),
    .func_we         (we),
    .func_addr       (addr),
    .func_wd         (wd),
    .mbist_active    (mbist_active),
    .mbist_clear     (mbist_clear),
    .mbist_cmd_valid (mbist_cmd_valid),
    .mbist_cmd_write (mbist_cmd_write),
    .mbist_cmd_addr  (mbist_cmd_addr),
    .mbist_cmd_data  (mbist_cmd_data),
    .macro_rd        (rd),
    .macro_ce        (macro_ce),
    .macro_we        (macro_we),
    .macro_addr      (macro_addr),
    .macro_wd        (macro_wd),
    .mbist_fail      (mbist_fail)
  );

  fakeram_256x128 u_macro (
    .rd_out  (rd),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wd),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

endmodule
