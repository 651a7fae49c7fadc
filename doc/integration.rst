=================
Integration notes
=================

``tsn_bridge`` is delivered as a hard block that sits between the two on-die
gigabit PHYs, with port A facing PHY A on its west edge and port B facing PHY
B on its east edge. The LEF gives an outline of 3,067.20 x 1,534.68 um
(4.707 mm2), a 2:1 rectangle running east-west, fixed at RTL freeze. The
ports and registers are specified in ``doc/interface.rst``, the design and its
budgets in ``doc/specification.rst``, and the timing of both PHY interfaces in
``doc/phy_timing.rst``. Unless a figure names another run, it comes from
run 008, the record run of release 1.1 (``runs/008_release_1_1.rst``), and
describes release 1.1's layout. The outline, every pin and the supplies are
those of release 1.0, so a chip floorplan made with release 1.0's LEF holds.

Release 1.8
===========

Release 1.8 repairs three faults of the gate sequencer's time left before a
gate closes and is laid out again from the RTL, with the outline, pins and
supplies of release 1.0 (``make check-lef`` compares them). A window end far
ahead is no longer cut short, so no stored frame starts that does not fit
before its gate closes with entries of tens of microseconds. Each queue's
look-ahead holds the ends of four of its windows. A long window that opens
right after four or more short windows of its queue still opens with a lower
bound on its time left, so frames that fit it can wait and a head that no
window holds may never be dropped. This fault is open (see the README). While CTRL.CUT_THROUGH_p is set every
queue's look-ahead is served, so cyclic frames that reach an empty queue cut
through at the fixed latency while other queues hold frames.
``doc/interface.rst`` gives the rule. Every cell may have moved, so a chip
that holds release 1.7 must take every view again from
``build/spares/handoff/``. The spare cells are placed again on the new
layout, 75 clusters named ``spare_c00`` to ``spare_c74``, with the same 15
spares and 5 tie cells each. Figures of release 1.8's own layout are in
``runs/022_release_1_8.rst`` and the README.

Release 1.7
===========

Release 1.7 has the RTL of release 1.6 and is laid out again, with the
outline, pins and supplies of release 1.0 (``make check-lef`` compares them).
Nothing changes at the ports. The SRAM inputs that the RTL holds constant (the
BIST inputs, byte masks and unused address and data bits) now share tie
cells, at most eight pins of one macro within 45 um along its pin edge, and an
SRAM input held by a tie cell gets no antenna diode. Release 1.6 had a tie cell
on each such pin and 1,262 tie cells that drove only a diode; the block now
has 80,517 placed cells, against 83,680. Every cell may have moved, so a chip
that holds release 1.6 must take every view again from
``build/spares/handoff/``. The spare cells are placed again on the new layout,
78 clusters named ``spare_c00`` to ``spare_c77``, with the same 15 spares and 5
tie cells each. Figures of release 1.7's own layout are in
``runs/021_release_1_7.rst`` and the README.

Release 1.6
===========

Release 1.6 repairs two faults of release 1.5 and is laid out again from the
RTL, with the outline, pins and supplies of release 1.0 (``make check-lef``
compares them). Every cell may have moved, so a chip that holds release 1.5
must take every view again from ``build/spares/handoff/``. The behaviour that
changed at the ports is in ``doc/interface.rst``. Each gate sequencer now
reads ahead first for the queues that hold frames, and for the highest of
them with its reads back to back. With lists of short entries that still left
the time left a lower bound at the opening of a long window shortly after
short windows of its queue, and at every window of an empty queue (repaired
in release 1.8 for an empty queue, and for a long window only where the
look-ahead can read it in time). A list change
begins the purge's watch again at S. An access to GCL_p shortly before S
still waits until S, up to 12 clk_core cycles longer at whole-ns increments
and up to 34 at others, and no longer ends with pslverr. The spare cells are
placed again on the new layout. Figures of release 1.6's own layout are in
``runs/020_release_1_6.rst`` and the README.

Release 1.5
===========

