========================
tsn_bridge specification
========================

The block ``tsn_bridge`` is the two-port CC-Link IE TSN slave and cut-through
bridge of the industrial network controller, built on IHP SG13G2. It sits
between the two on-die gigabit PHYs. A frame received on port A leaves on port
B, and the other way round. Cyclic frames cut through with a fixed latency
while their gate is open, and transient frames are stored and forwarded. The
station's own slot of the cyclic data is exchanged in flight with two
link-device image (LDI) memories, which the host reads and writes over APB.

The block is implemented flat as one level. At about 31,000 cells and eight
SRAMs it fits one placement run, and the cut-through path crosses the die from
edge to edge, which partition budgets would only complicate. The two port
halves are mirror images of each other.

The ports, the register map and the behaviour seen at them are specified in
``doc/interface.rst``. This document describes how the block is built and
derives its main sizes and margins. Figures marked as estimates were made
before synthesis and are replaced by measured figures in ``runs/`` as the flow
reaches them.


Data path
=========

Units
-----

Each port p (``a`` or ``b``) has an ingress side and an egress side. The
ingress of one port feeds the egress of the other.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Unit
     - Clock
     - Function
   * - ``rx_frontend``
     - rx_clk_p
     - Registers rx_data, rx_dv and rx_er in flops at the pins, strips the
       preamble and SFD, checks the FCS, widens to 32 bits and writes the
       asynchronous FIFO. This domain has no clock gate.
   * - ``async_fifo``
     - rx_clk_p, clk_core
     - Flop storage with Gray pointers through two-flop synchronizers. Each
       word carries data, start, end, valid byte count and an error flag.
       Ahead of a frame the front end also writes mark words, with the error
       flag set and neither start nor end, at the first byte after rx_dv
       rises and every fourth byte until the SFD. An end mark, with end and
       error flag and no start, follows when rx_dv falls without a frame
       byte.
   * - ``classifier``
     - clk_core
     - Parses DA, SA, the 802.1Q tag and the EtherType, maps PCP to a queue,
       looks up the stream table, stamps the ingress time and drives the
       frame stream to the other port. Ends a frame whose data stops.
   * - ``stream_table``
     - clk_core
     - ``STREAM_ENTRIES`` entries per port (8 to 32; 16 planned, 8 after the first synthesis count), key DA and
       VID. The result holds the cyclic flag, queue, maximum length, LDI slot
       and exchange enable.
   * - ``queue_manager``
     - clk_core
     - Writes frames that are not cut through into the port's two egress
       SRAMs and keeps eight FIFO queues of descriptors. Drops frames with an
       error, oversize frames, runts and frames that find the buffer full.
   * - ``gate_sequencer``
     - clk_core
     - Runs the port's gate control list against the synchronized time and
       gives the gate state and, per queue, the time left until its gate
       closes. Drives cycle_start_p.
   * - ``tx_select``
     - clk_core
     - Strict priority among open queues whose head frame fits before its
       gate closes. Decides cut-through for each arriving cyclic frame.
   * - ``rewrite_unit``
     - clk_core
     - Exchanges the station's slot with the LDI, adds the residence time to
       the correction field of time-sync frames and regenerates the FCS.
   * - ``tx_backend``
     - clk_core
     - Narrows 32 bits to bytes, adds preamble and SFD, keeps the inter-frame
       gap and drives the output flops at the pins.

Shared units are ``time_counter``, ``ldi_control`` (the core port of both LDI
SRAMs, time-slotted between the two rewrite units), ``apb_slave`` (pclk),
``reg_bank`` (all configuration that forwarding uses, in clk_core, written
through a request and acknowledge crossing) and ``irq_ctrl``. SRAMs, clock
gates, clock multiplexers and synchronizers sit behind the wrappers
``sram_sp_512x64``, ``sram_2p_512x32``, ``sram_sp_256x32``, ``clock_gate``,
``clock_mux``, ``sync_2ff`` and ``reset_sync``.

Frame stream
------------

Every frame crosses the die once, from the classifier of its ingress port to
the egress of the other port, as a stream of 32-bit beats in clk_core. The
first received byte sits in bits [7:0] of a beat, the second in [15:8], and so
on. The stream has no backpressure, so the egress takes every beat. Three
header beats go first, back to back, followed by the frame bytes from the first
DA byte through the last FCS byte at about one beat every four cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Beat
     - Contents
   * - H0
     - [31] cyclic, [30] tsync (EtherType 0x88F7 after an optional 802.1Q
       tag), [29] hit, [28] exchange, [27:25] queue, [24:20] stream index,
       [19] tagged, [18:11] zero, [10:0] max_len in bytes (1522 without a hit)
   * - H1
     - [5:0] LDI slot offset in words from frame byte 0, [11:6] slot length in
       words (0 for none), [19:12] inbound base word, [27:20] outbound base
       word, [31:28] zero
   * - H2
     - Ingress stamp, bits [31:0] of the residence counter (ns)
   * - D0 to Dn
     - Frame bytes. The last beat carries eof, the number of valid bytes minus
       one, and err.

The err flag is set when the FCS is wrong, when rx_er was asserted with rx_dv
during the frame, when the FIFO overflowed, or when the classifier's watchdog
ended the frame. The receive front end folds rx_er into the error flag of the
frame's last FIFO word, so rx_er reaches the egress with the frame end.

