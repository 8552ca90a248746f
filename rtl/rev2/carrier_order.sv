// Carrier order buffer

module carrier_order (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [6:0]  in_line,
  input  logic [63:0] in_data,
  input  logic        in_last,
  input  logic        in_frame,

  output logic        cell_valid,
  input  logic        cell_ready,
  output logic [15:0] cell_data,
  output logic        cell_first,
  output logic        cell_frame,
  input  logic        test_enable,
  input  logic        test_access,
  input  logic        test_write,
  input  logic [9:0]  test_address,
  input  logic [1:0]  test_pattern,
  input  logic        test_capture
);

  logic [1:0]  half_full;
  logic [1:0]  half_frame;

  logic        write_half;
  logic        word_held;
  logic [63:0] word_cells;
  logic        word_clock;
  logic [1:0]  word_step;
  logic [8:0]  word_address;
  logic        word_last;
  logic [6:0]  line_start;
  logic [6:0]  next_line_start;
  logic [15:0] write_cell;
  logic        in_accept;
  logic        write_go;
  logic        symbol_written;

  logic        read_half;
  logic [8:0]  read_index;
  logic [1:0]  reads_in_flight;
  logic        read_issue;
  logic        symbol_read;

  logic        port_enable;
  logic        port_write;
  logic [9:0]  port_address;
  logic [15:0] port_write_data;
  logic [15:0] port_read_data;

  logic        read_issued;
  logic        issued_first;
  logic        issued_frame;
  logic        read_returned;
  logic        returned_first;
  logic        returned_frame;
  logic        capture_fire;
  logic        output_valid;
  logic        drain;

  // Give the demapper's reads the port first
  // Reads are decided from registers only, so in_ready never waits on the
  // demapper's handshake.
  assign reads_in_flight = {1'b0, read_issued} + {1'b0, read_returned} + {1'b0, output_valid};
  assign read_issue = half_full[read_half] & (reads_in_flight < 2'd2) & ~restart;
  assign write_go = word_held & ~read_issue & ~restart;

  // Take a word when its cells can follow
  assign in_ready = ~restart & ~half_full[write_half]
                  & (~word_held | ((word_step == 2'd3) & ~word_last & ~read_issue));
  assign in_accept = in_valid & in_ready;
  assign symbol_written = write_go & (word_step == 2'd3) & word_last;
  assign symbol_read = read_issue & (read_index == 9'd383);
  assign next_line_start = (line_start >= 7'd19) ? line_start - 7'd19 : line_start + 7'd77;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (in_accept),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word_cells <= in_data;
  end

  // Step through each word's four cells
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_held <= 1'b0;
      word_step <= '0;
      word_address <= '0;
      word_last <= 1'b0;
      line_start <= '0;
      write_half <= 1'b0;
    end else if (restart) begin
      word_held <= 1'b0;
      word_step <= '0;
      word_address <= '0;
      word_last <= 1'b0;
      line_start <= '0;
      write_half <= 1'b0;
    end else begin
      if (write_go) begin
        word_step <= word_step + 2'd1;
        word_address <= word_address + 9'd96;
        if (word_step == 2'd3) begin
          word_held <= 1'b0;
        end
      end

      if (symbol_written) begin
        write_half <= ~write_half;
      end

      if (in_accept) begin
        word_held <= 1'b1;
        word_step <= '0;
        word_address <= {2'd0, line_start};
        word_last <= in_last;
        if (in_last) begin
          line_start <= '0;
        end else begin
          line_start <= next_line_start;
        end
      end
    end
  end

  // Track full halves and their frame flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_full <= '0;
      half_frame <= '0;
      read_half <= 1'b0;
      read_index <= '0;
    end else if (restart) begin
      half_full <= '0;
      half_frame <= '0;
      read_half <= 1'b0;
      read_index <= '0;
    end else begin
      if (in_accept) begin
        half_frame[write_half] <= in_frame;
      end

      if (symbol_written) begin
        half_full[write_half] <= 1'b1;
      end

      if (read_issue) begin
        if (symbol_read) begin
          read_index <= '0;
          read_half <= ~read_half;
          half_full[read_half] <= 1'b0;
        end else begin
          read_index <= read_index + 9'd1;
        end
      end
    end
  end

  // Register the buffer port
  always_comb begin
    case (word_step)
      2'd0: write_cell = word_cells[15:0];
      2'd1: write_cell = word_cells[31:16];
      2'd2: write_cell = word_cells[47:32];
      default: write_cell = word_cells[63:48];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      port_address <= '0;
    end else begin
      port_enable <= read_issue | write_go;
      port_write <= write_go;
      if (read_issue) begin
        port_address <= {read_half, read_index};
      end else if (write_go) begin
        port_address <= {write_half, word_address};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      port_write_data <= write_cell;
    end
  end

  sram_1024x16 u_order_ram (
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

  // Follow reads to the output
  // A returned cell that cannot move on stays on the macro output, since at
  // most two reads are outstanding.
  assign cell_valid = output_valid & ~restart;
  assign drain = cell_valid & cell_ready;
  assign capture_fire = read_returned & (~output_valid | drain);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
      output_valid <= 1'b0;
    end else if (restart) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      read_issued <= read_issue;
      read_returned <= read_issued | (read_returned & ~capture_fire);
      output_valid <= capture_fire | (output_valid & ~drain);
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      issued_first <= read_index == 9'd0;
      issued_frame <= half_frame[read_half] & (read_index == 9'd0);
    end
    if (read_issued) begin
      returned_first <= issued_first;
      returned_frame <= issued_frame;
    end
    if (capture_fire | test_capture) begin
      cell_data <= port_read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_first <= 1'b0;
      cell_frame <= 1'b0;
    end else if (capture_fire) begin
      cell_first <= returned_first;
      cell_frame <= returned_frame;
    end
  end

endmodule
