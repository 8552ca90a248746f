ISDB-T channel decoding functions
=================================

The receiver undoes the channel coding that ARIB STD-B31, *Transmission System for Digital
Terrestrial Television Broadcasting*, Chapter 3 (Channel Coding Scheme), applies to one segment in
Mode 3. This document gives each function as the receiver implements it, with the figures that you
need to verify it. Subsections of Chapter 3 are cited by their subject, because their numbers could
not be checked against the text of the standard. The reference model in ``model/`` implements the
same functions bit for bit, and ``tests/cases/`` holds the vectors that it produced.

A symbol carries 384 data cells and an OFDM frame is 204 symbols. The receiver works through the
transmitter's steps in reverse order:

.. list-table::
   :header-rows: 1

   * - Transmitter step (Chapter 3)
     - Receiver unit
   * - Frequency interleaving (carrier rotation and randomization)
     - ``u_freq_deint``
   * - Time interleaving, with its delay adjustment
     - ``u_time_deint``, ``u_carrier_order``
   * - Mapping
     - ``u_demapper``
   * - Bit interleaving, with its delay adjustment
     - ``u_bit_deint``
   * - Puncturing of the inner code
     - ``u_depuncture``
   * - Inner code (convolutional, K = 7)
     - ``u_viterbi``
   * - Byte interleaving, with its delay adjustment
     - ``u_byte_deint``
   * - Energy dispersal
     - ``u_descrambler``
   * - Outer code, RS(204,188)
     - ``u_rs_decoder``, ``u_packet_out``

Frame contents
--------------

Every frame holds a whole number of 204-byte packets, and the delay adjustments of the transmitter
keep that number aligned with the frame. A symbol therefore carries as many decoded bytes as the
frame carries packets:

.. list-table:: Packets per frame (equal to decoded bytes per symbol)
   :header-rows: 1

   * - Modulation
     - 1/2
     - 2/3
     - 3/4
     - 5/6
     - 7/8
   * - QPSK
     - 48
     - 64
     - 72
     - 80
     - 84
   * - 16QAM
     - 96
     - 128
     - 144
     - 160
     - 168
   * - 64QAM
     - 144
     - 192
     - 216
     - 240
     - 252

Carrier rotation and randomization
----------------------------------

The standard's frequency interleaving (Chapter 3, frequency interleaving) rotates the carriers of a
segment by its segment number and then permutes them by the intra-segment randomization table of
the mode. The receiver takes the one segment alone, so the rotation is zero. The transmitter places
time-interleaver carrier ``i`` (0 to 383) on data-carrier position ``P[i]`` (0 to 383, in order of
frequency, which is the order of arrival in the burst), so ``u_freq_deint`` reads its symbol buffer
at position ``P[i]`` when it needs carrier ``i``.

Release 1.1 uses the standard's Mode 3 table. It is typed into ``model/carrier_table.py``, which
checks that it is a permutation of 0 to 383 and generates ``rtl/carrier_position.sv`` from it. The
figures come from the Mode 3 table of the frequency deinterleaver of an open-source ISDB-T receiver
(gr-isdbt), which reads carrier ``i`` from position ``P[i]`` as above. They have not been compared
with the table printed in the standard. The entries that a test checks by value are these:

.. list-table::
   :header-rows: 1

   * - Carrier ``i``
     - 0
     - 1
     - 2
     - 383
   * - Position ``P[i]``
     - 62
     - 13
     - 371
     - 51

Release 1.0 used a placeholder permutation, ``P[i] = (173 i + 29) mod 384``, in place of the
standard's table. Release 1.1 changes the table as a functional ECO on release 1.0's layout, so the
table, the generated lookup and the tests that change are kept as a patch, ``eco/carrier_table.patch``.
``make eco1-source`` applies it to a copy of the project in ``build/eco1/src`` and generates that
copy's vectors from the patched model. The vectors in ``tests/cases/`` are release 1.0's.

Time interleaving
-----------------

In the transmitter (Chapter 3, time interleaving) carrier ``i`` of a segment passes through delay
line ``m = 5 i mod 96`` and is delayed by ``I m`` symbols, where ``I`` is the interleave length. The
receiver delays line ``m`` by ``I (95 - m)`` symbols, so every carrier sees ``95 I`` symbols in
total. Line ``m`` holds the four carriers ``i0``, ``i0 + 96``, ``i0 + 192`` and ``i0 + 288`` with
``i0 = 77 m mod 96``, and the four share one 64-bit word.