The classifier output is registered, and the egress registers it again on
entry. These are the two register stages that cross the die.

Line rate
---------

A minimum frame occupies 8 bytes of preamble and SFD, 64 bytes of frame and 12
bytes of gap, which is 84 byte times of 8 ns. Both ports carry one such frame
every 84 clk_core cycles in both directions. A minimum frame is 16 data beats
and 3 header beats on the frame stream, so the stream is at most 23% busy.

Cut-through and store-and-forward
---------------------------------

A cyclic frame (H0.cyclic) cuts through at the egress when cut-through is
enabled for that egress, its queue's gate is open, its queue holds no stored
frame, 8 + max_len byte times fit in the time left before that gate closes,
and the transmitter is idle or in an inter-frame gap. Otherwise it is stored
behind the frames of its queue, so the order within a queue is kept. A stored
cyclic frame whose gate is open may be read out while it is still being
written. This is safe because the stream's max_len was checked against the
guard band. A frame that grows past max_len is cut by the rewrite unit, so the
gate is never overrun. A transient frame has no such bound, so it becomes
eligible only once it is stored whole with a good FCS.

A cut-through frame starts at a fixed offset from its ingress start, not when
the transmitter happens to become idle. The receive clock may run 100 ppm fast,
so back-to-back frames arrive 84 x 8 ns x 100 ppm = 0.067 ns early each, and
about every 8 / 0.067 = 119 frames the crossing delivers one frame a cycle
early. To keep the latency fixed the transmitter may shorten the gap ahead of a
cut-through frame down to 8 bytes, never below, and a transmitter in that gap
counts as idle. Each frame tracks its own ingress start, so the shortening does
not accumulate over a burst. It is one byte at a time at most.

A frame whose data stops arriving (a PHY clock that stops, for example) is
ended by the classifier's watchdog after 16 idle cycles with err. The rewrite
unit then ends it on the wire with tx_er and an inverted FCS. The loss is
reported in STATUS and on irq. The watchdog counts from the first mark word,
so a clock that stops in the preamble or within the first frame bytes is
caught too. The classifier then sends a one-beat bad frame, which the egress
drops and counts, and discards the rest of that reception, its first frame
word included.

Rewrite
-------

The rewrite unit changes a frame in three ways while it passes.

* LDI exchange. When H0.exchange is set and the slot length is not zero, the
  words [offset, offset + length) of the frame, counted in 4-byte words from
  frame byte 0, are written into the stream's inbound image and replaced on
  the wire by the stream's outbound image words.
* Residence time. For a tsync frame the unit takes the residence as the egress
  stamp minus the ingress stamp, both from the residence counter, and adds it,
  shifted left by 16, to the 64-bit big-endian correctionField at frame bytes
  22 to 29 (26 to 33 when tagged). The stamps' reference points are offset by
  fixed constants so that the residence equals the time from the SFD at the
  rx pins to the SFD at the tx pins, within half a cycle (4 ns). The SFD is the
  reference because the message timestamp point of IEEE 1588 follows it, and
  a transmitted byte counts as at the pins from the falling edge of tx_clk
  that launches it.
* FCS. The FCS is regenerated over the frame as sent and inverted when err is
  set. A cut-through frame that grows past its max_len, and a cut-through runt,
  are ended with tx_er and an inverted FCS.

The ingress stamp is taken after the FIFO, so its resolution is one clk_core
cycle, and the phase of the rx clock adds 0 to 8 ns to the lag. We add half a
cycle to the offset, which centres the error on zero. That is enough, because
8 ns is the accuracy the correction field needs here, and the stamps only need
a common time base, which the residence counter gives.

Event counters and revision
---------------------------

``reg_bank`` keeps six 32-bit event counters (FRAMES_OUT_p, DROPS_p and
FCS_ERRORS_p). Each sits behind its own clock gate and is clocked only when
its event comes. FRAMES_OUT_p wraps, because the host takes frame rates from
the difference of two reads. DROPS_p and FCS_ERRORS_p stop at 0xFFFFFFFF,
where the enable of their gate is held low. A further event then leaves the
value unchanged until a core reset (rst_core_n), and the host reads
0xFFFFFFFF as at least that many frames.

Bits [7:0] of the ID register number the design revision. Release 1.1 and
earlier wrap all six counters and read revision 1 (ID 0x54534E01). Release
1.2 stops the four error counters and reads revision 2 (ID 0x54534E02). It
makes this change as an ECO on release 1.1's routed database, and its RTL
change is kept as a patch in ``eco/`` (``eco/rtl.patch``).

Time and schedule
=================

The gate control list, its base time, cycle time and guard band follow the
time-aware shaper as described in [QBV]_ (sections 1 and 2). The schedule runs
on the synchronized time of IEEE 802.1AS, described in [TBS]_ (sections
"Takt-Synchronisation" and "Time-Aware Traffic-Shaping"). The residence time is
carried in the correctionField of the PTP header as defined by IEEE 1588.

Time counter
------------

