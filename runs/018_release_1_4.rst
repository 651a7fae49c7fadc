=============================================
018: release 1.4, repaired RTL laid out anew
=============================================

Release 1.4 repairs fifteen faults of release 1.3 that were found at the
block's ports, and lays the repaired RTL out once, as a new layout run from
``rtl/`` rather than an ECO, because the repairs widen counters and add state
in five units. The spare cells of release 1.3 are placed again, on the new
layout, by the same stage. Each repair has a scenario of its own in the
bench's ``repairs`` run that failed on release 1.3's RTL and passes on the
repaired one. The commit messages on ``main`` give each fault's input, what
was seen and the cause in full.

Faults and repairs
==================

.. list-table::
   :header-rows: 1
   :widths: 4 30 36 30

   * - Case
     - Fault
     - Cause and repair
     - Test (repairs run)
   * - 1
     - Streams with a max_len of 2,029 or more, and frames over 2,032
       bytes, lost every frame
     - Beat counts of 9 bits in the queue manager, and a time left capped
       at 2,047 byte times. Ten-bit beat counts, a 12-bit time left capped
       at 4,095.
     - 500-byte frames on max_len 2,037 and 2,047 streams, 2,047-byte frames
       stored and cut through
   * - 2
     - EXCHANGE_EN cleared during a slot sent the rest of the slot as zeros
     - ldi_control cleared the units' in-flight state with EXCHANGE_EN.
       EXCHANGE_EN now only keeps a new frame from starting an exchange.
     - LDI_CTRL = 0 written inside and after a slot
   * - 3
     - A frame that no window of its gate holds stopped the egress
     - Nothing removed such a head. It is dropped after a whole cycle of the
       operational list in which its gate opened but never held it, and
       counted in DROPS_p.
     - A 600-byte head behind a 400-byte-time window
   * - 4
     - ADMIN_CYCLE or ADMIN_LENGTH written while a change was pending
       changed it
     - The start read the admin registers. B, C and N are latched at the
       GATE_CTRL write.
     - ADMIN registers written while pending, and across a time step
   * - 5
     - A change written while the list waited for its restart started a
       cycle late
     - A calculation started only from idle. A pending change now takes the
       place of the restart being computed or armed.
     - A change written 700 cycles after a time step
   * - 6
     - A reset assertion could move the image memories' pins between clock
       edges
     - Asynchronous resets on SRAM-pin flops. Every SRAM pin flop is now
       cleared synchronously or not at all, host and core side, and the gate
       list and egress buffer memories too.
     - presetn cutting an LDI window write, core resets during slot writes;
       ``make memory-pins-test`` watches every SRAM pin in four states
   * - 7
     - ENABLE cleared while a change was pending kept the change
     - CONFIG_CHANGE was cleared only by the start. A write with ENABLE clear
       now drops it, and CONFIG_CHANGE is set only with ENABLE.
     - 0x9900 after 0x9903, 0x9902 with and without a running list
   * - 8
     - The residence time was one cycle too large
     - The stamp offset counted one lag cycle too many. Both stamps now count
       from the SFD, with half a cycle added for the rx phase.
     - 48 time-sync frames, both ports, stored and cut through
   * - 9
     - A cyclic frame started late from the cut-through buffer, up to 40.5
       cycles
     - The late start path. It is removed, and such a frame is stored and
       leaves after a gap of at least 12.
     - A cyclic frame behind a stored one, k = 0 to 11 cycles apart
   * - 10
     - An entry cut by the cycle end to a few cycles made every cycle start
       late
     - The next entry was read only once the running one had begun. It is
       read at the advance, and a cut last entry wraps to entry 0 at once.
     - Last entries cut to 2, 17, 30 and 63 ns
   * - 11
     - A frame freed by a time step started in the step's cycle
     - Every open queue had a time left of 2,047 in that cycle. It is now 0.
     - A 600-byte frame waiting when the step comes 1.5 us before the
       restart
   * - 12
     - Strict priority broken while a frame was linked into the higher queue
     - head_valid was withdrawn while the link was written. It now follows
       the head alone, and only the pick of that queue waits.
     - The last frame swept over six one-cycle steps
   * - 13
     - A frame under way at a core-reset release was taken
     - The front end did not wait for rx_dv low. It now arms only after
       rx_dv has been low.
     - A 40-byte preamble across the release, 0xD5 payload at the release
   * - 14
     - A receive clock that stopped within the first six bytes went
       unnoticed
     - The watchdog counted only from the first frame word. The front end
       now writes mark words from the preamble on, and the watchdog counts
       from the first of them.
     - Stops from preamble byte 1 to frame byte 6
   * - 15
     - A read answered just before a core reset ended without error and
       with data 0
     - The core reset cleared the answer register while the APB side could
       still take it. The answer has no reset now.
     - rst_core_n swept over 40 to 157 ns after psel, four registers

