// Viterbi decoder

module viterbi #(
  parameter int ACS_UNITS = 32
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic       in_valid,
  output logic       in_ready,
  input  logic [3:0] in_x,
  input  logic [3:0] in_y,
  input  logic       in_frame,
  output logic       out_valid,
  input  logic       out_ready,
  output logic       out_bit,
  output logic       out_frame,
  output logic       busy,
  input  logic       test_enable,
  input  logic       test_access,
  input  logic       test_write,
  input  logic [7:0] test_address,
  input  logic [1:0] test_pattern,
  input  logic       test_capture,
  output logic [63:0] test_word
);

  // Metrics wrap at nine bits. Two compared sums differ by at most 196, so the
  // sign of their modulo difference still orders them.
  localparam int WIDTH = 9;
  localparam int STEP_CYCLES = 128 / ACS_UNITS;
  localparam int PAIRS = 32 / ACS_UNITS;

  logic                            active;
  logic [2:0]                      phase;
  logic                            last;
  logic                            take;
  logic [3:0][5:0]                 branch_metric;
  logic [63:0][WIDTH-1:0]          path_metric;
  logic [ACS_UNITS-1:0][WIDTH-1:0] unit_metric;
  logic [ACS_UNITS-1:0]            unit_decision;
  logic [63:0]                     decision_word;
  logic                            pending;
  logic                            pending_next;
  logic [2:0]                      held_blocks;
  logic [2:0]                      held_blocks_next;
  logic [7:0]                      write_address;
  logic                            write_now;
  logic                            block_written;
  logic                            read_request;
  logic                            read_grant;
  logic [7:0]                      read_address;
  logic [63:0]                     read_data;
  logic [6:0]                      space;
  logic                            push;
  logic                            push_bit;
  logic                            traceback_done;
  logic                            traceback_active;
  logic                            lifo_valid;
  logic                            take_out;
  logic [8:0]                      in_step;
  logic [8:0]                      out_step;
  logic [8:0]                      flag_step;
  logic                            flag_pending;
  logic                            capture_clock;

  // Cost a soft value against an expected bit
  function automatic logic [5:0] cost(input logic expected, input logic [3:0] sample);
    logic [5:0] value;
    value = {{2{sample[3]}}, sample};
    return expected ? 6'd7 - value : 6'd7 + value;
  endfunction

  // Accept a step
  // A new step overwrites the decision word from its phase 1 on, so the word
  // of the previous step must be written by its phase 0.
  assign last = active && phase == 3'(STEP_CYCLES - 1);
  assign pending_next = last || (pending && !write_now);
  assign in_ready = !restart && (!active || last) && (!pending_next || held_blocks_next <= 3'd3);
  assign take = in_valid && in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= 3'd0;
    end else if (restart) begin
      active <= 1'b0;
      phase <= 3'd0;
    end else if (take) begin
      active <= 1'b1;
      phase <= 3'd0;
    end else if (last) begin
      active <= 1'b0;
      phase <= 3'd0;
    end else if (active) begin
      phase <= phase + 3'd1;
    end
  end

  // Load the branch metrics, indexed by the expected X and Y
  always_ff @(posedge clk) begin
    if (take) begin
      for (int code = 0; code < 4; code++) begin
        branch_metric[code] <= cost(code[1], in_x) + cost(code[0], in_y);
      end
    end
  end

  // Wire the units to the trellis shuffle
  for (genvar unit = 0; unit < ACS_UNITS; unit++) begin : g_unit
    logic [2*PAIRS-1:0][WIDTH-1:0] predecessor_metric;

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      assign predecessor_metric[2 * pair] = path_metric[2 * unit + 2 * ACS_UNITS * pair];
      assign predecessor_metric[2 * pair + 1] = path_metric[2 * unit + 2 * ACS_UNITS * pair + 1];
    end

    viterbi_acs #(
      .UNIT      (unit),
      .ACS_UNITS (ACS_UNITS),
      .WIDTH     (WIDTH)
    ) u_acs (
      .clk                (clk),
      .phase              (phase),
      .predecessor_metric (predecessor_metric),
      .branch_metric      (branch_metric),
      .metric             (unit_metric[unit]),
      .decision           (unit_decision[unit])
    );
  end

  viterbi_metric_bank #(
    .ACS_UNITS (ACS_UNITS),
    .WIDTH     (WIDTH)
  ) u_metric_bank (
    .clk           (clk),
    .rst_n         (rst_n),
    .restart       (restart),
    .scan_en       (scan_en),
    .step_active   (active),
    .phase         (phase),
    .unit_metric   (unit_metric),
    .unit_decision (unit_decision),
    .path_metric   (path_metric),
    .decision_word (decision_word)
  );

  // Share the survivor port
  // The decision write goes first and traceback reads take the other cycles.
  // A write waits while four complete blocks are held, because the oldest one
  // is still being traced back.
  assign write_now = pending && held_blocks <= 3'd3 && !restart;
  assign read_grant = read_request && !write_now && !restart;
  assign block_written = write_now && write_address[5:0] == 6'd63;
  assign held_blocks_next = held_blocks + 3'(block_written) - 3'(traceback_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      held_blocks <= 3'd0;
      write_address <= 8'd0;
    end else if (restart) begin
      pending <= 1'b0;
      held_blocks <= 3'd0;
      write_address <= 8'd0;
    end else begin
      pending <= pending_next;
      held_blocks <= held_blocks_next;
      if (write_now) begin
        write_address <= write_address + 8'd1;
      end
    end
  end

  sram_256x64 u_survivor_ram (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (write_now || read_grant),
    .write        (write_now),
    .address      (write_now ? write_address : read_address),
    .write_data   (decision_word),
    .read_data    (read_data),
    .test_enable  (test_enable),
    .test_access  (test_access),
    .test_write   (test_write),
    .test_address (test_address),
    .test_data    ({32{test_pattern}})
  );

  // Capture the whole survivor word for the memory test
  // The traceback takes one bit of the word straight from the macro, so no register holds all of it.
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (test_capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    test_word <= read_data;
  end

  viterbi_traceback u_traceback (
    .clk           (clk),
    .rst_n         (rst_n),
    .restart       (restart),
    .start_allowed (held_blocks >= 3'd3),
    .request       (read_request),
    .grant         (read_grant),
    .address       (read_address),
    .read_data     (read_data),
    .space         (space),
    .push          (push),
    .push_bit      (push_bit),
    .done          (traceback_done),
    .active        (traceback_active)
  );

  viterbi_lifo u_lifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .restart   (restart),
    .scan_en   (scan_en),
    .push      (push),
    .push_bit  (push_bit),
    .space     (space),
    .out_valid (lifo_valid),
    .out_ready (out_ready),
    .out_bit   (out_bit)
  );

  assign out_valid = lifo_valid;
  assign take_out = lifo_valid && out_ready;

  // Follow the frame flag by step count
  assign out_frame = lifo_valid && flag_pending && out_step == flag_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_step <= 9'd0;
      out_step <= 9'd0;
      flag_step <= 9'd0;
      flag_pending <= 1'b0;
    end else if (restart) begin
      in_step <= 9'd0;
      out_step <= 9'd0;
      flag_step <= 9'd0;
      flag_pending <= 1'b0;
    end else begin
      if (take) begin
        in_step <= in_step + 9'd1;
      end
      if (take_out) begin
        out_step <= out_step + 9'd1;
      end
      if (take_out && out_frame) begin
        flag_pending <= 1'b0;
      end
      if (take && in_frame) begin
        flag_pending <= 1'b1;
        flag_step <= in_step;
      end
    end
  end

  // Report work that ends without more input
  assign busy = active || pending || traceback_active || held_blocks >= 3'd3 || lifo_valid;

endmodule