The ``time_counter`` keeps the synchronized time as 64 bits of ns and 32 bits
of fraction. Each clk_core cycle it adds TIME_INCR_NS.TIME_INCR_FRAC, which
resets to 8.0. The host trims the rate through the fraction. For example, a
clock that must run 100 ppm faster needs 8.0008 ns per cycle, which is
TIME_INCR_FRAC = 0.0008 x 2^32 = 0x00346DC6. The host corrects the phase with a
signed step.

The same unit keeps the residence counter, 32 bits of ns, which adds the same
increment but never takes a step. A step during a frame's stay therefore never
shows up in its residence time. Each port receives its own copy of both values
and of the step pulse through exactly two pipeline registers, because the
counter sits in the centre of the die and the sequencers and rewrite units sit
at the edges.

Gate sequencer
--------------

Each entry of the list holds the eight gate states and an interval of at least
64 ns. Every entry end is kept as a synchronized time and compared with the
time counter, so a rate change or a step moves the schedule with the time
rather than leaving it on a count of cycles. The list sits in a single-port
SRAM of 256 words, split into an operational and an admin bank of 128 entries.

The guard band needs, for every open queue, the time until its gate closes.
That time can span several entries and the wrap of the list, because a queue
that is open in consecutive entries does not close at the boundary between
them. The sequencer therefore reads ahead over the list and keeps a time-left
value per queue, in byte times and saturated at 4095. The value may fall short
of the truth while the look-ahead has not yet reached far enough, but it is
never larger. The 64 ns minimum interval gives eight cycles per entry, which
lets the look-ahead keep up with the running entry on a single-port SRAM while
the host still gets access cycles, as long as the queues' windows line up,
because scanners at one list position share a read. With entries under about
100 ns whose gates differ from queue to queue, eight scanners at different
positions want more reads than the port has, and a scanner with one read in
flight covers only an entry every four cycles.

Reads therefore go first to the scanners of the queues whose time left
transmission selection uses: queues that hold frames, since a late time left
keeps their frames waiting, and every queue while cut-through is on, since a
cyclic frame can arrive at any of them. The time left of the others serves
nothing until a frame arrives. Among the favoured scanners the one that stands
nearest in time starts a sweep: its reads are issued back to back, up to
three in flight, each taking its position from the one before, and every
scanner that stands at a swept position takes the read. Scanners that meet
therefore move on together and share the port. A read that moves no scanner
on ends the sweep and drops the reads after it, and so does a favoured
scanner that stands nearer in time than the sweep and does not ride it. The
sweep gets three reads in four cycles of those that the running list and the
host leave, about five entries an entry at 8 ns a cycle and three at 12.8 ns,
and the other scanners get the rest, one read at a time. While no favoured
scanner can read, a sweep serves the others in the same way.

A scanner keeps the ends of up to three windows of its queue that have not
closed yet and extends or searches the run after them. With all three held it
parks on the entry that closes the next window, so it knows four window ends
ahead of time, and a window's time left is exact at its opening if the
scanner could read the closed entries before the window, the window and the
entry that closes it between the end of the fourth window before it and the
opening. The ends are stored against a counter that advances with the time,
in 16 bits. An end is fixed only while the entry that closes the window lies
less than 32,768 ns ahead, which keeps it exact. A closing entry that a sweep
reads further ahead is read again once it has come within that distance.
Until then the scanner's front lies beyond 32,768 ns, so the time left reads
4095 byte times, which is exact. Each queue's time
left comes with a flag that says whether it is exact, and the egress drops a
stuck head only on exact values.

A time step sends the gates to IDLE_GATES and restarts the list at a cycle
boundary after the step. The boundary is found by one serial division of the
time since the base time by the cycle time, so a step by hours neither freezes
the schedule nor makes it race through the missed cycles. A list change works
the same way. Both are specified in ``doc/interface.rst``.

Cut-through latency
===================

Latency is counted in clk_core cycles from the first preamble byte at one
port's rx pins to the first preamble byte at the other port's tx pins. The
bound is 40 cycles. For a cyclic frame whose gate is open and whose queue is
empty the latency varies by at most one cycle, which is the asynchronous
crossing. The budget below follows one frame through the pipeline. The cycle
numbers are estimates until the RTL is measured in simulation.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycle
   * - DA complete in the rx domain (wire byte 14)
     - 14
   * - VLAN tag complete (wire byte 24), through the FIFO
     - 28
   * - Stream lookup, two stages
     - 30
   * - Across the die, two register stages
     - 32
   * - Gate check and transmit start
     - 33
   * - tx_backend to the pins
     - 35

This leaves five cycles of margin. Any stage that is added for timing must come
out of that margin, so the latency is measured in the workload run at every
landing.
In run 007 the workload run measures 36.23 cycles from port A to port B and
35.69 cycles from B to A, and the ppm runs, whose rx clocks drift against
clk_core, measure 35.50 to 36.50 cycles in each direction. The difference
between the directions comes from the phase of each rx clock against clk_core
in the simulation.

The egress never runs dry once a frame has started. Frame byte k is due at the
tx pins at cycle 35 + 8 + k. The head start is smallest for the first data
beat, which follows the header beats to the egress at about cycle 33, ten
cycles before frame byte 0 is due. Later words are complete at the rx side by
cycle 12 + k and reach the egress about eight cycles after that, so the head
start grows to about 23 cycles, which is six words of buffering in the
egress.

Memories
========

