Interface
=========

Wellfleet-FEC sits between the FFT and equalizer block and the transport interface. You feed it equalized
Mode 3 carrier cells on a valid/ready stream, and it returns 188-byte transport packets on a byte stream.
Both streams run on the main clock ``clk``. A register port on its own clock ``cfg_clk`` sets the modulation,
code rate and interleave length, and reads status and packet counters. Each clock has its own reset.

Every signal of a clock is sampled on the rising edge of that clock and changes only after it. Both streams
follow the same rule: a transfer happens on a rising edge of ``clk`` at which valid and ready are both high, the
sender holds its data while valid is high and ready is low, and valid does not depend combinationally on ready.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 14 8 6 10 62

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 87.5 MHz (11.43 ns). 25 MHz in scan shift.
   * - ``rst_n``
     - in
     - 1
     - none
     - Reset of the ``clk`` domain, active low, asserted asynchronously.
   * - ``cfg_clk``
     - in
     - 1
     -
     - Register port clock, 20 MHz (50 ns), asynchronous to ``clk``. 25 MHz, driven with ``clk``, in scan shift.
   * - ``cfg_rst_n``
     - in
     - 1
     - none
     - Reset of the ``cfg_clk`` domain, active low, asserted asynchronously.
   * - ``cell_valid``
     - in
     - 1
     - ``clk``
     - A cell is on ``cell_i``, ``cell_q``, ``cell_csi``, ``cell_first`` and ``cell_frame``.
   * - ``cell_ready``
     - out
     - 1
     - ``clk``
     - The block takes the cell on this edge if ``cell_valid`` is high.
   * - ``cell_i``
     - in
     - 6
     - ``clk``
     - In-phase value, two's complement.
   * - ``cell_q``
     - in
     - 6
     - ``clk``
     - Quadrature value, two's complement.
   * - ``cell_csi``
     - in
     - 4
     - ``clk``
     - Channel-state weight, unsigned, 15 most reliable, 0 no information.
   * - ``cell_first``
     - in
     - 1
     - ``clk``
     - First cell of a symbol.
   * - ``cell_frame``
     - in
     - 1
     - ``clk``
     - With ``cell_first``, the symbol is the first of an OFDM frame.
   * - ``pkt_valid``
     - out
     - 1
     - ``clk``
     - A packet byte is on ``pkt_data``, ``pkt_sync`` and ``pkt_error``.
   * - ``pkt_ready``
     - in
     - 1
     - ``clk``
     - You take the byte on this edge if ``pkt_valid`` is high.
   * - ``pkt_data``
     - out
     - 8
     - ``clk``
     - Packet byte.
   * - ``pkt_sync``
     - out
     - 1
     - ``clk``
     - First byte of a packet, the transport sync byte.
   * - ``pkt_error``
     - out
     - 1
     - ``clk``
     - The packet could not be corrected. High on all 188 bytes of that packet.
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - Register transfer request.
   * - ``cfg_write``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write, 0 for a read.
   * - ``cfg_addr``
     - in
     - 8
     - ``cfg_clk``
     - Register address.
   * - ``cfg_wdata``
     - in
     - 16
     - ``cfg_clk``
     - Write data.
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - Transfer done. Low while either reset is asserted.
   * - ``cfg_rdata``
     - out
     - 16
     - ``cfg_clk``
     - Read data, valid while ``cfg_ack`` is high. A write returns 0.
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in test: both reset synchronizers are bypassed so that the reset pins act directly. Tie to 0 in use.
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable, also the test enable of every clock gate. Tie to 0 in use.
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - Scan chain inputs, one a chain. Tie to 0 in use.
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - Scan chain outputs. They read 0 until the chains are stitched in the layout.

The ``cfg_clk`` flops sit at the end of one scan chain behind a lockup latch, so in shift mode ``cfg_clk`` must
be driven with ``clk``.

Cell stream
-----------

Cell format
~~~~~~~~~~~

A cell carries one data carrier. ``cell_i`` and ``cell_q`` are signed and scaled by the equalizer so that the
constellation points lie at these levels on each axis:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Modulation
     - Levels on each axis
     - Bits a cell
   * - QPSK
     - ±16
     - 2 (b0, b1)
   * - 16QAM
     - ±8, ±24
     - 4 (b0 to b3)
   * - 64QAM
     - ±4, ±12, ±20, ±28
     - 6 (b0 to b5)

