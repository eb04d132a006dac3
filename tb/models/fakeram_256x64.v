// Behavioural model of the ASAP7 fakeram_256x64 macro, with whole-word writes.
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:255];
  reg [63:0] stuck_one;
  reg [1023:0] stuck_name;
  integer i;

  // Contents power up random, as in silicon. +stuck_macro=PATH sets bit 0 of
  // every word of the instance at PATH stuck at one, for the BIST fault run.
  initial begin
    stuck_one = {64{1'b0}};
    if ($value$plusargs("stuck_macro=%s", stuck_name)) begin
      if ($sformatf("%0s", stuck_name) == $sformatf("%m"))
        stuck_one[0] = 1'b1;
    end
    for (i = 0; i < 256; i = i + 1)
      mem[i] = {2{$urandom}};
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in | stuck_one;
      rd_out <= mem[addr_in] | stuck_one;
    end
    else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
