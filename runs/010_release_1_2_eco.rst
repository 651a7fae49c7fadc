====================================================
010: saturating error counters as an ECO, revision 2
====================================================

Release 1.2 changes two things that the host sees, as an ECO on release 1.1's
routed database (run 008 and 009, routed DEF
7a970edf99a55114...). DROPS_A, DROPS_B, FCS_ERRORS_A and FCS_ERRORS_B stop at
0xFFFFFFFF, and ID reads 0x54534E02. The RTL change is ``eco/rtl.patch``, and
``eco/eco.tcl`` makes the same change in the routed database.

Run 010 is the record run of release 1.2. From a clean checkout of commit
98d977e with an empty build folder it ran
``make signoff SIGNOFF_FLAGS=--record``, which rebuilt release 1.1's database
and the ECO and ended **SIGNOFF PASS** on both configurations:

.. code-block:: text

   SIGNOFF PASS tsn_bridge: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tsn_bridge_eco: 30 passed; not applicable: rebuilt, levels, faults, record

It took 127 minutes. The routed DEF that make rebuilds for release 1.1 has
the SHA-256 7a970edf99a5511419643bc659d78207fb123e1ae795aaaf8872809ebabeb331,
that of runs 008 and 009, and ``signoff/tsn_bridge.toml`` recorded the same
figures as run 008. The ECO's DEF (f84b17f4ebe6128c...) and every recorded
figure equal those of the ECO's sign-off in the working build before it,
which had written the ECO's rows of ``runs/signoff.csv``, so the record run
left that file unchanged.

Plan
====

This count was written before the first ECO run.

Each saturating counter (``u_regs.g_counter[2]`` to ``[5]``) gets an
all-ones detect on its 32 registers, which takes the event off the enable of
the counter's clock gate:

.. list-table::
   :header-rows: 1

   * - Cells
     - Kind
     - Function
     - Place
   * - 8
     - sg13g2_nand4_1
     - four count bits each
     - beside the counter's registers
   * - 2
     - sg13g2_nor4_1
     - all ones in 16 bits
     - between those
   * - 1
     - sg13g2_nand2_1
     - room left in the count
     - beside the clock gate
   * - 1
     - sg13g2_and2_1
     - event and room, into the gate's enable
     - beside the clock gate

