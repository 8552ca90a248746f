// RS(204,188) decoder

module rs_decoder (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic       in_valid,
  output logic       in_ready,
  input  logic [7:0] in_byte,
  input  logic       in_sync,
  input  logic       in_fill,
  output logic       out_valid,
  input  logic       out_ready,
  output logic [7:0] out_byte,
  output logic       out_first,
  output logic       out_error,
  output logic       out_last,
  output logic       corrected_valid,
  output logic [4:0] corrected_count,
  output logic       busy,
  input  logic       test_enable,
  input  logic       test_access,
  input  logic       test_write,
  input  logic [8:0] test_address,
  input  logic [1:0] test_pattern,
  input  logic       test_capture,
  output logic [15:0] test_word
);

  localparam logic [7:0] LAST_BYTE = 8'd203;
  localparam logic [7:0] DATA_BYTES = 8'd188;
  localparam logic [7:0] LAST_DATA_BYTE = 8'd187;
  localparam logic [6:0] DATA_WORDS = 7'd94;
  localparam logic [2:0] SLOTS = 3'd4;

  // Input side
  logic       receiving;
  logic [7:0] byte_index;
  logic       fill_seen;
  logic [1:0] write_slot;
  logic [15:0] write_word;
  logic       write_pending;
  logic [8:0] write_address;
  logic       syndrome_pending;
  logic [2:0] held_count;

  logic       accept;
  logic       codeword_byte;
  logic [7:0] position;
  logic       last_byte;
  logic       commit;

  // Decoding stages
  logic [127:0] syndromes;
  logic       syndrome_ready;
  logic       locator_valid;
  logic       locator_ready;
  logic [71:0] locator;
  logic [63:0] evaluator;
  logic [4:0] locator_length;
  logic       correction_valid;
  logic       correction_ready;
  logic [63:0] error_position;
  logic [63:0] error_value;
  logic [3:0] error_count;
  logic       decode_failure;

  // Output side
  logic       sending;
  logic [1:0] read_slot;
  logic [6:0] read_word;
  logic       word_held;
  logic [7:0] out_index;
  logic [3:0] pointer;
  logic [7:0] bank_position [8];
  logic [7:0] bank_value [8];
  logic [3:0] bank_count;
  logic       bank_failure;

  logic       bank_load;
  logic       bank_clk;
  logic       load_byte;
  logic       release_word;
  logic       read_request;
  logic       read_grant;
  logic       match;
  logic [7:0] stored_byte;
  logic [7:0] mask;
  logic       release_slot;

  logic       memory_enable;
  logic [8:0] memory_address;
  logic [15:0] read_data;
  logic       capture_clock;

  // Accept bytes while a codeword is open, or when a slot and the syndrome stage are free
  assign in_ready = receiving || (held_count != SLOTS && !syndrome_pending);
  assign accept = in_valid && in_ready;
  assign codeword_byte = accept && (receiving || in_sync);
  assign position = in_sync ? 8'd0 : byte_index;
  assign last_byte = codeword_byte && (position == LAST_BYTE);
  assign commit = last_byte && !(fill_seen || in_fill);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      write_slot <= 2'd0;
      write_pending <= 1'b0;
      syndrome_pending <= 1'b0;
    end else begin
      // Track the open codeword, which a sync byte restarts
      if (codeword_byte) begin
        receiving <= !last_byte;
      end

      // Pair bytes into words, data part only
      write_pending <= codeword_byte && position[0] && (position < DATA_BYTES);

      // Keep a finished codeword, drop a fill packet
      if (commit) begin
        write_slot <= write_slot + 2'd1;
      end

      if (commit) begin
        syndrome_pending <= 1'b1;
      end else if (syndrome_ready) begin
        syndrome_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (codeword_byte) begin
      byte_index <= position + 8'd1;
      fill_seen <= in_sync ? in_fill : (fill_seen || in_fill);
      write_address <= {write_slot, position[7:1]};
      if (position[0]) begin
        write_word[15:8] <= in_byte;
      end else begin
        write_word[7:0] <= in_byte;
      end
    end
  end

  // Count held codewords
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count <= 3'd0;
    end else if (commit && !release_slot) begin
      held_count <= held_count + 3'd1;
    end else if (release_slot && !commit) begin
      held_count <= held_count - 3'd1;
    end
  end

  // Compute syndromes on the fly
  rs_syndrome u_syndrome (
    .clk        (clk),
    .byte_valid (codeword_byte),
    .byte_first (in_sync),
    .byte_data  (in_byte),
    .syndromes  (syndromes)
  );

  // Solve the key equation
  rs_key_equation u_key_equation (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .syndrome_valid (syndrome_pending),
    .syndrome_ready (syndrome_ready),
    .syndromes      (syndromes),
    .result_valid   (locator_valid),
    .result_ready   (locator_ready),
    .locator        (locator),
    .evaluator      (evaluator),
    .locator_length (locator_length)
  );

  // Find error positions and values
  rs_chien_forney u_chien_forney (
    .clk            (clk),
    .rst_n          (rst_n),
    .locator_valid  (locator_valid),
    .locator_ready  (locator_ready),
    .locator        (locator),
    .evaluator      (evaluator),
    .locator_length (locator_length),
    .result_valid   (correction_valid),
    .result_ready   (correction_ready),
    .error_position (error_position),
    .error_value    (error_value),
    .error_count    (error_count),
    .decode_failure (decode_failure)
  );

  // Take the corrections of the next packet to send
  assign correction_ready = !sending;
  assign bank_load = correction_valid && correction_ready;

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_load),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    for (int k = 0; k < 8; k++) begin
      bank_position[k] <= error_position[8 * k +: 8];
      bank_value[k] <= error_value[8 * k +: 8];
    end
    bank_count <= error_count;
    bank_failure <= decode_failure;
  end

  // Read one word ahead, held by the macro until the next read
  assign load_byte = sending && word_held && (!out_valid || out_ready);
  assign release_word = load_byte && out_index[0];
  assign read_request = sending && (read_word != DATA_WORDS) && (!word_held || release_word);
  assign read_grant = read_request && !write_pending;
  assign release_slot = load_byte && (out_index == LAST_DATA_BYTE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      read_slot <= 2'd0;
      word_held <= 1'b0;
    end else begin
      if (bank_load) begin
        sending <= 1'b1;
      end else if (release_slot) begin
        sending <= 1'b0;
      end

      if (release_slot) begin
        read_slot <= read_slot + 2'd1;
      end

      if (read_grant) begin
        word_held <= 1'b1;
      end else if (release_word) begin
        word_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bank_load) begin
      read_word <= 7'd0;
      out_index <= 8'd0;
      pointer <= 4'd0;
    end else begin
      if (read_grant) begin
        read_word <= read_word + 7'd1;
      end

      if (load_byte) begin
        out_index <= out_index + 8'd1;
      end

      if (load_byte && match) begin
        pointer <= pointer + 4'd1;
      end
    end
  end

  // Give writes the buffer port first, so they never wait
  assign memory_enable = write_pending || read_request;
  assign memory_address = write_pending ? write_address : {read_slot, read_word};

  sram_512x16 u_buffer (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (memory_enable),
    .write        (write_pending),
    .address      (memory_address),
    .write_data   (write_word),
    .read_data    (read_data),
    .test_enable  (test_enable),
    .test_access  (test_access),
    .test_write   (test_write),
    .test_address (test_address),
    .test_data    ({8{test_pattern}})
  );

  // Capture the whole buffer word for the memory test
  // The output register takes only the byte being sent, so no register holds all of it.
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (test_capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    test_word <= read_data;
  end

  // Correct the byte on its way out
  assign match = !bank_failure && (pointer < bank_count) && (bank_position[pointer[2:0]] == out_index);
  assign mask = match ? bank_value[pointer[2:0]] : 8'd0;
  assign stored_byte = out_index[0] ? read_data[15:8] : read_data[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_byte <= 8'd0;
      out_first <= 1'b0;
      out_error <= 1'b0;
      out_last <= 1'b0;
      corrected_valid <= 1'b0;
      corrected_count <= 5'd0;
    end else begin
      if (load_byte) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end

      if (load_byte) begin
        out_byte <= stored_byte ^ mask;
        out_first <= (out_index == 8'd0);
        out_last <= (out_index == LAST_DATA_BYTE);
        out_error <= bank_failure;
      end

      corrected_valid <= out_valid && out_ready && out_last;

      if (release_slot) begin
        corrected_count <= bank_failure ? 5'd0 : {1'b0, bank_count};
      end
    end
  end

  assign busy = receiving || syndrome_pending || (held_count != 3'd0) || out_valid;

endmodule
