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
  localparam int TICKET_W = $clog2(MISS_DEPTH + 1);

  typedef struct packed {
    miss_t             miss;
    logic [BANK_W-1:0] bank;
    logic              requeued;
  } slot_t;

  slot_t                             incoming;
  slot_t [RING-1:0]                  ring;
  logic [RING-1:0][TICKET_W-1:0]     ring_ticket;
  slot_t                             head_slot;
  logic [TICKET_W-1:0]               head_ticket;
  logic [POINTER_W-1:0]              read_pointer;
  logic [POINTER_W-1:0]              write_pointer;
  logic [POINTER_W-1:0]              second_pointer;
  logic [POINTER_W:0]                ring_count;
  logic                              ring_empty;
  logic                              head_leaves;
  logic                              head_load;
  logic                              requeue_to_ring;
  logic                              incoming_to_head;
  logic                              incoming_to_ring;
  logic                              ring_pop;
  logic [1:0]                        ring_writes;
  slot_t                             first_write;
  slot_t                             requeued_head;
  logic [TICKET_W-1:0]               requeued_ticket;
  slot_t [1:0]                       parity_bus;
  logic                              head_clock;
  logic                              ring_clock;
  logic                              leave_pending;
  logic [BANK_W-1:0]                 leave_bank;
  logic [TICKET_W-1:0]               leave_ticket;
  logic                              head_lower;
  logic [TICKET_W-1:0]               head_settled;
  logic [BANKS-1:0][TICKET_W-1:0]    ticket_count;

  assign incoming = {miss, bank_of(miss.lookup.page), 1'b0};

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
  // about 200 ps ahead of the flops it feeds. a head that stays takes the
  // decrement of its ticket after a leave.
  ktrq_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (miss_valid || !ring_empty || leave_pending),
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

  // a new miss has no ticket, so its ticket bits are left as they come
  always_ff @(posedge head_clock) begin
    if (head_load) begin
      head_ticket <= ring_ticket[read_pointer];
    end else begin
      head_ticket <= head_settled;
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

  // ring writes, the requeued head ahead of the new miss. a requeued head
  // always has a ticket: its own, or its bank's next one if it had none.
  // both slots written in a cycle take the same ticket bits, which a new
  // miss, having no ticket, never reads.
  assign requeued_head = {head_slot.miss, head_slot.bank, 1'b1};
  assign requeued_ticket = head_slot.requeued ? head_settled : ticket_count[head_slot.bank];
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

  // one gate for the ring, opened whenever a write can come. a ticket to
  // decrement after a leave is always in the ring while the head is valid.
  ktrq_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (miss_valid || head_valid),
    .test_enable (scan_en),
    .gated_clock (ring_clock)
  );

  for (genvar slot = 0; slot < RING; slot++) begin : g_ring
    logic                first_here;
    logic                second_here;
    logic                lower;
    slot_t               stored;
    logic [TICKET_W-1:0] stored_ticket;

    assign first_here = ring_writes != '0 && write_pointer == POINTER_W'(slot);
    assign second_here = ring_writes == 2'd2 && second_pointer == POINTER_W'(slot);
    assign lower = leave_pending && stored.requeued && stored.bank == leave_bank && stored_ticket > leave_ticket;

    always_ff @(posedge ring_clock) begin
      if (first_here || second_here) begin
        stored <= parity_bus[slot % 2];
      end
    end

    always_ff @(posedge ring_clock) begin
      if (first_here || second_here) begin
        stored_ticket <= requeued_ticket;
      end else if (lower) begin
        stored_ticket <= stored_ticket - 1'b1;
      end
    end

    assign ring[slot] = stored;
    assign ring_ticket[slot] = stored_ticket - TICKET_W'(lower);
  end

  assign miss_queue_free = 5'(MISS_DEPTH) - 5'(ring_count) - 5'(head_valid);
  assign queue_empty = !head_valid;

  // requeue tickets per bank
  // A miss takes a ticket when it first goes back to the tail: the number of
  // misses of its bank that hold one. Only the miss with ticket 0 may take the
  // held slot or a free entry, because turning round the ring loses the order
  // of the requeued misses, and a miss without a ticket goes round too while
  // its bank has tickets. When a miss with a ticket leaves the queue (held
  // slot, allocation, merge or late hit), every ticket of its bank above its
  // own is decremented at the next edge and read one less until then. So a
  // bank's tickets are 0 up to its count less one, in the order the misses
  // first went round, and a ticket is never refused.
  assign head_lower = leave_pending && head_slot.requeued && head_slot.bank == leave_bank && head_ticket > leave_ticket;
  assign head_settled = head_ticket - TICKET_W'(head_lower);

  always_ff @(posedge clk) begin
    if (reset) begin
      leave_pending <= 1'b0;
    end else begin
      leave_pending <= (head_pop || head_hold) && head_slot.requeued;
    end
  end

  always_ff @(posedge clk) begin
    leave_bank <= head_slot.bank;
    leave_ticket <= head_settled;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_ticket
    logic                head_here;
    logic                marking;
    logic                leaving;
    logic [TICKET_W-1:0] count;

    assign head_here = head_slot.bank == BANK_W'(bank);
    assign marking = head_here && requeue_to_ring && !head_slot.requeued;
    assign leaving = head_here && (head_pop || head_hold) && head_slot.requeued;

    always_ff @(posedge clk) begin
      if (reset) begin
        count <= '0;
      end else begin
        count <= count + TICKET_W'(marking) - TICKET_W'(leaving);
      end
    end

    assign ticket_count[bank] = count;
  end

  assign head_yields = head_slot.requeued ? head_settled != '0 : ticket_count[head_slot.bank] != '0;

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