Release 1.5 repairs three faults of the gate schedule and the purge of
release 1.4 and is laid out again from the RTL, with the outline, pins and
supplies of release 1.0 (``make check-lef`` compares them). Every cell may
have moved, so a chip that holds release 1.4 must take every view again from
``build/spares/handoff/``. The behaviour that the repairs changed at the
ports is in ``doc/interface.rst``. A stored frame is dropped as one that no
window holds only on exact times left, so a head whose window runs on across
the start of a list change is sent and not dropped. A write to the pending
gate list lands at S, and an access to GCL_p in the last 11 clk_core cycles
before S waits until S, up to 12 cycles longer. A cut last entry shorter than
one time increment never reaches the pins. The spare cells are placed again
on the new layout, 75 clusters named ``spare_c00`` to ``spare_c74``, with the
same 15 spares and 5 tie cells each. Figures of release 1.5's own layout are
in ``runs/019_release_1_5.rst`` and the README.

Release 1.4
===========

Release 1.4 repaired fifteen faults of the RTL and was laid out again from the
RTL, with the outline, pins and supplies of release 1.0 (``make check-lef``
compares them). Every cell may have moved, so a chip that holds release 1.3
must take every view again from ``build/spares/handoff/``: the GDS, both
netlists, the SPEF and the Liberty of each corner, the SDC of each mode and
the LEF. The behaviour that the repairs changed at the ports is in
``doc/interface.rst``: a stored frame that no window of its gate holds is
dropped after a whole cycle of the operational list, GATE_CTRL sets
CONFIG_CHANGE only together with ENABLE and drops a pending change on any
write with ENABLE clear, the residence time counts from SFD to SFD, and a
cyclic frame that misses its fixed latency leaves as a stored frame. The
spare cells are placed again on the new layout, 79 clusters named
``spare_c00`` to ``spare_c78``, with the same 15 spares and 5 tie cells each.
Figures of release 1.4's own layout are in ``runs/018_release_1_4.rst`` and
the README. The sections below describe release 1.3's spares and release
1.2's ECO, and their figures are those releases' own.

Release 1.3
===========

Release 1.3 adds 70 clusters of spare cells to release 1.2's routed block, so
that a later fix can be made in the metal layers alone. It changes no
function, moves no placed cell, and keeps the clock trees, pins and outline.
A chip that holds release 1.2 must take the GDS, both netlists, the SPEF and
the Liberty of each corner, and the SDC of each mode, from
``build/spares/handoff/``. The LEF's size and pins are release 1.0's. The
hand-off SDC names the registers nearest the mean clock arrival, which the
spare clock gates moved by 1.4 ps, so it is written and read back from
release 1.3's own layout; release 1.1's SDC was not read back on it. The spare
cells are the only cells of the block that drive nothing.

Spare cells
-----------

Each cluster ``spare_cNN`` (NN from 00 to 69) holds 15 spare cells and 5 tie
cells, 83.5 um of row in all:

.. list-table::
   :header-rows: 1

   * - Name
     - Cell
   * - ``spare_cNN_flop0``, ``spare_cNN_flop1``
     - sg13g2_sdfrbpq_1, the block's own scan flop with asynchronous reset
   * - ``spare_cNN_clock_gate``
     - sg13g2_slgcp_1, the register groups' own clock gate
   * - ``spare_cNN_mux2``, ``spare_cNN_xor2``
     - sg13g2_mux2_1, sg13g2_xor2_1
   * - ``spare_cNN_aoi21``, ``spare_cNN_oai21``
     - sg13g2_a21oi_1, sg13g2_o21ai_1
   * - ``spare_cNN_nand2``, ``spare_cNN_nand3``, ``spare_cNN_nor2``, ``spare_cNN_nor3``
     - sg13g2_nand2_1, sg13g2_nand3_1, sg13g2_nor2_1, sg13g2_nor3_1
   * - ``spare_cNN_inv1``, ``spare_cNN_inv4``, ``spare_cNN_buf1``, ``spare_cNN_buf4``
     - sg13g2_inv_1, sg13g2_inv_4, sg13g2_buf_1, sg13g2_buf_4
   * - ``spare_cNN_tie0`` to ``spare_cNN_tie4``
     - sg13g2_tielo, each on the net ``spare_cNN_tieK_low``

