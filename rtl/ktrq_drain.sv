module ktrq_drain
  import ktrq_pkg::*;
#(
  parameter int GROUPS = 32
) (
  input  logic                             clk,
  input  logic                             reset,

  input  logic [GROUPS-1:0]                oldest_ready,
  input  logic                             oldest_ready_valid,
  input  logic [GROUPS-1:0][PENDING_W-1:0] group_head,
  input  logic [GROUPS-1:0][PENDING_W-1:0] group_tail,
  output logic [GROUPS-1:0]                drain_start,
  output logic [GROUPS-1:0]                drain_done,
  output logic                             landing,
  output logic [GROUPS-1:0]                group,
  input  logic [PPAGE_W-1:0]               answer_ppage,
  input  logic [ATTR_W-1:0]                answer_attr,
  input  logic [TIME_W-1:0]                answer_fill_time,
  input  logic                             answer_over,

  output logic                             read_open,
  output logic                             read_valid,
  output logic [PENDING_W-1:0]             read_entry,
  input  lookup_t                          read_lookup,
  input  logic [PENDING_W-1:0]             read_link,
  output logic                             release_valid,
  output logic [PENDING_W-1:0]             release_entry,

  input  logic                             head_offered,
  input  logic                             late_hit,
  input  logic [TAG_W-1:0]                 late_hit_tag,
  output logic                             late_hit_room,

  output logic                             miss_rsp_valid,
  output response_t                        miss_rsp,
  output logic [TIME_W-1:0]                miss_rsp_fill_time,
  output logic                             miss_rsp_over,
  input  logic                             miss_rsp_taken
);

  localparam int SLOTS_W = $clog2(MISS_SLOTS + 1);

  logic                 active;
  logic                 final_read;
  logic [PENDING_W-1:0] tail;
  logic [PENDING_W-1:0] landing_entry;
  logic [SLOTS_W-1:0]   slots_used;

  // A read is issued only if its own response, the one landing now and a late hit written now
  // all find a miss-class slot. Any miss at the head of the miss queue counts as a late hit here,
  // because the late-hit decision comes from the group-table compare, too late for the read.
  logic [SLOTS_W-1:0] slots_claimed;
  logic               issue_room;

  assign slots_claimed = slots_used + SLOTS_W'(landing);
  assign issue_room = slots_claimed < SLOTS_W'(MISS_SLOTS - 1) || (slots_claimed == SLOTS_W'(MISS_SLOTS - 1) && !head_offered);

  // A late hit waits while a drained response lands, because the arbiter takes
  // one miss-class write a cycle. While a group is drained or waits for the
  // drain, a late hit must also leave a slot free, or late hits arriving as
  // fast as rsp_ready takes responses would hold issue_room low for good.
  logic drain_waiting;

  assign drain_waiting = active || oldest_ready_valid;
  assign late_hit_room = !landing && (slots_used < SLOTS_W'(MISS_SLOTS - 1) || (slots_used == SLOTS_W'(MISS_SLOTS - 1) && !drain_waiting));

  // list walk
  logic                 finishing;
  logic                 idle;
  logic                 next_read;
  logic                 start;
  logic [PENDING_W-1:0] start_head;
  logic [PENDING_W-1:0] start_tail;
  logic                 read_last;

  assign finishing = landing && final_read;
  assign idle = !active || finishing;
  assign next_read = active && !final_read && issue_room;
  assign start = idle && oldest_ready_valid && issue_room;

  always_comb begin
    start_head = '0;
    start_tail = '0;
    for (int index = 0; index < GROUPS; index++) begin
      start_head = start_head | (group_head[index] & {PENDING_W{oldest_ready[index]}});
      start_tail = start_tail | (group_tail[index] & {PENDING_W{oldest_ready[index]}});
    end
  end

  // a superset of read_valid from registered state, for the read clock gates
  assign read_open = active || oldest_ready_valid;

  // the address is chosen on idle alone, which keeps the late hit out of it
  assign read_valid = next_read || start;
  assign read_entry = idle ? start_head : read_link;
  assign read_last = idle ? start_head == start_tail : read_link == tail;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      landing <= 1'b0;
    end else begin
      active <= start || (active && !finishing);
      landing <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      group <= oldest_ready;
      tail <= start_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      final_read <= read_last;
      landing_entry <= read_entry;
    end
  end

  assign drain_start = oldest_ready & {GROUPS{start}};
  assign drain_done = group & {GROUPS{finishing}};

  // the entry is freed in the cycle its response is written
  assign release_valid = landing;
  assign release_entry = landing_entry;

  // miss-class write port
  assign miss_rsp_valid = landing || late_hit;
  assign miss_rsp.status = answer_attr[FAULT_BIT] ? ST_FAULT : ST_FILLED;
  assign miss_rsp.tag = landing ? read_lookup.tag : late_hit_tag;
  assign miss_rsp.ppage = answer_ppage;
  assign miss_rsp.attr = answer_attr;
  assign miss_rsp_fill_time = answer_fill_time;
  assign miss_rsp_over = answer_over;

  always_ff @(posedge clk) begin
    if (reset) begin
      slots_used <= '0;
    end else begin
      slots_used <= slots_used + SLOTS_W'(miss_rsp_valid) - SLOTS_W'(miss_rsp_taken);
    end
  end

endmodule
