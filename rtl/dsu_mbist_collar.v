// MBIST collar that takes one macro over from its functional port during a March run.
module dsu_mbist_collar #(
  parameter WIDTH = 64
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             func_ce,
  input  wire             func_we,
  input  wire [7:0]       func_addr,
  input  wire [WIDTH-1:0] func_wd,
  input  wire             mbist_active,
  input  wire             mbist_clear,
  input  wire             mbist_cmd_valid,
  input  wire             mbist_cmd_write,
  input  wire [7:0]       mbist_cmd_addr,
  input  wire             mbist_cmd_data,
  input  wire [WIDTH-1:0] macro_rd,
  output wire             macro_ce,
  output wire             macro_we,
  output wire [7:0]       macro_addr,
  output wire [WIDTH-1:0] macro_wd,
  output reg              mbist_fail
);

  reg compare_pending;
  reg compare_data;

  // MACRO PORT
  assign macro_ce = mbist_active ? mbist_cmd_valid : func_ce;
  assign macro_we = mbist_active ? mbist_cmd_write : func_we;
  assign macro_addr = mbist_active ? mbist_cmd_addr : func_addr;
  assign macro_wd = mbist_active ? {WIDTH{mbist_cmd_data}} : func_wd;

  // READ COMPARE
  wire mismatch = |(macro_rd ^ {WIDTH{compare_data}});

  always @(posedge clk) begin
    compare_data <= mbist_cmd_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
      mbist_fail <= 1'b0;
    end
    else begin
      compare_pending <= mbist_active & mbist_cmd_valid & ~mbist_cmd_write;
      if (mbist_clear)
        mbist_fail <= 1'b0;
      else if (compare_pending & mismatch)
        mbist_fail <= 1'b1;
    end
  end

endmodule