Every data, enable, scan and reset input of a spare is tied low through a
tie cell of its own cluster, with eight loads at most on a tie. The clock
gate's CLK hangs on the nearest clock-tree leaf net that had room under the
fanout limit of eight (31 um away on average, 233 um at most, for clusters at
the die's edges), and the two spare flops take their clock from the gate's
GCLK. With its enable tied low the gate passes no edge, so the spare flops
never toggle, but the timer sees them clocked, which the hand-off's SDC
read-back requires. The spare flops are held in reset and sit on no scan
chain, and every output but GCLK is open. The cells and tie
nets are dont_touch in the database, so repair steps leave them alone. The
clusters lie where the registers are, closer together in the queue managers,
gate sequencers, stream tables and rewrite units, and every register of the
block lies within 200 um of a spare of each kind, measured in a straight line
between cell centres (``scripts/spare_distance.py``).
``eco/spare_sites.tsv`` lists each cell's place and each cluster's centre.

A metal-only change
-------------------

A later change takes a spare by its name (``get_cells spare_c*_nand2``, and
the cluster nearest the logic), cuts the branch of the tie net to the inputs
that it needs, and routes those inputs and the output. It may change Metal1
to Metal5 and Via1 to Via4 only. No cell is added, removed or moved, fill
included, so an antenna violation on a changed net is fixed by a hop to a
higher metal near the gate, since a new diode would need the base layers. A
spare flop put to use is already clocked from its cluster's gate, which
passes the clock of its leaf once its GATE is driven high, or its CLK can
move to a leaf net that has room under the fanout limit of eight. Its
RESET_B comes from the unit's reset tree and its SCE from the scan_en tree,
and it stays off the scan chains unless a chain is stitched again in metal.
The sign-off configuration of such a change starts its ``[frozen]`` table
from release 1.3's routed DEF with::

    keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]
    except = ["spare_*"]

``base_layers`` holds the same cells in the same places, fill included,
``placement`` no start cell moved or removed, and ``except`` lets the spare
flops and clock gates that the change puts to use join a clock tree.

Release 1.2
===========