That is 12 cells a counter and 48 for the four. The read of ID needs a
decode of word address 0 in a read, from the registered address
(``u_regs.addr_q[15:2]``), ``write_q`` and the access state (DECODE is
``state`` 2'b01), and it changes bits 0 and 1 of the answer register's data
(``u_regs.cross_rdata[1:0]``):

.. list-table::
   :header-rows: 1

   * - Cells
     - Kind
     - Function
     - Place
   * - 4
     - sg13g2_nor4_1
     - address bits, write_q and state[1] at zero
     - beside the address register
   * - 1
     - sg13g2_and4_1
     - all four
     - beside the address register
   * - 1
     - sg13g2_nand2_1
     - not a read of ID (with state[0])
     - beside the answer register
   * - 1
     - sg13g2_and2_1
     - bit 0 cleared on a read of ID
     - at cross_rdata[0]
   * - 1
     - sg13g2_nand2b_1
     - bit 1 set on a read of ID
     - at cross_rdata[1]

That is 8 cells, so the ECO adds 56 logic cells in all, about 322 sites
(155 um2 of the block's 4.7 mm2). The nets are short, so no antenna diode and
no hold buffer is expected. Fillers come out where the new cells go, and the
gaps that the new cells leave beside them (the and2 and nand2b cells are five
sites wide, the fillers two) are filled again, so some fillers are removed and
some added on top of the 56 cells. About 200 nets are routed anew or in part:
the 56 new nets, the 128 count bits and 17 address, write_q and state nets
that gain a load, and the 6 enable and data nets that lose one.

The ECO
=======

``eco/eco.tcl`` runs as four stages on ``build/route/tsn_bridge.final.odb``,
each saving a database: ``edit`` (the new cells, their places, the fillers
and an incremental global route), ``route`` (detailed routing and the
antenna check), ``finish`` (the ECO's database and DEF, extraction and
timing of the functional mode at both corners) and ``timing`` (shift mode).
The script finds its inputs by name: the enable of each counter's clock gate
is the net on the GATE pin of ``u_regs.g_counter[i].u_gate.u_cell``, and the
count bits, address, state and answer bits are the Q and D nets of the
registers of those RTL names. Synthesis and repair had renamed some of them
(the enable of counter 4 is ``net75131``, the answer bits ``_034509_`` and
``_043442_``), which the script does not need to know.

Each new cell goes to the mean place of the pins that it connects, the
fillers within 20 x 10 um of that place come out, every other cell is locked,
and the legalizer places the new cells alone. The fillers that no new cell
covers go back under their own names, and the gaps beside the new cells are
filled again.

Planned and measured
====================

.. list-table::
   :header-rows: 1

   * - Kind
     - Planned
     - Measured
     - Place (um, x and y ranges of the cells)
   * - sg13g2_nand4_1
     - 32
     - 32
     - with the counters' registers
   * - sg13g2_nor4_1
     - 12
     - 12
     - 8 with the counters, 4 at the address register
   * - sg13g2_nand2_1
     - 5
     - 5
     - 4 at the counters' clock gates, 1 at the answer register
   * - sg13g2_and2_1
     - 5
     - 5
     - 4 at the counters' clock gates, 1 at cross_rdata[0]
   * - sg13g2_and4_1
     - 1
     - 1
     - at the address register
   * - sg13g2_nand2b_1
     - 1
     - 1
     - at cross_rdata[1]
   * - all
     - 56
     - 56
     - counter 2: 1337-1450, 945-1145; counter 3: 1341-1453, 926-1134;
       counter 4: 1217-1459, 877-1100; counter 5: 1359-1657, 869-1096;
       ID: 1410-1503, 1160-1217

The legalizer moved the new cells 3.6 um from their places on average and
10.4 um at most. 175 fillers lay under the new cells and 23 new fillers
filled the gaps beside them. The sign-off command counts no filler in its
``frozen`` figures. No antenna diode and no hold buffer was needed, as
planned.

.. image:: ../doc/tsn_bridge_eco_region.png

The picture (``make doc-eco-picture``) shows the cell outlines of the ECO's
region, 483 x 392 um around the register bank, with the 56 new cells in
green.

The ``frozen`` check of the ECO's sign-off (ports, pins, pin order, outline,
clock tree and placement kept):

.. code-block:: text

   cells_added     56
   cells_removed    0
   cells_resized    0
   cells_moved      0
   nets_rerouted  243

243 nets were rerouted against the planned 200 or so: the 56 new nets, the
151 nets that gained or lost a pin (128 count bits, 17 address, write_q and
state nets, 4 enables and 2 answer bits), and 36 neighbours whose wires the
router changed.

Timing through the new logic
============================

From the ECO's finish and timing stages (extracted, without OCV), worst
slack in ns of the paths through the new cells:

.. list-table::
   :header-rows: 1

   * - Paths
     - Mode
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - counter limits (count bits into the clock gates' enables)
     - func
     - 4.278
     - 6.373
     - 1.126
     - 0.439
   * - ID revision (address and state into cross_rdata[1:0])
     - func
     - 2.404
     - 5.541
     - 0.831
     - 0.305
   * - counter limits
     - shift
     - 36.279
     - 38.373
     - 1.127
     - 0.439
   * - ID revision
     - shift
     - 34.404
     - 37.541
     - 0.831
     - 0.305

The worst setup path through the ID revision starts at
``u_stream_a.write_ack`` and ends at ``u_regs.cross_rdata[1]``, and the worst
hold path runs from ``u_regs.state[0]`` through ``eco_id_read_n`` and
``eco_id_bit1`` into the same register. The block's worst slacks (setup
+0.125 ns at slow in the functional mode, hold +0.076 ns at fast in shift
mode) are release 1.1's, on paths that the ECO does not touch.

Tests
=====

The patched testbench (``eco/tb.patch``) expects ID 0x54534E02, and all 11
runs of the sign-off bench pass on the patched RTL, on its synthesized netlist
and on the ECO's final netlist from four start states (sign-off ``bench`` and
``gatesim``). Coverage is 97.3% of lines and 96.8% of branches, and the
mutants are caught 28 of 30 and 17 of 20, as in release 1.1: the draw is the
same, and none of its mutants lies in the new logic.

No bench run counts four billion frames, and the sign-off bench may not
reach inside the design, so the counters' limits have a testbench of their
own, ``tests/counter_limits_tb.sv`` (``make eco-counter-test``). It loads
FRAMES_OUT_A/B at 0xFFFFFFFE and the four error counters at 0xFFFFFFFD, then
gives each counter one event per step. FRAMES_OUT reads FFFFFFFF, 0, 1 and 2,
the error counters FFFFFFFE, FFFFFFFF, FFFFFFFF and FFFFFFFF, and all six
read 0 after a core reset and 1 after one more step. The loads name RTL
registers, so this test runs on the RTL only, and the equivalence of each
netlist to the patched RTL carries it to the netlists. Its bad inputs, a
register bank whose counters all wrap and one whose FRAMES_OUT counters stop,
fail it (``make eco-counter-test-negative``). The sign-off command's mutants
check cannot build this testbench, because it reaches inside the design, so a
mutant of the new logic that the sign-off bench cannot see (``full`` stuck at
0) would survive there, and only this test catches it.