Each scenario was run without its repair and failed there, except case 6's,
which passes on release 1.3's RTL as well, since a two-state simulation
cannot show that fault. ``make memory-pins-test`` (``tests/memory_pins_tb.sv``,
four states) failed on release 1.3's RTL with 40 pin changes at reset
assertions and passes on the repaired one. The test of case 11 was reworked
after the repair of case 3, whose purge dropped its waiting frame, and was
seen to fail with the repair of case 11 taken out (the frame started 161
cycles before the restart).

Cases 1 to 3 and 12 widen and change the queue manager, cases 4, 5, 7, 10 and
11 the gate sequencer, cases 2, 6 and 15 the LDI control, the APB slave and
the register bank, cases 8 and 9 the rewrite unit and transmission
selection, and cases 13 and 14 the receive front end and the classifier.
Release 1.2's counter change, which releases 1.2 and 1.3 carried as a patch,
is part of ``rtl/`` and ``tb/`` now.

The sign-off command's mutant check on the repaired RTL first left eight
survivors. Four of them got a better test (21: the cut-through fit on egress
B, in the schedule run; 94: a time-sync frame with two short rx clock holds,
in the classify run; 101: a purged one-cell head with a pick three cycles
later, in the errors run; 103: a frame linked as its queue's head is purged,
in the repairs run), and each of those runs was seen to fail with its
mutant. Mutant 91 (``src_abort`` with ``src_valid`` inverted on egress B)
changes nothing that a port shows: its only effects fall on cycles where the
read and cut-through paths end on the same edge, or on an empty source,
which the receive watchdog never lets happen. The other three are lost
resets of registers that are loaded in the first cycle after reset (1, 27)
and a read enable held during writes of the gate list memory (16), which no
port shows either. They are left as survivors.

Layout
======

The flow is release 1.1's, with one change: scan stitching leaves a
transmit flop through a buffer of its own (``scan_tap_*``), because the
flop's net to its pin is held as built from placement on. On a first layout
of release 1.2's RTL, before the repairs, the wire from tx_er_a's flop to the
next scan input left that output -0.008 ns short of its setup window at the
slow corner, and with the buffer the same layout met every check of slack.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.3 (run 017)
     - Release 1.4, block
     - Release 1.4, with spares
   * - synthesized cells
     - 65,493
     - 66,341
     - 66,341
   * - registers
     - 14,325
     - 14,589
     - 14,589
   * - placed cells
     - 85,363
     - 83,360
     - 84,940
   * - spare cells added
     - 1,400 (70 clusters)
     -
     - 1,580 (79 clusters)
   * - setup slack (ns)
     - +0.125
     - +0.126
     - +0.126
   * - hold slack (ns)
     - +0.076
     - +0.026
     - +0.026
   * - power at the workload (mW)
     - 62.33
     - 61.77
     - 61.94
   * - wire length (m)
     - 5.74
     - 5.61
     - 5.63

The layout from synthesis to the merged GDS takes about three and a half
minutes with 8 threads, the spare-cell stage about three more. The hold
slack's worst path is a synchronizer's first stage in shift mode at the fast
corner (``u_rx_fifo_a.wr_gray[3]`` to its meta flop, +0.026 ns), so it is
met with less room than release 1.3's +0.076.

Record run
==========

The sign-off command refuses ``--record`` together with ``--release``, so
the figures were recorded in a run of their own, on commit 1342c01 in a
checkout beside the locked files (``/work/rel7``, build in
``/var/cache``), on 2026-12-22:

* ``make signoff-block SIGNOFF_FLAGS="--record -j 6"`` from 22:29:
  **SIGNOFF PASS** on ``signoff/tsn_bridge.toml``, 29 checks (record
  N/A, 17 figures written), in 28 minutes with the routed checks. Mutants:
  27 of 30 and 19 of 20 caught; survivors 1, 16, 27 and 91.
