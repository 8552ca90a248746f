// Byte deinterleaver

module byte_deint (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic       test_mode,
  input  logic       in_valid,
  output logic       in_ready,
  input  logic       in_bit,
  input  logic       in_frame,
  output logic       out_valid,
  input  logic       out_ready,
  output logic [7:0] out_byte,
  output logic       out_frame,
  output logic       out_fill,
  output logic       locked,
  input  logic       test_enable,
  input  logic       test_access,
  input  logic       test_write,
  input  logic [8:0] test_address,
  input  logic [1:0] test_pattern,
  input  logic       test_capture,
  output logic [31:0] test_word
);

  localparam int BRANCHES = 12;
  localparam int DEPTH = 17;
  localparam int PACKET = 204;
  localparam int FILL_BYTES = 11 * PACKET;
  localparam logic [7:0] SYNC_BYTE = 8'h47;

  // Track byte and packet slots
  logic aligned;
  logic [2:0] bit_count;
  logic [6:0] collected;
  logic collected_frame;
  logic [3:0] slot_branch;
  logic [7:0] slot_position;
  logic [11:0] since_flag;

  // Hold one completed byte
  logic pending_valid;
  logic [7:0] pending_byte;
  logic [3:0] pending_branch;
  logic pending_frame;
  logic pending_fill;
  logic pending_sync;
  logic [10:0] pending_address;
  logic [7:0] pending_pointer;
  logic pending_line_end;
  logic pending_wrapped;

  // Stall the eighth bit while a byte waits
  logic accept;
  logic expected_flag;
  logic realign;
  logic byte_done;

  assign in_ready = !restart && !(pending_valid && bit_count == 3'd7);
  assign accept = in_valid && in_ready;
  assign expected_flag = aligned && bit_count == 3'd0 && slot_position == 8'd0;
  assign realign = accept && in_frame && !expected_flag;
  assign byte_done = accept && aligned && !in_frame && bit_count == 3'd7;

  // Pack bits MSB first from the flagged bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      bit_count <= '0;
      collected_frame <= 1'b0;
      slot_branch <= '0;
      slot_position <= '0;
      since_flag <= '0;
    end else if (restart) begin
      aligned <= 1'b0;
      bit_count <= '0;
      collected_frame <= 1'b0;
      slot_branch <= '0;
      slot_position <= '0;
      since_flag <= '0;
    end else if (accept) begin
      if (in_frame) begin
        aligned <= 1'b1;
        bit_count <= 3'd1;
        collected_frame <= 1'b1;
        if (realign) begin
          slot_branch <= '0;
          slot_position <= '0;
        end
      end else if (aligned) begin
        bit_count <= bit_count + 3'd1;
        if (bit_count == 3'd7) begin
          collected_frame <= 1'b0;
          slot_branch <= (slot_branch == 4'(BRANCHES - 1)) ? 4'd0 : slot_branch + 4'd1;
          slot_position <= (slot_position == 8'(PACKET - 1)) ? 8'd0 : slot_position + 8'd1;
          if (since_flag != 12'(FILL_BYTES)) begin
            since_flag <= since_flag + 12'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      collected <= {collected[5:0], in_bit};
    end
  end

  // Keep branch pointers and written state
  logic [BRANCHES-2:0][7:0] pointer;
  logic [BRANCHES-2:0] wrapped;

  // Derive line lengths and bases in bytes
  function automatic logic [7:0] line_length(input logic [3:0] branch);
    return 8'(DEPTH * (BRANCHES - 1 - int'(branch)));
  endfunction

  function automatic logic [10:0] line_base(input logic [3:0] branch);
    int sum;

    sum = 0;
    for (int k = 0; k < BRANCHES - 1; k++) begin
      if (k < int'(branch)) begin
        sum += DEPTH * (BRANCHES - 1 - k);
      end
    end
    return 11'(sum);
  endfunction

  // Look up the branch of the completing byte
  logic [7:0] slot_pointer;
  logic [10:0] next_address;
  logic slot_wrapped;
  logic line_end;

  always_comb begin
    slot_pointer = '0;
    slot_wrapped = 1'b0;
    for (int k = 0; k < BRANCHES - 1; k++) begin
      if (slot_branch == 4'(k)) begin
        slot_pointer = pointer[k];
        slot_wrapped = wrapped[k];
      end
    end
  end

  assign next_address = line_base(slot_branch) + 11'(slot_pointer);
  assign line_end = slot_pointer == line_length(slot_branch) - 8'd1;

  // Step the memory sequence
  typedef enum logic [1:0] {
    IDLE,
    CAPTURE,
    MERGE
  } phase_t;

  phase_t phase;
  logic out_loaded;
  logic [31:0] word;
  logic [7:0] stored;
  logic [31:0] merged;
  logic memory_enable;
  logic memory_write;
  logic [8:0] memory_address;
  logic [31:0] read_data;
  logic start;
  logic direct;
  logic out_valid_flag;

  assign start = pending_valid && !out_valid_flag && phase == IDLE;
  assign direct = pending_branch == 4'(BRANCHES - 1);

  // Read the oldest byte, masked while its entry is unwritten
  always_comb begin
    stored = word[8 * pending_address[1:0] +: 8];
    if (!pending_wrapped) begin
      stored = 8'd0;
    end

    // Select the lane with constant indices. A variable part-select write is lowered to a shift by a
    // negative amount in a word-level netlist, and a simulator can misread that.
    merged = word;
    for (int lane = 0; lane < 4; lane++) begin
      if (pending_address[1:0] == 2'(lane)) begin
        merged[8 * lane +: 8] = pending_byte;
      end
    end
  end

  assign memory_enable = !restart && ((start && !direct) || phase == MERGE);
  assign memory_write = phase == MERGE;
  assign memory_address = pending_address[10:2];

  sram_512x32 u_branch_ram (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (memory_enable),
    .write        (memory_write),
    .address      (memory_address),
    .write_data   (merged),
    .read_data    (read_data),
    .test_enable  (test_enable),
    .test_access  (test_access),
    .test_write   (test_write),
    .test_address (test_address),
    .test_data    ({16{test_pattern}})
  );

  assign out_loaded = (start && direct) || phase == MERGE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else if (restart) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE:    phase <= (start && !direct) ? CAPTURE : IDLE;
        CAPTURE: phase <= MERGE;
        default: phase <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == CAPTURE || test_capture) begin
      word <= read_data;
    end
  end

  assign test_word = word;

  // Advance the branch pointer after its write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
      wrapped <= '0;
    end else if (restart) begin
      pointer <= '0;
      wrapped <= '0;
    end else if (phase == MERGE) begin
      for (int k = 0; k < BRANCHES - 1; k++) begin
        if (pending_branch == 4'(k)) begin
          pointer[k] <= pending_pointer;
          if (pending_line_end) begin
            wrapped[k] <= 1'b1;
          end
        end
      end
    end
  end

  // Hold the completed byte until the memory sequence takes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (restart) begin
      pending_valid <= 1'b0;
    end else if (byte_done) begin
      pending_valid <= 1'b1;
    end else if (out_loaded) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (byte_done) begin
      pending_byte <= {collected, in_bit};
      pending_branch <= slot_branch;
      pending_frame <= collected_frame;
      pending_fill <= since_flag != 12'(FILL_BYTES);
      pending_sync <= slot_position == 8'd0;
      pending_address <= next_address;
      pending_pointer <= line_end ? 8'd0 : slot_pointer + 8'd1;
      pending_line_end <= line_end;
      pending_wrapped <= slot_wrapped;
    end
  end

  // Register the output
  logic [7:0] out_data;
  logic out_data_frame;
  logic out_data_fill;
  logic [7:0] leaving;

  assign leaving = direct ? pending_byte : stored;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_flag <= 1'b0;
    end else if (restart) begin
      out_valid_flag <= 1'b0;
    end else if (out_loaded) begin
      out_valid_flag <= 1'b1;
    end else if (out_ready) begin
      out_valid_flag <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_loaded) begin
      out_data <= leaving;
      out_data_frame <= pending_frame;
      out_data_fill <= pending_fill;
    end
  end

  assign out_valid = out_valid_flag && !restart;
  assign out_byte = out_data;
  assign out_frame = out_data_frame;
  assign out_fill = out_data_fill;

  // Track lock on the sync bytes
  logic good_seen;
  logic [1:0] bad_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      good_seen <= 1'b0;
      bad_count <= '0;
    end else if (restart) begin
      locked <= 1'b0;
      good_seen <= 1'b0;
      bad_count <= '0;
    end else if (out_loaded && pending_sync) begin
      if (leaving == SYNC_BYTE) begin
        bad_count <= '0;
        good_seen <= !locked && !good_seen;
        if (good_seen) begin
          locked <= 1'b1;
        end
      end else begin
        good_seen <= 1'b0;
        bad_count <= locked ? bad_count + 2'd1 : 2'd0;
        if (bad_count == 2'd3) begin
          locked <= 1'b0;
        end
      end
    end
  end

endmodule
