// Time deinterleaver

module time_deint (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  il_sel,

  input  logic        word_valid,
  output logic        word_ready,
  input  logic [6:0]  word_line,
  input  logic [63:0] word_data,
  input  logic        word_last,
  input  logic        word_frame,

  output logic        burst_grant,
  output logic        filling,
  output logic        read_pass_active,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [6:0]  out_line,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic        out_frame,

  input  logic [8:0]  test_enable,
  input  logic [8:0]  test_access,
  input  logic        test_write,
  input  logic [10:0] test_address,
  input  logic [1:0]  test_pattern,
  input  logic [8:0]  test_capture
);

  localparam int LINES = 96;
  localparam int LINE_SLOTS = 128;

  logic [2:0]  interleave;
  logic [8:0]  first_length;
  logic [8:0]  fill_target;
  logic [8:0]  fill_count;

  logic        start_request;
  logic        pass_read;
  logic        read_pending;
  logic        read_active;
  logic        write_has_word;
  logic        pass_frame;

  logic        walk_valid;
  logic [6:0]  walk_line;
  logic [14:0] walk_base;
  logic [8:0]  walk_length;

  logic        fetch_valid;
  logic [6:0]  fetch_line;
  logic [14:0] fetch_base;
  logic [8:0]  fetch_length;
  logic [8:0]  fetch_pointer;

  logic        access_valid;
  logic [6:0]  access_line;
  logic [14:0] access_address;
  logic [8:0]  access_pointer_next;
  logic        access_last;

  logic [8:0]  pointer [LINE_SLOTS];
  logic [LINES-1:0] pointer_load;
  logic [LINES-1:0] pointer_clock;
  logic [8:0]  pointer_next;

  logic        write_issue;
  logic        read_issue;
  logic        issue;
  logic        advance;
  logic        last_write;
  logic        read_start;
  logic        drain;
  logic        last_read_out;
  logic [1:0]  reads_in_flight;
  logic        read_room;

  logic [8:0]  ram_enable;
  logic        ram_write;
  logic [10:0] ram_address;
  logic [63:0] ram_write_data;
  logic        write_data_clock;
  logic [8:0]  access_macro;
  logic [8:0][63:0] ram_read_data;
  logic [63:0] test_data;
  logic        capture_enable;

  logic        read_issued;
  logic        read_returned;
  logic        capture_valid;
  logic        capture_fire;
  logic [6:0]  line_out;

  // Decode interleave length
  always_comb begin
    case (il_sel)
      2'd0: interleave = 3'd0;
      2'd1: interleave = 3'd1;
      2'd2: interleave = 3'd2;
      default: interleave = 3'd4;
    endcase
  end

  always_comb begin
    case (il_sel)
      2'd0: first_length = 9'd1;
      2'd1: first_length = 9'd96;
      2'd2: first_length = 9'd191;
      default: first_length = 9'd381;
    endcase
  end

  always_comb begin
    case (il_sel)
      2'd0: fill_target = 9'd0;
      2'd1: fill_target = 9'd95;
      2'd2: fill_target = 9'd190;
      default: fill_target = 9'd380;
    endcase
  end

  assign filling = fill_count != fill_target;

  // Pick the transfers of this cycle
  assign word_ready = access_valid & ~pass_read & ~restart;
  assign write_issue = word_ready & word_valid;

  assign reads_in_flight = {1'b0, read_issued} + {1'b0, read_returned} + {1'b0, capture_valid};
  assign out_valid = capture_valid & ~restart;
  assign drain = out_valid & out_ready;
  assign read_room = (reads_in_flight < 2'd2) | drain;
  assign read_issue = access_valid & pass_read & read_room & ~restart;

  assign issue = write_issue | read_issue;
  assign advance = ~access_valid | issue;

  assign last_write = write_issue & access_last;
  assign last_read_out = drain & out_last;
  assign read_start = read_pending & out_ready & ~restart;

  // Sequence write and read passes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_request <= 1'b1;
      pass_read <= 1'b0;
      read_pending <= 1'b0;
      read_active <= 1'b0;
      write_has_word <= 1'b0;
      fill_count <= '0;
      pass_frame <= 1'b0;
    end else if (restart) begin
      start_request <= 1'b1;
      pass_read <= 1'b0;
      read_pending <= 1'b0;
      read_active <= 1'b0;
      write_has_word <= 1'b0;
      fill_count <= '0;
      pass_frame <= 1'b0;
    end else begin
      start_request <= (last_write & filling) | read_start | last_read_out;

      if (write_issue) begin
        write_has_word <= 1'b1;
        pass_frame <= word_frame;
      end

      if (last_write) begin
        write_has_word <= 1'b0;
        if (filling) begin
          fill_count <= fill_count + 9'd1;
        end else begin
          pass_read <= 1'b1;
          read_pending <= 1'b1;
        end
      end

      if (read_start) begin
        read_pending <= 1'b0;
        read_active <= 1'b1;
      end

      if (last_read_out) begin
        read_active <= 1'b0;
        pass_read <= 1'b0;
      end
    end
  end

  // Grant bursts
  // A write pass with no word yet grants too, since an empty symbol buffer at the
  // end of the fill, or at I = 0, would otherwise never be refilled.
  assign burst_grant = filling | read_active | (~pass_read & ~write_has_word);
  assign read_pass_active = read_active;

  // Walk the lines in order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
      walk_line <= '0;
      walk_base <= '0;
      walk_length <= '0;
    end else if (restart) begin
      walk_valid <= 1'b0;
      walk_line <= '0;
      walk_base <= '0;
      walk_length <= '0;
    end else if (start_request) begin
      walk_valid <= 1'b1;
      walk_line <= '0;
      walk_base <= '0;
      walk_length <= first_length;
    end else if (advance && walk_valid) begin
      walk_base <= walk_base + {6'd0, walk_length};
      walk_length <= walk_length - {6'd0, interleave};
      if (walk_line == 7'd95) begin
        walk_valid <= 1'b0;
      end else begin
        walk_line <= walk_line + 7'd1;
      end
    end
  end

  // Fetch the line pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else if (restart) begin
      fetch_valid <= 1'b0;
    end else if (advance) begin
      fetch_valid <= walk_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      fetch_line <= walk_line;
      fetch_base <= walk_base;
      fetch_length <= walk_length;
      fetch_pointer <= pointer[walk_line];
    end
  end

  // Form the word address and the next pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else if (restart) begin
      access_valid <= 1'b0;
    end else if (advance) begin
      access_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      access_line <= fetch_line;
      access_address <= fetch_base + {6'd0, fetch_pointer};
      access_last <= fetch_line == 7'd95;
      if (fetch_pointer + 9'd1 == fetch_length) begin
        access_pointer_next <= '0;
      end else begin
        access_pointer_next <= fetch_pointer + 9'd1;
      end
    end
  end

  // Store line pointers behind one gate each
  assign pointer_next = restart ? 9'd0 : access_pointer_next;

  for (genvar line = 0; line < LINES; line++) begin : g_pointer
    assign pointer_load[line] = restart | (write_issue & (access_line == 7'(line)));

    clock_gate u_pointer_gate (
      .clk         (clk),
      .enable      (pointer_load[line]),
      .test_enable (scan_en),
      .gated_clk   (pointer_clock[line])
    );

    logic [8:0] stored;

    always_ff @(posedge pointer_clock[line] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= pointer_next;
      end
    end

    assign pointer[line] = stored;
  end

  // Tie off the unused pointer slots
  // The walk stops at line 95, so slots 96 to 127 are never read. They read zero
  // so that every value of the 7-bit line index selects a defined pointer.
  for (genvar line = LINES; line < LINE_SLOTS; line++) begin : g_unused_pointer
    assign pointer[line] = '0;
  end

  // Register the macro port
  always_comb begin
    access_macro = '0;
    access_macro[access_address[14:11]] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= '0;
      ram_write <= 1'b0;
    end else if (issue) begin
      ram_enable <= access_macro;
      ram_write <= write_issue;
    end else begin
      ram_enable <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      ram_address <= access_address[10:0];
    end
  end

  clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_issue),
    .test_enable (scan_en),
    .gated_clk   (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    ram_write_data <= word_data;
  end

  // Hold the delay lines in nine macros
  assign test_data = {32{test_pattern}};

  sram_2048x64 u_line_ram0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (ram_enable[0]),
    .write        (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data[0]),
    .test_enable  (test_enable[0]),
    .test_access  (test_access[0]),
    .test_write   (test_write),
    .test_address (test_address),
    .test_data    (test_data)
  );

  sram_2048x64 u_line_ram1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (ram_enable[1]),
    .write        (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data[1]),
    .test_enable  (test_enable[1]),
    .test_access  (test_access[1]),
    .test_write   (test_write),
    .test_address (test_address),
    .test_data    (test_data)
  );

  sram_2048x64 u_line_ram2 (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (ram_enable[2]),
    .write        (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data[2]),
    .test_enable  (test_enable[2]),
    .test_access  (test_access[2]),
    .test_write   (test_write),
    .test_address (test_address),
    .test_data    (test_data)
  );

  sram_2048x64 u_line_ram3 (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (ram_enable[3]),
    .write        (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data[3]),
    .test_enable  (test_enable[3]),
    .test_access  (test_access[3]),
    .test_write   (test_write),
    .test_address (test_address),
    .test_data    (test_data)
  );

  sram_2048x64 u_line_ram4 (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (ram_enable[4]),
    .write        (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data[4]),
    .test_enable  (test_enable[4]),
    .test_access  (test_access[4]),
    .test_write   (test_write),
    .test_address (test_address),
    .test_data    (test_data)
  );

  sram_2048x64 u_line_ram5 (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (ram_enable[5]),
    .write        (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data[5]),
    .test_enable  (test_enable[5]),
    .test_access  (test_access[5]),
    .test_write   (test_write),
    .test_address (test_address),
    .test_data    (test_data)
  );

  sram_2048x64 u_line_ram6 (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (ram_enable[6]),
    .write        (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data[6]),
    .test_enable  (test_enable[6]),
    .test_access  (test_access[6]),
    .test_write   (test_write),
    .test_address (test_address),
    .test_data    (test_data)
  );

  sram_2048x64 u_line_ram7 (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (ram_enable[7]),
    .write        (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data[7]),
    .test_enable  (test_enable[7]),
    .test_access  (test_access[7]),
    .test_write   (test_write),
    .test_address (test_address),
    .test_data    (test_data)
  );

  sram_2048x64 u_line_ram8 (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (ram_enable[8]),
    .write        (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data[8]),
    .test_enable  (test_enable[8]),
    .test_access  (test_access[8]),
    .test_write   (test_write),
    .test_address (test_address),
    .test_data    (test_data)
  );

  // Track reads in flight
  // A returned word that cannot be captured stays on its macro output, since no
  // further read is issued until it moves on.
  assign capture_fire = read_returned & (~capture_valid | drain);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
      capture_valid <= 1'b0;
    end else if (restart) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_issued <= read_issue;
      read_returned <= read_issued | (read_returned & ~capture_fire);
      capture_valid <= capture_fire | (capture_valid & ~drain);
    end
  end

  // Select and capture the returned word
  assign capture_enable = capture_fire | (|test_capture);

  time_deint_read_select u_read_select (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .select_load    (read_issued),
    .select_next    (ram_enable),
    .test_select    (test_capture),
    .capture_enable (capture_enable),
    .read_data      (ram_read_data),
    .captured_data  (out_data)
  );

  // Number the words of the read pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_out <= '0;
    end else if (restart) begin
      line_out <= '0;
    end else if (drain) begin
      if (out_last) begin
        line_out <= '0;
      end else begin
        line_out <= line_out + 7'd1;
      end
    end
  end

  assign out_line = line_out;
  assign out_last = line_out == 7'd95;
  assign out_frame = pass_frame;

endmodule