.. list-table::
   :header-rows: 1

   * - Code (``il_sel``)
     - I
     - Receiver words, sum of ``I (95 - m) + 1``
     - Fill, write passes without a read pass
   * - 0
     - 0
     - 96
     - 0
   * - 1
     - 1
     - 4,656
     - 95
   * - 2
     - 2
     - 9,216
     - 190
   * - 3
     - 4
     - 18,336
     - 380

The receiver skips the read pass for the first ``95 I`` symbols after a reset or restart, so no
unwritten word is ever passed on.

Mapping and soft demapping
--------------------------

The mapping (Chapter 3, carrier modulation) is Gray coded per axis. Bit ``b0`` sets the sign of I
and ``b1`` the sign of Q, ``b2`` and ``b3`` choose the outer or inner pair, and ``b4`` and ``b5``
choose the point within the pair at 64QAM. The equalizer scales the cells so that the points lie at
the levels below (6-bit signed I and Q):

.. list-table::
   :header-rows: 1

   * - Modulation
     - Axis levels, bits (sign, second, third)
   * - QPSK
     - +16 for sign 0, -16 for sign 1
   * - 16QAM
     - +24 (0, 0), +8 (0, 1), -8 (1, 1), -24 (1, 0)
   * - 64QAM
     - +28 (0,0,0), +20 (0,0,1), +12 (0,1,1), +4 (0,1,0), and the mirror image for sign 1

For an axis value ``x`` and channel-state weight ``csi`` the demapper forms ``p = raw csi`` and
the soft bit ``sign(p) min(7, |p| >> shift)``, which is positive for a likely 1:

.. list-table::
   :header-rows: 1

   * - Bit
     - ``raw``
   * - Sign
     - ``-x``
   * - Second (16QAM, 64QAM)
     - ``16 - |x|``
   * - Third (64QAM)
     - ``8 - abs(|x| - 16)``

The shift is 5 for QPSK, 4 for 16QAM and 3 for 64QAM. A cell with ``csi`` = 0 gives erasures (0).
Note that ``|x|`` of -32 is 32, so the arithmetic needs 7 bits.

Bit interleaving
----------------

The transmitter (Chapter 3, carrier modulation, bit interleaving) delays bit ``b_k`` of each cell by
a number of cells, and the receiver delays it by the complement, so every bit is delayed by 120
cells in total:

.. list-table::
   :header-rows: 1

   * - Modulation
     - Transmitter delay of ``b0`` .. ``b(m-1)``, cells
     - Receiver delay, cells
   * - QPSK
     - 0, 120
     - 120, 0
   * - 16QAM
     - 0, 40, 80, 120
     - 120, 80, 40, 0
   * - 64QAM
     - 0, 24, 48, 72, 96, 120
     - 120, 96, 72, 48, 24, 0

The receiver's delay lines advance once per cell and hold erasures after a reset or restart, so the
first 120 cells after the fill carry erasures on the delayed bits. For that reason the first
delivered packet has a few bytes corrected even on a clean channel, in every case of the vectors but
QPSK at rate 1/2.

Puncturing
----------

The inner code (Chapter 3, inner code) is the K = 7 convolutional code with generators 171 and 133
(octal), punctured as below. ``Xn`` and ``Yn`` belong to trellis step ``n`` of the period, and the
bits leave in the order shown. The depuncturer puts an erasure where a bit was removed.

.. list-table::
   :header-rows: 1

   * - Rate
     - Transmitted bits of one period
   * - 1/2
     - X1 Y1
   * - 2/3
     - X1 Y1 Y2
   * - 3/4
     - X1 Y1 Y2 X3
   * - 5/6
     - X1 Y1 Y2 X3 Y4 X5
   * - 7/8
     - X1 Y1 Y2 Y3 Y4 X5 Y6 X7

A step goes to the decoder once its last transmitted bit has arrived, so a step that is incomplete at
the end of the input stays in the depuncturer.

Viterbi decoding
----------------

The decoder keeps a path metric for each of the 64 states of the code, whose bit 5 is the newest
input bit. A soft bit ``s`` (-7 to +7, 0 for an erasure) costs ``7 - s`` against an expected 1 and
``7 + s`` against an expected 0. The branch metric of a step is the sum of the costs of its ``X`` and
``Y`` bits, so an erased bit adds 7 to every branch.

Every path metric is 0 after a reset or restart. Each state takes the smaller of the two sums of
predecessor metric and branch metric that enter it. On a tie it takes the predecessor whose bit 0 is
0, and that bit 0 is the state's decision. The metrics are held modulo 512 and never normalized.
Two sums that are compared differ by at most 196, so the sign of their difference modulo 512 orders
them as the unbounded sums would.

