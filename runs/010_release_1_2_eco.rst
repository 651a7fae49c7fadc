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
