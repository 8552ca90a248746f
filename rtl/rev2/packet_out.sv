// Packet output stage

module packet_out (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       hold,
  input  logic       in_valid,
  output logic       in_ready,
  input  logic [7:0] in_byte,
  input  logic       in_first,
  input  logic       in_error,
  input  logic       in_last,
  output logic       pkt_valid,
  input  logic       pkt_ready,
  output logic [7:0] pkt_data,
  output logic       pkt_sync,
  output logic       pkt_error,
  output logic       packet_done,
  output logic       packet_error
);

  logic       pkt_last;
  logic       spare_valid;
  logic [7:0] spare_byte;
  logic       spare_first;
  logic       spare_error;
  logic       spare_last;
  logic       advance;

  // Keep pkt_ready within a gate or two of a flop. The spare register takes the byte that arrives while the
  // port stalls, so in_ready comes from a flop.
  // The memory test's hold takes no byte and drops pkt_valid at the edge after its start, a cycle before
  // the data path's reset asserts.
  assign in_ready = !spare_valid && !hold;
  assign advance = !pkt_valid || pkt_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_valid <= 1'b0;
      pkt_data <= 8'd0;
      pkt_sync <= 1'b0;
      pkt_error <= 1'b0;
      pkt_last <= 1'b0;
      spare_valid <= 1'b0;
      packet_done <= 1'b0;
      packet_error <= 1'b0;
    end else begin
      if (hold) begin
        pkt_valid <= 1'b0;
      end else if (advance) begin
        pkt_valid <= spare_valid || in_valid;
        spare_valid <= 1'b0;
      end else if (in_valid) begin
        spare_valid <= 1'b1;
      end

      // Take the spare byte first, else the arriving one
      if (advance) begin
        pkt_data <= spare_valid ? spare_byte : in_byte;
        pkt_sync <= spare_valid ? spare_first : in_first;
        pkt_error <= spare_valid ? spare_error : in_error;
        pkt_last <= spare_valid ? spare_last : in_last;
      end

      // Report the packet when its last byte leaves
      packet_done <= pkt_valid && pkt_ready && pkt_last;
      packet_error <= pkt_valid && pkt_ready && pkt_last && pkt_error;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready) begin
      spare_byte <= in_byte;
      spare_first <= in_first;
      spare_error <= in_error;
      spare_last <= in_last;
    end
  end

endmodule
