`timescale 1ns / 1ps

module dsu_xcheck_tb;

  // CLOCKS AND RESETS

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg tck = 1'b0;
  reg rst_n = 1'b0;
  reg hresetn = 1'b0;
  reg tap_trst_n = 1'b1;

  always #0.4545 clk = ~clk;

  initial begin
    #0.77;
    forever #1.25 hclk = ~hclk;
  end

  initial begin
    #3.3;
    forever #10.0 tck = ~tck;
  end

  // DESIGN

  reg          smp0_valid = 1'b0;
  reg          smp1_valid = 1'b0;
  reg  [447:0] smp0_data = 448'd0;
  reg  [447:0] smp1_data = 448'd0;
  wire         smp0_ready;
  wire         smp1_ready;
  wire         res0_valid;
  wire         res1_valid;
  wire [63:0]  res0_data;
  wire [63:0]  res1_data;
  reg          res0_ready = 1'b1;
  reg          res1_ready = 1'b1;

  reg          ahb_hsel = 1'b0;
  reg  [11:0]  ahb_haddr = 12'd0;
  reg  [1:0]   ahb_htrans = 2'd0;
  reg          ahb_hwrite = 1'b0;
  reg  [2:0]   ahb_hsize = 3'd2;
  reg  [31:0]  ahb_hwdata = 32'd0;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;

  reg          tap_tms = 1'b1;
  reg          tap_tdi = 1'b0;
  wire         tap_tdo;

  wire         l2_link_active;
  wire         l2_req_valid;
  wire [19:0]  l2_req_tile;
  reg          l2_req_credit = 1'b0;
  reg          l2_fill_valid = 1'b0;
  reg          l2_fill_last = 1'b0;
  reg  [255:0] l2_fill_data = 256'd0;
  wire         l2_evict_valid;
  wire         l2_evict_last;
  wire [255:0] l2_evict_data;
  reg          l2_evict_credit = 1'b0;

  wire [103:0] scan_out;

  dsu_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .tck             (tck),
    .tap_trst_n      (tap_trst_n),
    .smp0_valid      (smp0_valid),
    .smp0_ready      (smp0_ready),
    .smp0_data       (smp0_data),
    .smp1_valid      (smp1_valid),
    .smp1_ready      (smp1_ready),
    .smp1_data       (smp1_data),
    .res0_valid      (res0_valid),
    .res0_ready      (res0_ready),
    .res0_data       (res0_data),
    .res1_valid      (res1_valid),
    .res1_ready      (res1_ready),
    .res1_data       (res1_data),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .l2_link_active  (l2_link_active),
    .l2_req_valid    (l2_req_valid),
    .l2_req_tile     (l2_req_tile),
    .l2_req_credit   (l2_req_credit),
    .l2_fill_valid   (l2_fill_valid),
    .l2_fill_last    (l2_fill_last),
    .l2_fill_data    (l2_fill_data),
    .l2_evict_valid  (l2_evict_valid),
    .l2_evict_last   (l2_evict_last),
    .l2_evict_data   (l2_evict_data),
    .l2_evict_credit (l2_evict_credit),
    .scan_en         (1'b0),
    .scan_in         (104'd0),
    .scan_out        (scan_out)
  );

  // CONTROL OUTPUTS

  integer unknown = 0;
  integer results = 0;
  reg core_checked = 1'b0;
  reg ahb_checked = 1'b0;
  reg tap_checked = 1'b0;

  task report;
    input [8*16-1:0] name;
    input value;
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        unknown = unknown + 1;
        if (unknown <= 20)
          $display("UNKNOWN %0s is %b at %0t", name, value, $time);
      end
    end
  endtask

  always @(posedge clk)
    if (core_checked) begin
      report("smp0_ready", smp0_ready);
      report("smp1_ready", smp1_ready);
      report("res0_valid", res0_valid);
      report("res1_valid", res1_valid);
      report("l2_link_active", l2_link_active);
      report("l2_req_valid", l2_req_valid);
      report("l2_evict_valid", l2_evict_valid);
      report("l2_evict_last", l2_evict_last);
    end

  always @(posedge clk)
    if (core_checked && (res0_valid === 1'b1 && res0_ready || res1_valid === 1'b1 && res1_ready))
      results = results + 1;

  always @(posedge hclk)
    if (ahb_checked) begin
      report("ahb_hreadyout", ahb_hreadyout);
      report("ahb_hresp", ahb_hresp);
    end

  always @(posedge tck)
    if (tap_checked)
      report("tap_tdo", tap_tdo);

  // L2

  // Credits every cycle while the link is up, and a constant tile for every
  // request, as L2 answers for a tile it has never been sent.
  always @(posedge clk) begin
    l2_req_credit <= l2_link_active === 1'b1;
    l2_evict_credit <= l2_link_active === 1'b1;
    l2_fill_valid <= l2_req_valid === 1'b1;
    l2_fill_last <= l2_req_valid === 1'b1;
    l2_fill_data <= 256'd0;
    if (l2_req_valid === 1'b1) begin
      l2_fill_data[1:0] <= 2'd3;
      l2_fill_data[24:5] <= l2_req_tile;
      l2_fill_data[87 + 64:64 + 64] <= 24'hFFFFFF;
      l2_fill_data[192] <= 1'b1;
      l2_fill_data[203:195] <= l2_req_tile[19:11];
    end
  end

  // BUS AND TAP ACCESSES

  task ahb_transfer;
    input write;
    input [11:0] address;
    input [31:0] data;
    begin
      @(posedge hclk);
      ahb_hsel <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_haddr <= address;
      ahb_hwrite <= write;
      @(posedge hclk);
      while (ahb_hreadyout !== 1'b1)
        @(posedge hclk);
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwdata <= data;
      @(posedge hclk);
      while (ahb_hreadyout !== 1'b1)
        @(posedge hclk);
    end
  endtask

  task tap_step;
    input tms;
    input tdi;
    begin
      @(negedge tck);
      tap_tms <= tms;
      tap_tdi <= tdi;
      @(posedge tck);
    end
  endtask

  // SEQUENCE

  integer n;
  integer waited;

  initial begin
    repeat (12)
      @(posedge hclk);
    ahb_checked = 1'b1;
    hresetn = 1'b1;
  end

  // tap_trst_n falls after time zero, so that the TAP sees its edge.
  initial begin
    #0.5;
    tap_trst_n = 1'b0;
    #0.5;
    tap_checked = 1'b1;
    repeat (10)
      @(posedge tck);
    tap_trst_n = 1'b1;
  end

  initial begin
    repeat (10)
      @(posedge clk);
    core_checked = 1'b1;
    repeat (6)
      @(posedge clk);
    rst_n = 1'b1;

    waited = 0;
    while (l2_link_active !== 1'b1 && waited < 2000) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (l2_link_active !== 1'b1)
      $display("UNKNOWN l2_link_active never rises");

    ahb_transfer(1'b1, 12'h004, 32'd1);
    ahb_transfer(1'b0, 12'h000, 32'd0);
    ahb_transfer(1'b0, 12'h030, 32'd0);

    // One block for a tile that misses, on each input
    smp0_data[399:384] <= 16'hFFFF;
    smp0_data[419:400] <= 20'h00011;
    smp0_data[441:426] <= 16'h0001;
    smp1_data[399:384] <= 16'hFFFF;
    smp1_data[419:400] <= 20'h00022;
    smp1_data[441:426] <= 16'h0002;
    smp0_valid <= 1'b1;
    smp1_valid <= 1'b1;
    waited = 0;
    while ((smp0_valid || smp1_valid) && waited < 200) begin
      @(posedge clk);
      if (smp0_ready === 1'b1)
        smp0_valid <= 1'b0;
      if (smp1_ready === 1'b1)
        smp1_valid <= 1'b0;
      waited = waited + 1;
    end
    repeat (120)
      @(posedge clk);

    // IDCODE through the TAP
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (n = 0; n < 32; n = n + 1)
      tap_step(n == 31, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);

    ahb_transfer(1'b1, 12'h004, 32'd3);
    repeat (200)
      @(posedge clk);

    // A run that never reached traffic has checked too little to pass.
    if (results < 2)
      $display("XCHECK FAIL: %0d results, the blocks did not complete", results);
    else if (unknown == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown control outputs", unknown);
    $finish;
  end

endmodule
