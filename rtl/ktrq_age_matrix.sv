module ktrq_age_matrix
  import ktrq_pkg::*;
#(
  parameter int GROUPS = 32
) (
  input  logic                          clk,
  input  logic                          reset,

  input  logic [GROUPS-1:0]             wake,
  input  logic [GROUPS-1:0]             start,
  input  logic [GROUPS-1:0]             retire,
  input  logic [GROUPS-1:0]             filled,
  input  logic [GROUPS-1:0][TIME_W-1:0] fill_time,
  input  logic [TIME_W-1:0]             time_now,
  input  logic [AGE_W-1:0]              age_limit,

  output logic [GROUPS-1:0]             oldest_ready,
  output logic                          oldest_ready_valid,
  output logic [GROUPS-1:0]             group_over,
  output logic                          woken_over_limit
);

  localparam int PAIRS = GROUPS * (GROUPS - 1) / 2;

  // one bit per pair of groups row < column, set when row was woken first
  function automatic int pair(input int row, input int column);
    return row * GROUPS - row * (row + 1) / 2 + column - row - 1;
  endfunction

  logic [PAIRS-1:0]  older;
  logic [GROUPS-1:0] woken;
  logic [GROUPS-1:0] ready;
  logic [GROUPS-1:0] draining;
  logic [GROUPS-1:0] oldest_woken;
  logic [TIME_W-1:0] oldest_fill_time;
  logic [TIME_W-1:0] age;

  // a group is woken from its fill until its last response is in the miss
  // class, and ready until the drain takes it
  always_ff @(posedge clk) begin
    if (reset) begin
      woken <= '0;
      ready <= '0;
    end else begin
      woken <= (woken & ~retire) | wake;
      ready <= (ready & ~start) | wake;
    end
  end

  // a woken group is younger than every other
  for (genvar row = 0; row < GROUPS; row++) begin : g_row
    for (genvar column = row + 1; column < GROUPS; column++) begin : g_column
      always_ff @(posedge clk) begin
        if (wake[row]) begin
          older[pair(row, column)] <= 1'b0;
        end else if (wake[column]) begin
          older[pair(row, column)] <= 1'b1;
        end
      end
    end
  end

  // oldest ready group
  always_comb begin
    for (int row = 0; row < GROUPS; row++) begin
      oldest_ready[row] = ready[row];
      for (int column = 0; column < GROUPS; column++) begin
        if (column < row) begin
          oldest_ready[row] = oldest_ready[row] && (!ready[column] || !older[pair(column, row)]);
        end else if (column > row) begin
          oldest_ready[row] = oldest_ready[row] && (!ready[column] || older[pair(row, column)]);
        end
      end
    end
  end

  assign oldest_ready_valid = ready != '0;

  // the group being drained is older than every ready group, and fill times
  // follow wake order, so only the oldest woken group is tested
  assign draining = woken & ~ready;
  assign oldest_woken = draining != '0 ? draining : oldest_ready;

  always_comb begin
    oldest_fill_time = '0;
    for (int group = 0; group < GROUPS; group++) begin
      oldest_fill_time = oldest_fill_time | (fill_time[group] & {TIME_W{oldest_woken[group]}});
    end
  end

  assign age = time_now - oldest_fill_time;

  always_ff @(posedge clk) begin
    if (reset) begin
      woken_over_limit <= 1'b0;
    end else begin
      woken_over_limit <= (woken != '0 && age > TIME_W'(age_limit)) || (group_over & woken) != '0;
    end
  end

  // over-limit flags
  // An age is TIME_W bits and wraps after a long stall on rsp_ready. Every
  // filled group is therefore compared in turn, one a cycle, and its flag is
  // held until the group is freed. Only woken groups raise the priority; a
  // drained group's flag goes with its late hits.
  localparam int SCAN_W = $clog2(GROUPS);

  logic [SCAN_W-1:0] scan_pointer;
  logic [GROUPS-1:0] scan_select;
  logic [TIME_W-1:0] scan_fill_time;
  logic [TIME_W-1:0] scan_age;
  logic              scan_over;

  always_ff @(posedge clk) begin
    if (reset || scan_pointer == SCAN_W'(GROUPS - 1)) begin
      scan_pointer <= '0;
    end else begin
      scan_pointer <= scan_pointer + 1'b1;
    end
  end

  always_comb begin
    scan_fill_time = '0;
    for (int group = 0; group < GROUPS; group++) begin
      scan_select[group] = scan_pointer == SCAN_W'(group);
      scan_fill_time = scan_fill_time | (fill_time[group] & {TIME_W{scan_select[group]}});
    end
  end

  assign scan_age = time_now - scan_fill_time;
  assign scan_over = scan_age > TIME_W'(age_limit);

  always_ff @(posedge clk) begin
    if (reset) begin
      group_over <= '0;
    end else begin
      group_over <= filled & (group_over | (scan_select & {GROUPS{scan_over}}));
    end
  end

endmodule
