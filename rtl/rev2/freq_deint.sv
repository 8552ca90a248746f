// Frequency deinterleaver

module freq_deint (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        hold,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        cell_valid,
  output logic        cell_ready,
  input  logic [5:0]  cell_i,
  input  logic [5:0]  cell_q,
  input  logic [3:0]  cell_csi,
  input  logic        cell_first,
  input  logic        cell_frame,

  input  logic        burst_grant,

  output logic        word_valid,
  input  logic        word_ready,
  output logic [6:0]  word_line,
  output logic [63:0] word_data,
  output logic        word_last,
  output logic        word_frame,

  output logic        burst_active,
  output logic        input_idle,
  input  logic        test_enable,
  input  logic        test_access,
  input  logic        test_write,
  input  logic [9:0]  test_address,
  input  logic [1:0]  test_pattern,
  input  logic        test_capture,
  output logic [15:0] test_word
);

  logic        running;
  logic        in_burst;
  logic        fill_half;
  logic [8:0]  burst_position;
  logic [1:0]  half_full;
  logic [1:0]  half_frame;

  logic        start_open;
  logic        accept;
  logic        store;
  logic [8:0]  store_position;
  logic        burst_done;

  logic        read_half;
  logic        pass_running;
  logic        pass_frame;
  logic        pass_start;
  logic        pass_end;

  logic        carrier_valid;
  logic [8:0]  carrier;
  logic [6:0]  line_start;
  logic [6:0]  next_line_start;
  logic [1:0]  carrier_step;
  logic [6:0]  carrier_line;
  logic [8:0]  carrier_place;

  logic        position_valid;
  logic [8:0]  position;
  logic        position_word_end;
  logic        position_pass_end;
  logic        position_take;
  logic        read_issue;

  logic        port_enable;
  logic        port_write;
  logic [9:0]  port_address;
  logic [15:0] port_write_data;
  logic [15:0] port_read_data;

  logic        read_issued;
  logic        issued_word_end;
  logic        issued_frame;
  logic        read_returned;
  logic        returned_word_end;
  logic        returned_frame;

  logic [47:0] assembly;
  logic        assembly_clock;
  logic        assembly_load;
  logic        word_load;
  logic        word_clock;
  logic        output_valid;
  logic [6:0]  output_line;
  logic        output_frame;
  logic [6:0]  arrival_line;
  logic        drain;

  // Hold the input off until reset has gone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // Accept cells
  assign start_open = running & ~half_full[fill_half] & burst_grant;
  // Take no cell while a memory test holds the data path. The hold is on a cycle before the data
  // path's reset asserts.
  assign cell_ready = ~restart & ~hold & (in_burst | start_open);
  assign accept = cell_valid & cell_ready;
  assign store = accept & (in_burst | cell_first);
  assign store_position = cell_first ? 9'd0 : burst_position;
  assign burst_done = store & (store_position == 9'd383);

  assign burst_active = in_burst;
  assign input_idle = ~in_burst & ~(cell_valid & cell_first & start_open);

  // Track the burst and the buffer halves
  assign pass_start = half_full[read_half] & ~pass_running & ~restart;
  assign pass_end = read_issue & position_pass_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_burst <= 1'b0;
      fill_half <= 1'b0;
      burst_position <= '0;
      half_full <= '0;
      half_frame <= '0;
      read_half <= 1'b0;
      pass_running <= 1'b0;
      pass_frame <= 1'b0;
    end else if (restart) begin
      in_burst <= 1'b0;
      fill_half <= 1'b0;
      burst_position <= '0;
      half_full <= '0;
      half_frame <= '0;
      read_half <= 1'b0;
      pass_running <= 1'b0;
      pass_frame <= 1'b0;
    end else begin
      if (store && cell_first) begin
        half_frame[fill_half] <= cell_frame;
      end

      if (burst_done) begin
        in_burst <= 1'b0;
        fill_half <= ~fill_half;
        burst_position <= '0;
        half_full[fill_half] <= 1'b1;
      end else if (store) begin
        in_burst <= 1'b1;
        burst_position <= store_position + 9'd1;
      end

      if (pass_start) begin
        pass_running <= 1'b1;
        pass_frame <= half_frame[read_half];
      end

      if (pass_end) begin
        pass_running <= 1'b0;
        read_half <= ~read_half;
        half_full[read_half] <= 1'b0;
      end
    end
  end

  // Walk the carriers of each line
  assign next_line_start = (line_start >= 7'd19) ? line_start - 7'd19 : line_start + 7'd77;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_valid <= 1'b0;
      carrier <= '0;
      line_start <= '0;
      carrier_step <= '0;
      carrier_line <= '0;
    end else if (restart) begin
      carrier_valid <= 1'b0;
      carrier <= '0;
      line_start <= '0;
      carrier_step <= '0;
      carrier_line <= '0;
    end else if (pass_start) begin
      carrier_valid <= 1'b1;
      carrier <= '0;
      line_start <= '0;
      carrier_step <= '0;
      carrier_line <= '0;
    end else if (position_take && carrier_valid) begin
      if (carrier_step != 2'd3) begin
        carrier_step <= carrier_step + 2'd1;
        carrier <= carrier + 9'd96;
      end else if (carrier_line == 7'd95) begin
        carrier_valid <= 1'b0;
      end else begin
        carrier_step <= '0;
        carrier_line <= carrier_line + 7'd1;
        line_start <= next_line_start;
        carrier <= {2'd0, next_line_start};
      end
    end
  end

  // Look up the received position
  carrier_position u_carrier_position (
    .carrier  (carrier),
    .position (carrier_place)
  );

  assign position_take = ~position_valid | read_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_valid <= 1'b0;
    end else if (restart) begin
      position_valid <= 1'b0;
    end else if (position_take) begin
      position_valid <= carrier_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (position_take) begin
      position <= carrier_place;
      position_word_end <= carrier_step == 2'd3;
      position_pass_end <= (carrier_step == 2'd3) & (carrier_line == 7'd95);
    end
  end

  // Read in cycles the burst leaves free
  // The last cell of a word is read only when the output register will be
  // empty on its return, so returned cells never wait.
  assign read_issue = position_valid & ~store & ~restart & (~position_word_end | ~output_valid | word_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      port_address <= '0;
    end else begin
      port_enable <= store | read_issue;
      port_write <= store;
      if (store) begin
        port_address <= {fill_half, store_position};
      end else if (read_issue) begin
        port_address <= {read_half, position};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      port_write_data <= {cell_i, cell_q, cell_csi};
    end
  end

  // Buffer one symbol in each half
  sram_1024x16 u_symbol_ram (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (port_enable),
    .write        (port_write),
    .address      (port_address),
    .write_data   (port_write_data),
    .read_data    (port_read_data),
    .test_enable  (test_enable),
    .test_access  (test_access),
    .test_write   (test_write),
    .test_address (test_address),
    .test_data    ({8{test_pattern}})
  );

  // Follow reads to the macro output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
    end else if (restart) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      read_issued <= read_issue;
      read_returned <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      issued_word_end <= position_word_end;
      issued_frame <= pass_frame;
    end
    if (read_issued) begin
      returned_word_end <= issued_word_end;
      returned_frame <= issued_frame;
    end
  end

  // Collect three cells, then load the word with the fourth
  // The newest cell is the whole macro word, so the memory test reads its result here.
  assign assembly_load = read_returned | test_capture;

  clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (assembly_load),
    .test_enable (scan_en),
    .gated_clk   (assembly_clock)
  );

  always_ff @(posedge assembly_clock) begin
    assembly <= {port_read_data, assembly[47:16]};
  end

  assign test_word = assembly[47:32];
  assign word_load = read_returned & returned_word_end;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word_data <= {port_read_data, assembly};
  end

  // Hand words to the time deinterleaver
  assign word_valid = output_valid & ~restart;
  assign drain = word_valid & word_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      output_line <= '0;
      output_frame <= 1'b0;
      arrival_line <= '0;
    end else if (restart) begin
      output_valid <= 1'b0;
      output_line <= '0;
      output_frame <= 1'b0;
      arrival_line <= '0;
    end else begin
      if (word_load) begin
        output_valid <= 1'b1;
        output_line <= arrival_line;
        output_frame <= returned_frame;
        if (arrival_line == 7'd95) begin
          arrival_line <= '0;
        end else begin
          arrival_line <= arrival_line + 7'd1;
        end
      end else if (drain) begin
        output_valid <= 1'b0;
      end
    end
  end

  assign word_line = output_line;
  assign word_last = output_line == 7'd95;
  assign word_frame = output_frame;

endmodule
