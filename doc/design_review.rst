=============
Design review
=============

The plan was reviewed twice before design work, by reviewers who had no part
in it and worked concrete cases through it. The design carries every fix
below but the rows of the look-ahead review that say not fixed, which stay
open (see the README), and no requirement was eased. A finding is high when it breaks a
requirement in normal operation, medium when it breaks one in a corner case or
eats a timing margin, and low when it affects accuracy only. The rows marked U
are the reviewers' suspicions that were left to the specification to settle.

Every testbench run named below passed at commit 6d9c916 (sign-off bench check, all eleven runs). Layout rows name the run record under runs/ that shows the fix, and say where the sign-off check has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 36 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - rx clock at +100 ppm with back-to-back minimum cyclic frames. About
       every 119 frames a header arrives a cycle early, finds the
       transmitter in its 12-byte gap and is stored, and the rest of the
       burst leaves about 86 cycles after arrival (bound 40).
     - high
     - Cut-through starts at a fixed offset from the ingress start. The gap
       ahead of a cut-through frame may shrink to 8 bytes, never below, and
       a transmitter in that gap counts as idle.
     - ppm_plus, ppm_minus
   * - R2
     - One bank bit for the whole inbound image. Streams in opposite
       directions publish each other's unwritten slots, and a bad frame is
       published by the next good frame of the other stream. Outbound, a
       swap splits one frame's slot across two images.
     - high
     - A bank bit per stream, toggled at its own good frame end. The host
       reads under FREEZE. Each rewrite unit latches its outbound bank at
       frame start, and a swap waits until no exchange frame is in flight.
     - ldi
   * - R3
     - rx clock stops at byte 300 of a 1,000-byte frame that cuts through.
       Port B either holds tx_en until the clock returns or closes a short
       frame with a valid FCS.
     - high
     - A watchdog ends the frame after 16 idle cycles with tx_er and an
       inverted FCS, frees any stored copy, and reports RX_CLK_LOST in
       STATUS and on irq.
     - rx_clock_stop
   * - R4
     - Core reset while the host writes outbound image N at word 20 of 64.
       The bank pointer returns to 0, and the next frames send words 0 to
       19 of image N with the rest of image N-2.
     - medium
     - Bank bits, FREEZE, the swap request and the masks survive a core
       reset. The reset clears EXCHANGE_EN, and the effect of each reset on
       the images is specified.
     - reset_core
   * - R5
     - A 1,000-byte frame on a stream with a 128-byte maximum passes the
       guard band, holds port B for 8.2 us, and the next window's frame
       leaves about 750 cycles late.
     - medium
     - The rewrite unit cuts a cut-through frame at max_len with tx_er and
       an inverted FCS, and ends runts the same way. Stored frames over
       max_len are dropped.
     - errors
   * - R6
     - A cyclic frame that arrives one cycle before its window is stored and
       becomes eligible about 50 cycles later. The frames behind it find the
       transmitter busy and cascade at about 86 cycles a frame.
     - high
     - Cut-through only when the queue is empty, so order is kept. A stored
       cyclic frame whose gate is open is read out while still being
       written. The latency bound applies to frames whose gate is open and
       whose queue is empty.
     - schedule, workload
   * - R7
     - A mean interval over the whole run cannot reach 84 cycles under a
       schedule. With two windows in 3,906 cycles, 45.6 of 46.5 frames get
       through and the buffer overflows after about 3.7 ms.
     - medium
     - The figure is taken within each line-rate burst, as the largest mean
       over bursts and directions. The generator keeps each burst inside
       its window, rx clocks run at 8.000 ns, and no frame may be lost.
     - workload
   * - R8
     - Egress SRAMs face to face across an 80 um channel that is all halo.
       The nearest flop site for a DOUT bit is 814 um away (141 fF against
       the pin's 64 fF limit).
     - high
     - Macros in two rows along the south and north edges (2,414 um of
       2,530 um), every pin edge facing the logic.
     - floorplan check in CI, runs 002 and 003
   * - R9
     - The tx_clk inverter on the same leaf as ten output flops is eleven
       loads, over the fanout limit of 8. Splitting it leaves one unshared
       buffer, and the slow-corner skew of +0.47 ns comes within 0.1 ns of
       the window.
     - medium
     - A scripted structure at the pins with one driver, two matched leaves
       of five flops, and an inverting branch of a leaf-matched buffer, a delay
       cell and the inverter. The budget gives +0.00 to +0.13 ns at slow.
     - PHY timing views of run 005 (+0.05 to +0.23 ns at slow, +0.02 to +0.09 ns at fast); the sign-off slack and clock checks of run 005 pass
   * - R10
     - Port buffer, clock mux and three fanout-8 levels take about 0.94 ns
       at slow. A clock gate on the FIFO write side would pass the 1.0 ns
       insertion limit.
     - medium
     - No clock gate in the rx domains and at most three levels after the
       clock mux. The specification derives the capture window at both
       corners.
     - clock report of run 005 (0.66 ns insertion, 0.007 ns skew at slow)
   * - R11
     - SRAM read at slow: 6.86 ns x 1.05 + 0.24 ns + a scan flop's setup
       leaves about 0.18 ns before any wire.
     - medium
     - Capture flops within about 50 um of DOUT, clocked 0.2 to 0.3 ns after
       the macro by a script after the clock tree.
     - runs 003 and 005 (capture flops about 52 um from their pins, clocked 0.20 to 0.31 ns late; sign-off setup +0.128 ns in run 005)
   * - R12
     - Gate intervals counted in clk_core cycles drift from the
       synchronized cycle start when the host trims the rate or steps the
       time.
     - medium
     - Every entry end is a synchronized time compared with the time
       counter. A step restarts the list at a cycle boundary.
     - schedule
   * - S1
     - The host has frozen the inbound image. A first frame of a stream
       publishes its slot, and a second frame of the same stream then
       writes into the bank the host is reading.
     - high
     - While FREEZE is set the toggles are held, frames write only outside
       the snapshot, and a pending toggle is applied at the release.
     - ldi
   * - S2
     - A queue open over several entries, or across the wrap, closes later
       than the next entry shows. Reading one entry ahead either blocks
       frames that fit or lets a frame overrun a closing gate.
     - high
     - Look-ahead over the entries and the wrap gives a time left per
       queue, which may fall short while catching up but is never larger
       than the truth.
     - schedule
   * - S3
     - A transient frame read out before its end is known has no length for
       the guard band and cannot be dropped when its FCS turns out bad.
     - high
     - Early read-out only for cyclic frames, whose stream max_len is in the
       guard band. A transient frame is eligible only when stored whole
       with a good FCS.
     - errors, schedule
   * - S4
     - A step of hours makes the list race through the missed cycles, and a
       step backwards leaves an entry end far ahead, so the schedule
       freezes.
     - high
     - One serial division finds the next cycle boundary, and the gates
       stay at IDLE_GATES until the list restarts there.
     - schedule
   * - S5
     - A time step during a frame's stay is added to its residence time, so
       the correctionField is off by the step.
     - medium
     - The residence counter follows the rate but never takes a step.
     - schedule
   * - S6
     - presetn asserts while the core samples a configuration write. Reset
       holding registers give a write with mixed address and data, and
       asynchronously reset SRAM pins corrupt an LDI word.
     - medium
     - Holding registers have no reset, only the request is reset, and a new
       request waits for the old acknowledge. The LDI host pins come from
       flops reset synchronously or not at all.
     - reset_apb
   * - U1
     - The ingress time is taken after the FIFO, so the residence time has
       one cycle of resolution.
     - low
     - Accepted. The residence time is specified within +-8 ns, and the
       stamps' reference points are set by fixed constants.
     - workload
   * - U2
     - The frame stream must carry the classification and the ingress time
       across the die.
     - low
     - Header beats H0 to H2 carry the classification, the LDI slot and the
       ingress stamp.
     - workload
   * - U3
     - An APB write answered with pslverr during a core reset must have no
       effect afterwards.
     - medium
     - The pclk side drops it and withdraws its request before the core
       leaves reset. A write to LDI_CTRL or a swap mask that reached the
       core first may stand, since those bits survive the reset, and the
       host reads them back.
     - reset_core, apb
   * - U4
     - rx_er must reach the egress with its frame.
     - medium
     - rx_er with rx_dv is folded into the error flag of the frame's last
       FIFO word.
     - errors
   * - U5
     - Test mode must be left through a reset.
     - medium
     - test_mode changes only while both resets are asserted, and both stay
       asserted together after it ends, which also clears the LDI bank
       state.
     - scan shift check in CI (every chain flushed with test_mode and scan_en set)
   * - U6
     - The time left per queue across several open entries needs look-ahead
       in the single-port list.
     - medium
     - The 64 ns minimum interval gives eight cycles per entry, enough for
       the look-ahead and the host to share the SRAM.
     - schedule

Register clock gating
=====================

The register clock-gating plan of release 1.1 (specification, Register clock
gating) was reviewed before its RTL by two reviewers who had no part in it and
got only the requirements and the plan. The rows marked G are their faults,
and those marked V their suspicions that the RTL settles. Each fix is in the
plan as it now stands.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 36 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - queue_head, queue_tail and queue_count of a queue share one gate
       opened by enqueue, dequeue or a learned head. An enqueue to a queue
       that holds frames opens it, and queue_head, which has lost its hold
       multiplexer, loads the next link, so a stored frame is skipped and
       its cells are never freed.
     - high
     - Only a register whose own write condition equals the gate's enable
       loses its hold multiplexer. Registers written under a narrower
       condition keep their own ``if``.
     - workload, schedule, and the register comparison of the run record
   * - G2
     - The table gave enables with extra terms (not during a read abort,
       not during a rollback). If the RTL writes the entry in that cycle, the
       gated design keeps a stale beat and sends it with a good FCS.
     - high
     - Every enable is the RTL's own write term, with the priorities of the
       branches around it. push_low and push_high already exclude a read
       abort, and the cut buffer's write term is cut_write without a
       rollback.
     - errors, rx_clock_stop, and the register comparison of the run record
   * - G3
     - The enable timing left out the gate's own delay and the leaf level
       below it (0.45 to 0.75 ns at slow, not 0.2 to 0.35 ns), and the
       removed multiplexer and flop setup on the other side.
     - medium
     - Corrected. The slack of an enable changes by about -0.26 to +0.13 ns
       against its old select path. Every new gate needs clock-gating setup
       and hold slack of zero or more, and the record lists the worst
       enable paths before and after.
     - sign-off timing of the release run
   * - G4
     - scan_index has 7 flops a gate, below the plan's own rule of eight.
     - low
     - Left on the free clock.
     - none needed
   * - G5
     - The LDI control is one unit for both ports but was counted per port,
       so the per-port and block totals disagreed.
     - low
     - Listed once, for the block. The totals are 1,948 flops and 62 gates
       a port, 3,960 and 126 in the block.
     - none needed
   * - G6
     - The rate column counts cycles in which a value changed, not cycles in
       which the enable is high (frame_mask 0.01% against about 27 stored
       frames).
     - low
     - The column says so and is a lower bound. The run record gives the
       measured enable duty.
     - run record
   * - G7
     - The tree saving of 6 mW did not follow from its basis (7.6 mW over
       all sinks), and the cell saving of 4,100 ignored the new gates, the
       leaf buffers below them and the registers that keep their
       multiplexers.
     - low
     - 22 to 26 mW and about 3,500 cells, with the basis stated.
     - run record
   * - G8
     - The grid section still took 50 mA per rail, against 72.6 mA at the
       power of run 007.
     - low
     - The measured current is stated. The drops scale by 1.45 and stay far
       below the block's share.
     - sign-off IR check
   * - V1
     - head_need is not written on a dequeue, so a stale length might let a
       long frame start.
     - none
     - A dequeue clears head_ok of the queue, and the stored head is used
       only with head_ok, as in release 1.0. The gate changes nothing here.
     - schedule, workload
   * - V2
     - wr_data_pend might be on pclk or drive the LDI host port.
     - none
     - It is a clk_core register that feeds the core side of the LDI SRAMs,
       so a clk_core gate is right and its reset is unchanged.
     - ldi
   * - V3
     - An enable decoded from unknown SRAM data turns X into clock edges in
       a four-state simulation.
     - none
     - No enable depends on SRAM data. The enables are decoded from
       pointers, flags and strobes that reset to known values.
     - reset X check of the netlist

Look-ahead priority
===================

The look-ahead priority of release 1.6 (specification, Gate sequencer) was
reviewed by a reviewer who had no part in it and got only the requirements
and the plan. The rows marked L are the reviewer's faults, with what the
design does about each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 36 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - 103 entries of 64 ns, queue 7 closed in entries 0 and 2 and open in
       1 and 3 to 102. The window of 100 entries needs 101 reads in the 24
       cycles after the one-entry window before it, so its time left is a
       lower bound at every opening: a frame that fits never leaves and one
       that fits no window is never dropped.
     - high
     - Fixed in release 1.8 for this list. Each scanner holds the ends of up
       to three windows and parks on a fourth, so the window of 100 entries
       is read while the window before the one-entry window is still open,
       and its time left is exact at every opening. With four or more short
       windows right before a long one the time left at its opening is
       still a lower bound, and that stays open (README).
     - repairs 27 and 28; 31 and 32 fail (``make bench-open``)
   * - L2
     - Queues 0 to 6 hold frames and their windows are staggered, so queue 7,
       whose cyclic frames cut through only into an empty queue, gets no
       read and its cyclic frames are stored.
     - high
     - Fixed in release 1.8. While cut-through is on, every queue's
       scanner counts as needed, the sweep starts at the needed scanner
       nearest in time, and scanners at a swept position share its reads,
       so queue 7's time left is exact when its cyclic frames arrive.
     - repairs 29
   * - L3
     - Back-to-back reads run past a cut last entry into the entries after
       it.
     - high
     - Not a fault of the design: the lead's next entry after the cut one
       is entry 0, as for every scanner, and before the cut is known the
       lead reads only entries that the walk has passed.
     - repairs 18 and 22
   * - L4
     - A queue closed in every entry keeps its frames and its lead scanner
       reads for good, starving the other scanners and the host.
     - high
     - Not a fault of the design: host accesses come before every scanner,
       and a scanner pauses once its search or its window reaches 32,768 ns
       ahead.
     - repairs 23 (the open case)
   * - L5
     - The guard band counts byte times of synchronized time, but a frame
       takes clk_core cycles, so at 12.8 ns a cycle a 64-byte frame overruns
       a window of 81 byte times.
     - high
     - Not fixed here, because it holds for every release. The rules hold
       at the nominal 8 ns a cycle and within the 2 byte times of spare for
       trimmed rates. Open in the README.
     - none
   * - L6
     - The plan's rates (seven entries an entry for the lead, two for the
       others) exceed the port, and three reads in flight give three reads
       in four cycles.
     - medium
     - The plan and the interface now give three reads in four free cycles
       for the lead, about five entries an entry at 8 ns a cycle, and one
       read in four cycles for the others.
     - repairs 19 and 20
   * - L7
     - The exactness rule was loose: it counted entries with a factor and
       left out the read of the closing entry.
     - medium
     - The interface states it as the reads that must fit between the end
       of the window before the previous one and the opening.
     - repairs 19 and 20
   * - L8
     - A cut entry shorter than one increment that is closed for a queue
       never reaches the pins, but the scanner ends the window at it, so a
       frame that fits at the pins can be dropped.
     - medium
     - Not fixed. Open in the README.
     - none
   * - L9
     - S can lie only 1,024 ns ahead, so a long frame started before the
       change runs into the new list's first cyclic window.
     - medium
     - Not fixed: the interface lets a frame finish as the schedule stood
       when it started.
     - none
   * - L10
     - "Judged" left open whether a head is judged while the transmitter is
       busy.
     - low
     - The interface says that the fit is judged in every cycle in which
       the gate is open, whatever the transmitter does.
     - none
   * - L11
     - The cut-through fit is stated at arrival, while the rule for
       verification measures it at the first preamble byte.
     - low
     - Not examined in this release.
     - none
   * - L12
     - "Now" in the rule for S and "up to three cycles later" after a time
       step read loosely.
     - low
     - Not changed in this release.
     - none