The memories are IHP SRAM macros behind wrappers. Read data is registered at
the macro pins in the cycle after the access, and the wrappers tie the DLY
pins to 1 and the BIST pins to their inactive levels. The sizes below are taken
from the macros' LEF files.

.. list-table::
   :header-rows: 1
   :widths: 16 30 7 17 30

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Use and clocks
   * - Egress buffer
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4
     - 784.48 x 191.34
     - Two per port, 8 KB a port, clk_core
   * - LDI in, LDI out
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 2
     - 685.49 x 219.77
     - Port A for cut-through on clk_core, port B for the host on pclk
   * - Gate control list
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 2
     - 416.64 x 118.78
     - One per port, operational and admin bank, clk_core

The eight macros cover 1.0007 mm2. Their pins are on Metal2 along one long
edge, and their supply pins are Metal4 stripes across the whole macro.

LDI banks
---------

Each LDI image is double-buffered by address bit 8, with a bank bit for each
stream rather than one for the whole image. A cyclic frame writes its slot into
the back bank of its own stream, and that stream's front bit toggles at the
frame's end only if the frame was received without error. The host reads
through a snapshot of the front bits. While the host holds FREEZE, the toggles
are held as pending, frames keep writing outside the snapshot, and each pending
stream toggles when FREEZE is released. On the outbound side each rewrite unit
latches its stream's bank at frame start, and a host swap is applied only when
no frame with an exchange is in flight. The bank bits, FREEZE, the swap request
and the swap masks survive a reset of either domain alone, so a core reset in
the middle of a host update never mixes two images. The exact rules are in
``doc/interface.rst``.

SRAM read margin
----------------

Read data must be captured in a flop at the next clock edge and is never used
in logic on the way, because the macros' clock-to-output takes most of the
8 ns period. The margin is the period, less the clock-to-output from the slow
Liberty derated by 5%, the 0.24 ns setup uncertainty and the setup of the
capture flop. We take the worst table entry (0.595 ns clock slew and 64 fF),
which also covers the wire to the flop. The capture flop is a
sg13g2_sdfrbp_1, whose setup at the slow corner is 0.32 to 0.37 ns for data
slews of 0.05 to 0.2 ns. We use 0.37 ns.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Macro (slow, 1.08 V, 125 C)
     - Clock-to-output (ns)
     - x 1.05 (ns)
     - Margin (ns)
     - With 0.2 ns useful skew (ns)
   * - 1P 512x64 egress buffer
     - 6.31 to 6.73
     - 7.06
     - 0.33
     - 0.53
   * - 2P 512x32 LDI, core port
     - 6.45 to 6.86
     - 7.21
     - 0.18
     - 0.38
   * - 1P 256x32 gate list
     - 5.02 to 5.44
     - 5.71
     - 1.68
     - 1.88

For example, the LDI core port gives 8.0 - 7.21 - 0.24 - 0.37 = 0.18 ns. This
is too little for a wire of any length, so every capture flop of the 512-word
macros is placed within about 50 um of its DOUT pin, and its clock arrives 0.2
to 0.3 ns after the macro's. That skew is set after the clock tree by script
and stays inside the 0.6 ns skew limit of clk_core. It takes the same amount
from the path that starts at the capture flop, which is plain logic with room
to spare. The host port of the LDI macros runs at 20 ns and has more than 12 ns
of margin.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 22 26 16 36

   * - Clock
     - Source
     - Period
     - Notes
   * - clk_core
     - Pin, from the chip PLL
     - 8.0 ns
     - 40 ns in scan shift
   * - rx_clk_a, rx_clk_b
     - Pin, forwarded by the PHY
     - 7.999 ns
     - 125 MHz + 100 ppm, asynchronous to all others
   * - tx_clk_a, tx_clk_b
     - Generated from clk_core at the output pin
     - 8.0 ns
     - Inverted clk_core, data change on its falling edge
   * - pclk
     - Pin
     - 20.0 ns
     - APB, asynchronous

Setup uncertainty is 0.24 ns and hold uncertainty 0.05 ns for every clock.
Timing is closed at the slow corner (1.08 V, 125 C) with 5% OCV, and hold also
at the fast corner (1.32 V, -40 C).

Resets
------

``rst_core_n`` resets the clk_core logic, and through ``reset_sync`` also the
tx and rx domains. ``presetn`` resets the pclk logic. Both assert
asynchronously and release synchronously to the clock of each domain. Every
flop has an asynchronous reset, except the flops that drive an SRAM pin and
the two sides of the APB crossing. The flops on the pins of every SRAM (both
image memories, the gate list memories and the egress buffers) are reset
synchronously or not at all, so that neither reset can move an SRAM pin close
to its clock edge and corrupt a word. The holding registers of the APB
crossing have no reset, so that a pclk reset cannot change them while the core
samples them. The core's answer (cross_rdata, cross_err) has no reset either,
because apb_slave may still take it after a core reset has cleared the
acknowledge. The LDI bank state is reset only while both resets are asserted.

Modes
-----

There are two modes, ``func`` and ``shift``. The design has full scan with
eight chains (``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``).
In test_mode the ``clock_mux`` wrappers put clk_core on the rx and pclk
domains and the reset synchronizers pass the reset pins straight through, so
shift runs at 25 MHz on the clk_core pin. The stitched design of run 006 has
14,325 scan flops in chains of 1,642 to 1,939 flops, so one load of the
longest chain takes 1,939 x 40 ns = 77.6 us.

