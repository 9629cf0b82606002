module ktrq_tlb_ram
  import ktrq_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        read,
  input  logic [WAYS-1:0]             write_ways,
  input  logic [SET_W-1:0]            set,
  input  tlb_entry_t                  write_entry,
  output tlb_entry_t [WAYS-1:0]       read_entries
);

  localparam int WORD_W = 128;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic access;
    logic way_clock;
    logic [WORD_W-1:0] read_word;

    assign access = read | write_ways[way];

    ktrq_clock_gate u_gate (
      .clk(clk),
      .enable(access),
      .test_enable(scan_en),
      .gated_clock(way_clock)
    );

    fakeram_256x128 u_ram (
      .clk(way_clock),
      .ce_in(access),
      .we_in(write_ways[way]),
      .addr_in(set),
      .wd_in(WORD_W'(write_entry)),
      .rd_out(read_word)
    );

    assign read_entries[way] = tlb_entry_t'(read_word[$bits(tlb_entry_t)-1:0]);
  end

endmodule
