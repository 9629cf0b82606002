module ktrq_lookup
  import ktrq_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  head_valid,
  input  lookup_t               head,
  input  logic                  head_lookup,
  input  logic                  head_config_write,
  input  logic                  head_config_read,
  input  logic                  head_invalidate,
  output logic                  head_taken,
  output logic [1:0]            pipeline_requests,
  output logic                  invalidate_done,
  output logic                  tlb_clearing,

  output logic                  config_valid,
  output logic                  config_write,
  output logic [CFG_ADDR_W-1:0] config_address,
  output logic [CFG_DATA_W-1:0] config_data,
  output logic                  request_error,
  input  logic [CFG_DATA_W-1:0] config_value,

  output logic                  hit_valid,
  output response_t             hit_response,

  output logic                  miss_valid,
  output miss_t                 miss,

  input  logic                  refill_valid,
  input  refill_t               refill,
  output logic                  refill_ready,
  input  logic                  back_idle
);

  logic sweep_active;
  logic [SET_W-1:0] sweep_set;
  logic invalidate_swept;
  logic invalidate_start;
  logic refill_write;
  logic pipeline_empty;

  // tlb port arbitration
  // the sweep goes first, then a refill, then the request at the head. a refill
  // that carries a fault is taken without a write and leaves the port free.
  assign refill_write = refill_valid & ~sweep_active & ~refill.fill.attr[FAULT_BIT];
  assign refill_ready = refill_valid & ~sweep_active;
  assign head_taken = head_valid & ~sweep_active & ~refill_write & (~head_invalidate | invalidate_swept);

  // clear sweep
  // an invalidate waits at the head of the skid buffer until the pipeline is
  // empty and the back end is idle. it then sweeps, and only after the sweep
  // goes down the pipeline for its answer.
  assign invalidate_start = head_valid & head_invalidate & ~invalidate_swept & pipeline_empty & back_idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_set <= '0;
      invalidate_swept <= 1'b0;
    end else if (sweep_active) begin
      sweep_active <= sweep_set != SET_W'(SETS - 1);
      sweep_set <= sweep_set + 1'b1;
    end else begin
      sweep_active <= invalidate_start;
      invalidate_swept <= invalidate_start | (invalidate_swept & ~head_taken);
    end
  end

  assign tlb_clearing = sweep_active;

  // address stage
  // the way rams sample at the end of this cycle. a sweep writes all four ways
  // of its set with the valid bit clear and the rest of the word unused.
  logic tlb_read;
  logic [WAYS-1:0] tlb_write_ways;
  logic [SET_W-1:0] tlb_set;
  tlb_entry_t tlb_write_entry;
  tlb_entry_t [WAYS-1:0] way_entries;

  assign tlb_read = head_taken & head_lookup;
  assign tlb_write_ways = {WAYS{sweep_active}} | ({WAYS{refill_write}} & (WAYS'(1) << refill.way));

  always_comb begin
    if (sweep_active) begin
      tlb_set = sweep_set;
    end else if (refill_write) begin
      tlb_set = set_of(refill.fill.page, refill.fill.asid);
    end else begin
      tlb_set = set_of(head.page, head.asid);
    end
  end

  assign tlb_write_entry.valid = refill_write;
  assign tlb_write_entry.attr = refill.fill.attr;
  assign tlb_write_entry.ppage = refill.fill.ppage;
  assign tlb_write_entry.asid = refill.fill.asid;
  assign tlb_write_entry.page = refill.fill.page;

  ktrq_tlb_ram u_tlb_ram (
    .clk(clk),
    .scan_en(scan_en),
    .read(tlb_read),
    .write_ways(tlb_write_ways),
    .set(tlb_set),
    .write_entry(tlb_write_entry),
    .read_entries(way_entries)
  );

  // configuration access
  assign config_valid = head_taken & (head_config_write | head_config_read);
  assign config_write = head_config_write;
  assign config_address = head.page[CFG_ADDR_W-1:0];
  assign config_data = {head.asid[11:0], head.page[PAGE_W-1:16]};
  assign request_error = head_taken & ~head_lookup & ~head_config_write & ~head_config_read;

  // read stage
  // from here on a configuration packet carries its register value in the
  // page field.
  logic read_request;
  logic read_lookup;
  logic read_config;
  logic read_invalidate;
  logic [PAGE_W-1:0] read_page;
  logic [ASID_W-1:0] read_asid;
  logic [TAG_W-1:0] read_tag;
  logic [ACCESS_W-1:0] read_access;
  logic read_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_request <= 1'b0;
    end else begin
      read_request <= head_taken;
    end
  end

  ktrq_clock_gate u_read_gate (
    .clk(clk),
    .enable(head_taken),
    .test_enable(scan_en),
    .gated_clock(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_lookup <= head_lookup;
    read_config <= head_config_write | head_config_read;
    read_invalidate <= head_invalidate;
    read_page <= head_lookup ? head.page : PAGE_W'(config_value);
    read_asid <= head.asid;
    read_tag <= head.tag;
    read_access <= head.access;
  end

  // compare and way select
  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] way_match;
  logic [PPAGE_W-1:0] selected_ppage;
  logic [ATTR_W-1:0] selected_attr;
  logic [WAY_W-1:0] round_robin;
  logic [WAY_W-1:0] refill_way;

  always_comb begin
    selected_ppage = read_lookup ? '0 : read_page;
    selected_attr = '0;
    for (int way = 0; way < WAYS; way++) begin
      way_valid[way] = way_entries[way].valid;
      way_match[way] = read_lookup & way_entries[way].valid & way_entries[way].page == read_page & way_entries[way].asid == read_asid;
      selected_ppage = selected_ppage | ({PPAGE_W{way_match[way]}} & way_entries[way].ppage);
      selected_attr = selected_attr | ({ATTR_W{way_match[way]}} & way_entries[way].attr);
    end
  end

  // refill way
  always_comb begin
    refill_way = round_robin;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (!way_valid[way]) begin
        refill_way = WAY_W'(way);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      round_robin <= '0;
    end else if (read_request & read_lookup & ~|way_match & &way_valid) begin
      round_robin <= round_robin + 1'b1;
    end
  end

  // result stage
  logic result_request;
  logic result_lookup;
  logic result_config;
  logic result_invalidate;
  logic result_hit;
  logic [WAY_W-1:0] result_way;
  logic [PPAGE_W-1:0] result_ppage;
  logic [ATTR_W-1:0] result_attr;
  lookup_t result_fields;
  logic result_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_request <= 1'b0;
    end else begin
      result_request <= read_request;
    end
  end

  ktrq_clock_gate u_result_gate (
    .clk(clk),
    .enable(read_request),
    .test_enable(scan_en),
    .gated_clock(result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_lookup <= read_lookup;
    result_config <= read_config;
    result_invalidate <= read_invalidate;
    result_hit <= |way_match;
    result_way <= refill_way;
    result_ppage <= selected_ppage;
    result_attr <= selected_attr;
    result_fields.access <= read_access;
    result_fields.tag <= read_tag;
    result_fields.asid <= read_asid;
    result_fields.page <= read_page;
  end

  // hit or miss split
  assign miss_valid = result_request & result_lookup & ~result_hit;
  assign miss.lookup = result_fields;
  assign miss.way = result_way;

  assign hit_valid = result_request & (result_hit | ~result_lookup);
  assign hit_response.status = {~result_lookup, result_config};
  assign hit_response.tag = result_fields.tag;
  assign hit_response.ppage = result_ppage;
  assign hit_response.attr = result_attr;

  assign invalidate_done = result_request & result_invalidate;

  // requests in flight
  assign pipeline_requests = 2'(read_request) + 2'(result_request);
  assign pipeline_empty = ~read_request & ~result_request;

endmodule