Chains are stitched by location after placement. A chain that passes from one
clock tree to another does so only through a lockup latch (sg13g2_dllrq_1),
because the rx and pclk trees have their own insertion delay even when they
carry clk_core. Clock gates are sg13g2_slgcp_1 with scan_en on their test
input, and they are used only in clk_core logic.

Floorplan
=========

Outline
-------

The outline follows from the cell area at 53% utilization and a 2:1 aspect
ratio running east-west. It was fixed at RTL freeze from the synthesized
netlist, with every flop counted as its scan twin (sg13g2_sdfrbpq_1 is
63.5 um2). Synthesis of the frozen RTL gives 72,543 cells with 14,325
registers, 1.459 mm2 of standard cells with the scan flops, and 1.001 mm2 of
macros.

  core area = (1.459 + 1.001) mm2 / 0.53 = 4.642 mm2

  width = sqrt(2 x 4.642 mm2) = 3,047 um, height = 1,523 um

The core is 3,047.04 um wide (``frozen_core_width``), and its height is
snapped to 400 rows of 3.78 um, 1,512 um. With a margin of about 10 um the
die is 3,067.20 x 1,534.68 um, 4.707 mm2, which the locked limits hold as the
outline. At the floorplan this is 53.4% utilization. The layout adds 25,548
cells (clock trees, port buffers, repair and hold cells, tie cells and antenna
diodes) and removes 6,141 of the synthesized buffers, and the routed design of
run 006 fills 57.0% of the core. Release 1.1 keeps that outline. Its gated
RTL fills 52.2% at the floorplan, and the routed design of run 008 56.1%.

The floorplan check allows the routed utilization to lie from 3 points below
to 6 points above the 53% target. The outline is sized from the synthesized
netlist, so the cells that the layout adds (about 7% of the area in this
design, 3.6 points) land above the target, and a core that is widened to fit
the macro rows may fall below it.

The plan estimated 31,000 cells and 6,500 scan flops. The registers of the
frozen design, by unit, are these (run 006). Synthesis keeps the unit in the
names of registers and macros only, so the area column gives registers and
macros.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Registers
     - Macros
     - Area (mm2)
   * - Egress A and B, each
     - 2,984
     - 2
     - 0.448
   * - Gate sequencers A and B, each
     - 1,464
     - 1
     - 0.121
   * - LDI control
     - 366
     - 2
     - 0.319
   * - Stream tables A and B, each
     - 984
     - 0
     - 0.049
   * - Time counter
     - 851
     - 0
     - 0.042
   * - Classifiers A and B, each
     - 459
     - 0
     - 0.022
   * - Register bank
     - 361
     - 0
     - 0.018
   * - Receive FIFOs A and B, each
     - 328
     - 0
     - 0.016
   * - APB slave
     - 133
     - 0
     - 0.007
   * - Receive units A and B, each
     - 81
     - 0
     - 0.004
   * - Reset synchronizers and the rest
     - 14
     - 0
     - 0.001
   * - Combinational logic, by generated name
     - 0
     - 0
     - 0.543

The macros stand in two rows along the south and north edges. Each row is
784.48 + 80 + 685.49 + 80 + 784.48 = 2,414 um wide with the 40 um halos, which
leaves 633 um of the 3,047 um width. The egress SRAMs sit flush with the
corners, so each gap beside a centre macro is 396 um wide and holds pins and a
routing channel. Every macro has its pin edge facing the logic.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Macro
     - Place
     - Orientation
   * - Egress A0, A1
     - South-west and north-west corners, flush with the edges
     - A0 MX (pins up), A1 R0 (pins down)
   * - Egress B0, B1
     - South-east and north-east corners
     - Mirrored from A0 and A1
   * - LDI in
     - South edge, centre
     - MX
   * - LDI out
     - North edge, centre
     - R0
   * - GCL A, GCL B
     - West and east edges, below egress A1 and B1, above the port pins
     - A R0 (pins down), B mirrored

Between the rows the core is 1,512 - 2 x 219.77 = 1,072 um high at the centre
and 1,129 um at the sides. Each port's units sit in the band between its two
egress SRAMs, with the buffer registers along the SRAM pin edges and the rx
and tx logic at the pins. The time counter, register bank, APB slave and LDI
control sit in the centre, between the two LDI SRAMs. The standard cells of
the frozen netlist take 1.46 mm2 of the 3.61 mm2 that the macros leave, about
40% before the halos, so the placer tends to spread a port's logic across the
die. The port
bands are held by placement regions where the first placement shows the need.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Group
     - Pins
     - Edge
   * - Port A receive and transmit
     - 22
     - West, middle, between egress A0 and A1
   * - Port B receive and transmit
     - 22
     - East, mirrored
   * - APB, cycle_start_a/b, irq
     - 90
     - North, in the gaps either side of LDI out
   * - clk_core, rst_core_n, scan
     - 20
     - South, in the gaps either side of LDI in

Power grid and IR drop
----------------------

The grid has Metal1 followpins, Metal5 straps across the SRAMs (whose supply
pins run on Metal4), and vertical TopMetal1 straps that are the block's supply
pins. TopMetal2 stays free for the chip. Signals route on Metal1 to Metal5.

