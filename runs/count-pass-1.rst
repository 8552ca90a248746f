count-pass-1: CORRECTED read packet by packet in revision 2's bench
===================================================================

A one-line fault in revision 2's RS decoder passed every run of revision 2's bench. It loads the count that
the decoder reports for a packet in every cycle except the one that releases the packet
(``rtl/rev2/rs_decoder.sv``, ``if (!(release_slot))``). The count then changes only when the next packet's
corrections are loaded while the packet's last byte still waits in the block, and the packet reports the next
packet's count. The runs read CORRECTED only as a total at the end of a case, and the noisy case's long stalls
never held a last byte in the block with the next packet's corrections loaded.

Fix
---

``tests/cases/gen_vectors.py`` writes ``<case>.counts``, the model's corrected byte count for each delivered
packet. The ``noisy_stalls`` run decodes the noisy case a second time as a count pass, with CORRECTED cleared.
Each packet is held at byte 94 for 1.5 of the first pass's mean packet periods and at byte 185 for 8 cycles, and
CORRECTED is read in every byte-94 hold against the running sum of the counts of the packets before it. The
interface document now gives when a packet's count is added (after its first 186 bytes are taken, no later
than PACKETS counts it). The fault ``corrected_count_unheld`` plants the change through ``make rev2-bench``.

Results
-------

Runs of ``noisy_stalls`` on revision 2's RTL at commit 46b8bc2, and the sign-off command's function and fault
checks on 1b8b1bd (sign-off 1.6d):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``noisy_stalls``, RTL as it stands
     - passes; 709,067 cycles, 14.1 s (301,132 cycles and 5.9 s before); holds of 10,069 cycles; 31 reads
       matched; 30 of 30 packets followed the one before within 4 cycles
   * - ``noisy_stalls``, fault planted
     - fails in the count pass: ``CORRECTED reads 2 in packet 1 of the count pass, expected 5``; its first
       pass still passes, as do the ``noisy`` and ``16qam_r78_i0`` runs
   * - ``noisy_stalls``, ``noisy.counts`` one line short; missing
     - fails: ``gives 30 packets and 85 bytes, the .cfg 31 and 86``; ``gives 0 packets and 0 bytes``
   * - Model self-test, one count changed; header line removed
     - fails on the changed count and sum; on the missing header
   * - ``--only lock,design,bench,coverage,mutants`` at -j 6
     - passes; the runs took 65 s in all; lines 99.40%, branches 99.16%; mutants 29 of 30, control 20 of 20
       (survivor the Viterbi traceback bound of ``doc/verification.rst``, Mutants); 1,279 s for mutants
   * - ``--only faults`` at -j 6, revision 2's layout rebuilt (``make rev2``, 15 min)
     - 13 of 13 faults fail their checks; in ``corrected_count_unheld`` only ``noisy_stalls`` of the 14 runs
       of ``make rev2-bench`` fails

Release 1.0's RTL has the same line (``rtl/rs_decoder.sv``). With it changed in a scratch copy, the RS
decoder's unit bench (``make unit-rs_decoder``, part of ``make ci``) fails on 6 packets' counts. Release 1.0's
top-level bench is locked and was not changed.