* ``signoff run signoff/tsn_bridge_spares.toml --record --only
  lock,design,bench,size,placement,routing,power,slack,exceptions,constrained,sdc,clocks,corners,parasitics,frozen,goals -j 4``
  on the same build, 16 checks passed (goals 7 of 7, frozen 7 of 7), and 17
  figures written. The spares configuration keeps the kit's extra DRC
  rules on, and two of their jobs do not end within the drc check's
  time-out on this block (``signoff/pending``), so the record run of the
  spares leaves drc out and records the figures of every check that gives
  one. The release run below runs every check.

``runs/signoff.csv`` holds the figures of both runs.

Release run
===========

Run 018's release run is commit afd6603 (the renewed ``runs/signoff.csv``
on top of the repairs), ``make signoff SIGNOFF_FLAGS="--release -j 6"`` from
a clean checkout beside the locked files (``/work/rel8``), with an empty
build folder, from 22:59 to 23:54 on 2026-12-22. It laid the block out
again, with the same routed DEF as the record run (SHA-256 ``ea3fbbe6...``,
and ``7dbae659...`` with spares), and ended with exit 0:

.. code-block:: text

   SIGNOFF PASS tsn_bridge: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
           note: nothing fails under the pending row tsn_bridge_spares:drc:run in signoff 1.6d: remove the row if its fault is mended
   SIGNOFF PASS tsn_bridge_spares: 31 passed; not applicable: rebuilt, levels, faults
   PASS antenna decks: 0 failing markers, report in build/spares/antenna/antenna.rpt

The spares configuration's goals: 1,580 cells added (at most 2,000), 1,033
nets rerouted (at most 3,000), 61.94 mW (at most 65). Its ``frozen`` check
found no change of ports, pins, pin order, outline, clock tree or placement
from the block's routed DEF. Its drc check ran the kit's main rules (590
KLayout rules, 0 markers) and left the extra rules out, as a release does
above 10,000 cells; the pending row stays, since the record run of that
configuration still cannot end them. The kit's antenna deck took 1,649 s
and 9.2 GB, its stricter form 1,445 s and 5.2 GB, both with 0 markers.

Own checks
==========

* ``make test`` in CI's form (``.ci/run`` with an empty HOME, clean checkout):
  exit 0 in 7 minutes 47 seconds on commit c4216d7, whose
  build files equal the release commit's (the later commits change
  ``runs/signoff.csv`` and documents only).
* ``make equivalence-placed``: the search limited to registers that moved
  ended with no answer (exit 2) on the repaired RTL, whose SRAM-pin
  registers have no asynchronous reset; a run at commit 8431d3b, release
  1.2's RTL with the same flow, had passed. With the search over all
  registers it proves the placed netlist equal to the RTL in 19 s.
* ``make handoff`` and ``make handoff-negative`` on the working build, whose
  routed DEF has the same SHA-256 as the record run's
  (``ea3fbbe6...``): exit 0 in 15 minutes.
* ``make extra-rules`` on the working build's GDS with four windows at
  once: ``PASS 272 rules of the deck on 32 windows, 0 markers``
  in the windows' cores, 59,474 markers in borders only, judged by the
  neighbouring window; the layers whose rules reach beyond the border (9/0,
  36/0, 41/0, 157/0) hold no shape; 310 to 775 s a window, 3,893 s wall.
* Clock report of the record run (slow corner): clk_core insertion 2.039 ns
  and skew 0.295 ns, rx capture flops 0.664 ns with 0.001 ns of skew on both
  ports, tx data-to-clock skew +0.047 to +0.232 ns (A) and +0.026 to +0.207
  ns (B).

Not checked, or open
====================

* The sign-off command's own run of the kit's extra DRC rules was not tried
  again on this layout: with the same command (1.6d) and a block of the same
  size its two longest jobs end at the time-out, which takes more than three
  hours, and the 'tool:' row of ``signoff/pending`` stays.
* Mutants 1, 16, 27 and 91 survive, as above.
* The purge of a head that no window holds is watched only while the list is
  operational; no test drives a time step while a head is already marked,
  so that gating has no test of its own.
* The test of mutant 101 depends on exact cycle timing: only 81- and 82-byte
  frames hit the window, so a change of the pipeline could leave it passing
  without catching that mutant.
* A receive clock that stops right after the first preamble byte is sampled,
  with no further rx_clk edge, is not detected, since the front end needs one
  more edge to write its first mark word.