The decisions are traced back in blocks of 64 steps. Once block ``b + 2`` has been decided, the
traceback starts in state 0 at its last step and walks back 128 steps to the end of block ``b``. The
64 states that it then passes in block ``b`` give the decoded bits (bit 5 of each), which leave
oldest first. The last two blocks before the input stops therefore stay in the decoder until more
steps arrive.

Byte interleaving
-----------------

The byte interleaver (Chapter 3, byte interleaving) is convolutional with 12 branches of depth 17.
Byte ``n``, counted from the frame's first sync byte, uses branch ``j = n mod 12``, so every sync
byte uses branch 0. The transmitter delays branch ``j`` by ``17 j`` branch visits and the receiver
by ``17 (11 - j)``. The total is 2,244 bytes, or 11 packets, for every byte.

After the first frame mark the receiver reads zero from a branch entry that has not been written.
The first 11 packets after that mark are fill (``out_fill``), and the decoder consumes them without
delivering them. The byte deinterleaver locks when two sync bytes in a row read 0x47 and loses lock
after four sync bytes in a row that differ. During the fill the sync bytes read 0. Lock is a status
only, and packets are delivered whether or not it is set.

Energy dispersal
----------------

Energy dispersal (Chapter 3, energy dispersal) adds the sequence of the generator
``1 + x^14 + x^15`` to every byte that is not a sync byte. The register is loaded with
``100101010000000`` (stages 1 to 15) at the first sync byte of every frame. Each output bit is the sum
of stages 14 and 15 and is shifted into stage 1. The receiver implements the following rules:

- The frame's first sync byte passes unchanged, and the generator does not advance on it.
- On every later byte the generator advances 8 times, and its outputs are added to the byte, first
  output to the MSB.
- On later sync bytes the generator still advances 8 times, but the byte passes unchanged.

The first four scrambling bytes after the frame's first sync byte are 0x03, 0xF6, 0x08 and 0x34.

RS(204,188)
-----------

The outer code (Chapter 3, outer code) is RS(204,188), shortened from RS(255,239) by 51 leading
zeros. It uses GF(256) with ``p(x) = x^8 + x^4 + x^3 + x^2 + 1`` and ``alpha = 0x02``, and the
generator ``g(x) = (x - alpha^0)(x - alpha^1) ... (x - alpha^15)``. The code is systematic with the
188 packet bytes first, and the first byte sent is the coefficient of ``x^203``. It corrects up to 8
bytes.

The decoder computes the syndromes ``S_i = c(alpha^i)`` for i = 0 to 15, finds the locator by
Berlekamp-Massey, searches its roots over the 204 sent positions (Chien), and finds each value by
Forney as ``e = X Omega(1/X) / Lambda'(1/X)``. A codeword is declared uncorrectable in the following
cases, and it is then delivered unchanged with ``pkt_error``, with no byte counted as corrected:

- the locator's degree exceeds 8 or differs from the register length of Berlekamp-Massey,
- the number of roots among the 204 sent positions differs from the locator's degree,
- a Forney denominator or an error value is zero.

The count of corrected bytes includes corrections in the 16 parity bytes.

Delay adjustments and frame-start alignment
-------------------------------------------

The transmitter adds a delay adjustment to each interleaver, so that the transmitter and receiver
delays together make whole frames. The receiver's frame mark then passes every deinterleaver with no
shift, and each unit restarts its phase on it.

.. list-table::
   :header-rows: 1

   * - Interleaver
     - Transmitter adjustment
     - Transmitter and receiver total
   * - Byte
     - (P - 11) packets, P packets per frame
     - one frame
   * - Bit
     - one frame less 120 cells (78,216 cells)
     - one frame
   * - Time, I = 0, 1, 2, 4
     - 0, 109, 14, 28 symbols
     - 0, 1, 1, 2 frames

The time and byte adjustments follow the standard's rule of completing whole frames. The bit
adjustment is a convention of this design. The standard states its own adjustment for the bit
interleaver in the subsection on carrier modulation, and that figure was not checked here.

The receiver carries one frame flag per symbol and passes it as follows:

.. list-table::
   :header-rows: 1

   * - Unit
     - Frame mark
   * - ``u_freq_deint``
     - taken from ``cell_frame`` on the first cell of a burst (with ``cell_first``), kept with the
       symbol
   * - ``u_time_deint``
     - the flag of write pass ``s`` leaves with read pass ``s``
   * - ``u_carrier_order``, ``u_demapper``
     - on cell 0 of the symbol
   * - ``u_bit_deint``
     - on ``b0`` of the output cell at the flagged input cell's position
   * - ``u_depuncture``
     - restarts the pattern at the flagged soft bit and goes with that trellis step
   * - ``u_viterbi``
     - on the decoded bit of the flagged step
   * - ``u_byte_deint``
     - the flagged bit is the MSB of a sync byte; byte and packet phase are aligned to it, and the
       flag leaves on the output byte of the same slot
   * - ``u_descrambler``
     - reloads the generator at the flagged byte