The I axis carries b0, b2 and b4, and the Q axis carries b1, b3 and b5. On each axis the first bit gives the
sign (0 positive), the second bit gives the outer or inner pair (0 outer), and the third bit, for 64QAM only,
splits each pair. The transmitter levels for sign bit s, second bit o and third bit f are:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - o, f
     - 64QAM level
     - o
     - 16QAM level
   * - 0, 0
     - 28
     - 0
     - 24
   * - 0, 1
     - 20
     - 1
     - 8
   * - 1, 1
     - 12
     -
     -
   * - 1, 0
     - 4
     -
     -

The value on the axis is the level when s is 0 and its negative when s is 1. QPSK uses 16 for every cell.
``cell_csi`` weights every soft bit of the cell, and a cell with ``cell_csi`` of 0 counts as an erasure.

Bursts
~~~~~~

A symbol is a burst of 384 cells in the order of arrival of the data carriers, which the block reorders by the
carrier randomization of :doc:`isdbt_functions` (the standard's Mode 3 table from release 1.1, a placeholder
permutation in release 1.0). The first cell of a burst carries ``cell_first``. ``cell_frame`` is read only on that
cell and marks the first symbol of an OFDM frame (204 symbols). The cells of a burst are normally sent on
consecutive cycles. A gap in ``cell_valid`` inside a burst is allowed and only delays the rest of the burst.

``cell_ready`` rises only between bursts, and then only when a half of the symbol buffer is free and the time
deinterleaver grants a burst. While the delay lines fill, that is as soon as a half is free. Once they have
filled, it is when a read pass of the delay lines starts. Once high for a burst, ``cell_ready`` stays high
until the 384th cell has been taken, and it never drops inside a burst except at ``rst_n``. It is low while
``rst_n`` is asserted and in the restart cycle.

A cell taken between bursts without ``cell_first`` is discarded. A cell with ``cell_first`` inside a burst
restarts that burst at its first position, and the cells already taken for it are dropped.

The delay lines need 95 I symbols to fill after a reset or a restart (none at I = 0). In that time no data
reaches the decoders and STATUS bit 1 is set. During the fill a burst can be taken about every 770 cycles.
Afterwards the decoders set the pace. They deliver one decoded bit every 4 cycles with 32 add-compare-select
units (every 8 with 16), which at 64QAM rate 7/8 comes to 8,064 cycles a symbol. The input is held off by
``cell_ready`` between bursts, so you do not need to buffer inside a burst.

Packet stream
-------------

Packets are 188 bytes long. ``pkt_sync`` is high on the first byte, which is the packet's sync byte, and
``pkt_error`` is high on every byte of a packet that the RS decoder could not correct. Such a packet is
delivered as received.

You may hold ``pkt_ready`` low for as long as you like. The block keeps the byte and stalls back through the
decoders, and in the end holds ``cell_ready`` low between bursts. It does not stop inside a burst. ``pkt_valid``
is low while ``rst_n`` is asserted.

After a reset or a restart, decoded bits are discarded until the first frame mark reaches the byte
deinterleaver. The first 11 packets from the mark on are not delivered, because the deinterleaver branches are
not all filled for them. Delivery starts with the twelfth. Byte lock (STATUS bit 2) sets once two sync bytes in
a row read 0x47 and clears after four that do not. Lock is reported only, and does not gate delivery.

Register port
-------------

Protocol
~~~~~~~~

A register transfer is a four-phase handshake on ``cfg_clk``:

#. You set ``cfg_write``, ``cfg_addr`` and, for a write, ``cfg_wdata``, and raise ``cfg_req``. Hold them all
   stable while ``cfg_req`` is high.
#. The block raises ``cfg_ack``. For a read, ``cfg_rdata`` holds the value while ``cfg_ack`` is high.
#. You drop ``cfg_req``.
#. The block drops ``cfg_ack``, and the port is ready for the next transfer.

