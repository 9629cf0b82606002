module ktrq_response_arbiter
  import ktrq_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              hit_valid,
  input  response_t         hit_response,
  output logic [3:0]        hit_queue_free,

  input  logic              miss_offered,
  input  logic              miss_rsp_valid,
  input  response_t         miss_rsp,
  input  logic [TIME_W-1:0] miss_rsp_fill_time,
  input  logic              miss_rsp_over,
  output logic              miss_rsp_taken,
  output logic              miss_class_empty,
  input  logic              woken_over_limit,

  input  logic [AGE_W-1:0]  age_limit,
  input  logic [TIME_W-1:0] time_now,

  output logic              rsp_valid,
  output logic [71:0]       rsp_data,
  input  logic              rsp_ready
);

  localparam int SLOT_W = 3;

  logic output_room;
  logic take_hit;
  logic take_miss;

  // hit class
  logic [SLOT_W-1:0] hit_write_slot;
  logic [SLOT_W-1:0] hit_read_slot;
  logic [3:0] hit_count;
  logic hit_available;
  response_t hit_stored [HIT_SLOTS];

  assign hit_available = hit_count != '0;
  assign hit_queue_free = 4'(HIT_SLOTS) - hit_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_write_slot <= '0;
      hit_read_slot <= '0;
      hit_count <= '0;
    end else begin
      hit_write_slot <= hit_write_slot + SLOT_W'(hit_valid);
      hit_read_slot <= hit_read_slot + SLOT_W'(take_hit);
      hit_count <= hit_count + 4'(hit_valid) - 4'(take_hit);
    end
  end

  for (genvar slot = 0; slot < HIT_SLOTS; slot++) begin : g_hit_slot
    logic slot_clock;
    response_t entry;

    ktrq_clock_gate u_gate (
      .clk(clk),
      .enable(hit_valid && hit_write_slot == SLOT_W'(slot)),
      .test_enable(scan_en),
      .gated_clock(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      entry <= hit_response;
    end

    assign hit_stored[slot] = entry;
  end

  // miss class
  // the back end writes only into a slot it holds, so a write always finds room.
  logic [SLOT_W-1:0] miss_write_slot;
  logic [SLOT_W-1:0] miss_read_slot;
  logic [MISS_SLOTS-1:0] miss_slot_valid;
  logic [MISS_SLOTS-1:0] miss_over;
  logic miss_available;
  logic miss_first;
  response_t miss_stored [MISS_SLOTS];

  assign miss_available = miss_slot_valid[miss_read_slot];
  assign miss_first = woken_over_limit | |miss_over;
  assign miss_rsp_taken = take_miss;
  assign miss_class_empty = miss_slot_valid == '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      miss_write_slot <= '0;
      miss_read_slot <= '0;
    end else begin
      miss_write_slot <= miss_write_slot + SLOT_W'(miss_rsp_valid);
      miss_read_slot <= miss_read_slot + SLOT_W'(take_miss);
    end
  end

  // An entry stays over the limit until it leaves, and one written from a
  // group already over the limit starts over it. Its age alone would wrap back
  // under the limit after a long stall on rsp_ready.
  for (genvar slot = 0; slot < MISS_SLOTS; slot++) begin : g_miss_slot
    logic slot_clock;
    logic slot_write;
    logic slot_read;
    logic [TIME_W-1:0] age;
    logic occupied;
    logic over;
    response_t entry;
    logic [TIME_W-1:0] fill_time;
    logic written_over;

    assign slot_write = miss_rsp_valid && miss_write_slot == SLOT_W'(slot);
    assign slot_read = take_miss && miss_read_slot == SLOT_W'(slot);
    assign age = time_now - fill_time;

    // The late-hit decision comes from the group-table compare, too late for a gate that is
    // clocked ahead of its flops, so the gate opens whenever a write can come to this free slot.
    // An open gate without a write loads a slot that is not occupied.
    ktrq_clock_gate u_gate (
      .clk(clk),
      .enable(miss_offered && !occupied && miss_write_slot == SLOT_W'(slot)),
      .test_enable(scan_en),
      .gated_clock(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      entry <= miss_rsp;
      fill_time <= miss_rsp_fill_time;
      written_over <= miss_rsp_over;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        occupied <= 1'b0;
        over <= 1'b0;
      end else begin
        occupied <= slot_write | (occupied & ~slot_read);
        over <= occupied & ~slot_read & (over | age > TIME_W'(age_limit));
      end
    end

    assign miss_slot_valid[slot] = occupied;
    assign miss_over[slot] = over | (occupied & written_over);
    assign miss_stored[slot] = entry;
  end

  // priority
  assign take_miss = output_room & miss_available & (miss_first | ~hit_available);
  assign take_hit = output_room & hit_available & ~take_miss;

  // output register and spare
  // rsp_ready reaches only the load enables of these two registers and stays
  // out of the arbitration and the miss-class handshake with the back end.
  logic take;
  logic spare_valid;
  logic output_load;
  logic spare_load;
  logic output_clock;
  logic spare_clock;
  response_t taken_response;
  response_t spare_response;
  response_t output_response;

  assign take = take_hit | take_miss;
  assign taken_response = take_miss ? miss_stored[miss_read_slot] : hit_stored[hit_read_slot];
  assign output_room = ~spare_valid;
  assign output_load = (~rsp_valid | rsp_ready) & (spare_valid | take);
  assign spare_load = take & rsp_valid & ~rsp_ready;

  always_ff @(posedge clk) begin
    rsp_valid <= rst_n & ~reset & (take | spare_valid | (rsp_valid & ~rsp_ready));
    if (reset) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_load | (spare_valid & rsp_valid & ~rsp_ready);
    end
  end

  ktrq_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clock(output_clock)
  );

  ktrq_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_enable(scan_en),
    .gated_clock(spare_clock)
  );

  always_ff @(posedge output_clock) begin
    output_response <= spare_valid ? spare_response : taken_response;
  end

  always_ff @(posedge spare_clock) begin
    spare_response <= taken_response;
  end

  assign rsp_data = {2'b00, output_response};

endmodule
