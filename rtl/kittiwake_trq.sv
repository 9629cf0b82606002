module kittiwake_trq
  import ktrq_pkg::*;
#(
  parameter int GROUPS = 32
) (
  input  logic         clk_core,
  input  logic         rst_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [111:0] req_data,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [71:0]  rsp_data,

  output logic         walk_valid,
  output logic [51:0]  walk_data,
  input  logic         walk_credit,
  output logic         walk_enable,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [95:0]  fill_data,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // reset register
  logic reset;

  always_ff @(posedge clk_core) begin
    reset <= !rst_n;
  end

  // chains are stitched in the layout flow
  assign scan_out = '0;

  // request input and lookup
  logic                  head_valid;
  lookup_t               head;
  logic                  head_lookup;
  logic                  head_config_write;
  logic                  head_config_read;
  logic                  head_invalidate;
  logic                  head_taken;
  logic [1:0]            pipeline_requests;
  logic                  invalidate_done;
  logic                  tlb_clearing;
  logic [3:0]            hit_queue_free;
  logic [4:0]            miss_queue_free;

  logic                  config_valid;
  logic                  config_write;
  logic [CFG_ADDR_W-1:0] config_address;
  logic [CFG_DATA_W-1:0] config_data;
  logic [CFG_DATA_W-1:0] config_value;
  logic                  request_error;
  logic                  fill_error;
  logic [AGE_W-1:0]      age_limit;
  logic [TIME_W-1:0]     time_now;

  logic                  hit_valid;
  response_t             hit_response;
  logic                  miss_valid;
  miss_t                 miss;
  logic                  refill_valid;
  refill_t               refill;
  logic                  refill_ready;
  logic                  back_idle;

  ktrq_request_in u_request_in (
    .clk               (clk_core),
    .reset             (reset),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .req_valid         (req_valid),
    .req_data          (req_data),
    .req_ready         (req_ready),
    .hit_queue_free    (hit_queue_free),
    .miss_queue_free   (miss_queue_free),
    .pipeline_requests (pipeline_requests),
    .tlb_clearing      (tlb_clearing),
    .invalidate_done   (invalidate_done),
    .head_valid        (head_valid),
    .head              (head),
    .head_lookup       (head_lookup),
    .head_config_write (head_config_write),
    .head_config_read  (head_config_read),
    .head_invalidate   (head_invalidate),
    .head_taken        (head_taken)
  );

  ktrq_lookup u_lookup (
    .clk                 (clk_core),
    .reset               (reset),
    .scan_en             (scan_en),
    .head_valid          (head_valid),
    .head                (head),
    .head_lookup         (head_lookup),
    .head_config_write   (head_config_write),
    .head_config_read    (head_config_read),
    .head_invalidate     (head_invalidate),
    .head_taken          (head_taken),
    .pipeline_requests   (pipeline_requests),
    .invalidate_done     (invalidate_done),
    .tlb_clearing        (tlb_clearing),
    .config_valid        (config_valid),
    .config_write        (config_write),
    .config_address      (config_address),
    .config_data         (config_data),
    .request_error       (request_error),
    .config_value        (config_value),
    .hit_valid           (hit_valid),
    .hit_response        (hit_response),
    .miss_valid          (miss_valid),
    .miss                (miss),
    .refill_valid        (refill_valid),
    .refill              (refill),
    .refill_ready        (refill_ready),
    .back_idle           (back_idle)
  );

  ktrq_config #(
    .GROUPS (GROUPS)
  ) u_config (
    .clk            (clk_core),
    .reset          (reset),
    .config_valid   (config_valid),
    .config_write   (config_write),
    .config_address (config_address),
    .config_data    (config_data),
    .config_value   (config_value),
    .request_error  (request_error),
    .fill_error     (fill_error),
    .age_limit      (age_limit),
    .time_now       (time_now)
  );

  // miss queue
  logic                   queue_head_valid;
  miss_t                  queue_head;
  logic [BANK_W-1:0]      queue_head_bank;
  logic                   head_pop;
  logic                   head_hold;
  logic                   head_requeue;
  logic                   head_yields;
  logic [BANKS-1:0]       held_valid;
  miss_t [BANKS-1:0]      held;
  logic [BANKS-1:0]       held_take;
  logic                   queue_empty;

  ktrq_miss_queue u_miss_queue (
    .clk             (clk_core),
    .reset           (reset),
    .scan_en         (scan_en),
    .miss_valid      (miss_valid),
    .miss            (miss),
    .miss_queue_free (miss_queue_free),
    .head_valid      (queue_head_valid),
    .head            (queue_head),
    .head_bank       (queue_head_bank),
    .head_pop        (head_pop),
    .head_hold       (head_hold),
    .head_requeue    (head_requeue),
    .head_yields     (head_yields),
    .held_valid      (held_valid),
    .held            (held),
    .held_take       (held_take),
    .queue_empty     (queue_empty)
  );

  // group table
  logic                             free_valid;
  logic [PENDING_W-1:0]             free_entry;
  logic                             append;
  lookup_t                          append_lookup;
  logic                             append_link;
  logic [PENDING_W-1:0]             append_tail;
  logic                             late_hit_room;
  logic                             late_hit;
  logic [TAG_W-1:0]                 late_hit_tag;
  logic                             walk_ready;
  logic                             walk_send;
  logic [PAGE_W-1:0]                walk_send_page;
  logic [ASID_W-1:0]                walk_send_asid;
  logic                             fill_compare_valid;
  fill_t                            fill_compare;
  logic                             fill_match;
  logic [GROUP_W-1:0]               fill_match_group;
  logic [WAY_W-1:0]                 fill_match_way;
  logic [GROUPS-1:0]                wake;
  logic [GROUPS-1:0]                drain_start;
  logic [GROUPS-1:0]                drain_done;
  logic [GROUPS-1:0][PENDING_W-1:0] group_head;
  logic [GROUPS-1:0][PENDING_W-1:0] group_tail;
  logic [GROUPS-1:0][TIME_W-1:0]    group_fill_time;
  logic [GROUPS-1:0]                group_filled;
  logic [GROUPS-1:0]                group_over;
  logic                             drain_landing;
  logic [GROUPS-1:0]                drain_group;
  logic [PPAGE_W-1:0]               answer_ppage;
  logic [ATTR_W-1:0]                answer_attr;
  logic [TIME_W-1:0]                answer_fill_time;
  logic                             answer_over;
  logic                             groups_free;

  ktrq_group_table #(
    .GROUPS (GROUPS)
  ) u_group_table (
    .clk                (clk_core),
    .reset              (reset),
    .scan_en            (scan_en),
    .time_now           (time_now),
    .head_valid         (queue_head_valid),
    .head               (queue_head),
    .head_bank          (queue_head_bank),
    .head_pop           (head_pop),
    .head_hold          (head_hold),
    .head_requeue       (head_requeue),
    .head_yields        (head_yields),
    .miss_valid         (miss_valid),
    .held_valid         (held_valid),
    .held               (held),
    .held_take          (held_take),
    .free_valid         (free_valid),
    .free_entry         (free_entry),
    .append             (append),
    .append_lookup      (append_lookup),
    .append_link        (append_link),
    .append_tail        (append_tail),
    .late_hit_room      (late_hit_room),
    .late_hit           (late_hit),
    .late_hit_tag       (late_hit_tag),
    .walk_ready         (walk_ready),
    .walk_send          (walk_send),
    .walk_send_page     (walk_send_page),
    .walk_send_asid     (walk_send_asid),
    .fill_compare_valid (fill_compare_valid),
    .fill_compare       (fill_compare),
    .fill_match         (fill_match),
    .fill_match_group   (fill_match_group),
    .fill_match_way     (fill_match_way),
    .wake               (wake),
    .refill_taken       (refill_valid && refill_ready),
    .refill_group       (refill.group),
    .drain_start        (drain_start),
    .drain_done         (drain_done),
    .drain_landing      (drain_landing),
    .drain_group        (drain_group),
    .group_head         (group_head),
    .group_tail         (group_tail),
    .group_fill_time    (group_fill_time),
    .group_filled       (group_filled),
    .group_over         (group_over),
    .answer_ppage       (answer_ppage),
    .answer_attr        (answer_attr),
    .answer_fill_time   (answer_fill_time),
    .answer_over        (answer_over),
    .groups_free        (groups_free)
  );

  // walks and fills
  ktrq_walk_port u_walk_port (
    .clk            (clk_core),
    .reset          (reset),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .tlb_clearing   (tlb_clearing),
    .walk_send      (walk_send),
    .walk_send_page (walk_send_page),
    .walk_send_asid (walk_send_asid),
    .walk_ready     (walk_ready),
    .walk_valid     (walk_valid),
    .walk_data      (walk_data),
    .walk_credit    (walk_credit),
    .walk_enable    (walk_enable)
  );

  logic fill_idle;

  ktrq_fill_in u_fill_in (
    .clk                (clk_core),
    .reset              (reset),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .tlb_clearing       (tlb_clearing),
    .fill_valid         (fill_valid),
    .fill_data          (fill_data),
    .fill_ready         (fill_ready),
    .fill_compare_valid (fill_compare_valid),
    .fill_compare       (fill_compare),
    .fill_match         (fill_match),
    .fill_match_group   (fill_match_group),
    .fill_match_way     (fill_match_way),
    .refill_valid       (refill_valid),
    .refill             (refill),
    .refill_ready       (refill_ready),
    .fill_error         (fill_error),
    .fill_idle          (fill_idle)
  );

  // age order of woken groups
  logic [GROUPS-1:0] oldest_ready;
  logic              oldest_ready_valid;
  logic              woken_over_limit;

  ktrq_age_matrix #(
    .GROUPS (GROUPS)
  ) u_age_matrix (
    .clk                (clk_core),
    .reset              (reset),
    .wake               (wake),
    .start              (drain_start),
    .retire             (drain_done),
    .filled             (group_filled),
    .fill_time          (group_fill_time),
    .time_now           (time_now),
    .age_limit          (age_limit),
    .oldest_ready       (oldest_ready),
    .oldest_ready_valid (oldest_ready_valid),
    .group_over         (group_over),
    .woken_over_limit   (woken_over_limit)
  );

  // pending buffer and drain
  logic                 read_open;
  logic                 read_valid;
  logic [PENDING_W-1:0] read_entry;
  lookup_t              read_lookup;
  logic [PENDING_W-1:0] read_link;
  logic                 release_valid;
  logic [PENDING_W-1:0] release_entry;

  ktrq_pending_buffer u_pending_buffer (
    .clk           (clk_core),
    .reset         (reset),
    .scan_en       (scan_en),
    .free_valid    (free_valid),
    .free_entry    (free_entry),
    .append_open   (queue_head_valid || held_valid != '0),
    .append        (append),
    .append_lookup (append_lookup),
    .append_link   (append_link),
    .append_tail   (append_tail),
    .read_open     (read_open),
    .read_valid    (read_valid),
    .read_entry    (read_entry),
    .read_lookup   (read_lookup),
    .read_link     (read_link),
    .release_valid (release_valid),
    .release_entry (release_entry)
  );

  logic              miss_rsp_valid;
  response_t         miss_rsp;
  logic [TIME_W-1:0] miss_rsp_fill_time;
  logic              miss_rsp_over;
  logic              miss_rsp_taken;
  logic              miss_class_empty;

  ktrq_drain #(
    .GROUPS (GROUPS)
  ) u_drain (
    .clk                (clk_core),
    .reset              (reset),
    .oldest_ready       (oldest_ready),
    .oldest_ready_valid (oldest_ready_valid),
    .group_head         (group_head),
    .group_tail         (group_tail),
    .drain_start        (drain_start),
    .drain_done         (drain_done),
    .landing            (drain_landing),
    .group              (drain_group),
    .answer_ppage       (answer_ppage),
    .answer_attr        (answer_attr),
    .answer_fill_time   (answer_fill_time),
    .answer_over        (answer_over),
    .read_open          (read_open),
    .read_valid         (read_valid),
    .read_entry         (read_entry),
    .read_lookup        (read_lookup),
    .read_link          (read_link),
    .release_valid      (release_valid),
    .release_entry      (release_entry),
    .head_offered       (queue_head_valid),
    .late_hit           (late_hit),
    .late_hit_tag       (late_hit_tag),
    .late_hit_room      (late_hit_room),
    .miss_rsp_valid     (miss_rsp_valid),
    .miss_rsp           (miss_rsp),
    .miss_rsp_fill_time (miss_rsp_fill_time),
    .miss_rsp_over      (miss_rsp_over),
    .miss_rsp_taken     (miss_rsp_taken)
  );

  // responses
  ktrq_response_arbiter u_response_arbiter (
    .clk                (clk_core),
    .reset              (reset),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .hit_valid          (hit_valid),
    .hit_response       (hit_response),
    .hit_queue_free     (hit_queue_free),
    .miss_offered       (drain_landing || queue_head_valid),
    .miss_rsp_valid     (miss_rsp_valid),
    .miss_rsp           (miss_rsp),
    .miss_rsp_fill_time (miss_rsp_fill_time),
    .miss_rsp_over      (miss_rsp_over),
    .miss_rsp_taken     (miss_rsp_taken),
    .miss_class_empty   (miss_class_empty),
    .woken_over_limit   (woken_over_limit),
    .age_limit          (age_limit),
    .time_now           (time_now),
    .rsp_valid          (rsp_valid),
    .rsp_data           (rsp_data),
    .rsp_ready          (rsp_ready)
  );

  // The lookup starts an invalidate's sweep only once the miss path is empty. The miss class
  // must be empty too, or its responses, which carry old translations, would leave after the
  // acknowledge that goes out through the hit class.
  assign back_idle = groups_free && fill_idle && queue_empty && held_valid == '0 && miss_class_empty;

endmodule