The first frame mark after a reset or restart may fall on any input symbol. A mark on input symbol
``95 I`` modulo 204 (counted from 0) makes the first read pass after the fill the first symbol of a
frame, so no decoded bit is discarded. Bits that reach the byte deinterleaver before its first mark
are discarded.

Reference model and test vectors
--------------------------------

The model has a transmitter (``model/transmitter.py``) and a receiver (``model/receiver.py``). The
transmitter runs with real delay lines and adjustments from several frames before the stimulus, so
every line holds data when the stimulus starts. Run ``python3 model/selftest.py`` to check the round
trip for every modulation and rate, every interleave length, impaired channels and the committed
vectors. It exits with 1 on any failure. Run ``python3 tests/cases/gen_vectors.py`` to rewrite the
vectors, which the script then reads back and checks against the model's receiver.

Each case has four files:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``<case>.cells``
     - one cell a line, 5 hex digits for ``$readmemh``: ``{cell_frame, cell_first, i[5:0], q[5:0],
       csi[3:0]}``, with ``cell_frame`` set only on the first cell of a frame's first symbol
   * - ``<case>.packets``
     - the source packets, one byte a line in hex, starting with the first packet the receiver
       delivers and running 4 packets past the last one
   * - ``<case>.cfg``
     - lines of ``key value``: ``modulation``, ``rate``, ``interleave`` (the register codes),
       ``symbols``, ``errored``, ``corrected``, ``delivered``, ``frame_symbol``
   * - ``<case>.counts``
     - the bytes corrected in each delivered packet, in delivery order, one a line in hex after a comment line, 0 for
       a packet that could not be corrected

Every source packet starts with 0x47, holds its packet number (32 bits, MSB first) in bytes 1 to 4,
and is filled with seeded random bytes. The counts are the model's, from reset to the end of the
stimulus. The last two decoder blocks and any partial block stay in the decoder at the end.

.. list-table::
   :header-rows: 1

   * - Case
     - Modulation, rate, I
     - Symbols
     - Delivered
     - Errored
     - Corrected bytes
   * - ``qpsk_r12_i0``
     - QPSK, 1/2, 0
     - 82
     - 8
     - 0
     - 0
   * - ``16qam_r23_i1``
     - 16QAM, 2/3, 1
     - 126
     - 8
     - 0
     - 3
   * - ``64qam_r34_i2``
     - 64QAM, 3/4, 2
     - 209
     - 9
     - 0
     - 5
   * - ``qpsk_r56_i4``
     - QPSK, 5/6, 4
     - 429
     - 8
     - 0
     - 2
   * - ``16qam_r78_i0``
     - 16QAM, 7/8, 0
     - 24
     - 8
     - 0
     - 5
   * - ``64qam_r12_i0``
     - 64QAM, 1/2, 0
     - 28
     - 8
     - 0
     - 2
   * - ``sustained``
     - 64QAM, 7/8, 4
     - 410
     - 25
     - 0
     - 7
   * - ``noisy``
     - 64QAM, 3/4, 0
     - 40
     - 31
     - 8
     - 60

The ``noisy`` case adds Gaussian noise (standard deviation 2.6 levels) to I and Q, draws ``csi``
between 8 and 15 for every cell, and erases 64 cells from position 100 of symbol 14. The erased
burst makes 8 packets uncorrectable, and the noise leaves bytes to correct in 21 others, up to the
limit of 8 in one packet. Nothing is miscorrected. Because the decoder's tie rule and traceback
decide which bytes are wrong, this case and the corrected counts of the clean cases check that the
RTL follows the decision rules exactly.

Open items
----------

- The Mode 3 carrier randomization table was typed in from an open-source receiver and has not
  been compared with the table printed in the standard.
- The subsection numbers of Chapter 3 and the standard's tables of delay adjustments were not
  checked against the text. The time and byte adjustments above are derived from the rule of whole
  frames, and the bit adjustment is this design's convention.
- The frame is taken to start with a sync byte (branch 0 of the byte interleaver, generator
  reloaded there). This matches the receiver's rules, but the standard's statement of where the
  frame starts within a packet was not checked.
