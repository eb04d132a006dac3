// Scan configuration muxes and the lockup latches at partition and top chain tails.
module dsu_top_scan (
  input  wire         clk,
  input  wire         concatenated,

  input  wire [103:0] scan_in,
  output wire [103:0] scan_out,

  output wire [95:0]  partition_scan_in,     // chain 12p+j
  input  wire [95:0]  partition_scan_out,
  output wire [7:0]   top_head,
  input  wire [7:0]   top_tail
);

  genvar g;

  // LOCKUP LATCHES
  wire [95:0] partition_locked;
  wire [7:0]  top_locked;

  generate
    for (g = 0; g < 96; g = g + 1) begin : gen_partition_lockup
      dsu_lockup u_lockup (
        .clk (clk),
        .d   (partition_scan_out[g]),
        .q   (partition_locked[g])
      );
    end

    for (g = 0; g < 8; g = g + 1) begin : gen_top_lockup
      dsu_lockup u_lockup (
        .clk (clk),
        .d   (top_tail[g]),
        .q   (top_locked[g])
      );
    end
  endgenerate

  // CHAIN INPUTS
  // Concatenated chain k runs through top chain k, then chains 0 to 11 of partition k.
  generate
    for (g = 0; g < 96; g = g + 1) begin : gen_partition_input
      if (g % 12 == 0) begin : gen_first
        assign partition_scan_in[g] = concatenated ? top_locked[g / 12] : scan_in[g];
      end else begin : gen_next
        assign partition_scan_in[g] = concatenated ? partition_locked[g - 1] : scan_in[g];
      end
    end

    for (g = 0; g < 8; g = g + 1) begin : gen_top_input
      assign top_head[g] = concatenated ? scan_in[g] : scan_in[96 + g];
    end
  endgenerate

  // CHAIN OUTPUTS
  generate
    for (g = 0; g < 8; g = g + 1) begin : gen_concatenated_output
      assign scan_out[g] = concatenated ? partition_locked[12 * g + 11] : partition_locked[g];
    end

    for (g = 8; g < 96; g = g + 1) begin : gen_partition_output
      assign scan_out[g] = concatenated ? 1'b0 : partition_locked[g];
    end

    for (g = 96; g < 104; g = g + 1) begin : gen_top_output
      assign scan_out[g] = concatenated ? 1'b0 : top_locked[g - 96];
    end
  endgenerate

endmodule
