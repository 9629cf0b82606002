module ktrq_config
  import ktrq_pkg::*;
#(
  parameter int GROUPS = 32
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  config_valid,
  input  logic                  config_write,
  input  logic [CFG_ADDR_W-1:0] config_address,
  input  logic [CFG_DATA_W-1:0] config_data,
  output logic [CFG_DATA_W-1:0] config_value,
  input  logic                  request_error,
  input  logic                  fill_error,

  output logic [AGE_W-1:0]      age_limit,
  output logic [TIME_W-1:0]     time_now
);

  localparam int COUNT_W = 16;

  logic address_known;
  logic [AGE_W-1:0] written_age;
  logic [AGE_W-1:0] age_limit_next;
  logic [COUNT_W-1:0] fill_errors;
  logic [COUNT_W-1:0] fill_errors_next;
  logic [COUNT_W-1:0] request_errors;
  logic [COUNT_W-1:0] request_errors_next;

  assign address_known = config_address <= REG_GROUP_COUNT;
  assign written_age = config_data[AGE_W-1:0];

  // register updates
  // a counter cleared by a write still counts an error of the same cycle.
  always_comb begin
    age_limit_next = age_limit;
    if (config_valid && config_write && config_address == REG_AGE_LIMIT) begin
      age_limit_next = written_age < AGE_LIMIT_MIN ? AGE_LIMIT_MIN : written_age;
    end

    fill_errors_next = fill_errors;
    if (config_valid && config_write && config_address == REG_FILL_ERRORS) begin
      fill_errors_next = '0;
    end
    if (fill_error && fill_errors_next != '1) begin
      fill_errors_next = fill_errors_next + 1'b1;
    end

    request_errors_next = request_errors;
    if (config_valid && config_write && config_address == REG_REQUEST_ERRORS) begin
      request_errors_next = '0;
    end
    if ((request_error || (config_valid && !address_known)) && request_errors_next != '1) begin
      request_errors_next = request_errors_next + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      age_limit <= AGE_LIMIT_RESET;
      fill_errors <= '0;
      request_errors <= '0;
      time_now <= '0;
    end else begin
      age_limit <= age_limit_next;
      fill_errors <= fill_errors_next;
      request_errors <= request_errors_next;
      time_now <= time_now + 1'b1;
    end
  end

  // value after the packet
  always_comb begin
    config_value = '0;
    if (config_valid) begin
      case (config_address)
        REG_AGE_LIMIT: config_value = CFG_DATA_W'(age_limit_next);
        REG_FILL_ERRORS: config_value = CFG_DATA_W'(fill_errors_next);
        REG_REQUEST_ERRORS: config_value = CFG_DATA_W'(request_errors_next);
        REG_GROUP_COUNT: config_value = CFG_DATA_W'(GROUPS);
        default: config_value = '0;
      endcase
    end
  end

endmodule