Release 1.2 is a functional ECO on release 1.1's routed block: the four error
counters stop at 0xFFFFFFFF and ID reads 0x54534E02 (``doc/interface.rst``).
It adds 56 logic cells in free sites inside the block and moves no placed
cell, so the outside of the block is release 1.1's. A chip that holds release
1.1 must take these views of release 1.2 from ``build/eco/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.2
   * - GDS
     - changed (the new cells and their wires)
   * - netlists (``tsn_bridge.v``, ``tsn_bridge.pg.v``)
     - changed
   * - SPEF of each corner
     - changed
   * - Liberty of each corner
     - written again from the ECO's layout
   * - LEF, pins and outline
     - unchanged (``make check-lef`` compares them with release 1.0's)
   * - SDC of each mode
     - release 1.1's stays valid

Port timing is unchanged by the ECO, because no new cell lies on a path to or
from a port. The Liberty models are written again all the same, since they
are made from the layout that the chip's timing reads. The hand-off SDC
counts the APB and host budgets from the register nearest the mean clock
arrival, and the ECO's wires moved that mean by less than half a picosecond,
so the SDC written from release 1.2's layout names other reference registers
for pclk and clk_core, with the same budgets. Release 1.1's SDC of both modes
reads back clean on release 1.2's netlist and SPEF at both corners
(``make eco-sdc-readback``), so a chip can keep it.

Ports and sides
===============

Every signal pin is a 0.20 x 1.00 um shape at the die edge, on Metal3 on the
west and east edges and on Metal2 on the north and south edges. Positions are
pin centres from the LEF, in um from the lower left corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Ports
     - Edge, layer
     - Place
   * - rx_clk_a, rx_data_a[7:0], rx_dv_a, rx_er_a, tx_clk_a, tx_data_a[7:0],
       tx_en_a, tx_er_a
     - West, Metal3
     - y = 590.52 (rx_clk_a) to 625.80 (tx_er_a), in this order, on a
       1.68 um pitch
   * - The same with _b
     - East, Metal3
     - The same heights as port A
   * - pclk, presetn, psel, penable, pwrite, paddr[15:0], pwdata[23:0]
     - North, Metal2
     - x = 950.40 to 1034.88, west of the LDI out SRAM
   * - pwdata[31:24], prdata[31:0], pready, pslverr, cycle_start_a,
       cycle_start_b, irq
     - North, Metal2
     - x = 2032.32 to 2116.80, east of the LDI out SRAM
   * - clk_core, rst_core_n, test_mode, scan_en, scan_in[7:0]
     - South, Metal2
     - x = 982.08 (clk_core) to 1003.20, west of the LDI in SRAM
   * - scan_out[7:0]
     - South, Metal2
     - x = 2067.84 to 2081.28, east of the LDI in SRAM

Keep the wires to each PHY short and matched, because the transmit budget
assumes 0.4 ns of wire with clock and data routed together.

Supplies
========

VDD and VSS are vertical TopMetal1 straps, 4.0 um wide and 1,512.44 um long,
across the whole core at a pitch of 75.6 um for each net (40 for VDD, 41 for
VSS), and these straps are the block's supply pins. The chip connects to them
from its own grid, normally with TopMetal2 straps running east-west over the
block, and it must check that its TopVia2 cuts land on them. TopMetal2 is free
over the block, and the block uses no layer above TopMetal1. The LEF obstructs
Metal1 to TopMetal1 over the whole outline. Signals inside the block use
Metal1 to Metal5.

The static IR drop limit of 2.5% per rail is shared between the levels. The
block keeps its own drop within 1.0% from its TopMetal1 straps, so the chip
grid and the package may use 1.5% up to those straps. Sign-off measures 0.08%
(0.91 mV) at the workload, with ideal supplies at the TopMetal1 straps.

Clocks and constraints
======================

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Clock
     - Period
     - At the chip level
   * - clk_core
     - 8.0 ns
     - From the chip PLL. 40 ns in scan shift. The block's own tree has a
       mean insertion delay of 1.670 ns at the slow corner and 0.723 ns at
       the fast one, which the Liberty models carry, so the chip tree is
       balanced against them.
   * - rx_clk_a, rx_clk_b
     - 7.999 ns
     - From each PHY, 125 MHz + 100 ppm, asynchronous to every other clock
   * - pclk
     - 20.0 ns
     - APB clock, asynchronous to every other clock
   * - tx_clk_a, tx_clk_b
     - 8.0 ns
     - Generated clocks at the block's output pins, clk_core inverted

The clk_core insertion above is the mean arrival at the block's registers
that sign-off measures. The arrivals spread over 0.319 ns at slow and 0.138 ns
at fast, up to 1.892 and 0.815 ns (clock report of run 008). About half of
the registers sit behind clock gates, which the tree balances with the rest.
The PHY sees the receive clock at the capture flops from 0.642 to 0.711 ns
(port A) and 0.622 to 0.690 ns (port B) after rx_clk at the pin at the slow
corner, and from 0.253 to 0.280 ns and 0.249 to 0.277 ns at the fast one,
early to late with the 5% derates (``doc/phy_timing.rst``).

The four sources (clk_core with the tx clocks, rx_clk_a, rx_clk_b, pclk) are
asynchronous to each other. Every crossing between them inside the block goes
through two-flop synchronizers, Gray pointers or a request and acknowledge
handshake. The block constrains those paths itself with a maximum delay of
6.0 ns and no hold check, and the chip treats the four sources as unrelated.
Setup uncertainty is 0.24 ns and hold uncertainty 0.05 ns for every clock.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Interface
     - Budget at the block pins
   * - rx_data_p, rx_dv_p, rx_er_p
     - Valid from 1.5 ns before to 1.5 ns after the rising edge of rx_clk_p
       at its pin (input delay 1.5 ns min, 6.5 ns max)
   * - tx_data_p, tx_en_p, tx_er_p
     - Every transition within +-0.6 ns of the falling edge of tx_clk_p at
       its pin. In SDC this is an output delay of -0.6 ns max and +0.6 ns
       min against the falling edge, checked against the same edge (setup
       multicycle 0, hold -1).
   * - APB inputs and outputs
     - 9.0 ns max, 0.0 ns min against the mean arrival of pclk at the
       block's registers
   * - cycle_start_a, cycle_start_b, irq
     - 3.6 ns max, 0.0 ns min against the mean arrival of clk_core at the
       block's registers
   * - scan_in, scan_out, test_mode, scan_en
     - 40% of the clock period

The PHY samples the transmit data on the rising edge of tx_clk_p with 2.0 ns
setup and 0.5 ns hold. The 0.6 ns window at the block pins leaves it at least
1.0 ns of setup and 2.5 ns of hold after 0.4 ns of wire, and that margin also
covers the duty-cycle error of clk_core. The chip routes tx_clk_p with its
data and inserts no buffer on one without the other. The chip SDC defines
tx_clk_a and tx_clk_b as generated clocks on the block's output pins, inverted
from clk_core, and times the PHY inputs against them.

Resets
======

Both resets are active low, assert asynchronously and are synchronized inside
the block. Each must be asserted for at least 80 ns while clk_core and pclk
run. At power-up both are asserted together, which also clears the LDI bank
state, and they may then be released in either order. A receive port leaves
reset only once its PHY clock runs.

After rst_core_n every core register holds its reset value, so the host
configures the block again in this order: PCP_QUEUE_MAP and the stream
tables, the time, the admin gate lists with ENABLE and CONFIG_CHANGE, the LDI
images and EXCHANGE_EN, and last CUT_THROUGH and RX_EN. The LDI bank state and
image contents survive a core reset, and the host reads LDI_CTRL and the swap
masks back. A reset of pclk alone needs nothing restored, since forwarding and
its configuration keep running.

Scan
====

The block has full scan with eight chains, scan_in[7:0] to scan_out[7:0] on
the south edge, which hold all 14,325 registers. Chains 0 to 7 hold 1,790,
1,939, 1,642, 1,689, 1,893, 1,790, 1,791 and 1,791 flops. They are stitched by
location after placement, and where a chain passes from one clock tree to
another it does so through one of six lockup latches (sg13g2_dllrq_1), open
while the launching clock is low.

test_mode is held at 1 for the whole test. It puts clk_core on the rx and
pclk domains through their clock muxes and passes the reset pins straight
through the reset synchronizers, so no PHY clock is needed. scan_en at 1
selects shift, which runs at 25 MHz (40 ns) on the clk_core pin, and scan_en
at 0 captures. One load of the longest chain takes 1,939 x 40 ns = 77.6 us.
The scan ports are timed at 40% of the period against the mean clk_core
arrival, and in shift mode sign-off gives 17.59 ns of setup and 0.077 ns of
hold slack. The build lists every chain in order in
``build/place/tsn_bridge.stitched.chains.txt``.

test_mode may change only while rst_core_n and presetn are both asserted, and
both stay asserted together after the test until the clocks are back in
functional mode. Both resets stay deasserted while the chains shift.

Hand-off views
==============

``make handoff`` writes the views of the routed block into ``build/handoff/``.
Each file is also a make target of its own, so that a single view can be
renewed (``make build/handoff/tsn_bridge.fast.lib``, for example). The views
are read from the routed database after fill, the one that the GDS is streamed
from.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - File
     - Contents
     - Written by
   * - tsn_bridge.gds
     - Layout, merged with the standard cells and SRAM macros
     - ``make gds``, copied by ``make handoff``
   * - tsn_bridge.lef
     - Abstract with the signal pins and their antenna data, the VDD and VSS
       TopMetal1 straps as pins, and Metal1 to TopMetal1 obstructed over the
       whole block
     - ``make handoff``
   * - tsn_bridge.v
     - Gate-level netlist with scan chains and antenna diodes, without fill
       cells
     - ``make handoff``
   * - tsn_bridge.pg.v
     - The same with the fill cells and the supply connections, for LVS
     - ``make handoff``
   * - tsn_bridge.slow.spef, tsn_bridge.typ.spef, tsn_bridge.fast.spef
     - Extracted parasitics at maximum, nominal and minimum capacitance
     - ``make handoff``
   * - tsn_bridge.slow.lib, tsn_bridge.typ.lib, tsn_bridge.fast.lib
     - Timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C
     - ``make handoff``
   * - tsn_bridge.func.sdc, tsn_bridge.shift.sdc
     - Constraints of the functional and the scan shift mode, with the
       reference pins of the port budgets written out
     - ``make handoff``
   * - tsn_bridge.phy_timing.slow.rpt, tsn_bridge.phy_timing.fast.rpt
     - Timing of both PHY interfaces at the pins, receive window and
       transmit skew
     - ``make handoff``
   * - tsn_bridge.model_check.rpt
     - Interface slacks of the timing models against the flat netlist, and
       what the chip must do where a model falls short
     - ``make handoff``

The extraction rules of the kit are nominal only. The typical SPEF is the
extraction itself, and the slow and fast files scale every capacitance by 1.12
and 0.88 through their ``*C_UNIT`` line, the spread of the kit's other rule
sets. Via resistance is taken from the technology LEF.

Each timing model is written in a session with only its own corner loaded,
from the extracted parasitics of that corner and with the clock tree
propagated. The constraints for the models are the functional ones without
``set_driving_cell``, because a driving cell on the inputs would be counted
into every arc, the clock's included, on top of the chip's own drivers. The
models carry the insertion delay of the block's trees in the clock arcs, so
the chip tree is balanced against it.

The committed SDC files count the APB, host and scan budgets from the mean
clock arrival at the block's registers, through a procedure of the sign-off
installation that names the register nearest that mean as the reference pin.
The hand-off SDC files hold the result as plain words instead, so the chip
reads them with nothing else installed. The reference pins are found on the
routed block in one openroad session for each mode and corner, with the
extracted parasitics and the clock tree propagated. The mean arrival of
each corner falls on a register of its own, so the slow corner lists the 200
registers nearest its mean, and the hand-off files name the one of them that
lies nearest the mean at both corners. The step stops unless that register
lies within 10 ps of the mean at each corner, so that no budget moves by
more. pclk's registers arrive in groups with the slow corner's mean between
them, so on release 1.5's layout the nearest register at both corners lies
6.3 ps from the fast mean (``make handoff``, run 019).
Each file's first line says that it is generated, and a comment lists the
pins with their distance from the means.

The PHY views take the same parasitics with the functional constraints as
they are, one session a corner. For each port a short table comes first,
followed by the worst path of each check:

* for every rx_data, rx_dv and rx_er input, the setup and hold slack against
  its rx clock with the input window of 1.5 to 6.5 ns at the pin, and the
  insertion delay of the rx clock at the capture flop (early and late);
* for every tx_data, tx_en and tx_er output, the earliest and latest data
  transition at the pin relative to the falling edge of tx_clk at its pin,
  with the 5% derates and the common part of the two clock paths credited,
  together with the setup and hold slack of the output checks of the SDC.

As an example, a latest transition of +0.16 ns with the 0.24 ns setup
uncertainty leaves 0.6 - 0.24 - 0.16 = 0.20 ns of setup slack. The step
stops with an error if a port has no timed path or if the constraints give
other windows than these.

Checks of the views
-------------------

``make handoff`` also checks the views as the chip will read them, and
stops on any miss.

* Each hand-off SDC is read back in a fresh OpenSTA session for both modes at
  the slow and fast corners, with only the kit's Liberty files, the hand-off
  netlist and that corner's SPEF. Any error or warning while reading, a net
  with loads but without parasitics, a missing clock, an unclocked register
  or a reference pin that is no register clock pin fails the step. Each
  session prints its clocks and worst setup and hold slack. In the functional
  mode these are held within 0.05 ns of the routed run's own figures, which
  come from the router's extraction.
* Each timing model is read in an openroad session of its own with the
  technology, cell and block LEF, as the only instance of a wrapper module
  that the step writes. The chip-side view of the interfaces is put on the
  wrapper's ports: the receive window of the table above, the transmit side
  as the PHY sees it (2.0 ns setup and 0.5 ns hold on the rising edge of
  tx_clk_p, after 0.4 ns of wire on clock and data), and the APB and host
  budgets counted from the reference registers' clock arrival. The pins are
  driven by a sg13g2_buf_4 and loaded with 10 fF, and cells are derated by 5%,
  as in the block's own constraints. The same interfaces are timed flat on
  the hand-off netlist with the hand-off SDC, the transmit side again as the
  PHY sees it. A port that the flat netlist times but the model does not, a
  model that does not read, or a model that reads more than 0.03 ns more
  slack or more than 0.05 ns less slack than the flat netlist fails the
  check, at every interface and every port. The transmit side may read less
  by the pessimism removal of the shared clock tree as well, which the model
  cannot show. The report gives the table, the tolerance and the notes for
  the chip.
* ``scripts/check_lef.py`` holds the LEF to the routed die, to the pin edges
  and layers of the floorplan settings (Metal3 on the west and east edges,
  Metal2 on the north and south), to VDD and VSS on TopMetal1 alone, and to a
  free TopMetal2.
* ``scripts/compare_pins.py`` holds the LEF's size and every signal pin's
  layer and rectangle to ``flow/released_pins.txt``, the pins of a floorplan
  built from release 1.0 (commit 6d5792f), so that a change of the chip's
  floorplan is never needed.
* The hand-off netlist may hold no cell whose outputs drive nothing.

``make handoff-negative`` shows each of these checks failing once, on inputs
that ``tests/cases/`` changes: a LEF pin moved to the wrong edge, a LEF pin
moved along its edge, a supply pin on Metal5, a slow reference pin 50 ps from
the fast mean, an SDC port that matches nothing, a model without the arcs of
rx_dv_a, a model slack above the flat one, and an inverter that drives
nothing.

Checks left to the chip
=======================

Sign-off passed the block as a whole, but some checks do not look inside it
or were not run at this size, and the chip must cover them.

* The sign-off's DRC and LVS take the SRAM macros as black boxes. Their
  layouts come from the kit as they are; only the window run of the kit's
  extra rules (below) looked inside them, and the chip's own DRC and LVS on
  the merged GDS are the first flat ones over them.
* The kit's density rules were not run, and the block has no metal fill, so
  density must be met with the chip's fill over the block.
* The sign-off command runs the kit's extra DRC rules (``sg13g2_maximal.drc``)
  as flat jobs on one core each. On release 1.3 two of them, the front-end
  extra rules and LU.c with LU.c1, did not end within its time-out (runs 014
  and 017); in run 021 all of them ended and passed on the GDS with spares of
  release 1.6 (139 minutes) and of release 1.7 (147 minutes). The project's
  window run of the same deck (``make extra-rules``: 32 windows with a 30 um
  border, each on one core) ran all 272 of its rules on release 1.3's GDS
  and found no marker in any window's core (run 016). A window cuts the
  rows' Activ, wells and wires at its edge, and the deck marks those cuts
  (61,402 markers, each within 0.045 um of a cut edge), which the run leaves
  to the window whose core holds the place. That GDS holds the kit's SRAM
  layouts, so the window run also covered their drawn shapes, with the
  deck's own exclusions under the SRAM marker layer. A chip-level run of
  the extra rules on the merged GDS is still the first flat one.
* Both forms of the kit's antenna deck ran on release 1.3's GDS: the kit's
  deck and a stricter form that does not count a driver joined only by a
  higher metal, with a ratio up to 220 allowed. Neither found a marker on release 1.3's GDS (runs 013 to 017), so
  no net needs a diode or a hop for them.
* The views were read back in the block's own sessions (see above), not at a
  real chip level, and the typical corner's model and SPEF were not checked.
  Shift-mode timing is in the hand-off SDC and the SPEF, but no timing model of
  shift mode is written.
* The TopMetal1 supply pins are 4.0 um wide straps. The chip must check that
  its TopVia2 cuts land on them.