Every transfer is acknowledged, including writes that the map ignores. The request crosses into ``clk``,
where the register is read or written in exactly one ``clk`` cycle, the access cycle, and the acknowledge
crosses back. Both crossings use two-flop synchronizers, and the address, data and read value are held in
registers that do not change while the crossing is under way.

If you raise ``cfg_req`` again before ``cfg_ack`` has fallen, the block holds the new request off and takes it
at the first ``cfg_clk`` edge after ``cfg_ack`` falls. That edge counts as edge n in the timing below. The
transfer is made once, with the address and data that you hold, and ``cfg_ack`` rises 3 or 4 edges after it.

Timing
~~~~~~

Counting rising edges of ``cfg_clk``:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Event
   * - n
     - The port samples ``cfg_req`` high and captures the address, write flag and data.
   * - n to n+1
     - The access is made in ``clk``, 3 or 4 ``clk`` edges after edge n (at most 45.7 ns).
   * - n+3
     - ``cfg_ack`` rises, with the read value on ``cfg_rdata``.
   * - m
     - The port samples ``cfg_req`` low.
   * - m+3
     - ``cfg_ack`` falls. A request that is high at edge m+4 is taken there.

Each count of three can become four when a synchronizer resolves late, so allow ``cfg_ack`` to rise 3 or 4
edges after edge n and to fall 3 or 4 edges after edge m. A host that samples ``cfg_ack`` and answers on the
next edge completes a transfer in about ten ``cfg_clk`` periods (500 ns).

Register map
~~~~~~~~~~~~

Registers are 16 bits wide. Bits that are not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 10 58

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - 0xF5EC
     - Block identity.
   * - 0x01
     - CONFIG
     - RW
     - 0x0000
     - [1:0] modulation, [4:2] code rate, [6:5] interleave length code. Reads the last value written, pending or
       applied.
   * - 0x02
     - STATUS
     - RO
     - 0x0000
     - Bit 0 CONFIG pending, bit 1 delay lines filling, bit 2 byte lock, bit 3 read pass active, bit 4 Viterbi
       decoder busy, bit 5 RS decoder busy, bit 6 input burst in progress. Sampled in the access cycle. Bits 4
       and 5 can stay set after the input stops, while a decoder holds the tail of the input.
   * - 0x03
     - ACS_UNITS
     - RO
     - N
     - Number of add-compare-select units, 32 or 16 (the ``ACS_UNITS`` parameter).
   * - 0x04
     - PACKETS
     - RO
     - 0x0000
     - Packets delivered, counted in the ``clk`` cycle after the last byte is taken. Wraps.
   * - 0x05
     - ERRORED
     - RO
     - 0x0000
     - Packets delivered with ``pkt_error``, counted with PACKETS. Wraps.
   * - 0x06
     - CORRECTED
     - RO
     - 0x0000
     - Bytes corrected by the RS decoder, added codeword by codeword, 0 for a packet delivered with ``pkt_error``.
       A packet's count is added after its first 186 bytes are taken, and no later than PACKETS counts the packet.
       Stops at 0xFFFF.
   * - 0x07
     - CLEAR
     - WO
     - none
     - Writing 1 to bit 0 clears PACKETS, ERRORED and CORRECTED together. Reads 0.
   * - 0x08
     - TEST_CONTROL
     - RW
     - 0x0000
     - Revision 2 only. Bit 0 START (write 1 to start a memory test, reads 0), bit 1 SINGLE (test only the macro
       in MACRO), [5:2] MACRO. See Memory test.
   * - 0x09
     - TEST_STATUS
     - RO
     - 0x0000
     - Revision 2 only. Bit 0 BUSY, bit 1 DONE, bit 2 FAIL, [7:4] first failing macro.
   * - 0x0A
     - TEST_ADDRESS
     - RO
     - 0x0000
     - Revision 2 only. [10:0] word address of the first failing read.

All other addresses read 0 and ignore writes, and so do 0x08 to 0x0A on releases 1.0 to 1.6. Writes to read-only registers are ignored. Reads have no side
effects on any register.

.. list-table:: CONFIG fields
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Codes
   * - [1:0]
     - Modulation
     - 0 QPSK, 1 16QAM, 2 64QAM, 3 reserved
   * - [4:2]
     - Code rate
     - 0 rate 1/2, 1 rate 2/3, 2 rate 3/4, 3 rate 5/6, 4 rate 7/8, 5 to 7 reserved
   * - [6:5]
     - Interleave length
     - 0 I = 0, 1 I = 1, 2 I = 2, 3 I = 4