``make compare`` runs the locked testbench on two RTL versions and compares
1,417 registers (14,327 bits) at every edge of their own clocks over all 11
runs, with the inputs of both sides recorded and compared too. Release 1.0
against release 1.1 differs in no register, which is the comparison that
release 1.1's record gave from outside the repository. Release 1.1 against
the patched RTL differs only in ``u_regs.cross_rdata`` and ``u_apb.prdata``,
in the reads of ID of the reset_core and apb runs. The counters never reach
their limit in the locked bench, so this comparison says nothing about the
limit itself. A release 1.1 copy whose queue-head clock gate lost its refill
term differs in 60 registers and fails.

What failed on the way
======================

* The first timing of the ECO's database read hold at -1.245 ns (slow) and
  -0.635 ns (fast) on paths the ECO had not touched. The session had read
  the constraints before setting ``::clock_tree_built``, which the SDC reads
  to choose between estimated and propagated clock latencies. With the flag
  set first the figures equal release 1.1's finish step.
* The first sign-off of the ECO failed ``frozen``, ``gatesim`` and
  ``parasitics``: each new net had the name of the cell that drives it, which
  a Verilog netlist can't hold and which left 56 nets without parasitics. The
  nets now end in ``_out``.
* The locked testbench fails the apb and reset_core runs on the patched RTL
  (ID 0x54534E02 where it expects 0x54534E01), as it must. The ECO's
  configuration runs the patched testbench.
* The region picture needs the GUI's highlight, which batch mode refuses, so
  the picture step runs in the GUI on an offscreen display.
* The hand-off SDC written from the ECO's layout names other reference
  registers for pclk and clk_core (the mean clock arrival moved by 0.1 to
  0.4 ps). Release 1.1's SDC reads back clean on release 1.2's views
  (``make eco-sdc-readback``), so the chip can keep it.

Run times
=========

On this machine, with 8 threads for the router: the four ECO stages, the
GDS, the netlist and the picture take 1 minute 50 seconds (detailed routing
4.3 s), the ECO's own checks 8 minutes, and the ECO's sign-off 49 minutes
(13 GB at most). ``make test`` took 20 minutes in CI's form (``.ci/run`` with
an empty HOME on a clean clone) while a sign-off ran beside it.

Against run 008
===============

Each row of the README's targets table, release 1.1 (run 008) against the
ECO of release 1.2 (run 010):

.. list-table::
   :header-rows: 1

   * - Target
     - Run 008
     - Run 010
   * - power at the workload
     - 62.20 mW
     - 62.21 mW (the new cells draw 0.003 mW)
   * - cells added, nets rerouted (goals of release 1.2)
     - none
     - 56, 243
   * - placed cells
     - 83,907
     - 83,963
   * - synthesized cells
     - 65,801
     - 65,493 from the patched RTL (the layout keeps release 1.1's netlist and adds 56)
   * - utilization after routing
     - 56.1%
     - 56.1%
   * - outline and pins
     - as release 1.0
     - as release 1.0 (``frozen``: ports, pins, pin order, outline)
   * - setup, every mode and corner
     - +0.125 ns (func, slow)
     - +0.125 ns (func, slow)
   * - hold, every mode and corner
     - +0.0770 ns (shift, fast)
     - +0.0763 ns (shift, fast)
   * - cut-through latency, jitter, frame interval
     - 36.23 and 35.69 cycles, 0.00, 84.00
     - the same (the patched bench)
   * - clk_core and rx clock insertion and skew
     - 1.892 / 0.319 ns slow, rx 0.890 / 0.799 ns
     - the same (clock report of the ECO's design)
   * - rx capture and tx skew at the pins
     - as in ``doc/phy_timing.rst``
     - the same PHY timing reports, line for line
   * - APB and host interface slack (model check)
     - 
     - within 0.004 ns of release 1.1's
   * - static IR drop
     - 0.91 mV (0.08%)
     - 0.91 mV (0.08%)
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean
   * - coverage, mutants
     - 97.3 / 96.8%, 28 of 30 and 17 of 20
     - the same, on the patched RTL

The worst hold path is the same in both runs (shift mode, fast corner,
``u_apb.cross_wdata[29]`` to ``u_regs.wdata_q[29]``, in the register bank
beside the new cells), and it lost 0.7 ps. The APB and host figures moved
because the hand-off SDC counts them from another reference register (see
above).
