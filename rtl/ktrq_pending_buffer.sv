module ktrq_pending_buffer
  import ktrq_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  output logic                 free_valid,
  output logic [PENDING_W-1:0] free_entry,

  input  logic                 append_open,
  input  logic                 append,
  input  lookup_t              append_lookup,
  input  logic                 append_link,
  input  logic [PENDING_W-1:0] append_tail,

  input  logic                 read_open,
  input  logic                 read_valid,
  input  logic [PENDING_W-1:0] read_entry,
  output lookup_t              read_lookup,
  output logic [PENDING_W-1:0] read_link,

  input  logic                 release_valid,
  input  logic [PENDING_W-1:0] release_entry
);

  localparam int WORDS_W = 7;

  // free map, with the next free entry held ready in a register
  logic [PENDING-1:0]   free_map;
  logic [PENDING-1:0]   available;
  logic                 first_found;
  logic [PENDING_W-1:0] first_index;
  logic                 search;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < PENDING; entry++) begin
      if (reset || (release_valid && release_entry == PENDING_W'(entry))) begin
        free_map[entry] <= 1'b1;
      end else if (append && free_entry == PENDING_W'(entry)) begin
        free_map[entry] <= 1'b0;
      end
    end
  end

  always_comb begin
    available = free_map;
    if (free_valid) begin
      available[free_entry] = 1'b0;
    end
  end

  // first free entry, as a tree of two-way selects
  always_comb begin
    logic [PENDING-1:0]                node_found;
    logic [PENDING-1:0][PENDING_W-1:0] node_index;
    node_found = available;
    for (int node = 0; node < PENDING; node++) begin
      node_index[node] = PENDING_W'(node);
    end
    for (int level = 0; level < PENDING_W; level++) begin
      for (int node = 0; node < (PENDING >> (level + 1)); node++) begin
        node_index[node] = node_found[2 * node] ? node_index[2 * node] : node_index[2 * node + 1];
        node_found[node] = node_found[2 * node] || node_found[2 * node + 1];
      end
    end
    first_found = node_found[0];
    first_index = node_index[0];
  end

  assign search = append || !free_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b0;
    end else if (search) begin
      free_valid <= first_found;
    end
  end

  always_ff @(posedge clk) begin
    if (search) begin
      free_entry <= first_index;
    end
  end

  // write stage, one cycle after the append
  logic                 write_valid;
  logic [PENDING_W-1:0] write_entry;
  lookup_t              write_lookup;
  logic                 link_valid;
  logic [PENDING_W-1:0] link_tail;
  logic                 write_stage_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      link_valid <= 1'b0;
    end else begin
      write_valid <= append;
      link_valid <= append && append_link;
    end
  end

  // The append decision comes late from the group table's compare, and the gate is clocked
  // ahead of its flops, so the gate opens whenever a miss is offered. The stage is read only
  // under write_valid and link_valid.
  ktrq_clock_gate u_write_stage_gate (
    .clk         (clk),
    .enable      (append_open),
    .test_enable (scan_en),
    .gated_clock (write_stage_clock)
  );

  always_ff @(posedge write_stage_clock) begin
    write_entry <= free_entry;
    write_lookup <= append_lookup;
    link_tail <= append_tail;
  end

  // payload, two register files wide and two pairs deep
  logic [1:0]             payload_write_clock;
  logic [1:0]             payload_read_clock;
  logic [1:0]             payload_write;
  logic [1:0]             payload_read;
  logic [127:0]           payload_word;
  logic [1:0][127:0]      payload_out;
  logic                   read_pair;

  assign payload_word = 128'(write_lookup);

  for (genvar pair = 0; pair < 2; pair++) begin : g_payload
    assign payload_write[pair] = write_valid && write_entry[PENDING_W-1] == pair[0];
    assign payload_read[pair] = read_valid && read_entry[PENDING_W-1] == pair[0];

    ktrq_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (payload_write[pair]),
      .test_enable (scan_en),
      .gated_clock (payload_write_clock[pair])
    );

    // read gates open on the drain's registered state, and ren_in picks the cycle
    ktrq_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_open),
      .test_enable (scan_en),
      .gated_clock (payload_read_clock[pair])
    );

    for (genvar half = 0; half < 2; half++) begin : g_half
      fakeregfile_128x64 u_payload_ram (
        .rclk      (payload_read_clock[pair]),
        .wclk      (payload_write_clock[pair]),
        .ren_in    (payload_read[pair]),
        .wen_in    (payload_write[pair]),
        .raddr_in  (read_entry[WORDS_W-1:0]),
        .waddr_in  (write_entry[WORDS_W-1:0]),
        .wdata_in  (payload_word[half * 64 +: 64]),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (payload_out[pair][half * 64 +: 64])
      );
    end
  end

  // links, two 32-bit halves a word picked by the entry's low bit
  logic        link_write_clock;
  logic        link_read_clock;
  logic [63:0] link_word;
  logic [63:0] link_mask;
  logic [63:0] link_out;
  logic        read_half;

  assign link_word = {2{24'b0, write_entry}};
  assign link_mask = link_tail[0] ? {{32{1'b1}}, 32'b0} : {32'b0, {32{1'b1}}};

  ktrq_clock_gate u_link_write_gate (
    .clk         (clk),
    .enable      (link_valid),
    .test_enable (scan_en),
    .gated_clock (link_write_clock)
  );

  ktrq_clock_gate u_link_read_gate (
    .clk         (clk),
    .enable      (read_open),
    .test_enable (scan_en),
    .gated_clock (link_read_clock)
  );

  fakeregfile_128x64 u_link_ram (
    .rclk      (link_read_clock),
    .wclk      (link_write_clock),
    .ren_in    (read_valid),
    .wen_in    (link_valid),
    .raddr_in  (read_entry[PENDING_W-1:1]),
    .waddr_in  (link_tail[PENDING_W-1:1]),
    .wdata_in  (link_word),
    .wmask_in  (link_mask),
    .rdata_out (link_out)
  );

  // read select. a link read at the edge that writes it takes the new link
  // from the write stage, because the register file returns the old word.
  logic                 link_bypass;
  logic [PENDING_W-1:0] bypass_link;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_pair <= read_entry[PENDING_W-1];
      read_half <= read_entry[0];
      link_bypass <= link_valid && link_tail == read_entry;
      bypass_link <= write_entry;
    end
  end

  assign read_lookup = lookup_t'(read_pair ? payload_out[1][$bits(lookup_t)-1:0] : payload_out[0][$bits(lookup_t)-1:0]);

  always_comb begin
    if (link_bypass) begin
      read_link = bypass_link;
    end else if (read_half) begin
      read_link = link_out[32 +: PENDING_W];
    end else begin
      read_link = link_out[0 +: PENDING_W];
    end
  end

endmodule