A CONFIG write that holds a reserved code is ignored entirely. It is acknowledged, and CONFIG, the pending
value and the applied values are unchanged. Bits [15:7] of a write are ignored.

Changing the configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~

A CONFIG write does not act at once. The value is held pending (STATUS bit 0) until the input is between bursts,
and is then applied in one step. The chain restarts, and from the restart cycle on the data path runs with the
new modulation, code rate and interleave length. To avoid a burst being cut, the block decides in a ``clk``
cycle in which no burst is in progress or starting, and the restart cycle follows it. No cell is taken in the
restart cycle. Every write that is applied causes one restart, even if it repeats the value in use.

The restart clears the carrier deinterleaver, time deinterleaver, carrier-order buffer, demapper, bit
deinterleaver, depuncturer, Viterbi decoder, byte deinterleaver and descrambler to their state after reset. The
RS decoder and the packet output are not cleared and finish the codewords they hold, so no packet is cut. Data
still held in the cleared units (symbols in the delay lines, bits in the decoders) is dropped. After
the restart the delay lines fill again, and delivery resumes as described under Packet stream. The registers
and counters are not touched by a restart.

Where requests meet
~~~~~~~~~~~~~~~~~~~

Only one register transfer is in progress at a time, so two transfers never meet. The other cases are these:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A count event and a CLEAR write in the same access cycle
     - CLEAR wins and the event is not counted. An event in the next cycle is counted.
   * - A count event in the access cycle of a counter read
     - The read returns the count before the event. The event is counted.
   * - A CONFIG write while another is pending
     - The new value replaces the pending one. One restart follows, with the new value.
   * - A CONFIG write in the cycle in which the pending value would be applied
     - The write wins and the apply waits for the next cycle in which the input is between bursts. One restart
       follows, with the new value.
   * - A CONFIG write while the input is in a burst
     - The value stays pending until the burst has ended, then applies with a restart.
   * - A reserved CONFIG write while a value is pending
     - Ignored. The pending value stays and applies as before.
   * - A STATUS read whose access cycle is the restart cycle
     - Bit 0 reads 0. Bits 1 to 6 show the units as they are in that cycle, before the restart clears them.
   * - Any read
     - No register, counter or pending value changes.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer in every domain that it
clears, so release is synchronous to each clock. No port accepts a transfer while the logic behind it is in
reset. ``cell_ready`` and ``pkt_valid`` are low while ``rst_n`` is asserted, and ``cfg_ack`` is low while
either reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - What it clears
     - A register transfer in flight
   * - ``rst_n`` alone
     - The whole ``clk`` domain: the data path, CONFIG to 0x0000 (QPSK, rate 1/2, I = 0), the pending value,
       STATUS and the counters. A packet that was being delivered is cut off. In the ``cfg_clk`` domain it
       clears only the acknowledge side, so ``cfg_ack`` falls.
     - If ``cfg_req`` is still high at the first ``cfg_clk`` edge after ``rst_n`` rises, the transfer is
       carried out after the reset, once, and then acknowledged, even if you had already seen ``cfg_ack`` before
       the reset. A read returns the value after reset. A request that this edge samples low may or may not be
       carried out, and is not acknowledged. A transfer that you saw acknowledged and released before that edge
       took effect, and the reset then cleared that effect. A request that you raise while ``rst_n`` is asserted
       waits and is carried out after it.
   * - ``cfg_rst_n`` alone
     - The ``cfg_clk`` domain, so the request is dropped and ``cfg_ack`` falls. In the ``clk`` domain no new
       register access starts while the reset is seen there. CONFIG, the counters and the data path are not
       touched, and traffic goes on.
     - The transfer is either carried out whole or not at all, and it is not acknowledged. It has been carried
       out if the ``clk`` domain made the access before the reset or within 4 ``clk`` periods after it asserted.
       A request that is high when the port comes out of reset is taken as a new transfer.
   * - Both
     - Both domains, as above.
     - Any effect of the transfer is cleared, and it is not acknowledged. A request that is high when the port
       comes out of reset is taken as a new transfer.

