`timescale 1ns/1ps
module xprop_sim;

  localparam real PERIOD = 1.176;

  reg          clk_core = 0;
  reg          rst_n = 0;
  reg          req_valid = 0;
  reg  [111:0] req_data = 0;
  reg          rsp_ready = 1;
  reg          walk_credit = 0;
  reg          fill_valid = 0;
  reg  [95:0]  fill_data = 0;
  reg          scan_en = 0;
  reg  [7:0]   scan_in = 0;
  wire         req_ready;
  wire         rsp_valid;
  wire [71:0]  rsp_data;
  wire         walk_valid;
  wire [51:0]  walk_data;
  wire         walk_enable;
  wire         fill_ready;
  wire [7:0]   scan_out;

  kittiwake_trq dut (
    .clk_core(clk_core), .rst_n(rst_n),
    .req_valid(req_valid), .req_ready(req_ready), .req_data(req_data),
    .rsp_valid(rsp_valid), .rsp_ready(rsp_ready), .rsp_data(rsp_data),
    .walk_valid(walk_valid), .walk_data(walk_data), .walk_credit(walk_credit), .walk_enable(walk_enable),
    .fill_valid(fill_valid), .fill_ready(fill_ready), .fill_data(fill_data),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk_core = ~clk_core;

  // control outputs at every edge once reset has been held for two
  integer edges_in_reset = 0;
  integer unknown = 0;
  integer edge_count = 0;

  always @(posedge clk_core) begin
    edge_count = edge_count + 1;
    edges_in_reset = rst_n ? edges_in_reset : edges_in_reset + 1;
    if (edges_in_reset > 2 && ^{req_ready, rsp_valid, walk_valid, walk_enable, fill_ready} === 1'bx) begin
      unknown = unknown + 1;
      if (unknown <= 10)
        $display("unknown at edge %0d: req_ready %b rsp_valid %b walk_valid %b walk_enable %b fill_ready %b",
                 edge_count, req_ready, rsp_valid, walk_valid, walk_enable, fill_ready);
    end
  end

  // the bad case: one control flop keeps X through reset, as if its reset were lost
  initial begin
    if ($test$plusargs("skip_reset")) begin
      force dut.u_walk_port.walk_valid = 1'bx;
      @(posedge rst_n);
      release dut.u_walk_port.walk_valid;
    end
  end

  task cycles(input integer count);
    repeat (count) @(posedge clk_core);
  endtask

  task request(input [35:0] page, input [23:0] tag);
    begin
      @(negedge clk_core);
      req_valid = 1;
      req_data = 0;
      req_data[3:0] = 4'h1;
      req_data[31:8] = tag;
      req_data[67:32] = page;
      req_data[83:68] = 16'h0042;
      @(posedge clk_core);
      while (!req_ready) @(posedge clk_core);
      @(negedge clk_core);
      req_valid = 0;
    end
  endtask

  reg [51:0] walk_key;

  initial begin
    // reset and the tlb clear
    cycles(6);
    @(negedge clk_core);
    rst_n = 1;
    while (!walk_enable) @(posedge clk_core);
    repeat (4) begin
      @(negedge clk_core);
      walk_credit = 1;
      @(negedge clk_core);
      walk_credit = 0;
    end
    while (!req_ready) @(posedge clk_core);

    // misses, one merged
    request(36'h1_2345_6789, 24'h000001);
    request(36'h0_0000_0abc, 24'h000002);
    request(36'h1_2345_6789, 24'h000003);

    // one walk and its fill
    @(posedge clk_core);
    while (walk_valid !== 1'b1) @(posedge clk_core);
    walk_key = walk_data;
    cycles(8);
    @(negedge clk_core);
    fill_valid = 1;
    fill_data = {8'h01, 36'h0_0000_5555, walk_key};
    @(posedge clk_core);
    while (!fill_ready) @(posedge clk_core);
    @(negedge clk_core);
    fill_valid = 0;

    // the same page again hits, then reset in mid-traffic
    cycles(20);
    request(36'h1_2345_6789, 24'h000004);
    cycles(20);
    @(negedge clk_core);
    rst_n = 0;
    cycles(6);
    if (unknown == 0) $display("XPROP PASS %0d edges", edge_count);
    else $display("XPROP FAIL %0d edges with an unknown control output", unknown);
    $finish;
  end

  initial begin
    #(PERIOD * 5000);
    $display("XPROP FAIL watchdog at edge %0d", edge_count);
    $finish;
  end

endmodule
