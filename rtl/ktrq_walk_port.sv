module ktrq_walk_port
  import ktrq_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                tlb_clearing,

  input  logic                walk_send,
  input  logic [PAGE_W-1:0]   walk_send_page,
  input  logic [ASID_W-1:0]   walk_send_asid,
  output logic                walk_ready,

  output logic                walk_valid,
  output logic [51:0]         walk_data,
  input  logic                walk_credit,
  output logic                walk_enable
);

  logic                enable_next;
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_left;
  logic                credit_counted;
  logic                data_clock;

  // the raw rst_n drops the enable at the first edge that samples it low
  assign enable_next = rst_n && !reset && !tlb_clearing;

  always_ff @(posedge clk) begin
    walk_enable <= enable_next;
  end

  // credit count
  assign credits_left = credits - CREDIT_W'(walk_send);
  assign credit_counted = walk_enable && walk_credit && credits_left != '1;

  always_ff @(posedge clk) begin
    if (!enable_next) begin
      credits <= '0;
    end else begin
      credits <= credits_left + CREDIT_W'(credit_counted);
    end
  end

  // the count is zero whenever walk_enable is low
  assign walk_ready = credits != '0;

  // walk output register
  always_ff @(posedge clk) begin
    walk_valid <= rst_n && walk_send;
  end

  ktrq_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (walk_send),
    .test_enable (scan_en),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    walk_data <= {walk_send_asid, walk_send_page};
  end

endmodule
