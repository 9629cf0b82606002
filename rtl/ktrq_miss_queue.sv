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
  input  logic                   head_requeue,
  output logic                   head_yields,

  output logic [BANKS-1:0]       held_valid,
  output miss_t [BANKS-1:0]      held,
  input  logic [BANKS-1:0]       held_take,

  output logic                   queue_empty
);

  // the head sits in its own register and the rest in a ring behind it. the
  // ring has an even size, so the two slots written in one cycle (a requeued
  // head and a new miss) never share a parity and each parity needs one bus.
  localparam int RING = MISS_DEPTH - 1;
  localparam int POINTER_W = $clog2(RING);
  localparam int TICKETS = 16;
  localparam int TICKET_W = $clog2(TICKETS);

  typedef struct packed {
    miss_t               miss;
    logic [BANK_W-1:0]   bank;
    logic                requeued;
    logic [TICKET_W-1:0] ticket;
  } slot_t;

  slot_t                 incoming;
  slot_t [RING-1:0]      ring;
  slot_t                 head_slot;
  logic [POINTER_W-1:0]  read_pointer;
  logic [POINTER_W-1:0]  write_pointer;
  logic [POINTER_W-1:0]  second_pointer;
  logic [POINTER_W:0]    ring_count;
  logic                  ring_empty;
  logic                  head_leaves;
  logic                  head_load;
  logic                  requeue_to_ring;
  logic                  incoming_to_head;
  logic                  incoming_to_ring;
  logic                  ring_pop;
  logic [1:0]            ring_writes;
  slot_t                 first_write;
  slot_t                 requeued_head;
  slot_t [1:0]           parity_bus;
  logic                  head_clock;
  logic                  ring_clock;

  assign incoming = {miss, bank_of(miss.lookup.page), 1'b0, TICKET_W'(0)};

  // a requeued head with nothing behind it stays where it is
  assign ring_empty = ring_count == '0;
  assign head_leaves = head_pop || head_hold || (head_requeue && !ring_empty);
  assign head_load = !head_valid || head_leaves;
  assign ring_pop = head_load && !ring_empty;
  assign requeue_to_ring = head_requeue && !ring_empty;
  assign incoming_to_head = miss_valid && head_load && ring_empty;
  assign incoming_to_ring = miss_valid && !incoming_to_head;
  assign ring_writes = 2'(requeue_to_ring) + 2'(incoming_to_ring);

  // head register
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= !ring_empty || miss_valid;
    end
  end

  // the gate opens on registered state alone and the load decision, which
  // comes late out of the group-table compare, stays in the data path. an
  // enable that late would miss the gate's check, since the gate is clocked
  // about 200 ps ahead of the flops it feeds.
  ktrq_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (miss_valid || !ring_empty),
    .test_enable (scan_en),
    .gated_clock (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (head_load && ring_empty) begin
      head_slot <= incoming;
    end else if (head_load) begin
      head_slot <= ring[read_pointer];
    end
  end

  assign head = head_slot.miss;
  assign head_bank = head_slot.bank;

  // ring pointers
  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    return pointer == POINTER_W'(RING - 1) ? '0 : pointer + 1'b1;
  endfunction

  assign second_pointer = advance(write_pointer);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      ring_count <= '0;
    end else begin
      if (ring_pop) begin
        read_pointer <= advance(read_pointer);
      end
      if (ring_writes == 2'd1) begin
        write_pointer <= second_pointer;
      end else if (ring_writes == 2'd2) begin
        write_pointer <= advance(second_pointer);
      end
      ring_count <= ring_count + (POINTER_W + 1)'(ring_writes) - (POINTER_W + 1)'(ring_pop);
    end
  end

  // ring writes, the requeued head ahead of the new miss
  logic [BANKS-1:0]                ticket_room;
  logic [BANKS-1:0][TICKET_W-1:0]  next_ticket;

  always_comb begin
    requeued_head = head_slot;
    if (!head_slot.requeued) begin
      requeued_head.requeued = ticket_room[head_slot.bank];
      requeued_head.ticket = next_ticket[head_slot.bank];
    end
  end

  assign first_write = requeue_to_ring ? requeued_head : incoming;

  always_comb begin
    if (write_pointer[0]) begin
      parity_bus[1] = first_write;
      parity_bus[0] = incoming;
    end else begin
      parity_bus[0] = first_write;
      parity_bus[1] = incoming;
    end
  end

  // one gate for the ring, opened whenever a write can come
  ktrq_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (miss_valid || head_valid),
    .test_enable (scan_en),
    .gated_clock (ring_clock)
  );

  for (genvar slot = 0; slot < RING; slot++) begin : g_ring
    logic  first_here;
    logic  second_here;
    slot_t stored;

    assign first_here = ring_writes != '0 && write_pointer == POINTER_W'(slot);
    assign second_here = ring_writes == 2'd2 && second_pointer == POINTER_W'(slot);

    always_ff @(posedge ring_clock) begin
      if (first_here || second_here) begin
        stored <= parity_bus[slot % 2];
      end
    end

    assign ring[slot] = stored;
  end

  assign miss_queue_free = 5'(MISS_DEPTH) - 5'(ring_count) - 5'(head_valid);
  assign queue_empty = !head_valid;

  // requeue tickets per bank
  // A miss takes its bank's next ticket when it first goes back to the tail,
  // and only the oldest live ticket may take the held slot or a free entry,
  // because turning round the ring loses the order of the requeued misses.
  // A miss without a ticket goes round too while its bank has live tickets.
  logic [BANKS-1:0]               tickets_live;
  logic [BANKS-1:0][TICKET_W-1:0] oldest_ticket;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_ticket
    logic                head_here;
    logic                marking;
    logic                leaving;
    logic                advance_oldest;
    logic [TICKETS-1:0]  live;
    logic [TICKET_W-1:0] next;
    logic [TICKET_W-1:0] oldest;

    assign head_here = head_slot.bank == BANK_W'(bank);
    assign marking = head_here && requeue_to_ring && !head_slot.requeued && ticket_room[bank];
    assign leaving = head_here && (head_pop || head_hold) && head_slot.requeued;

    // Tickets left behind by misses that merged or hit late are stepped over
    // one a cycle. A ticket is not given out while it could alias the oldest.
    assign advance_oldest = (leaving && head_slot.ticket == oldest) || (!live[oldest] && oldest != next);
    assign ticket_room[bank] = next + 1'b1 != oldest;

    always_ff @(posedge clk) begin
      if (reset) begin
        live <= '0;
        next <= '0;
        oldest <= '0;
      end else begin
        live <= (live | (TICKETS'(marking) << next)) & ~(TICKETS'(leaving) << head_slot.ticket);
        next <= next + TICKET_W'(marking);
        oldest <= oldest + TICKET_W'(advance_oldest);
      end
    end

    assign tickets_live[bank] = live != '0;
    assign next_ticket[bank] = next;
    assign oldest_ticket[bank] = oldest;
  end

  assign head_yields = head_slot.requeued ? head_slot.ticket != oldest_ticket[head_slot.bank] : tickets_live[head_slot.bank];

  // held slots, one per bank
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_held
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

    ktrq_clock_gate u_held_gate (
      .clk         (clk),
      .enable      (head_valid && head_bank == BANK_W'(bank)),
      .test_enable (scan_en),
      .gated_clock (held_clock)
    );

    always_ff @(posedge held_clock) begin
      if (hold_here) begin
        held_miss <= head;
      end
    end

    assign held[bank] = held_miss;
  end

endmodule
