====================================================
010: saturating error counters as an ECO, revision 2
====================================================

Release 1.2 changes two things that the host sees, as an ECO on release 1.1's
routed database (run 008 and 009, routed DEF
7a970edf99a55114...). DROPS_A, DROPS_B, FCS_ERRORS_A and FCS_ERRORS_B stop at
0xFFFFFFFF, and ID reads 0x54534E02. The RTL change is ``eco/rtl.patch``, and
``eco/eco.tcl`` makes the same change in the routed database.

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
