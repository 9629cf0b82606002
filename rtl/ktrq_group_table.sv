module ktrq_group_table
  import ktrq_pkg::*;
#(
  parameter int GROUPS = 32
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic [TIME_W-1:0]                time_now,

  input  logic                             head_valid,
  input  miss_t                            head,
  input  logic [BANK_W-1:0]                head_bank,
  output logic                             head_pop,
  output logic                             head_hold,
  output logic                             head_requeue,
  input  logic                             head_yields,
  input  logic                             miss_valid,
  input  logic [BANKS-1:0]                 held_valid,
  input  miss_t [BANKS-1:0]                held,
  output logic [BANKS-1:0]                 held_take,

  input  logic                             free_valid,
  input  logic [PENDING_W-1:0]             free_entry,
  output logic                             append,
  output lookup_t                          append_lookup,
  output logic                             append_link,
  output logic [PENDING_W-1:0]             append_tail,

  input  logic                             late_hit_room,
  output logic                             late_hit,
  output logic [TAG_W-1:0]                 late_hit_tag,

  input  logic                             walk_ready,
  output logic                             walk_send,
  output logic [PAGE_W-1:0]                walk_send_page,
  output logic [ASID_W-1:0]                walk_send_asid,

  input  logic                             fill_compare_valid,
  input  fill_t                            fill_compare,
  output logic                             fill_match,
  output logic [GROUP_W-1:0]               fill_match_group,
  output logic [WAY_W-1:0]                 fill_match_way,
  output logic [GROUPS-1:0]                wake,
  input  logic                             refill_taken,
  input  logic [GROUP_W-1:0]               refill_group,

  input  logic [GROUPS-1:0]                drain_start,
  input  logic [GROUPS-1:0]                drain_done,
  input  logic                             drain_landing,
  input  logic [GROUPS-1:0]                drain_group,
  output logic [GROUPS-1:0][PENDING_W-1:0] group_head,
  output logic [GROUPS-1:0][PENDING_W-1:0] group_tail,
  output logic [GROUPS-1:0][TIME_W-1:0]    group_fill_time,
  output logic [GROUPS-1:0]                group_filled,
  input  logic [GROUPS-1:0]                group_over,
  output logic [PPAGE_W-1:0]               answer_ppage,
  output logic [ATTR_W-1:0]                answer_attr,
  output logic [TIME_W-1:0]                answer_fill_time,
  output logic                             answer_over,

  output logic                             groups_free
);

  // used is bit 3, filled is bit 2
  typedef enum logic [3:0] {
    FREE  = 4'b0000,
    WAIT  = 4'b1000,
    WALK  = 4'b1001,
    READY = 4'b1100,
    DRAIN = 4'b1101,
    DONE  = 4'b1110
  } group_state_t;

  group_state_t [GROUPS-1:0]    state;
  logic [GROUPS-1:0][PAGE_W-1:0] group_page;
  logic [GROUPS-1:0][ASID_W-1:0] group_asid;
  logic [GROUPS-1:0][WAY_W-1:0]  group_way;

  logic [GROUPS-1:0] used;
  logic [GROUPS-1:0] waiting;
  logic [GROUPS-1:0] filled;
  logic [GROUPS-1:0] free;

  for (genvar group = 0; group < GROUPS; group++) begin : g_flags
    assign used[group] = state[group][3];
    assign filled[group] = state[group][2];
    assign waiting[group] = state[group][3] && !state[group][2];
    assign free[group] = !state[group][3];
  end

  assign groups_free = &free;
  assign group_filled = filled;

  // head compare. a page has at most one group, and only in its own bank,
  // so the match needs no bank term.
  logic [GROUPS-1:0] head_match;
  logic              matched;
  logic              match_waiting;
  logic              match_filled;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      head_match[group] = used[group] && group_page[group] == head.lookup.page && group_asid[group] == head.lookup.asid;
    end
  end

  assign matched = |head_match;
  assign match_waiting = |(head_match & waiting);
  assign match_filled = |(head_match & filled);

  // first free entry per bank (entry g is in bank g mod 4)
  logic [BANKS-1:0]             bank_free;
  logic [BANKS*GROUPS-1:0] bank_pick;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_free[bank] = 1'b0;
      bank_pick[bank*GROUPS +: GROUPS] = 0;
      for (int group = bank; group < GROUPS; group += BANKS) begin
        bank_pick[bank*GROUPS+group] = free[group] && !bank_free[bank];
        bank_free[bank] = bank_free[bank] || free[group];
      end
    end
  end

  // the held miss wins the allocation; it needs no compare, because no group
  // of its page can be made while it holds its bank's slot
  logic [BANKS-1:0]  held_ready;
  logic [BANKS-1:0]  held_pick;
  logic              held_alloc;
  miss_t             held_miss;
  logic [GROUPS-1:0] held_target;

  always_comb begin
    held_ready = held_valid & bank_free;
    held_pick = '0;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      if (held_ready[bank]) begin
        held_pick = BANKS'(1) << bank;
      end
    end
    held_miss = '0;
    held_target = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      held_miss = held_miss | (held[bank] & {$bits(miss_t){held_pick[bank]}});
      held_target = held_target | (bank_pick[bank*GROUPS +: GROUPS] & {GROUPS{held_pick[bank]}});
    end
  end

  assign held_alloc = free_valid && held_ready != '0;
  assign held_take = held_pick & {BANKS{held_alloc}};

  // head decision
  logic head_merge;
  logic head_alloc;
  logic head_blocked;
  logic allocate;

  assign head_blocked = held_valid[head_bank] || head_yields;
  assign head_merge = head_valid && match_waiting && free_valid && !held_alloc;
  assign late_hit = head_valid && match_filled && late_hit_room;
  assign head_requeue = head_valid && !matched && head_blocked;
  assign head_hold = head_valid && !matched && !head_blocked && !bank_free[head_bank];
  assign head_alloc = head_valid && !matched && !head_blocked && bank_free[head_bank] && free_valid && !held_alloc;
  assign head_pop = head_merge || late_hit || head_alloc;
  assign allocate = held_alloc || head_alloc;

  logic [GROUPS-1:0] alloc;
  logic [GROUPS-1:0] merge;
  miss_t             alloc_miss;

  assign alloc = held_alloc ? held_target : (bank_pick[head_bank*GROUPS +: GROUPS] & {GROUPS{head_alloc}});
  assign merge = head_match & waiting & {GROUPS{head_merge}};
  assign alloc_miss = held_alloc ? held_miss : head;

  // pending entry and link
  assign append = allocate || head_merge;
  assign append_lookup = alloc_miss.lookup;
  assign append_link = head_merge;

  // tail of a merge
  always_comb begin
    append_tail = '0;
    for (int group = 0; group < GROUPS; group++) begin
      append_tail = append_tail | (group_tail[group] & {PENDING_W{head_match[group]}});
    end
  end

  // answer translation. a landing drain response owns the miss-class port,
  // and a late hit waits while it does.
  logic [GROUPS-1:0]             answer_group;
  logic [GROUPS-1:0][PPAGE_W-1:0] group_ppage;
  logic [GROUPS-1:0][ATTR_W-1:0]  group_attr;

  assign answer_group = drain_landing ? drain_group : head_match;

  always_comb begin
    answer_ppage = '0;
    answer_attr = '0;
    answer_fill_time = '0;
    answer_over = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      answer_ppage = answer_ppage | (group_ppage[group] & {PPAGE_W{answer_group[group]}});
      answer_attr = answer_attr | (group_attr[group] & {ATTR_W{answer_group[group]}});
      answer_fill_time = answer_fill_time | (group_fill_time[group] & {TIME_W{answer_group[group]}});
      answer_over = answer_over | (group_over[group] & answer_group[group]);
    end
  end

  assign late_hit_tag = head.lookup.tag;

  // walk order: groups leave WAIT in allocation order, so a queue of group
  // numbers gives the oldest waiting group
  localparam int ORDER_W = $clog2(GROUPS);

  logic [GROUPS-1:0][GROUP_W-1:0] walk_order;
  logic [ORDER_W-1:0]             walk_read;
  logic [ORDER_W-1:0]             walk_write;
  logic [GROUP_W:0]               walk_count;
  logic [GROUP_W-1:0]             alloc_index;
  logic [GROUPS-1:0]              walk_group;
  logic                           order_clock;

  function automatic logic [ORDER_W-1:0] advance(input logic [ORDER_W-1:0] pointer);
    return pointer == ORDER_W'(GROUPS - 1) ? '0 : pointer + 1'b1;
  endfunction

  always_comb begin
    alloc_index = '0;
    for (int group = 0; group < GROUPS; group++) begin
      alloc_index = alloc_index | (GROUP_W'(group) & {GROUP_W{alloc[group]}});
    end
  end

  assign walk_send = walk_ready && walk_count != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_read <= '0;
      walk_write <= '0;
      walk_count <= '0;
    end else begin
      if (allocate) begin
        walk_write <= advance(walk_write);
      end
      if (walk_send) begin
        walk_read <= advance(walk_read);
      end
      walk_count <= walk_count + (GROUP_W + 1)'(allocate) - (GROUP_W + 1)'(walk_send);
    end
  end

  // The gate opens on an offered miss, and allocate joins the row's load enable, because as a
  // gate enable it would miss the gate's check, which is clocked ahead of the flops.
  ktrq_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (head_valid || held_valid != '0),
    .test_enable (scan_en),
    .gated_clock (order_clock)
  );

  always_ff @(posedge order_clock) begin
    if (allocate) begin
      walk_order[walk_write] <= alloc_index;
    end
  end

  always_comb begin
    walk_send_page = '0;
    walk_send_asid = '0;
    for (int group = 0; group < GROUPS; group++) begin
      walk_group[group] = walk_send && walk_order[walk_read] == GROUP_W'(group);
      walk_send_page = walk_send_page | (group_page[group] & {PAGE_W{walk_group[group]}});
      walk_send_asid = walk_send_asid | (group_asid[group] & {ASID_W{walk_group[group]}});
    end
  end

  // fill compare
  logic [GROUPS-1:0] fill_hit;

  always_comb begin
    fill_match_group = '0;
    fill_match_way = '0;
    for (int group = 0; group < GROUPS; group++) begin
      fill_hit[group] = state[group] == WALK && group_page[group] == fill_compare.page && group_asid[group] == fill_compare.asid;
      fill_match_group = fill_match_group | (GROUP_W'(group) & {GROUP_W{fill_hit[group]}});
      fill_match_way = fill_match_way | (group_way[group] & {WAY_W{fill_hit[group]}});
    end
  end

  assign fill_match = |fill_hit;
  assign wake = fill_hit & {GROUPS{fill_compare_valid}};

  // free rule. every miss-queue write (a new miss or a requeue) takes a write
  // number and every miss leaving the compare advances the pass number. the
  // write number is recorded one edge after the refill, so that it counts the
  // miss then in the lookup's result register, and the group has passed once
  // the pass number reaches it.
  logic [MISS_COUNT_W-1:0] write_number;
  logic [MISS_COUNT_W-1:0] write_number_next;
  logic [MISS_COUNT_W-1:0] pass_number;
  logic                    passed;
  logic                    refill_landed;
  logic [GROUP_W-1:0]      refill_landed_group;

  assign passed = head_pop || head_hold || head_requeue;
  assign write_number_next = write_number + MISS_COUNT_W'(miss_valid) + MISS_COUNT_W'(head_requeue);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_number <= '0;
      pass_number <= '0;
      refill_landed <= 1'b0;
    end else begin
      write_number <= write_number_next;
      pass_number <= pass_number + MISS_COUNT_W'(passed);
      refill_landed <= refill_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (refill_taken) begin
      refill_landed_group <= refill_group;
    end
  end

  // entries
  for (genvar group = 0; group < GROUPS; group++) begin : g_entry
    group_state_t            entry_state;
    logic                    landed;
    logic                    recorded;
    logic [MISS_COUNT_W-1:0] recorded_number;
    logic                    passed_flag;
    logic                    release_group;
    logic                    alloc_clock;
    logic                    tail_clock;
    logic                    fill_clock;
    logic [PAGE_W-1:0]       page;
    logic [ASID_W-1:0]       asid;
    logic [WAY_W-1:0]        way;
    logic [PENDING_W-1:0]    list_head;
    logic [PENDING_W-1:0]    list_tail;
    logic [PPAGE_W-1:0]      ppage;
    logic [ATTR_W-1:0]       attr;
    logic [TIME_W-1:0]       fill_time;

    assign landed = refill_landed && refill_landed_group == GROUP_W'(group);
    assign release_group = entry_state == DONE && passed_flag;

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_state <= FREE;
      end else if (alloc[group]) begin
        entry_state <= WAIT;
      end else if (walk_group[group]) begin
        entry_state <= WALK;
      end else if (wake[group]) begin
        entry_state <= READY;
      end else if (drain_start[group]) begin
        entry_state <= DRAIN;
      end else if (drain_done[group]) begin
        entry_state <= DONE;
      end else if (release_group) begin
        entry_state <= FREE;
      end
    end

    assign state[group] = entry_state;

    always_ff @(posedge clk) begin
      if (reset || release_group) begin
        recorded <= 1'b0;
        passed_flag <= 1'b0;
      end else if (landed) begin
        recorded <= 1'b1;
      end else if (recorded && pass_number == recorded_number) begin
        passed_flag <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (landed) begin
        recorded_number <= write_number_next;
      end
    end

    // both gates open on the entry's registered state, and the compare's
    // late decision is the load enable: as a gate enable it would miss the
    // gate's check, which is clocked ahead of the flops
    ktrq_clock_gate u_alloc_gate (
      .clk         (clk),
      .enable      (free[group]),
      .test_enable (scan_en),
      .gated_clock (alloc_clock)
    );

    always_ff @(posedge alloc_clock) begin
      if (alloc[group]) begin
        page <= alloc_miss.lookup.page;
        asid <= alloc_miss.lookup.asid;
        way <= alloc_miss.way;
        list_head <= free_entry;
      end
    end

    ktrq_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (free[group] || waiting[group]),
      .test_enable (scan_en),
      .gated_clock (tail_clock)
    );

    always_ff @(posedge tail_clock) begin
      if (alloc[group] || merge[group]) begin
        list_tail <= free_entry;
      end
    end

    ktrq_clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (wake[group]),
      .test_enable (scan_en),
      .gated_clock (fill_clock)
    );

    always_ff @(posedge fill_clock) begin
      ppage <= fill_compare.ppage;
      attr <= fill_compare.attr;
      fill_time <= time_now;
    end

    assign group_page[group] = page;
    assign group_asid[group] = asid;
    assign group_way[group] = way;
    assign group_head[group] = list_head;
    assign group_tail[group] = list_tail;
    assign group_ppage[group] = ppage;
    assign group_attr[group] = attr;
    assign group_fill_time[group] = fill_time;
  end

endmodule
