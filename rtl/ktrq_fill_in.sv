module ktrq_fill_in
  import ktrq_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               tlb_clearing,

  input  logic               fill_valid,
  input  logic [95:0]        fill_data,
  output logic               fill_ready,

  output logic               fill_compare_valid,
  output fill_t              fill_compare,
  input  logic               fill_match,
  input  logic [GROUP_W-1:0] fill_match_group,
  input  logic [WAY_W-1:0]   fill_match_way,

  output logic               refill_valid,
  output refill_t            refill,
  input  logic               refill_ready,

  output logic               fill_error,
  output logic               fill_idle
);

  logic fill_taken;
  logic fill_clock;
  logic refill_push;
  logic refill_clock;

  assign fill_taken = fill_valid && fill_ready;

  // fill register, compared in the cycle after it is taken
  ktrq_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_taken),
    .test_enable (scan_en),
    .gated_clock (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_compare <= fill_t'(fill_data);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_compare_valid <= 1'b0;
    end else begin
      fill_compare_valid <= fill_taken;
    end
  end

  always_ff @(posedge clk) begin
    fill_ready <= rst_n && !reset && !tlb_clearing;
  end

  always_ff @(posedge clk) begin
    fill_error <= fill_compare_valid && !fill_match && !reset;
  end

  // refill register. the lookup takes a refill ahead of every lookup, and no
  // group exists while it sweeps, so a refill always leaves in the cycle after
  // its fill compare and one register is the whole refill queue.
  assign refill_push = fill_compare_valid && fill_match;

  always_ff @(posedge clk) begin
    if (reset) begin
      refill_valid <= 1'b0;
    end else begin
      refill_valid <= refill_push;
    end
  end

  ktrq_clock_gate u_refill_gate (
    .clk         (clk),
    .enable      (refill_push),
    .test_enable (scan_en),
    .gated_clock (refill_clock)
  );

  always_ff @(posedge refill_clock) begin
    refill <= {fill_compare, fill_match_way, fill_match_group};
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!refill_valid || refill_ready);
    end
  end

  assign fill_idle = !fill_compare_valid && !refill_valid;

endmodule
