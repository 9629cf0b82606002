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

  logic       fill_taken;
  logic       fill_held;
  logic       fill_clock;
  logic       refill_room;
  logic       refill_push;
  logic       refill_pop;
  logic [1:0] refill_count;
  logic [1:0] refill_count_next;
  logic       held_next;
  refill_t    refill_entry;
  refill_t    refill_second;
  logic       head_load;
  logic       head_clock;
  logic       second_clock;

  assign fill_taken = fill_valid && fill_ready;

  // fill register
  ktrq_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_taken),
    .test_enable (scan_en),
    .gated_clock (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_compare <= fill_t'(fill_data);
  end

  // a held fill is compared in the first cycle the refill queue has room
  assign refill_room = !refill_count[1];
  assign fill_compare_valid = fill_held && refill_room;
  assign held_next = fill_taken || (fill_held && !refill_room);

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_held <= 1'b0;
    end else begin
      fill_held <= held_next;
    end
  end

  // an unmatched fill is still counted as a push here, which can cost one cycle of fill_ready
  assign refill_count_next = refill_count + 2'(fill_compare_valid) - 2'(refill_pop);

  always_ff @(posedge clk) begin
    fill_ready <= rst_n && !reset && !tlb_clearing && (!held_next || refill_count_next != 2'd2);
  end

  always_ff @(posedge clk) begin
    fill_error <= fill_compare_valid && !fill_match && !reset;
  end

  // two-entry refill queue
  assign refill_push = fill_compare_valid && fill_match;
  assign refill_pop = refill_valid && refill_ready;
  assign refill_entry = '{fill: fill_compare, way: fill_match_way, group: fill_match_group};

  always_ff @(posedge clk) begin
    if (reset) begin
      refill_count <= '0;
    end else begin
      refill_count <= refill_count + 2'(refill_push) - 2'(refill_pop);
    end
  end

  assign refill_valid = refill_count != '0;

  // the head loads from the push when it is empty or emptying, else from the second entry
  assign head_load = refill_pop || (refill_push && !refill_valid);

  ktrq_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clock (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (refill_count[1]) begin
      refill <= refill_second;
    end else begin
      refill <= refill_entry;
    end
  end

  ktrq_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (refill_push),
    .test_enable (scan_en),
    .gated_clock (second_clock)
  );

  always_ff @(posedge second_clock) begin
    refill_second <= refill_entry;
  end

  assign fill_idle = !fill_held && !refill_valid;

endmodule
