module ktrq_request_in
  import ktrq_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        req_valid,
  input  logic [111:0] req_data,
  output logic        req_ready,

  input  logic [3:0]  hit_queue_free,
  input  logic [4:0]  miss_queue_free,
  input  logic [1:0]  pipeline_requests,
  input  logic        tlb_clearing,
  input  logic        invalidate_done,

  output logic        head_valid,
  output lookup_t     head,
  output logic        head_lookup,
  output logic        head_config_write,
  output logic        head_config_read,
  output logic        head_invalidate,
  input  logic        head_taken
);

  typedef struct packed {
    logic    lookup;
    logic    config_write;
    logic    config_read;
    logic    invalidate;
    lookup_t fields;
  } entry_t;

  // opcode decode
  request_t incoming;
  entry_t incoming_entry;

  assign incoming = request_t'(req_data);
  assign incoming_entry.lookup = incoming.opcode == OP_LOOKUP;
  assign incoming_entry.config_write = incoming.opcode == OP_CFG_WRITE;
  assign incoming_entry.config_read = incoming.opcode == OP_CFG_READ;
  assign incoming_entry.invalidate = incoming.opcode == OP_CFG_WRITE && incoming.page[CFG_ADDR_W-1:0] == REG_INVALIDATE;
  assign incoming_entry.fields.access = incoming.access;
  assign incoming_entry.fields.tag = incoming.tag;
  assign incoming_entry.fields.asid = incoming.asid;
  assign incoming_entry.fields.page = incoming.page;

  // skid buffer
  logic accept;
  logic head_free;
  logic head_load;
  logic spare_valid;
  logic spare_load;
  logic spare_valid_next;
  entry_t head_entry;
  entry_t spare_entry;
  logic head_clock;
  logic spare_clock;

  assign accept = req_valid & req_ready;
  assign head_free = ~head_valid | head_taken;
  assign head_load = head_free & (spare_valid | accept);
  assign spare_load = accept & (~head_free | spare_valid);
  assign spare_valid_next = spare_load | (spare_valid & ~head_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= ~head_free | spare_valid | accept;
      spare_valid <= spare_valid_next;
    end
  end

  ktrq_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clock(head_clock)
  );

  ktrq_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_enable(scan_en),
    .gated_clock(spare_clock)
  );

  always_ff @(posedge head_clock) begin
    head_entry <= spare_valid ? spare_entry : incoming_entry;
  end

  always_ff @(posedge spare_clock) begin
    spare_entry <= incoming_entry;
  end

  assign head = head_entry.fields;
  assign head_lookup = head_entry.lookup;
  assign head_config_write = head_entry.config_write;
  assign head_config_read = head_entry.config_read;
  assign head_invalidate = head_entry.invalidate;

  // invalidate hold
  logic invalidate_pending;
  logic invalidate_pending_next;

  assign invalidate_pending_next = (invalidate_pending & ~invalidate_done) | (accept & incoming_entry.invalidate);

  always_ff @(posedge clk) begin
    if (reset) begin
      invalidate_pending <= 1'b0;
    end else begin
      invalidate_pending <= invalidate_pending_next;
    end
  end

  // acceptance
  // each request in the skid buffer and the lookup stages, the one taken at
  // this edge and the one that may come at the next edge can need a hit-class
  // entry or a miss-queue entry.
  logic [3:0] demand;
  logic room;

  assign demand = 4'(head_valid) + 4'(spare_valid) + 4'(pipeline_requests) + 4'(accept) + 4'd1;
  assign room = hit_queue_free >= demand && miss_queue_free >= 5'(demand);

  always_ff @(posedge clk) begin
    req_ready <= rst_n & ~reset & ~tlb_clearing & ~invalidate_pending_next & ~spare_valid_next & room;
  end

endmodule
