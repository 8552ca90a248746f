// Memory test controller

module memory_test (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        control_write,
  input  logic [5:0]  control_data,
  output logic        test_single,
  output logic [3:0]  test_macro,
  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic [3:0]  fail_macro,
  output logic [10:0] fail_address,
  output logic        hold,

  output logic [13:0] macro_enable,
  output logic [13:0] macro_access,
  output logic        access_write,
  output logic [10:0] access_address,
  output logic [1:0]  access_pattern,

  input  logic [63:0] line_word,
  input  logic [15:0] symbol_word,
  input  logic [15:0] order_word,
  input  logic [63:0] survivor_word,
  input  logic [31:0] branch_word,
  input  logic [15:0] codeword_word
);

  localparam logic [3:0] LAST_MACRO = 4'd13;
  localparam logic [3:0] SYMBOL_MACRO = 4'd9;
  localparam logic [3:0] ORDER_MACRO = 4'd10;
  localparam logic [3:0] SURVIVOR_MACRO = 4'd11;
  localparam logic [3:0] BRANCH_MACRO = 4'd12;
  localparam logic [3:0] CODEWORD_MACRO = 4'd13;

  typedef enum logic [2:0] {
    IDLE,
    ENTER_QUIET,
    ENTER,
    MARCH,
    EXIT_QUIET,
    EXIT,
    DRAIN_FIRST,
    DRAIN_SECOND
  } phase_t;

  phase_t      phase;
  logic [3:0]  macro;
  logic [3:0]  last_macro;
  logic        background;
  logic [2:0]  element;
  logic [10:0] address;
  logic        second;

  logic        accepted;
  logic        start;
  logic        field_clock;
  logic        state_clock;
  logic        pipeline_clock;
  logic        result_clock;

  logic [10:0] last_address;
  logic        descending;
  logic        word_end;
  logic        address_end;
  logic        element_end;
  logic        operation_write;
  logic        operation_value;
  logic [1:0]  pattern;
  logic        enable_next;
  logic        access_next;
  logic [13:0] macro_select;

  logic [3:0]       check_read;
  logic [3:0][3:0]  check_macro;
  logic [3:0][10:0] check_address;
  logic [3:0][1:0]  check_pattern;
  logic [63:0]      read_word;
  logic [63:0]      width_mask;
  logic [63:0]      expected;
  logic             mismatch;
  logic             record;

  // Take a TEST_CONTROL write
  // The write is ignored while a test runs, and when it names a single macro that does not exist.
  assign accepted = control_write & ~busy & ~(control_data[1] & (control_data[5:2] > LAST_MACRO));
  assign start = accepted & control_data[0];

  clock_gate u_field_gate (
    .clk         (clk),
    .enable      (accepted),
    .test_enable (scan_en),
    .gated_clk   (field_clock)
  );

  always_ff @(posedge field_clock or negedge rst_n) begin
    if (!rst_n) begin
      test_single <= 1'b0;
      test_macro <= 4'd0;
    end else begin
      test_single <= control_data[1];
      test_macro <= control_data[5:2];
    end
  end

  // Stop the ports from the start, and hold the data path while busy
  assign busy = phase != IDLE;
  assign hold = start | busy;

  // Size each macro
  always_comb begin
    case (macro)
      SYMBOL_MACRO:   last_address = 11'd1023;
      ORDER_MACRO:    last_address = 11'd1023;
      SURVIVOR_MACRO: last_address = 11'd255;
      BRANCH_MACRO:   last_address = 11'd511;
      CODEWORD_MACRO: last_address = 11'd511;
      default:        last_address = 11'd2047;
    endcase
  end

  // Decode the March C- operation
  // M0 writes 0 upward, M1 to M4 read then write each word (M3 and M4 downward), and M5 reads 0 upward.
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign word_end = (element == 3'd0) | (element == 3'd5) | second;
  assign address_end = descending ? (address == 11'd0) : (address == last_address);
  assign element_end = word_end & address_end;
  assign operation_write = (element == 3'd0) | second;
  assign operation_value = operation_write ? ((element == 3'd1) | (element == 3'd3))
                                           : ((element == 3'd2) | (element == 3'd4));

  // Form the background
  // The checkerboard's 0 is 0x5555 at even addresses and 0xAAAA at odd ones, so an even bit holds
  // the inverse of the value and the address parity.
  assign pattern[0] = background ? ~(operation_value ^ address[0]) : operation_value;
  assign pattern[1] = background ? (operation_value ^ address[0]) : operation_value;

  // Step through the macros and the March elements
  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (hold),
    .test_enable (scan_en),
    .gated_clk   (state_clock)
  );

  always_ff @(posedge state_clock or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      macro <= 4'd0;
      last_macro <= 4'd0;
      background <= 1'b0;
      element <= 3'd0;
      address <= 11'd0;
      second <= 1'b0;
      done <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= ENTER_QUIET;
            macro <= control_data[1] ? control_data[5:2] : 4'd0;
            last_macro <= control_data[1] ? control_data[5:2] : LAST_MACRO;
            done <= 1'b0;
          end
        end
        ENTER_QUIET: begin
          phase <= ENTER;
        end
        ENTER: begin
          phase <= MARCH;
          background <= 1'b0;
          element <= 3'd0;
          address <= 11'd0;
          second <= 1'b0;
        end
        MARCH: begin
          second <= ~word_end;
          if (element_end && element == 3'd5) begin
            element <= 3'd0;
            address <= 11'd0;
            background <= 1'b1;
            if (background) begin
              phase <= EXIT_QUIET;
            end
          end else if (element_end) begin
            element <= element + 3'd1;
            address <= ((element == 3'd2) | (element == 3'd3)) ? last_address : 11'd0;
          end else if (word_end) begin
            address <= descending ? address - 11'd1 : address + 11'd1;
          end
        end
        EXIT_QUIET: begin
          phase <= EXIT;
        end
        EXIT: begin
          if (macro == last_macro) begin
            phase <= DRAIN_FIRST;
          end else begin
            phase <= ENTER_QUIET;
            macro <= macro + 4'd1;
          end
        end
        DRAIN_FIRST: begin
          phase <= DRAIN_SECOND;
        end
        default: begin
          phase <= IDLE;
          done <= 1'b1;
        end
      endcase
    end
  end

  // Register the port signals for all 14 macros
  // A macro is handed over from the cycle after its quiet cycle to the quiet cycle before it is
  // handed back, and accessed only in between.
  assign enable_next = (phase == ENTER) | (phase == MARCH) | (phase == EXIT_QUIET);
  assign access_next = phase == MARCH;

  always_comb begin
    for (int k = 0; k < 14; k++) begin
      macro_select[k] = macro == 4'(k);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= '0;
      macro_access <= '0;
      check_read <= '0;
    end else begin
      macro_enable <= macro_select & {14{enable_next}};
      macro_access <= macro_select & {14{access_next}};
      check_read <= {check_read[2:0], access_next & ~operation_write};
    end
  end

  // Carry each read's expected word, macro and address to its comparison
  // Stage 0 drives the macros. The word reaches the capture register two edges after stage 1, through
  // the register stage near its macro group, and is compared with stage 3.
  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clock)
  );

  always_ff @(posedge pipeline_clock) begin
    access_write <= operation_write;
    check_macro <= {check_macro[2:0], macro};
    check_address <= {check_address[2:0], address};
    check_pattern <= {check_pattern[2:0], pattern};
  end

  assign access_address = check_address[0];
  assign access_pattern = check_pattern[0];

  // Select the captured word
  always_comb begin
    read_word = '0;
    width_mask = '0;
    case (check_macro[3])
      SYMBOL_MACRO: begin
        read_word[15:0] = symbol_word;
        width_mask[15:0] = '1;
      end
      ORDER_MACRO: begin
        read_word[15:0] = order_word;
        width_mask[15:0] = '1;
      end
      SURVIVOR_MACRO: begin
        read_word = survivor_word;
        width_mask = '1;
      end
      BRANCH_MACRO: begin
        read_word[31:0] = branch_word;
        width_mask[31:0] = '1;
      end
      CODEWORD_MACRO: begin
        read_word[15:0] = codeword_word;
        width_mask[15:0] = '1;
      end
      default: begin
        read_word = line_word;
        width_mask = '1;
      end
    endcase
  end

  // Compare with the expected word
  assign expected = {32{check_pattern[3]}};
  assign mismatch = check_read[3] & (|((read_word ^ expected) & width_mask));
  assign record = mismatch & ~fail;

  // Keep the first failing read
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (start | record),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
      fail_macro <= 4'd0;
      fail_address <= 11'd0;
    end else if (start) begin
      fail <= 1'b0;
      fail_macro <= 4'd0;
      fail_address <= 11'd0;
    end else begin
      fail <= 1'b1;
      fail_macro <= check_macro[3];
      fail_address <= check_address[3];
    end
  end

endmodule
