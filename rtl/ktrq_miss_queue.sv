module ktrq_miss_queue
  import ktrq_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   miss_valid,
  input  miss_t                  miss,
  output logic [4:0]             miss_queue_free,

  output logic                   head_valid,
  output miss_t                  head,
  output logic [BANK_W-1:0]      head_bank,
  input  logic                   head_pop,
  input  logic                   head_hold,

  output logic [BANKS-1:0]       held_valid,
  output miss_t [BANKS-1:0]      held,
  input  logic [BANKS-1:0]       held_take,

  output logic                   queue_empty
);

  // the head sits in its own register, the rest in a ring behind it
  localparam int RING = MISS_DEPTH - 1;
  localparam int POINTER_W = $clog2(RING);

  typedef struct packed {
    miss_t             miss;
    logic [BANK_W-1:0] bank;
  } slot_t;

  slot_t                 incoming;
  slot_t [RING-1:0]      ring;
  slot_t                 head_slot;
  logic [POINTER_W-1:0]  read_pointer;
  logic [POINTER_W-1:0]  write_pointer;
  logic [POINTER_W:0]    ring_count;
  logic                  ring_empty;
  logic                  head_leaves;
  logic                  head_load;
  logic                  head_from_ring;
  logic                  ring_push;
  logic                  ring_pop;
  logic                  head_clock;
  logic [RING-1:0]       ring_clock;

  assign incoming = '{miss: miss, bank: bank_of(miss.lookup.page)};

  assign ring_empty = ring_count == '0;
  assign head_leaves = head_pop || head_hold;
  assign head_load = !head_valid || head_leaves;
  assign head_from_ring = !ring_empty;
  assign ring_pop = head_load && !ring_empty;
  assign ring_push = miss_valid && !(head_load && ring_empty);

  // head register
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= !ring_empty || miss_valid;
    end
  end

  ktrq_clock_gate head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clock (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (head_from_ring) begin
      head_slot <= ring[read_pointer];
    end else begin
      head_slot <= incoming;
    end
  end

  assign head = head_slot.miss;
  assign head_bank = head_slot.bank;

  // ring
  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    return pointer == POINTER_W'(RING - 1) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      ring_count <= '0;
    end else begin
      if (ring_pop) begin
        read_pointer <= advance(read_pointer);
      end
      if (ring_push) begin
        write_pointer <= advance(write_pointer);
      end
      ring_count <= ring_count + (POINTER_W + 1)'(ring_push) - (POINTER_W + 1)'(ring_pop);
    end
  end

  for (genvar slot = 0; slot < RING; slot++) begin : gen_ring
    slot_t stored;

    ktrq_clock_gate ring_gate (
      .clk         (clk),
      .enable      (ring_push && write_pointer == POINTER_W'(slot)),
      .test_enable (scan_en),
      .gated_clock (ring_clock[slot])
    );

    always_ff @(posedge ring_clock[slot]) begin
      stored <= incoming;
    end

    assign ring[slot] = stored;
  end

  assign miss_queue_free = 5'(MISS_DEPTH) - 5'(ring_count) - 5'(head_valid);
  assign queue_empty = !head_valid;

  // held slots, one per bank
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_held
    logic  hold_here;
    logic  held_clock;
    miss_t held_miss;

    assign hold_here = head_hold && head_bank == BANK_W'(bank);

    always_ff @(posedge clk) begin
      if (reset || held_take[bank]) begin
        held_valid[bank] <= 1'b0;
      end else if (hold_here) begin
        held_valid[bank] <= 1'b1;
      end
    end

    ktrq_clock_gate held_gate (
      .clk         (clk),
      .enable      (hold_here),
      .test_enable (scan_en),
      .gated_clock (held_clock)
    );

    always_ff @(posedge held_clock) begin
      held_miss <= head;
    end

    assign held[bank] = held_miss;
  end

endmodule