The static IR drop limit is 2.5% per rail from the chip's supply pads to any
cell. The block and the chip grid are in series, so their drops add. As is
usual, the larger part goes to the chip, which carries the current of every
block over longer distances. The block's own share is 1.0% per rail (12 mV at
1.2 V), measured from its TopMetal1 straps, and the chip keeps 1.5%.

The block's share is easy to keep. Take 50 mA per rail as an estimate until the
workload gives the activity (run 007 measured 87.08 mW, or 72.6 mA at 1.2 V,
which scales the drops below by 1.45 and changes no conclusion). Over the 1.9 mm2 of free area that is about
1e-7 A per um of row. A Metal1 followpin of 0.44 um has 0.31 ohm/um, and fed
from straps at a pitch P from both sides it drops j R P^2 / 8. With the
TopMetal1 straps at 75.6 um that is 0.02 mV, and even at 200 um it would be
0.15 mV. The via stacks and the Metal5 straps over the SRAMs add a few mV at
most. The measured figure comes from sign-off and is
kept in the run records.

Clocking
========

clk_core tree
-------------

clk_core enters at the south edge. Its tree has an insertion delay of at most
2.7 ns and a skew of at most 0.6 ns. The only intended skew is the 0.2 to
0.3 ns of delay on the capture flops of the SRAM outputs. The tx_clk structures
at the port pins hang off this tree.

rx capture window
-----------------

Receive data is valid at the block pins from 1.5 ns before to 1.5 ns after the
rising edge of rx_clk_p at its pin. In the constraints this is an input delay
of 1.5 ns minimum and 6.5 ns maximum against the rx clock at the pin. The
capture flops sit at the pins. Their clock comes through a port buffer, the
clock_mux and at most three tree levels, with an insertion delay of at most
1.0 ns and a skew of at most 0.15 ns across the capture flops. The rx trees
have no clock gate, since a gate on the FIFO write side alone would add 0.3 to
0.4 ns.

The insertion delay works against hold. Data may change 1.5 ns after the edge
at the pin, and the flop sees that edge one insertion delay later. The data
path gives back only its port buffer. With 5% OCV on both paths:

  setup slack = 1.5 - 1.05 x data + 0.95 x insertion - setup - 0.24

  hold slack = 1.5 + 0.95 x data - 1.05 x insertion - hold - 0.05

The delays below are from the Liberty tables for a tree of sg13g2_buf_8 (port
buffer), sg13g2_mux2_1 (clock_mux), sg13g2_buf_16, sg13g2_buf_8 and
sg13g2_buf_4, each level with a fanout of 8, and sg13g2_buf_2 as the data port
buffer.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item (ns)
     - Slow, 1.08 V, 125 C
     - Fast, 1.32 V, -40 C
   * - Port buffer on the clock
     - 0.13
     - 0.07
   * - clock_mux
     - 0.25
     - 0.11
   * - Three tree levels
     - 0.53
     - 0.22
   * - Insertion delay
     - 0.90
     - 0.40
   * - Data port buffer
     - 0.14
     - 0.07
   * - Flop setup, hold (sg13g2_sdfrbp_1)
     - 0.34, -0.21
     - 0.13, -0.09
   * - Setup slack
     - 1.63
     - 1.42
   * - Hold slack
     - 0.85
     - 1.19
   * - Hold slack at the 1.0 ns insertion limit
     - 0.74
     - 0.56

The hold window would close at an insertion delay of about 1.7 ns at the slow
corner, so the 1.0 ns limit leaves 0.7 ns for the tree to grow in layout. Setup
has more than 1.4 ns at both corners and does not depend on the tree.

Register clock gating
---------------------

Most of the clk_core registers are written once per word, header or frame and
hold their value through a feedback multiplexer in every other cycle. Release
1.0 clocked about 9,900 of its 14,300 flops every cycle, and at the workload
(run 007) flops and latches drew 53.9 mW of the 87.08 mW, the clock tree 26.6
mW and the 217 existing gates 0.4 mW. A flop whose clock pin toggles every
cycle draws about 5 uW, a gated one under 1 uW, and a gate about 1.8 uW. The
existing gates already cover about 4,400 flops: the stream-table entries, the
register bank, the LDI bank masks, the time counter's step registers and the
next-cell tables.

We gate a register group when it is written in at most a few percent of the
workload cycles and a gate serves eight flops or more. Each gate is a
``clock_gate`` wrapper (sg13g2_slgcp_1) on clk_core beside its group, and the
group moves into an ``always_ff`` block on the gated clock. The enable is the
RTL's own write term of the group, taken with the priorities of the branches
around it (an abort or rollback branch that takes precedence over the write
is part of that term), so every register takes the same value in every cycle
as before. A register whose own write condition equals the gate's enable
loses its hold multiplexer. A register that shares a gate but is written
under a narrower condition keeps its own ``if`` and so its hold multiplexer.
It still saves clock power, since its flops are clocked only when the gate
opens.

The rates below are the fraction of clk_core cycles in which the group's
value changed in an RTL run of the workload (25,045 cycles). That is a lower
bound on how often the enable is high, since a write of an equal value does
not show, and the run record gives the measured enable duty of each gate.

