// Wellfleet-FEC outer receiver

module wellfleet_fec #(
  parameter int ACS_UNITS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        cell_valid,
  output logic        cell_ready,
  input  logic [5:0]  cell_i,
  input  logic [5:0]  cell_q,
  input  logic [3:0]  cell_csi,
  input  logic        cell_first,
  input  logic        cell_frame,

  output logic        pkt_valid,
  input  logic        pkt_ready,
  output logic [7:0]  pkt_data,
  output logic        pkt_sync,
  output logic        pkt_error,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [15:0] cfg_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Reset synchronizers
  // The data path's reset also asserts while a memory test is busy, from the second edge after the
  // start. The cell input and the packet output stop at the first edge, so that a packet or correction
  // of the access cycle is still counted. The registers, the controller and its register stages have
  // a reset of their own and keep working while the data path is held.
  logic rst_sync_n;
  logic control_rst_n;
  logic cfg_rst_sync_n;
  logic ack_rst_n;
  logic cfg_rst_clk_n;
  logic test_hold;
  logic test_busy;

  reset_sync_hold u_clk_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .hold      (test_busy),
    .rst_out_n (rst_sync_n)
  );

  reset_sync u_control_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (control_rst_n)
  );

  reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_sync_n)
  );

  reset_sync u_ack_reset_sync (
    .clk       (cfg_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (ack_rst_n)
  );

  // Both edges of cfg_rst_n reach the clk domain as a synchronous clear
  sync_2ff u_cfg_reset_to_clk (
    .clk   (clk),
    .rst_n (control_rst_n),
    .d     (cfg_rst_n),
    .q     (cfg_rst_clk_n)
  );

  // Register port crossing
  logic        req_level;
  logic        held_write;
  logic [7:0]  held_addr;
  logic [15:0] held_wdata;
  logic        ack_level;
  logic [15:0] held_rdata;

  // Configuration and status
  logic        restart;
  logic [1:0]  mod_sel;
  logic [2:0]  rate_sel;
  logic [1:0]  il_sel;
  logic        input_idle;
  logic        burst_active;
  logic        burst_grant;
  logic        filling;
  logic        read_pass_active;
  logic        locked;
  logic        viterbi_busy;
  logic        rs_busy;
  logic        packet_done;
  logic        packet_error;
  logic        corrected_valid;
  logic [4:0]  corrected_count;

  // Memory test
  logic        test_control_write;
  logic        test_single;
  logic [3:0]  test_macro;
  logic        test_done;
  logic        test_fail;
  logic [3:0]  test_fail_macro;
  logic [10:0] test_fail_address;
  logic [13:0] macro_enable;
  logic [13:0] macro_access;
  logic        access_write;
  logic [10:0] access_address;
  logic [1:0]  access_pattern;

  logic [8:0]  line_test_enable;
  logic [8:0]  line_test_access;
  logic        line_test_write;
  logic [10:0] line_test_address;
  logic [1:0]  line_test_pattern;
  logic [8:0]  line_test_capture;

  logic        symbol_test_enable;
  logic        symbol_test_access;
  logic        symbol_test_write;
  logic [9:0]  symbol_test_address;
  logic [1:0]  symbol_test_pattern;
  logic        symbol_test_capture;
  logic [15:0] symbol_word;

  logic [3:0]  east_test_enable;
  logic [3:0]  east_test_access;
  logic        east_test_write;
  logic [9:0]  east_test_address;
  logic [1:0]  east_test_pattern;
  logic [3:0]  east_test_capture;
  logic [63:0] survivor_word;
  logic [31:0] branch_word;
  logic [15:0] codeword_word;

  // Streams between units
  logic        word_valid;
  logic        word_ready;
  logic [6:0]  word_line;
  logic [63:0] word_data;
  logic        word_last;
  logic        word_frame;

  logic        line_valid;
  logic        line_ready;
  logic [6:0]  line_index;
  logic [63:0] line_data;
  logic        line_last;
  logic        line_frame;

  logic        carrier_valid;
  logic        carrier_ready;
  logic [15:0] carrier_cell;
  logic        carrier_first;
  logic        carrier_frame;

  logic        soft_valid;
  logic        soft_ready;
  logic [23:0] soft_bits;
  logic        soft_first;
  logic        soft_frame;

  logic        serial_valid;
  logic        serial_ready;
  logic [3:0]  serial_soft;
  logic        serial_frame;

  logic        step_valid;
  logic        step_ready;
  logic [3:0]  step_x;
  logic [3:0]  step_y;
  logic        step_frame;

  logic        decoded_valid;
  logic        decoded_ready;
  logic        decoded_bit;
  logic        decoded_frame;

  logic        byte_valid;
  logic        byte_ready;
  logic [7:0]  byte_data;
  logic        byte_frame;
  logic        byte_fill;

  logic        clear_valid;
  logic        clear_ready;
  logic [7:0]  clear_byte;
  logic        clear_frame;
  logic        clear_fill;
  logic        clear_sync;

  logic        decoded_byte_valid;
  logic        decoded_byte_ready;
  logic [7:0]  decoded_byte;
  logic        decoded_first;
  logic        decoded_error;
  logic        decoded_last;

  cfg_port u_cfg_port (
    .cfg_clk        (cfg_clk),
    .cfg_rst_sync_n (cfg_rst_sync_n),
    .ack_rst_n      (ack_rst_n),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .req_level      (req_level),
    .held_write     (held_write),
    .held_addr      (held_addr),
    .held_wdata     (held_wdata),
    .ack_level      (ack_level),
    .held_rdata     (held_rdata)
  );

  registers #(
    .ACS_UNITS (ACS_UNITS)
  ) u_registers (
    .clk                (clk),
    .rst_n              (control_rst_n),
    .cfg_rst_clk_n      (cfg_rst_clk_n),
    .req_level          (req_level),
    .held_write         (held_write),
    .held_addr          (held_addr),
    .held_wdata         (held_wdata),
    .ack_level          (ack_level),
    .held_rdata         (held_rdata),
    .restart            (restart),
    .mod_sel            (mod_sel),
    .rate_sel           (rate_sel),
    .il_sel             (il_sel),
    .input_idle         (input_idle),
    .filling            (filling),
    .locked             (locked),
    .read_pass_active   (read_pass_active),
    .viterbi_busy       (viterbi_busy),
    .rs_busy            (rs_busy),
    .burst_active       (burst_active),
    .packet_done        (packet_done),
    .packet_error       (packet_error),
    .corrected_valid    (corrected_valid),
    .corrected_count    (corrected_count),
    .test_control_write (test_control_write),
    .test_single        (test_single),
    .test_macro         (test_macro),
    .test_busy          (test_busy),
    .test_done          (test_done),
    .test_fail          (test_fail),
    .test_fail_macro    (test_fail_macro),
    .test_fail_address  (test_fail_address)
  );

  memory_test u_memory_test (
    .clk            (clk),
    .rst_n          (control_rst_n),
    .scan_en        (scan_en),
    .control_write  (test_control_write),
    .control_data   (held_wdata[5:0]),
    .test_single    (test_single),
    .test_macro     (test_macro),
    .busy           (test_busy),
    .done           (test_done),
    .fail           (test_fail),
    .fail_macro     (test_fail_macro),
    .fail_address   (test_fail_address),
    .hold           (test_hold),
    .macro_enable   (macro_enable),
    .macro_access   (macro_access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_pattern (access_pattern),
    .line_word      (line_data),
    .symbol_word    (symbol_word),
    .order_word     (carrier_cell),
    .survivor_word  (survivor_word),
    .branch_word    (branch_word),
    .codeword_word  (codeword_word)
  );

  // Register the test port near each macro group
  memory_test_stage #(
    .MACROS       (9),
    .ADDRESS_BITS (11)
  ) u_line_test_stage (
    .clk            (clk),
    .rst_n          (control_rst_n),
    .scan_en        (scan_en),
    .macro_enable   (macro_enable[8:0]),
    .macro_access   (macro_access[8:0]),
    .access_write   (access_write),
    .access_address (access_address),
    .access_pattern (access_pattern),
    .test_enable    (line_test_enable),
    .test_access    (line_test_access),
    .test_write     (line_test_write),
    .test_address   (line_test_address),
    .test_pattern   (line_test_pattern),
    .test_capture   (line_test_capture)
  );

  memory_test_stage #(
    .MACROS       (1),
    .ADDRESS_BITS (10)
  ) u_symbol_test_stage (
    .clk            (clk),
    .rst_n          (control_rst_n),
    .scan_en        (scan_en),
    .macro_enable   (macro_enable[9]),
    .macro_access   (macro_access[9]),
    .access_write   (access_write),
    .access_address (access_address[9:0]),
    .access_pattern (access_pattern),
    .test_enable    (symbol_test_enable),
    .test_access    (symbol_test_access),
    .test_write     (symbol_test_write),
    .test_address   (symbol_test_address),
    .test_pattern   (symbol_test_pattern),
    .test_capture   (symbol_test_capture)
  );

  memory_test_stage #(
    .MACROS       (4),
    .ADDRESS_BITS (10)
  ) u_east_test_stage (
    .clk            (clk),
    .rst_n          (control_rst_n),
    .scan_en        (scan_en),
    .macro_enable   (macro_enable[13:10]),
    .macro_access   (macro_access[13:10]),
    .access_write   (access_write),
    .access_address (access_address[9:0]),
    .access_pattern (access_pattern),
    .test_enable    (east_test_enable),
    .test_access    (east_test_access),
    .test_write     (east_test_write),
    .test_address   (east_test_address),
    .test_pattern   (east_test_pattern),
    .test_capture   (east_test_capture)
  );

  freq_deint u_freq_deint (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .restart      (restart),
    .hold         (test_busy),
    .scan_en      (scan_en),
    .cell_valid   (cell_valid),
    .cell_ready   (cell_ready),
    .cell_i       (cell_i),
    .cell_q       (cell_q),
    .cell_csi     (cell_csi),
    .cell_first   (cell_first),
    .cell_frame   (cell_frame),
    .burst_grant  (burst_grant),
    .word_valid   (word_valid),
    .word_ready   (word_ready),
    .word_line    (word_line),
    .word_data    (word_data),
    .word_last    (word_last),
    .word_frame   (word_frame),
    .burst_active (burst_active),
    .input_idle   (input_idle),
    .test_mode    (test_mode),
    .test_enable  (symbol_test_enable),
    .test_access  (symbol_test_access),
    .test_write   (symbol_test_write),
    .test_address (symbol_test_address),
    .test_pattern (symbol_test_pattern),
    .test_capture (symbol_test_capture),
    .test_word    (symbol_word)
  );

  time_deint u_time_deint (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .restart          (restart),
    .scan_en          (scan_en),
    .il_sel           (il_sel),
    .word_valid       (word_valid),
    .word_ready       (word_ready),
    .word_line        (word_line),
    .word_data        (word_data),
    .word_last        (word_last),
    .word_frame       (word_frame),
    .burst_grant      (burst_grant),
    .filling          (filling),
    .read_pass_active (read_pass_active),
    .out_valid        (line_valid),
    .out_ready        (line_ready),
    .out_line         (line_index),
    .out_data         (line_data),
    .out_last         (line_last),
    .out_frame        (line_frame),
    .test_mode        (test_mode),
    .test_enable      (line_test_enable),
    .test_access      (line_test_access),
    .test_write       (line_test_write),
    .test_address     (line_test_address),
    .test_pattern     (line_test_pattern),
    .test_capture     (line_test_capture)
  );

  carrier_order u_carrier_order (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .restart      (restart),
    .scan_en      (scan_en),
    .in_valid     (line_valid),
    .in_ready     (line_ready),
    .in_line      (line_index),
    .in_data      (line_data),
    .in_last      (line_last),
    .in_frame     (line_frame),
    .cell_valid   (carrier_valid),
    .cell_ready   (carrier_ready),
    .cell_data    (carrier_cell),
    .cell_first   (carrier_first),
    .cell_frame   (carrier_frame),
    .test_mode    (test_mode),
    .test_enable  (east_test_enable[0]),
    .test_access  (east_test_access[0]),
    .test_write   (east_test_write),
    .test_address (east_test_address[9:0]),
    .test_pattern (east_test_pattern),
    .test_capture (east_test_capture[0])
  );

  demapper u_demapper (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .restart   (restart),
    .mod_sel   (mod_sel),
    .in_valid  (carrier_valid),
    .in_ready  (carrier_ready),
    .in_cell   (carrier_cell),
    .in_first  (carrier_first),
    .in_frame  (carrier_frame),
    .out_valid (soft_valid),
    .out_ready (soft_ready),
    .out_soft  (soft_bits),
    .out_first (soft_first),
    .out_frame (soft_frame)
  );

  bit_deint u_bit_deint (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .restart   (restart),
    .scan_en   (scan_en),
    .mod_sel   (mod_sel),
    .in_valid  (soft_valid),
    .in_ready  (soft_ready),
    .in_soft   (soft_bits),
    .in_first  (soft_first),
    .in_frame  (soft_frame),
    .out_valid (serial_valid),
    .out_ready (serial_ready),
    .out_soft  (serial_soft),
    .out_frame (serial_frame)
  );

  depuncture u_depuncture (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .restart   (restart),
    .rate_sel  (rate_sel),
    .in_valid  (serial_valid),
    .in_ready  (serial_ready),
    .in_soft   (serial_soft),
    .in_frame  (serial_frame),
    .out_valid (step_valid),
    .out_ready (step_ready),
    .out_x     (step_x),
    .out_y     (step_y),
    .out_frame (step_frame)
  );

  viterbi #(
    .ACS_UNITS (ACS_UNITS)
  ) u_viterbi (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .restart      (restart),
    .scan_en      (scan_en),
    .in_valid     (step_valid),
    .in_ready     (step_ready),
    .in_x         (step_x),
    .in_y         (step_y),
    .in_frame     (step_frame),
    .out_valid    (decoded_valid),
    .out_ready    (decoded_ready),
    .out_bit      (decoded_bit),
    .out_frame    (decoded_frame),
    .busy         (viterbi_busy),
    .test_mode    (test_mode),
    .test_enable  (east_test_enable[1]),
    .test_access  (east_test_access[1]),
    .test_write   (east_test_write),
    .test_address (east_test_address[7:0]),
    .test_pattern (east_test_pattern),
    .test_capture (east_test_capture[1]),
    .test_word    (survivor_word)
  );

  byte_deint u_byte_deint (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .restart      (restart),
    .in_valid     (decoded_valid),
    .in_ready     (decoded_ready),
    .in_bit       (decoded_bit),
    .in_frame     (decoded_frame),
    .out_valid    (byte_valid),
    .out_ready    (byte_ready),
    .out_byte     (byte_data),
    .out_frame    (byte_frame),
    .out_fill     (byte_fill),
    .locked       (locked),
    .test_mode    (test_mode),
    .test_enable  (east_test_enable[2]),
    .test_access  (east_test_access[2]),
    .test_write   (east_test_write),
    .test_address (east_test_address[8:0]),
    .test_pattern (east_test_pattern),
    .test_capture (east_test_capture[2]),
    .test_word    (branch_word)
  );

  descrambler u_descrambler (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .restart   (restart),
    .in_valid  (byte_valid),
    .in_ready  (byte_ready),
    .in_byte   (byte_data),
    .in_frame  (byte_frame),
    .in_fill   (byte_fill),
    .out_valid (clear_valid),
    .out_ready (clear_ready),
    .out_byte  (clear_byte),
    .out_frame (clear_frame),
    .out_fill  (clear_fill),
    .out_sync  (clear_sync)
  );

  rs_decoder u_rs_decoder (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .in_valid        (clear_valid),
    .in_ready        (clear_ready),
    .in_byte         (clear_byte),
    .in_sync         (clear_sync),
    .in_fill         (clear_fill),
    .out_valid       (decoded_byte_valid),
    .out_ready       (decoded_byte_ready),
    .out_byte        (decoded_byte),
    .out_first       (decoded_first),
    .out_error       (decoded_error),
    .out_last        (decoded_last),
    .corrected_valid (corrected_valid),
    .corrected_count (corrected_count),
    .busy            (rs_busy),
    .test_mode       (test_mode),
    .test_enable     (east_test_enable[3]),
    .test_access     (east_test_access[3]),
    .test_write      (east_test_write),
    .test_address    (east_test_address[8:0]),
    .test_pattern    (east_test_pattern),
    .test_capture    (east_test_capture[3]),
    .test_word       (codeword_word)
  );

  packet_out u_packet_out (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .hold         (test_hold),
    .in_valid     (decoded_byte_valid),
    .in_ready     (decoded_byte_ready),
    .in_byte      (decoded_byte),
    .in_first     (decoded_first),
    .in_error     (decoded_error),
    .in_last      (decoded_last),
    .pkt_valid    (pkt_valid),
    .pkt_ready    (pkt_ready),
    .pkt_data     (pkt_data),
    .pkt_sync     (pkt_sync),
    .pkt_error    (pkt_error),
    .packet_done  (packet_done),
    .packet_error (packet_error)
  );

  // Scan chains are stitched in the layout flow
  assign scan_out = 8'h00;

endmodule