Because ``rst_n`` returns CONFIG to 0x0000, you must rewrite CONFIG after every ``rst_n``. A ``cfg_rst_n``
alone leaves it as it was.

An access in the first cycle after a reset ends is handled normally. After ``cfg_rst_n`` the port leaves reset
at the second ``cfg_clk`` edge after the pin rises, and a request that is already high is taken at the fourth
edge. After ``rst_n`` the ``clk`` domain leaves reset at the second ``clk`` edge after the pin rises, and a
request that is already high makes its access in the third ``clk`` cycle after that. A synchronizer that
resolves late adds one edge to either figure.

Assertion to the outputs
~~~~~~~~~~~~~~~~~~~~~~~~

A reset reaches the registers behind the ports through its synchronizer's clear, the test bypass
multiplexer and the reset tree, and ``cell_ready`` also passes logic behind the configuration registers.
Each output therefore falls a short time after its reset pin falls, and it stays low from then until the
release. Allow these delays from the fall of the reset pin to the fall of the output:

.. list-table::
   :header-rows: 1
   :widths: 18 18 21 21 22

   * - Reset
     - Output
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``rst_n``
     - ``cell_ready``
     - 9.1
     - 5.5
     - 3.5
   * - ``rst_n``
     - ``pkt_valid``
     - 6.5
     - 4.1
     - 2.7
   * - ``rst_n``
     - ``cfg_ack``
     - 2.6
     - 1.6
     - 1.1
   * - ``cfg_rst_n``
     - ``cfg_ack``
     - 2.5
     - 1.5
     - 1.0

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C). Each bound is the
largest of the measured delays below plus a margin of 10%, rounded up to 0.1 ns. The margin
keeps a layout change that moves a delay by a few percent from changing this table. The timed gate-level
testbench reads the bounds from this table and checks every output against them at each corner.

The delays were measured on the release 1.4 layouts (ECO 3 on the main block and on the compact
derivative) and on revision 2 of the main block, whose delays set every bound. Each is the latest such fall
that static timing finds through the flip-flops' clear arcs, with the sign-off parasitics of that corner and
5% on-chip variation:

.. list-table:: Measured delays (ns)
   :header-rows: 1
   :widths: 16 16 20 16 16 16

   * - Reset
     - Output
     - Product
     - Slow
     - Typical
     - Fast
   * - ``rst_n``
     - ``cell_ready``
     - Main block
     - 6.488
     - 3.899
     - 2.498
   * - ``rst_n``
     - ``cell_ready``
     - Compact
     - 7.173
     - 4.354
     - 2.792
   * - ``rst_n``
     - ``cell_ready``
     - Revision 2
     - 8.258
     - 4.966
     - 3.146
   * - ``rst_n``
     - ``pkt_valid``
     - Main block
     - 3.773
     - 2.365
     - 1.565
   * - ``rst_n``
     - ``pkt_valid``
     - Compact
     - 4.266
     - 2.707
     - 1.810
   * - ``rst_n``
     - ``pkt_valid``
     - Revision 2
     - 5.888
     - 3.661
     - 2.396
   * - ``rst_n``
     - ``cfg_ack``
     - Main block
     - 2.005
     - 1.260
     - 0.830
   * - ``rst_n``
     - ``cfg_ack``
     - Compact
     - 2.098
     - 1.306
     - 0.855
   * - ``rst_n``
     - ``cfg_ack``
     - Revision 2
     - 2.295
     - 1.412
     - 0.918
   * - ``cfg_rst_n``
     - ``cfg_ack``
     - Main block
     - 1.844
     - 1.151
     - 0.754
   * - ``cfg_rst_n``
     - ``cfg_ack``
     - Compact
     - 1.999
     - 1.251
     - 0.821
   * - ``cfg_rst_n``
     - ``cfg_ack``
     - Revision 2
     - 2.214
     - 1.358
     - 0.882

The
``pkt_data``, ``pkt_sync``, ``pkt_error`` and ``cfg_rdata`` outputs carry no meaning until their valid or
acknowledge is high again.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Hold each reset asserted for at least 200 ns, which is four ``cfg_clk`` periods. The figure covers what each
reset must clear, in both modes:

