// Configuration and status registers

module registers #(
  parameter int ACS_UNITS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_clk_n,
  input  logic        req_level,
  input  logic        held_write,
  input  logic [7:0]  held_addr,
  input  logic [15:0] held_wdata,
  output logic        ack_level,
  output logic [15:0] held_rdata,
  output logic        restart,
  output logic [1:0]  mod_sel,
  output logic [2:0]  rate_sel,
  output logic [1:0]  il_sel,
  input  logic        input_idle,
  input  logic        filling,
  input  logic        locked,
  input  logic        read_pass_active,
  input  logic        viterbi_busy,
  input  logic        rs_busy,
  input  logic        burst_active,
  input  logic        packet_done,
  input  logic        packet_error,
  input  logic        corrected_valid,
  input  logic [4:0]  corrected_count,
  output logic        test_control_write,
  input  logic        test_single,
  input  logic [3:0]  test_macro,
  input  logic        test_busy,
  input  logic        test_done,
  input  logic        test_fail,
  input  logic [3:0]  test_fail_macro,
  input  logic [10:0] test_fail_address
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_ACS_UNITS = 8'h03;
  localparam logic [7:0] ADDRESS_PACKETS = 8'h04;
  localparam logic [7:0] ADDRESS_ERRORED = 8'h05;
  localparam logic [7:0] ADDRESS_CORRECTED = 8'h06;
  localparam logic [7:0] ADDRESS_CLEAR = 8'h07;
  localparam logic [7:0] ADDRESS_TEST_CONTROL = 8'h08;
  localparam logic [7:0] ADDRESS_TEST_STATUS = 8'h09;
  localparam logic [7:0] ADDRESS_TEST_ADDRESS = 8'h0A;
  localparam logic [15:0] ID_VALUE = 16'hF5EC;
  localparam logic [15:0] ACS_VALUE = 16'(ACS_UNITS);

  logic        request_sync;
  logic        armed;
  logic        access;
  logic        config_valid;
  logic        config_write;
  logic        clear;
  logic        apply;
  logic [6:0]  config_value;
  logic        pending;
  logic [15:0] packets;
  logic [15:0] errored;
  logic [15:0] corrected;
  logic [16:0] corrected_sum;
  logic [15:0] status;
  logic [15:0] test_control;
  logic [15:0] test_status;
  logic [15:0] test_address;
  logic [15:0] read_value;

  // Synchronize request
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_level),
    .q     (request_sync)
  );

  // Accept one access per request
  // Every term of the access enable is a clk flop that resets towards 0, so neither reset can
  // start or tear a register write. No access starts while cfg_rst_n is seen asserted here.
  assign access = request_sync & armed & cfg_rst_clk_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (armed) begin
      armed <= !access;
    end else begin
      armed <= !request_sync & !ack_level;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
    end else begin
      ack_level <= access | (ack_level & request_sync);
    end
  end

  // Decode writes
  assign config_valid = (held_wdata[1:0] != 2'd3) & (held_wdata[4:2] <= 3'd4);
  assign config_write = access & held_write & (held_addr == ADDRESS_CONFIG) & config_valid;
  assign clear = access & held_write & (held_addr == ADDRESS_CLEAR) & held_wdata[0];
  assign test_control_write = access & held_write & (held_addr == ADDRESS_TEST_CONTROL);

  // Hold configuration until the input is idle
  // A write in the cycle that would apply the pending value replaces it, and the apply waits
  // for the next idle cycle, so at most one restart follows a run of writes.
  assign apply = pending & input_idle & !config_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_value <= 7'd0;
      pending <= 1'b0;
    end else if (config_write) begin
      config_value <= held_wdata[6:0];
      pending <= 1'b1;
    end else if (apply) begin
      pending <= 1'b0;
    end
  end

  // Apply configuration with restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
      mod_sel <= 2'd0;
      rate_sel <= 3'd0;
      il_sel <= 2'd0;
    end else begin
      restart <= apply;
      if (apply) begin
        mod_sel <= config_value[1:0];
        rate_sel <= config_value[4:2];
        il_sel <= config_value[6:5];
      end
    end
  end

  // Count packets and corrections
  assign corrected_sum = {1'b0, corrected} + {12'd0, corrected_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packets <= 16'd0;
      errored <= 16'd0;
      corrected <= 16'd0;
    end else if (clear) begin
      packets <= 16'd0;
      errored <= 16'd0;
      corrected <= 16'd0;
    end else begin
      if (packet_done) begin
        packets <= packets + 16'd1;
      end
      if (packet_done & packet_error) begin
        errored <= errored + 16'd1;
      end
      if (corrected_valid) begin
        corrected <= corrected_sum[16] ? 16'hFFFF : corrected_sum[15:0];
      end
    end
  end

  // Select read data
  assign status = {9'd0, burst_active, rs_busy, viterbi_busy, read_pass_active, locked, filling, pending};
  assign test_control = {10'd0, test_macro, test_single, 1'b0};
  assign test_status = {8'd0, test_fail_macro, 1'b0, test_fail, test_done, test_busy};
  assign test_address = {5'd0, test_fail_address};

  always_comb begin
    case (held_addr)
      ADDRESS_ID:           read_value = ID_VALUE;
      ADDRESS_CONFIG:       read_value = {9'd0, config_value};
      ADDRESS_STATUS:       read_value = status;
      ADDRESS_ACS_UNITS:    read_value = ACS_VALUE;
      ADDRESS_PACKETS:      read_value = packets;
      ADDRESS_ERRORED:      read_value = errored;
      ADDRESS_CORRECTED:    read_value = corrected;
      ADDRESS_TEST_CONTROL: read_value = test_control;
      ADDRESS_TEST_STATUS:  read_value = test_status;
      ADDRESS_TEST_ADDRESS: read_value = test_address;
      default:              read_value = 16'h0000;
    endcase
  end

  // Capture read data
  always_ff @(posedge clk) begin
    if (access) begin
      held_rdata <= held_write ? 16'h0000 : read_value;
    end
  end

endmodule
