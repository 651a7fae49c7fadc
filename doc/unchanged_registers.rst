=====================================
Registers that no testbench run moves
=====================================

The list comes from ``make compare-eco COMPARE_DIR=<scratch folder> COMPARE_JOBS=4`` on commit
e7865e3. It is ``unchanged.txt`` in the comparison's ``eco`` work folder. Commit ce44a36, which
followed, changes no RTL, bench or comparison file.

Release 1.2 of tsn_bridge holds 1,417 registers by RTL name. The register comparison
runs the eleven runs of the testbench plan on release 1.1's RTL and on release 1.2's patched RTL,
and compares every register at its own clock. In that run no register differed outside the
allowed ones (the counters, and the ID value on its way to prdata). 1,261 registers left their
reset value in at least one run of release 1.1, and 156 kept it throughout every run. Both sides
run release 1.1's bench, which expects revision 1 in ID, so the apb and reset_core runs end with
BENCH FAIL on release 1.2. The comparison takes any verdict of the bench, and the report shows
only the allowed ID path differing there.

This document sorts the 156 registers into groups, says for each whether a run should move it,
and describes the test that now moves every group that should.


Groups
======

Most of the registers hold configuration that no run writes with anything but 0, or take part in
a condition that no run creates. Run names are those of the testbench plan (tb/plan.rst, section
Runs). A group that a run should reach is a test gap.

.. list-table::
   :header-rows: 1
   :widths: 16 14 30 6 8 26

   * - Group
     - Unit
     - Registers
     - Count
     - Should a run reach it
     - Reason
   * - Stream entry fields written only with 0
     - u_stream_a
     - ``g_entry[0]``: exchange, ldi, vid. ``g_entry[2]``: cyclic, exchange, ldi, vid.
       ``g_entry[4]``: exchange, ldi, vid. ``g_entry[5]``: cyclic, exchange, ldi.
       ``g_entry[6]``: exchange, ldi. ``g_entry[7]``: exchange, ldi, vid.
     - 18
     - Yes, gap
     - The runs load the tables of ``tests/cases/streams.svh``, where these fields are 0. The
       apb run writes all ones and reads back only entry 3, so a stuck bit in another entry
       passes every run.
   * - Stream entry fields written only with 0
     - u_stream_b
     - ``g_entry[0]``: exchange, ldi, vid. ``g_entry[2]``: cyclic, exchange, ldi, vid.
       ``g_entry[4]``: exchange, ldi. ``g_entry[5]``: cyclic, da_low, exchange, ldi, max_len,
       queue, valid. ``g_entry[6]``: exchange, ldi, vid. ``g_entry[7]``: cyclic, exchange.
     - 21
     - Yes, gap
     - As for port A. Entry 5 of port B is written only by the interrupted KEY_HI writes of
       the reset_apb run, which leave every field but da_high and vid at 0.
   * - Header held for a frame of one word
     - u_classifier_a, u_classifier_b
     - header_ready
     - 2
     - Yes, gap
     - The flag rises only when a frame of one FIFO word (1 to 4 bytes after the SFD) starts
       and ends in one cycle, so its header must wait a cycle. The shortest frames of the
       errors run are runts of 40 and 44 bytes.
   * - FCS after a partial word of a frame cut at max_len
     - u_egress_a, u_egress_b (rewrite unit)
     - staged_then_fcs
     - 2
     - Yes, gap
     - Every stream that the runs cut has a max_len that is a multiple of 4 (128 in the errors
       run), so a cut falls on a word boundary.
   * - Stop and abort of a cut-through frame on egress A
     - u_egress_a (rewrite unit, queue manager)
     - ``u_rewrite_unit``: stopped, src_abort. ``u_queue_manager``: cut_discard.
     - 3
     - Yes, gap
     - The errors run cuts frames at max_len only on their way to B, and the rx_clock_stop run
       stops a cut-through frame only on rx_clk_a. The frame that it stops on rx_clk_b is
       stored and dropped, so egress A never ends a frame early.
   * - Carry into the top 16 bits of the correctionField
     - u_egress_a, u_egress_b (rewrite unit)
     - carry
     - 2
     - Yes, gap
     - The carry is worked out for every word in the window and rises only for a word within
       a residence time of 0xFFFFFFFF. The correctionField of the bench's time-sync frames
       comes from the payload fill, and no run sends a negative or nearly full one.
   * - Fourth outbound prefetch word of egress A
     - u_egress_a (rewrite unit)
     - ``g_prefetch[3]``.data
     - 1
     - Yes, gap
     - The exchange stream of port B has a slot of 3 words, so egress A prefetches at most 3.
       Port A's stream has 4, which reaches this word on egress B.
   * - Next-cell entries above the first dozen cells
     - u_egress_a, u_egress_b (queue manager)
     - ``g_next_cell[12]`` to ``[63]``.entry on A, ``g_next_cell[11]`` to ``[63]``.entry on B
     - 105
     - Yes, gap
     - An entry is written when a frame stored in that cell continues into another cell of
       128 bytes. The runs store long frames only into an almost empty buffer (the longest, of
       1,600 bytes toward A and 1,522 bytes toward B, take 13 and 12 cells), and they fill the
       buffer only with 64-byte frames (the errors run).
   * - Receive FIFO overflow
     - u_rx_a, u_rx_b
     - overflow
     - 2
     - No
     - The receive FIFO holds 8 words. It is written every fourth rx clock and read by the
       classifier in all but a few clk_core cycles of a frame, so at the specified clocks
       (clk_core 8.0 ns, rx 125 MHz with 100 ppm) it never fills. The flag guards against a
       clock fault outside the specification.