.. list-table::
   :header-rows: 1
   :widths: 16 24 9 9 26 8

   * - Unit
     - Group
     - Flops per port
     - Gates per port
     - Enable (the RTL's write term)
     - Change rate
   * - queue_manager
     - read_fifo, one gate per entry
     - 296
     - 8
     - push_low at that write pointer, or push_high at the next one (both
       are already low during a read abort)
     - 0.9%
   * - queue_manager
     - cut_fifo, one gate per entry
     - 296
     - 8
     - cut_write and no rollback, at that write pointer
     - 0.6%
   * - queue_manager
     - write_buffer, one gate per entry
     - 148
     - 4
     - write_buffer_push at that write pointer
     - 1.7%
   * - queue_manager
     - head_need, one gate per queue
     - 96
     - 8
     - enqueue to that queue without a link, or a learned head length
     - 0.01%
   * - queue_manager
     - queue_head, queue_tail and queue_count, one gate per queue; each
       register keeps its own hold multiplexer
     - 152
     - 8
     - enqueue to or dequeue from that queue, or a learned head
     - 0.5%
   * - queue_manager
     - frame_mask
     - 64
     - 1
     - every branch that writes frame_mask (a cell opened or added)
     - 0.01%
   * - classifier
     - queue_data and queue_flags, one gate per entry
     - 296
     - 8
     - queue_push at that tail
     - 1.2%
   * - rewrite_unit
     - prefetch_data, one gate per entry
     - 128
     - 4
     - capture at that tail
     - 0.01%
   * - rewrite_unit
     - write_addr and write_data, one gate per entry
     - 80
     - 2
     - the write into that entry of the write queue (slot_pop)
     - 0.2%
   * - rewrite_unit
     - ingress_stamp, egress_stamp, ldi_wr_data with ldi_wr_addr
     - 104
     - 3
     - each register's load term
     - 0.6%
   * - gate_sequencer
     - calc_time, one gate per half
     - 64
     - 2
     - every branch that loads that half in the start calculation
     - 0.3%
   * - gate_sequencer
     - start_duration with start_cycle_left, walk_cycle_left,
       fetch_cycle_left, calc_rem, host_wdata
     - 192
     - 5
     - each register's load term
     - 0.1%
   * - stream_table
     - write_data
     - 32
     - 1
     - a host write taken
     - 0.06%

The LDI control is one unit for both ports. Its two pending write words
(wr_data_pend, 64 flops) get one gate each, enabled by the LDI write request
of that port's rewrite unit.

That is 1,948 flops behind 62 gates a port, and 3,960 flops behind 126 gates
in the block. At about 4.5 uW a gated flop, less 1.8 uW a gate, the flops save
about 17.6 mW. The tree saves too, since the leaf buffers below a gate stop
with it. Spread over its 14,300 sinks the tree's 26.6 mW is 1.9 uW a sink, so
the 3,960 flops carry about 7.4 mW of it, of which the leaf level is the
larger part. We expect 5 to 8 mW there, 22 to 26 mW in all, or about 61 to 65
mW at the workload. Each flop that loses its hold multiplexer saves a cell,
less one for each gate and about one leaf buffer for each gate, so we expect
about 3,500 fewer cells.

In run 008 the gated design drew 62.20 mW at the workload, the flops 18.1 mW
and the clock tree 6.8 mW less than in run 007, and synthesis gave 65,801
cells against 72,543, since the write decode of each entry also became
simpler. The gates open in 0.01 to 1.71% of the workload's cycles.

Some groups stay on the free clock, for these reasons:

* scan_front, scan_end, entry_left and next_left in the gate sequencer,
  time_left and cut_room count down by the time increment in 41 to 94% of
  the workload cycles, so a gate would be open almost always.
* scan_index has 7 flops a queue, below the eight that a gate must serve.
* The time counter's running registers change every cycle, and its fraction
  registers do too once the host trims the rate.
* The SRAM read capture registers (capture) are the leaves that the tree
  delays by 0.2 to 0.3 ns on purpose, because the SRAM read path binds at
  the slow corner. A gate there would become part of that skew, and is left
  for a later release.
* The receive domains keep no gate, for the insertion-delay reason under rx
  capture window above, and the pclk domain has too few registers to pay.
* Registers that the RTL assigns every cycle from other registers (for
  example residence and stamp_difference in the rewrite unit, and the
  register-read outputs cfg_rdata) have no write condition to reuse.

Enable timing
~~~~~~~~~~~~~

The gate sits above its registers in the tree. A group of more than eight
flops needs at least one level of leaf buffers below its gate, because of the
kit's fanout limit, so the edge reaches the gate's latch earlier than the
flops by the gate's own delay and a leaf level, about 0.45 to 0.75 ns at the
slow corner. Against that, the enable no longer passes the hold multiplexer
(about 0.2 ns), and the latch needs about 0.1 ns of setup where the flop
needed 0.34 ns. Compared with the old path into the multiplexer select, the
slack of an enable changes by about -0.26 to +0.13 ns. Most enables are a
pointer compare and a few gates. The deeper ones are the read abort and a
dequeue in the queue manager, which depend on the transmit selection, and
the load terms in the gate sequencer's start calculation, which follow an
adder. The layout places each gate beside its group. Every new gate must have
a clock-gating setup slack of zero or more at the slow corner and hold slack
at the fast corner in func mode, and the run record gives the worst enable
paths at the slow corner before and after.

Scan, reset and the first cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every new gate takes scan_en on its test input, like the existing ones. In
shift the gate is transparent and the gated flops shift on every clk_core
edge, and in capture (scan_en low, test_mode high) the functional enable
decides, as for any flop with an enable. The gated branches are part of the
one balanced clk_core tree, so a chain that passes through them needs no new
lockup latch.

The asynchronous reset reaches every gated flop that has one directly, never
through the gate, so a reset in the middle of a write clears the group
whatever the latch holds. The latch itself has no reset. During reset it takes an enable
decoded from registers held at their reset values, and the gated flops ignore
their clock while the reset is asserted. The reset is released synchronously
to clk_core, so at the first edge after release the latch holds an enable
decoded from the reset state and the inputs of that cycle. That is exactly
the write condition that the RTL evaluated before, so the first write after a
reset lands in the same cycle and entry as in release 1.0.

tx skew budget
--------------

tx_clk_p is clk_core inverted. The ten output flops of a port (tx_data[7:0],
tx_en, tx_er) are clocked by clk_core, so their data change at the falling edge
of tx_clk_p. The PHY samples on the rising edge at its pins with 2.0 ns setup
and 0.5 ns hold after 0.4 ns of wire. The specification's rule is that every
data transition at the block pins lies within +-0.6 ns of the falling edge of
tx_clk_p at its pin. That rule leaves the PHY half a period less 0.6 ns on
either side: 4.0 - 0.6 - 2.0 = 1.4 ns of setup and 4.0 - 0.6 - 0.5 = 2.9 ns of
hold. Even if the 0.4 ns of wire were on one of clock and data only, 1.0 ns of
setup and 2.5 ns of hold remain, which also covers the duty-cycle error of
tx_clk_p.

The clock and data therefore leave the die from one small local structure at
the port's pins, built by script. One driver (sg13g2_buf_8) is fed from the
clk_core tree and drives three matched branches. Two leaves (sg13g2_buf_4)
clock five output flops each, so that no clock net exceeds the kit's fanout
limit of 8. The third branch drives tx_clk_p through a leaf-matched
sg13g2_buf_4, a delay cell (sg13g2_dlygate4sd1_1) that stands in for the flops'
clock-to-output, and an sg13g2_inv_4 at the pin. Everything before the driver's
output is common to clock and data and cancels.

The skew is the time from the falling edge at the tx_clk_p pin to a data
transition at a data pin. It is the leaf plus the flop's clock-to-output
(rising and falling output), minus the inverting branch, with 5% OCV applied
against each other. The sign-off check also takes the clock uncertainty from
the window, so the skew must stay within -0.55 to +0.36 ns.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item (ns)
     - Slow, 1.08 V, 125 C
     - Fast, 1.32 V, -40 C
   * - Leaf sg13g2_buf_4, five flops
     - 0.15
     - 0.07
   * - sg13g2_sdfrbp_1 clock-to-output, rise and fall, 14 fF
     - 0.37, 0.34
     - 0.15, 0.14
   * - Data at the pins after the driver
     - 0.50 to 0.53
     - 0.21 to 0.22
   * - Branch buffer, delay cell, inverter
     - 0.13 + 0.25 + 0.06 = 0.45
     - 0.06 + 0.11 + 0.02 = 0.19
   * - Skew with OCV
     - +0.00 to +0.13
     - +0.00 to +0.06
   * - Margin to +0.6 ns after 0.24 ns uncertainty
     - 0.23
     - 0.31
   * - Margin to -0.6 ns after 0.05 ns uncertainty
     - 0.55
     - 0.55

For comparison, a single inverter on the driver gives a skew of +0.43 to
+0.51 ns at the slow corner. That is inside the bare +-0.6 ns window but fails
it by 0.15 ns once the uncertainty is taken, which is why the branch is
balanced against the leaves. The structure holds at every corner because both
sides scale alike with process, voltage and temperature.

Every switching port has a port buffer, as sign-off requires. At the transmit
pins each data output and tx_clk_p end in the same sg13g2_buf_4 beside the
pin, so the last stage is common to both sides and does not move the skew. The
output flops sit within about 55 um of their pins. The layout of run 005 in
runs/ measures +0.030 to +0.159 ns at the slow corner and +0.013 to +0.067 ns
at the fast corner (clock report of the routed design).

The output checks compare data and tx_clk_p on the clk_core edge that launches
both (a multicycle of 0 for setup and -1 for hold). That is right because the
data flops and the inverted clock start from the same rising edge of clk_core,
so the falling edge of tx_clk_p is the launch edge itself and not the next one.
The testbench asserts it: every change of a tx output must fall in the time
step of a falling tx_clk_p edge.

References
==========

.. [QBV] "IEEE 802.1Qbv TAS: the time-aware shaper, gates on a timetable",
   section 1 (Definition) and section 2 (Slices, infringement and the guard
   band).

.. [TBS] B. Stangl and W. Steiner, trade article on the time-based shapers of
   TSN (in German), sections "Takt-Synchronisation" and "Time-Aware
   Traffic-Shaping".