* ``rst_n`` clears both domains asynchronously through their reset synchronizers, so every flop is cleared
  at once and only the flops' minimum reset pulse applies.
* ``cfg_rst_n`` reaches ``clk`` through a two-flop synchronizer, which shows it after two ``clk`` edges, or
  three when the first edge falls inside the synchronizer's window. A request that the port had already passed
  to ``clk`` can still be taken within those edges, and its acknowledge lasts one ``clk`` cycle more. After 4
  ``clk`` periods the ``clk`` domain has therefore either completed the transfer or dropped it, shows the
  reset, and has no acknowledge in flight. That is 45.7 ns at 87.5 MHz and 160 ns at the 25 MHz shift clock.

A reset shorter than 200 ns is not supported.

Memory test
-----------

Revision 2 of the main block (``wellfleet_fec-rev2``) contains a memory test controller that you start and read
through the register port. It tests the 14 SRAMs one at a time with March C- over two backgrounds, through each
macro's own test port, and reports the first failing read. Releases 1.0 to 1.6 have no memory test. The ports and
the register port's protocol are those of release 1.6.

Macros
~~~~~~

The test runs through the macros in the order of their numbers.

.. list-table::
   :header-rows: 1
   :widths: 10 30 14 46

   * - Number
     - Instance
     - Words x bits
     - Use
   * - 0 to 8
     - ``u_time_deint.u_line_ram0`` to ``u_line_ram8``
     - 2048 x 64
     - Time deinterleaver delay lines
   * - 9
     - ``u_freq_deint.u_symbol_ram``
     - 1024 x 16
     - Carrier deinterleaver symbol buffer
   * - 10
     - ``u_carrier_order.u_order_ram``
     - 1024 x 16
     - Carrier order buffer
   * - 11
     - ``u_viterbi.u_survivor_ram``
     - 256 x 64
     - Viterbi survivors
   * - 12
     - ``u_byte_deint.u_branch_ram``
     - 512 x 32
     - Byte deinterleaver branches
   * - 13
     - ``u_rs_decoder.u_buffer``
     - 512 x 16
     - RS codeword buffer

Starting a test
~~~~~~~~~~~~~~~

Write TEST_CONTROL with START set. With SINGLE clear the test covers all 14 macros. With SINGLE set it covers
only the macro whose number is in MACRO. A write is ignored entirely, though acknowledged, in these cases:

* a test is running (TEST_STATUS BUSY is set),
* SINGLE is set and MACRO is above 13.

Otherwise the write stores SINGLE and MACRO, which read back in bits [5:1], and a write with START set starts a
test. START itself always reads 0. A write with START clear only stores the fields.

In the cycle after the access cycle of a write that starts a test, BUSY is set and DONE, FAIL, the failing
macro and TEST_ADDRESS are cleared. When the test ends, BUSY is cleared and DONE is set in the same cycle.
DONE, FAIL, the failing macro and TEST_ADDRESS then hold until the next start or ``rst_n``.

Poll TEST_STATUS until DONE is set. FAIL clear with DONE set means that every read returned the word
expected. FAIL set means that at least one read did not, and the failing macro and TEST_ADDRESS give the first
such read in the test's order. The test does not stop at a failure, so its length does not depend on the
result.

Procedure
~~~~~~~~~

For each macro the controller runs March C- with the solid background and then with the checkerboard
background. March C- is six elements over all W words of the macro, 10 operations a word:

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Element
     - Address order
     - Operations at each word
   * - M0
     - ascending
     - write 0
   * - M1
     - ascending
     - read 0, write 1
   * - M2
     - ascending
     - read 1, write 0
   * - M3
     - descending
     - read 0, write 1
   * - M4
     - descending
     - read 1, write 0
   * - M5
     - ascending
     - read 0

With the solid background, 0 is a word of all zeros and 1 a word of all ones. With the checkerboard background,
0 is 0x5555 repeated over the word at even addresses and 0xAAAA repeated at odd addresses, and 1 is its
complement. Every operation writes or reads the whole word (``A_BIST_BM`` all ones), one operation a cycle,
with the read and the write of one word in consecutive cycles.