The count is 156. For the overflow flags, a trial of the new test with clk_core at 40 ns set both
of them, and trials at 24 and 32 ns did not.


Test gaps
=========

Eight rows of the table, 154 registers, are test gaps:

* the stream entry fields that no run writes with anything but 0, on both ports (39)
* the header flag of a frame of one word, on both classifiers (2)
* the FCS after a partial last word of a frame cut at max_len, on both egresses (2)
* the stop and abort of a cut-through frame on egress A (3)
* the carry into the top of the correctionField, on both egresses (2)
* the fourth outbound prefetch word on egress A (1)
* the next-cell entries of cells 12 to 63 on egress A and 11 to 63 on egress B (105)

None of them needs the locked bench (tb/ and tests/counter_limits_tb.sv). Each can be reached
from the pins in normal operation, so tests/unchanged_registers_tb.sv reaches them outside it.


The test
========

tests/unchanged_registers_tb.sv instantiates release 1.2's patched RTL with the bench's memory
and cell models, in the same way as tests/counter_limits_tb.sv. It drives only the APB and PHY
inputs, with clk_core at 8 ns, the rx clocks at 7.999 ns and pclk at 20 ns. Its steps, in order,
are these:

* Every word of the 8 entries of both stream tables is written with all ones and read back with
  its field mask, then written with 0 and read back.
* A fragment of 3 bytes after the SFD goes into each port, followed by a 64-byte frame. The frame
  must leave the other port whole, FCS_ERRORS of the ingress and DROPS of the egress must rise by
  one, and nothing else may leave.
* A cyclic stream of max_len 130 on each port cuts through a 200-byte frame. It must leave with
  exactly 130 bytes, tx_er, and the inverted FCS of its first 126 bytes, and a 64-byte frame of
  the same stream after it must leave whole.
* Two time-sync frames a port carry correctionFields of 0xFFFFFFFFFFFF0000 (-1 ns) and
  0x00FFFFFFFFF01234. The correctionField must grow by the residence time shifted left by 16,
  within 16 ns of the time from pin to pin, so the carry must reach the top two bytes.
* An exchange stream with a slot of 6 words on each port must send the outbound image's 6 words
  in the slot with a regenerated FCS, and write the received slot into inbound bank 1, which then
  becomes the front.
* Behind closed gates (IDLE_GATES 0x00), each egress is filled with 32 frames of 200 bytes, which
  take two cells each, and then with a 64-byte frame and 31 frames of 200 bytes. Every frame must
  leave whole once the gates open. Together these write the next-cell entry of every cell but 63.
* Cell 63 links only when a frame holds it while another leaves. 63 frames of 64 bytes fill
  cells 0 to 62, the one in queue 1 leaves to free cell 5, and a 300-byte frame takes cells 5
  and 63. The 64-byte frame in queue 2 leaves while the long frame is received, so that its third
  cell is cell 9. Every frame must then leave whole.

The outputs show every gap but two, and for these the test reads registers inside the design,
with a comment in the test on why:

* With staged_then_fcs, src_abort or cut_discard stuck at 0, the cut frame still leaves as it must.
  The rewrite unit drains the rest of an aborted frame itself, and the underrun after a partial
  last word sends the same inverted FCS as the staged one. The test requires each of the three to
  move on both egresses during the cut.
* Frames that leave whole do not show which cells held them. The test requires every next-cell
  entry of both egresses to be written.

The gate of queue 2 opens when byte 135 of the long frame passes the rx pins. The free of cell 9
must fall between the frame's second and third cell, and trials passed with the gate opening
anywhere from byte 90 to byte 180.

The test prints BENCH PASS or BENCH FAIL with the first error, and exits with 0 or 1. Because it
reads registers inside the design, it runs on the RTL only, and equivalence carries the result to
the netlists. It is not part of ``make test``.


Results
=======

On release 1.2's patched RTL the test passed in 402 us of simulated time and about 4 s of wall
time, compilation included. It also passed on release 1.1's RTL. A copy with a probe on all 156
registers of the list (not committed) saw every register but the two overflow flags leave its
reset value.

The bad input tests/cases/header_ready_stuck.sed holds header_ready of the classifier at 0. With
it the test ends with exit 1, and its first error is "egress B: the frame after a fragment of 3
bytes never left". The classifier waits for the header of the fragment, so no later frame of that
port is accepted.

Copies of the RTL with one register of each other group stuck (carry, staged_then_fcs, stopped,
src_abort, the fourth prefetch word, cut_discard, the next-cell entries from 12 on, and bit 27
of the ldi field) also failed the test, each on the step that aims at it. These copies are not
committed.