The test finds a bit stuck at 0 or 1, a bit that fails to change in either direction, address-decoder faults
(an address that reaches no word, several words, or the word of another address), and coupling faults between
words, where a write to one word changes or is changed by another. The checkerboard background also sets every
bit to the opposite value of its neighbours in the word, which finds a short between adjacent bits. Other
coupling between bits of one word is not covered.

Each read word is held in a register that takes the whole word behind the macro and is compared in the next
cycle with the expected word.

Length
~~~~~~

Testing a macro of W words takes 20 W + 4 cycles of ``clk``: 2 cycles to hand the macro to its test port, 20 W
operations and 2 cycles to hand it back. BUSY is high for the sum over the macros tested plus 2 cycles.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Test
     - Cycles with BUSY
     - At 87.5 MHz
   * - Whole test, 21,760 words
     - 435,258
     - 4.97 ms
   * - Macro 11 alone (256 x 64)
     - 5,126
     - 58.6 us
   * - A 2048 x 64 alone
     - 40,966
     - 468 us

Data path during and after a test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A test overwrites every macro, so the data path stops. From the cycle after the access cycle of the starting
write until the cycle after DONE is set, ``cell_ready`` is low, so no cell is taken and a burst in progress is
cut off, and ``pkt_valid`` is low, so a packet that was being delivered is cut off, as at ``rst_n``. From one
cycle later, every unit of the data path, the RS decoder and the packet output included, is held in its state
after reset. A packet whose last byte is taken in the access cycle is therefore still counted.

In the cycle after DONE is set the data path starts as it does after ``rst_n``, except that CONFIG, its
pending value, the applied configuration and the counters PACKETS, ERRORED and CORRECTED are kept. The delay
lines fill again and delivery resumes as described under Packet stream, so no packet is built from the data
that the test left in the macros.

The register port answers during a test. A CONFIG write during a test behaves as a write while the input is
between bursts: it is applied with its restart, which has no further effect while the data path is held, and
the new configuration is in use when the test ends. STATUS bits 1 to 6 show the held units. A CLEAR write clears
the counters as usual. Reads of TEST_STATUS and TEST_ADDRESS show the values of the access cycle, so a read in
the last cycle of a test returns BUSY set and DONE clear.

Resets during a test
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - The test stops. TEST_CONTROL, TEST_STATUS and TEST_ADDRESS return to 0x0000, and the macro under test is
       handed back to its functional port. The block is as after any ``rst_n``, and the macros' contents are
       undefined.
   * - ``cfg_rst_n`` alone
     - The test goes on to its end. A transfer in flight behaves as in Resets. You can read the result after
       the port leaves reset.
   * - Both
     - As ``rst_n`` alone, and the port as in Resets.

A register access in the first cycle after either reset ends is handled normally, a TEST_CONTROL write that
starts a test included.

Macro pins
~~~~~~~~~~

The controller drives each macro's test port (``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``,
``A_BIST_ADDR``, ``A_BIST_DIN`` and ``A_BIST_BM``), and ``A_BIST_CLK`` is the net that drives ``A_CLK``. The
functional address, data and enable pins have no test multiplexer in front of them. The macro's datasheet allows
no operation in the cycle before and the cycle after ``A_BIST_EN`` changes. These rules hold at every rising
edge of ``A_CLK``, in every mode and across every reset:

* at an edge where ``A_BIST_EN`` differs from its value at the previous edge, ``A_MEN`` and ``A_BIST_MEN`` are low,
  and they were low at the previous edge,
* at most one macro has ``A_BIST_EN`` high,
* ``A_MEN`` is low while ``A_BIST_EN`` is high, and ``A_BIST_MEN`` is low while ``A_BIST_EN`` is low,
* while ``test_mode`` is high, ``A_MEN`` and ``A_BIST_MEN`` are low at every macro, so no macro is accessed in
  scan shift or capture, whatever the scan flip-flops hold,
* ``A_WEN`` and ``A_REN`` are never high together, nor ``A_BIST_WEN`` and ``A_BIST_REN``.

After a reset ``A_BIST_EN`` is low at every macro from the second rising edge of ``clk`` while ``rst_n`` is
asserted. Hold ``rst_n`` for the minimum length with ``clk`` running, as Minimum reset length asks.
