=====================
tsn_bridge interfaces
=====================

From outside, ``tsn_bridge`` is two PHY ports with forwarded clocks, an APB3
slave on its own clock, three host outputs and the scan pins. Frames received
on port A are sent on port B and the other way round. The host configures
forwarding, the time and the gate schedules through registers, and reads and
writes the link-device images (LDI) through two memory windows. This document
gives everything that can be seen at the ports and registers, and what happens
where two requests meet. The design behind it is in ``doc/specification.rst``.

Ports
=====

The parameter ``STREAM_ENTRIES`` (8 to 32, default 8) sets the number of
stream table entries per port.

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 20 49

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - clk_core
     - in
     - 1
     -
     - Core clock, 125 MHz from the chip PLL, 25 MHz in scan shift
   * - rst_core_n
     - in
     - 1
     - asynchronous
     - Core reset, active low, also resets the tx and rx domains
   * - rx_clk_a
     - in
     - 1
     -
     - Receive clock forwarded by PHY A, 125 MHz +-100 ppm
   * - rx_data_a
     - in
     - 8
     - rx_clk_a rising
     - Receive byte
   * - rx_dv_a
     - in
     - 1
     - rx_clk_a rising
     - Receive data valid
   * - rx_er_a
     - in
     - 1
     - rx_clk_a rising
     - Receive error
   * - tx_clk_a
     - out
     - 1
     -
     - Transmit clock to PHY A, clk_core inverted
   * - tx_data_a
     - out
     - 8
     - tx_clk_a falling
     - Transmit byte
   * - tx_en_a
     - out
     - 1
     - tx_clk_a falling
     - Transmit enable
   * - tx_er_a
     - out
     - 1
     - tx_clk_a falling
     - Transmit error
   * - rx_clk_b, rx_data_b, rx_dv_b, rx_er_b, tx_clk_b, tx_data_b, tx_en_b,
       tx_er_b
     -
     -
     -
     - Port B, the same as port A
   * - pclk
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to clk_core
   * - presetn
     - in
     - 1
     - asynchronous
     - APB reset, active low
   * - psel, penable, pwrite
     - in
     - 1 each
     - pclk
     - APB3 control
   * - paddr
     - in
     - 16
     - pclk
     - Byte address, bits [1:0] ignored
   * - pwdata
     - in
     - 32
     - pclk
     - Write data
   * - prdata
     - out
     - 32
     - pclk
     - Read data, valid with pready
   * - pready
     - out
     - 1
     - pclk
     - Transfer ends in this cycle
   * - pslverr
     - out
     - 1
     - pclk
     - Error response, valid with pready
   * - cycle_start_a, cycle_start_b
     - out
     - 1 each
     - clk_core
     - One-cycle pulse at each cycle start of the port's operational list
   * - irq
     - out
     - 1
     - clk_core
     - Interrupt, level, active high
   * - test_mode
     - in
     - 1
     - static
     - Scan test mode
   * - scan_en
     - in
     - 1
     - clk_core
     - Scan shift enable
   * - scan_in
     - in
     - 8
     - clk_core
     - Scan chain inputs
   * - scan_out
     - out
     - 8
     - clk_core
     - Scan chain outputs

Every output except tx_clk_p is driven from a flop. While its domain is in reset, tx_en_p,
tx_er_p and tx_data_p are 0, cycle_start_p and irq are 0, and prdata, pready
and pslverr are 0. tx_clk_p runs whenever clk_core runs, including during
reset.

Frames at the PHY ports
=======================

Receive
-------

One byte is taken at each rising edge of rx_clk_p at which rx_dv_p is high.
Bit 0 of a byte is the first bit on the wire. A frame begins after the first
SFD byte (0xD5) once rx_dv_p has risen, whatever number of preamble bytes
(0x55) precede it, and ends when rx_dv_p falls. The frame runs from the first
DA byte through the last FCS byte, and its length is counted over those bytes.
rx_er_p marks the frame as bad when it is high together with rx_dv_p at any
byte of the frame. rx_er_p while rx_dv_p is low is ignored. A frame with no
byte after its SFD is ignored and counts nowhere.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Field
     - Bytes
     - Notes
   * - DA
     - 0 to 5
     - Byte 0 first
   * - SA
     - 6 to 11
     -
   * - 802.1Q tag
     - 12 to 15
     - Present when bytes 12 and 13 are 0x81, 0x00. PCP is byte 14 bits
       [7:5], VID is byte 14 bits [3:0] and byte 15.
   * - EtherType
     - 12 to 13, or 16 to 17 when tagged
     - 0x88F7 marks a time-sync frame
   * - Payload
     -
     -
   * - FCS
     - last 4
     - CRC-32 of IEEE 802.3, least significant byte first

A normal frame is 64 to 1522 bytes long. Untagged frames have VID 0 and PCP 0.
The correctionField of a time-sync frame is at frame bytes 22 to 29 (26 to 33
when tagged), a 64-bit signed number in units of 2^-16 ns, most significant
byte first.

Transmit
--------

tx_data_p, tx_en_p and tx_er_p change at the falling edge of tx_clk_p, and the
PHY samples them at its rising edge. Every data transition at the block pins
lies within +-0.6 ns of the falling edge of tx_clk_p at its pin. A frame on
the pins is 7 bytes of 0x55, the SFD 0xD5 and the frame bytes, with tx_en_p
high for all of them. Between frames tx_en_p stays low for at least 12 cycles,
or at least 8 cycles ahead of a cut-through frame. tx_er_p is only asserted in
the cases listed under forwarding.

A frame leaves the other port with the bytes it was received with, except for
three changes. The LDI slot words of a stream with exchange are replaced by
its outbound image. The residence time is added to the correctionField of a
time-sync frame. The FCS is computed again over the frame as sent, and sent
inverted when the frame is bad. The 802.1Q tag is kept as received.

Forwarding
==========

Classification
--------------

Every frame received on port A while CTRL.RX_EN_A is set is forwarded to
egress B, and port B to egress A in the same way. The decision is taken at the
start of a frame, so a frame that starts while RX_EN_p is 0 is discarded whole,
and a frame in progress when RX_EN_p changes finishes under the old setting.

The frame is looked up in the ingress port's stream table with the key DA and
VID. The lowest valid entry whose key matches wins, and its RESULT gives the
queue, the cyclic flag, the exchange flag and max_len. A frame without a match
is transient, its queue is PCP_QUEUE_MAP[PCP] and its max_len is 1522.

Transmission selection
----------------------

Queue 7 has the highest priority. A cyclic frame cuts through at egress p when
all of the following hold at its arrival:

* CTRL.CUT_THROUGH_p is set.
* The gate of its queue is open.
* Its queue holds no stored frame.
* 8 + max_len byte times fit in the time left before that gate closes.
* The transmitter is idle or in an inter-frame gap.

Otherwise the frame is stored behind the frames of its queue and leaves as a
stored frame, after a gap of at least 12 cycles. A frame that cuts through
always starts at its fixed latency. A stored frame of queue q is eligible when the gate of q is open and its 8 + length + 6 byte
times fit before the gate of q closes. The 6 extra byte times are the read-out
lead of a stored frame, which reaches the pins 6 cycles later than a frame
that cuts through.

The fit is decided in the cycle before a frame starts, with 2 byte times to
spare, because the time left can fall by two byte times in a cycle when the
time increment is above 8 ns. Measured against the gates as they act at the
pins, where cycle_start_p marks them, this gives two rules that verification
can check:

* A stored frame is sent in a window of its gate only if the window holds at
  least 8 + length + 9 byte times. A 64-byte frame needs 81 byte times
  (648 ns), and one byte time less makes it wait for a later window.
* A cyclic frame cuts through only if at least 8 + max_len + 1 byte times of
  its window are left when its first preamble byte would leave, measured
  against cycle_start_p. A max_len of 64 needs 73 byte times, and the frame
  still ends before its gate closes.

A stored cyclic frame may start while it is still being received, but only
while CTRL.CUT_THROUGH_p is set. With it clear, egress p stores every frame
whole before sending it, so every bad frame is dropped. A transient frame is
eligible only once it is stored whole with a good FCS. Frames in one queue
leave in the order they were received.

A stored frame that no window of its gate can hold is dropped, so that it
cannot hold up its queue. The egress counts a frame as such when it is at the
head of its queue at a cycle start of the operational list and still there at
the next cycle start, and the gate of its queue was open at some time in that
cycle but never long enough for the frame (8 + length + 9 byte times, as
above). The egress must also have known the exact time left whenever it judged
the frame while its gate was open in that cycle. The time left is only a lower
bound while a window reaches the start S of a pending change, while S is
computed (about 600 ns after GATE_CTRL_p is written with CONFIG_CHANGE), in
the first cycle of a list, in the cycle of a time step, and early in a window
until the sequencer has read the list up to the window's end. A cycle in which
the open gate was judged on such a bound does not count, and the frame stays
at the head for another cycle. The frame is dropped right after the second
cycle start. A list change begins the watch again at its start S, so the
cycle that S cuts short never counts. When heads of several queues qualify at
the same cycle start, the highest queue goes first and the others follow one
per cycle.

With a list that does not change, a frame is therefore dropped when its gate
opens in the list and no window of it, counted across entry boundaries and the
cycle end, holds 8 + length + 9 byte times, as long as the look-ahead keeps up
with its queue (below). A queue whose gate is open at the start of a list can
keep such a frame one cycle longer.

The sequencer reads the list ahead for the queues whose time left
transmission selection uses: every queue that holds frames, and every queue
while CTRL.CUT_THROUGH_p is set. Of those, the queue whose look-ahead stands
nearest in time gets three reads in every four clk_core cycles that the
running list and the host leave free, and every other queue whose look-ahead
stands at the same list position takes the same reads. The others get the
remaining cycles, one read at a time. The look-ahead of a queue holds the
ends of up to four of its windows ahead of time. For such a queue the time
left is exact from the first cycle of a window if the reads that it gets
cover the closed entries before the window, the window and the entry that
closes it, counted from the end of the fourth window before it. For example,
with 64 ns entries at 8 ns a cycle, a window of 40 entries that opens one
entry after a window of two entries, itself one entry after the window
before, is exact from its first cycle, and so is a window of 100 entries one
entry after a window of one entry. The fit of a head is judged in every
cycle in which its gate is open, whatever the transmitter is doing. A queue
whose gate stays closed through a whole cycle keeps its frames. Only cycles
of an operational list count, so nothing is dropped this way while no list
is operational, and a time step or a restart of the list begins the watch
again. An entry that
never reaches the pins (see Gate schedule) does not count as open.

A frame once started is sent to its end. The guard band ensures that it ends
before its gate closes, as the schedule stood when it started. A time step can
move the gates under a frame already on the wire.

The gate states act at the tx pins a fixed number of clk_core cycles after the
synchronized time reaches an entry boundary. The delay is the same for every
boundary and both ports, and at most 8 cycles. cycle_start_p follows the same
delay.

Latency
-------

Latency is counted from the first preamble byte at one port's rx pins to the
first preamble byte of the same frame at the other port's tx pins. For a
cyclic frame that cuts through (gate open, queue empty) it is at most 40
clk_core cycles, and over all such frames of a run it varies by at most one
cycle. The bound holds for frames with a 7-byte preamble. The start follows
the SFD, so another preamble length moves it by one cycle a byte. Both ports
carry one minimum-size frame every 84 cycles in both directions without loss
when the schedule lets them through.

Errors and drops
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Bad frame (FCS wrong or rx_er) cutting through
     - Sent whole with its FCS inverted and tx_er_p asserted with its last
       byte
   * - Cut-through frame longer than max_len
     - Cut so that at most max_len bytes follow the SFD, tx_er_p asserted
       with at least one byte, the last four bytes the inverted FCS of the
       bytes before them
   * - Cut-through runt (under 64 bytes)
     - Sent whole with tx_er_p asserted with at least one byte and the FCS
       inverted
   * - Receive clock stopped. A stop is the time between two successive
       rising edges of rx_clk_p in a frame. A stop of 16 cycles (128 ns) or
       more always ends the frame. While at most five bytes after the SFD
       have been taken, a stop of 9 cycles (72 ns) or more may end it, and
       after that one of 13 cycles (104 ns) or more. A shorter stop never
       ends it
     - Frame ended with tx_er_p and an inverted FCS if it was cutting
       through, dropped if stored. STATUS.RX_CLK_LOST_p and
       IRQ_STATUS.RX_CLK_LOST_p set. The rest of the frame is discarded if
       its data resumes. This holds from the preamble on, once rx_clk_p has
       run one edge past the first preamble byte. A frame whose data stops
       before its first four bytes have been taken has no classification
       yet, so it is dropped as a stored frame and counts in DROPS_p of the
       egress.
   * - Stored frame that no window of its gate holds for a whole cycle of
       the operational list, judged on exact times left
     - Dropped after the cycle start that ends that cycle
   * - Stored frame bad, over max_len or a runt
     - Dropped
   * - Frame that finds the egress buffer full
     - Dropped
   * - Bad stored cyclic frame whose read-out has started
     - Sent with its FCS inverted and tx_er_p asserted with its last byte
   * - Stored cyclic frame whose read-out has started and whose rest finds
       the egress buffer full
     - Ended with tx_er_p and an inverted FCS, not counted in DROPS_p

Each egress buffer holds 64 cells of 128 bytes. A stored frame takes
ceil((length + 12) / 128) cells, and a frame that finds no free cell is
dropped.

Every dropped frame counts in DROPS_p of the egress and sets
IRQ_STATUS.DROP_p. FCS_ERRORS_p of the ingress port counts every bad frame
received, whether RX_EN_p is set or not, and every frame ended by the
watchdog. FRAMES_OUT_p counts a frame when its last byte has left.

DROPS_p and FCS_ERRORS_p stop at 0xFFFFFFFF. A further event leaves them at
that value until a core reset (rst_core_n), so the host reads 0xFFFFFFFF as at
least that many frames. FRAMES_OUT_p wraps to 0 after 0xFFFFFFFF, because the
host takes frame rates from the difference of two reads, modulo 2^32. For
example, a read of 0xFFFFFFF0 followed by a read of 0x00000010 means that 0x20
frames were sent in between.

Bits [7:0] of ID number the design revision, which is 2 from release 1.2.
Release 1.1 and earlier read revision 1 (ID 0x54534E01) and wrap all six
counters.

Residence time
--------------

For a time-sync frame the residence time is added to the correctionField,
shifted left by 16. It equals the time from the SFD at the rx pins to the SFD
at the tx pins within +-8 ns, where a received byte is at the pins at the
rising edge of rx_clk_p that samples it, and a transmitted byte from the
falling edge of tx_clk_p that launches it. It is measured with the residence
counter, which follows TIME_INCR but never takes a step. The correctionField
of a time-sync frame that does not lie wholly ahead of its FCS is not
specified.

Register map
============

All registers are 32 bits wide at word addresses. RO registers ignore writes,
W1C bits are cleared by writing 1, and reads of a WO register return 0.

.. list-table::
   :header-rows: 1
   :widths: 13 17 8 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x54534E02
     - [31:8] 0x54534E, [7:0] design revision (2)
   * - 0x0004
     - CTRL
     - RW
     - 0
     - [0] RX_EN_A, [1] RX_EN_B (frames received while 0 are discarded
       whole), [2] CUT_THROUGH_A (egress A), [3] CUT_THROUGH_B
   * - 0x0008
     - STATUS
     - RO
     - 0
     - [0] RX_CLK_LOST_A (set by the watchdog, cleared by the next frame
       received without FCS error or rx_er while RX_EN_A is set), [1]
       RX_CLK_LOST_B, [2] OPER_A (list operational), [3]
       OPER_B, [4] SWAP_PENDING
   * - 0x000C
     - IRQ_STATUS
     - W1C
     - 0
     - [0] CYCLE_START_A, [1] CYCLE_START_B, [2] RX_CLK_LOST_A, [3]
       RX_CLK_LOST_B, [4] LDI_SWAP_DONE, [5] DROP_A (egress A dropped a
       frame), [6] DROP_B, [7] CONFIG_DONE_A (admin list became
       operational), [8] CONFIG_DONE_B
   * - 0x0010
     - IRQ_ENABLE
     - RW
     - 0
     - Same bits. irq is the OR of (status & enable), registered.
   * - 0x0014
     - PCP_QUEUE_MAP
     - RW
     - 0x00FAC688
     - 3 bits per PCP, [3p+2:3p] is the queue for PCP p (reset is the
       identity)
   * - 0x0020
     - FRAMES_OUT_A
     - RO
     - 0
     - Frames sent on tx A (wraps)
   * - 0x0024
     - FRAMES_OUT_B
     - RO
     - 0
     -
   * - 0x0028
     - DROPS_A
     - RO
     - 0
     - Frames dropped by egress A (stops at 0xFFFFFFFF)
   * - 0x002C
     - DROPS_B
     - RO
     - 0
     -
   * - 0x0030
     - FCS_ERRORS_A
     - RO
     - 0
     - Frames received on A with err (stops at 0xFFFFFFFF)
   * - 0x0034
     - FCS_ERRORS_B
     - RO
     - 0
     -
   * - 0x0040
     - LDI_CTRL
     - RW
     - 0
     - [0] EXCHANGE_EN (cleared by rst_core_n), [1] FREEZE, [2]
       SWAP_REQUEST (write 1 to request, reads 1 until done)
   * - 0x0044
     - LDI_IN_FRONT_A
     - RO
     - 0
     - Inbound front bank bit of each port-A stream
   * - 0x0048
     - LDI_IN_FRONT_B
     - RO
     - 0
     -
   * - 0x004C
     - LDI_OUT_BANK_A
     - RO
     - 0
     - Outbound bank read by each port-A stream
   * - 0x0050
     - LDI_OUT_BANK_B
     - RO
     - 0
     -
   * - 0x0054
     - LDI_SWAP_MASK_A
     - RW
     - 0
     - Streams whose outbound bit toggles at the next swap
   * - 0x0058
     - LDI_SWAP_MASK_B
     - RW
     - 0
     -
   * - 0x0100
     - TIME_NS_LO
     - RO
     - (time)
     - Reading it latches TIME_NS_HI and TIME_FRAC
   * - 0x0104
     - TIME_NS_HI
     - RO
     - (time)
     - Latched
   * - 0x0108
     - TIME_FRAC
     - RO
     - (time)
     - Latched
   * - 0x010C
     - TIME_INCR_NS
     - RW
     - 8
     - [3:0]
   * - 0x0110
     - TIME_INCR_FRAC
     - RW
     - 0
     -
   * - 0x0114
     - TIME_STEP_LO
     - WO
     -
     - Write HI first. Writing LO adds the signed 64-bit {HI, LO} to the
       time (not to RES_NS).
   * - 0x0118
     - TIME_STEP_HI
     - RW
     - 0
     -
   * - 0x011C
     - RES_NS
     - RO
     - (time)
     - Residence counter
   * - 0x0200
     - GATE_CTRL_A
     - RW
     - 0x0000FF00
     - [0] ENABLE, [1] CONFIG_CHANGE (written as 1 together with ENABLE,
       reads 1 until the admin list is operational, and a write with ENABLE
       clear clears it), [15:8] IDLE_GATES (gate state with no operational
       list, and from a time step or list start until the next cycle
       boundary)
   * - 0x0204
     - ADMIN_BASE_LO_A
     - RW
     - 0
     -
   * - 0x0208
     - ADMIN_BASE_HI_A
     - RW
     - 0
     -
   * - 0x020C
     - ADMIN_CYCLE_A
     - RW
     - 0
     - Cycle time, ns
   * - 0x0210
     - ADMIN_LENGTH_A
     - RW
     - 0
     - Entries, 1 to 128
   * - 0x0214
     - OPER_STATUS_A
     - RO
     - (state)
     - [7:0] gate states, [14:8] entry index (not specified while [16]
       reads 0), [16] operational
   * - 0x0280 to 0x0294
     - the same for port B
     -
     -
     -
   * - 0x0800 to 0x09FC
     - GCL_A
     - RW
     - none
     - Admin list entry i at 0x0800 + 4i: [31:24] gate states, [23:0]
       interval in ns (values under 64 count as 64)
   * - 0x0C00 to 0x0DFC
     - GCL_B
     - RW
     - none
     -
   * - 0x1000 to 0x13FC
     - STREAM_A
     - RW
     - 0
     - Entry e at 0x1000 + 32e, e < STREAM_ENTRIES (others read 0, writes
       ignored)
   * - 0x1400 to 0x17FC
     - STREAM_B
     - RW
     - 0
     -
   * - 0x8000 to 0x87FC
     - LDI_IN
     - RW
     - none
     - Inbound image word w (bank = w[8]) on the host port
   * - 0x8800 to 0x8FFC
     - LDI_OUT
     - RW
     - none
     - Outbound image

Fields not listed read 0 and ignore writes. In the LDI bank registers and swap
masks, bit s belongs to stream s of that port's table, and bits at or above
STREAM_ENTRIES read 0. The time registers count from 0 after a core reset.
After a core reset OPER_STATUS_p reads 0x000000FF (gates at IDLE_GATES, entry
0, not operational).

Address ranges
--------------

An access inside one of the ranges below is answered by its owner. An
address that holds no register ends with pslverr, like an address outside
every range. The stream table and gate list windows are the exception: their
unused words read 0 and ignore writes, with a normal response.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Range
     - Contents
   * - 0x0000 to 0x003F
     - ID, control, status, interrupts, PCP map, counters
   * - 0x0040 to 0x005F
     - LDI control
   * - 0x0100 to 0x011F
     - Time
   * - 0x0200 to 0x027F, 0x0280 to 0x02FF
     - Gate control of port A, port B
   * - 0x0800 to 0x09FF, 0x0C00 to 0x0DFF
     - Admin gate lists of port A, port B
   * - 0x1000 to 0x13FF, 0x1400 to 0x17FF
     - Stream tables of port A, port B
   * - 0x8000 to 0x87FF, 0x8800 to 0x8FFF
     - Inbound and outbound images

Stream entries
--------------

Each entry takes 32 bytes, of which the first four words are used. Words +16
to +28 read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Offset
     - Word
     - Fields
   * - +0
     - KEY_LO
     - DA bytes 2 to 5, byte 2 in [31:24], byte 5 in [7:0]
   * - +4
     - KEY_HI
     - [15:0] DA bytes 0 and 1 (byte 0 in [15:8]), [27:16] VID, [31] VALID
   * - +8
     - RESULT
     - [2:0] queue, [3] cyclic, [4] exchange, [26:16] max_len in bytes
   * - +12
     - LDI
     - [5:0] slot offset in words, [11:6] slot length in words, [19:12]
       inbound base, [27:20] outbound base

The slot offset counts 32-bit words from the first DA byte. The slot must lie
in the payload, so the offset must be at least 4 (the header words). A cyclic
stream with exchange and an offset below 4 is not supported, because the
outbound word of a cut-through frame would be needed before it can be read.

For example, a stream to DA 00:1B:2C:3D:4E:5F on VID 5 has KEY_LO =
0x2C3D4E5F and KEY_HI = 0x8005001B. A lookup uses the words as they are in
that cycle, so a valid entry is changed by clearing VALID first, writing the
other words, and writing KEY_HI with VALID last.

Time
====

The time advances by TIME_INCR_NS + TIME_INCR_FRAC / 2^32 ns every clk_core
cycle, and RES_NS by the same amount. A new increment applies from the cycle
after its write. The increment must not exceed 12.8 ns, because an entry of
64 ns needs five cycles, and the outcome of a larger one is not specified. Reading TIME_NS_LO returns the low 32 bits of the ns count and
latches TIME_NS_HI and TIME_FRAC in the same cycle, so the three form one
sample. Writing TIME_STEP_LO adds the signed 64-bit value {TIME_STEP_HI,
TIME_STEP_LO} to the ns count in one cycle. TIME_STEP_HI keeps its value, so a
small step needs only the LO write once HI holds the sign (0 or 0xFFFFFFFF).
RES_NS never takes a step.

Gate schedule
=============

Each port runs its own list. Entry i holds the gate states G_i (bit q for
queue q, 1 is open) and the interval I_i in ns, at least 64. The admin list is
described by its base time B (ADMIN_BASE_HI:ADMIN_BASE_LO), cycle time C and
length N. Only N from 1 to 128 and C of at least 64 ns are valid, and the
outcome of other values is not specified.

* Writing GATE_CTRL_p with ENABLE and CONFIG_CHANGE set takes B, C and N as
  they are at that moment. The start time S is B if B is at least now + 1024
  ns, and otherwise the first B + kC that is at least now + 1024 ns. Until S
  the old operational list runs, or IDLE_GATES when there is none.
* At S the admin list becomes operational. Its bank becomes the operational
  bank and host accesses to GCL_p then reach the other bank. CONFIG_CHANGE
  reads 0, OPER_p is set and IRQ_STATUS.CONFIG_DONE_p is set.
* An operational list starts a cycle at T0 = S, S + C, S + 2C and so on. Entry
  0 covers [T0, T0 + I_0), entry 1 the next I_1, and so on. The last entry
  holds until T0 + C when the list sums to less than C, and an entry cut by
  T0 + C ends there. An entry cut to less than one time increment can begin
  and end between two clk_core edges. It then never reaches the pins, and the
  gates go from the entry before it straight to entry 0 at the usual delay
  after T0 + C. Each cycle start pulses cycle_start_p and sets
  IRQ_STATUS.CYCLE_START_p.
* Entry boundaries are compared with the synchronized time (greater or
  equal), so a rate change moves them with the time.
* A time step sends the gates to IDLE_GATES at once. Up to three cycles later
  the sequencer restarts the list at the S that the rule above gives for the
  operational list, so at B when B is still at least 1,024 ns ahead. The
  restart pulses cycle_start_p, and OPER_p reads 0 until then. No frame
  starts in the cycle of the step, and a frame that starts before the restart
  ends before it.
* With ENABLE clear the gates are IDLE_GATES and there are no cycle starts.
  Setting ENABLE again without CONFIG_CHANGE restarts the last operational
  list by the rule for S, with a cycle start and without CONFIG_DONE.

The host sees the admin list through GCL_p. After a core reset the contents of
both banks are not specified, and the host writes the admin list before it
sets CONFIG_CHANGE.

Link-device images
==================

Each image (inbound, outbound) has 512 words in two banks of 256, and the
host addresses both banks directly. Word w is at 0x8000 + 4w (inbound) or
0x8800 + 4w (outbound), and its bank is w[8]. A stream's slot starts at its
base word within a bank. Slot word i of a stream in bank k is word
256k + base + i. Frame words are counted in 4-byte steps from frame byte 0,
and within a word the first frame byte is in bits [7:0]. For example, slot
offset 5 and length 2 with inbound base 16 put frame bytes 20 to 27 into
inbound words 16 and 17 of the stream's back bank, byte 20 in bits [7:0] of
word 16. A slot must lie inside the frame ahead of its FCS and inside its
bank, and the outcome is not specified otherwise.

Inbound
-------

Each stream has an inbound front bit. A frame of a stream with exchange writes
its slot into the bank that is not front. When the frame ends without error
and FREEZE is clear, the stream's front bit toggles, which publishes the new
slot. A frame with an error leaves the front bit alone.

To read a consistent set of slots the host sets FREEZE, reads
LDI_IN_FRONT_A and LDI_IN_FRONT_B, reads the slots from the front banks, and
clears FREEZE. While FREEZE is set no front bit changes. Each stream has a
pending flag that is cleared when a frame of the stream starts at the egress
and set when such a frame ends without error. When FREEZE is cleared, every
stream whose pending flag is set toggles its front bit.

Outbound
--------

Each stream has an outbound bank bit. Frames of the stream read their slot
from that bank, which each frame latches at its start. The host writes the new
image into the other bank, sets the streams to switch in LDI_SWAP_MASK_A and
LDI_SWAP_MASK_B, and writes SWAP_REQUEST. The swap is applied in the first
clk_core cycle in which neither rewrite unit has a frame with exchange in
flight. It toggles the outbound bits of the masked streams, clears
SWAP_REQUEST and STATUS.SWAP_PENDING, and sets IRQ_STATUS.LDI_SWAP_DONE.

With EXCHANGE_EN clear, frames are forwarded without exchange and nothing is
written to the inbound image.

APB
===

The slave follows APB3. Any access may hold pready low for several cycles,
and an access to GCL_p shortly before a list start up to 34 clk_core cycles
longer (see Where requests meet). An
access ends with pslverr in two cases, and then a write has no effect and a
read returns 0:

* The address holds no register (see the address ranges above).
* The address belongs to the core (everything but LDI_IN and LDI_OUT) while
  the core is in reset. Such an access ends in its first access cycle.

The LDI windows stay usable while the core is in reset. A core access waits
until the previous one has been acknowledged by the core, and this also holds
across a pclk reset.

Resets
======

Each reset must be asserted for at least 80 ns (four pclk cycles) while
clk_core and pclk run. When both are asserted together the whole block is
reset, including the LDI bank state.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset alone
     - Effect
   * - rst_core_n (core, tx and rx domains)
     - Every core register returns to its reset value, so reception,
       cut-through, both schedules and EXCHANGE_EN are off, the time and
       counters are 0 and the stream tables are cleared. Stored frames are
       lost. A frame on the tx pins is cut at once (tx_en_p falls), so the
       next station sees a short frame with a bad FCS. A frame being
       received is lost, and after the release each receive front end
       waits for rx_dv_p to be low before it takes a frame. tx_clk_p keeps
       running. The LDI bank bits, pending flags, FREEZE, SWAP_REQUEST and
       the swap masks keep their values, and so do the image contents. A
       swap that was pending is applied in the first cycles after the
       release, since no frame is then in flight. APB accesses to the core
       end with pslverr, and the LDI windows work.
   * - rx domain of port p
     - Its reset follows rst_core_n but is released by two edges of
       rx_clk_p. If the PHY clock is not running at the release, that port
       receives nothing until its clock runs, and the rest of the block
       works normally.
   * - presetn (pclk)
     - The APB slave and the pclk side of the crossings are reset, and an
       access in progress is abandoned at the port. A register access that
       had already been passed to the core is performed whole or not at all,
       never with a mix of old and new address or data. An LDI window access
       in progress writes its word whole or not at all. Forwarding, the
       configuration, the time, the schedules and the LDI bank state are not
       affected.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or
resource. Where it says that the order is free, the testbench accepts either
outcome.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - **Host and cut-through on the images**
     -
   * - Host reads a front slot while a frame writes the same stream's
       back bank
     - No conflict. The host reads the last published slot.
   * - Host reads slots without FREEZE
     - A front bit may toggle between two reads, so slots of one stream may
       come from two frames. Only a read under FREEZE is consistent.
   * - FREEZE written in the same cycle as a good frame end
     - The toggle is held as pending.
   * - FREEZE cleared in the same cycle as a good frame end
     - The stream's front bit toggles exactly once.
   * - FREEZE cleared while a frame of the stream is in flight
     - That stream does not toggle at the release, because the frame fixed
       the bank that it writes at its start. It toggles at the frame's good
       end.
   * - Two frames of one stream while frozen, the second bad
     - The second overwrites the back bank and clears the pending flag, so
       nothing toggles at the release and the front keeps the slot from
       before the freeze.
   * - Host writes the outbound bank that is not current
     - No conflict.
   * - Host writes the current outbound bank, or reads the inbound back
       bank
     - A frame reads each word as before or after the write (order free).
       A word that both sides access in the same cycle has undefined read
       data.
   * - SWAP_REQUEST while a frame with exchange is in flight
     - The swap waits. A frame that starts in the cycle of the swap latches
       the new bank. With exchange frames back to back on both ports the
       swap waits until both pause at the same time.
   * - Swap mask written while a swap is pending
     - The masks are read in the cycle of the swap.
   * - SWAP_REQUEST written with 1 while pending, or with 0
     - No effect. A pending swap cannot be withdrawn.
   * - EXCHANGE_EN cleared while a frame with exchange is in flight
     - That frame completes its exchange. Later frames have none.
   * - **Host and sequencer on the gate lists**
     -
   * - Host accesses GCL_p while the list runs
     - The host reaches the admin bank and the sequencer reads the
       operational bank. The host access waits for a free SRAM cycle.
   * - Host writes GCL_p while CONFIG_CHANGE reads 1
     - A write whose transfer ends before S lands in the list that becomes
       operational at S, entry 0 included. A write that ends after S lands
       there or in the new admin bank (order free). An access to GCL_p that
       reaches the block shortly before S waits until S. With an increment
       of a whole number of ns this holds for the last 11 clk_core cycles
       before S, and the transfer takes up to 12 clk_core cycles longer.
       With other increments of at least 1 ns the wait begins 9 to 20
       clk_core cycles before S, and below 1 ns once S is less than 10 ns
       away. It never lasts more than 32 clk_core cycles, so the transfer
       takes up to 34 clk_core cycles longer. Below 0.32 ns a cycle the
       wait can end before S, and a write to entry 0 that ends in the last
       clk_core cycles before S then delays the start by up to 8 clk_core
       cycles. The host waits for CONFIG_CHANGE to read 0 before it writes
       the next list.
   * - ADMIN_BASE, ADMIN_CYCLE or ADMIN_LENGTH written while CONFIG_CHANGE
       reads 1
     - No effect on the pending change. The values serve the next one.
   * - CONFIG_CHANGE written with 1 while it reads 1
     - No effect.
   * - GATE_CTRL_p written with CONFIG_CHANGE set and ENABLE clear
     - The CONFIG_CHANGE bit of the write has no effect. As with any write
       with ENABLE clear, the gates go to IDLE_GATES, a pending change is
       dropped and CONFIG_CHANGE reads 0, whether a list runs or not.
   * - **List changes against a running cycle**
     -
   * - The admin list becomes operational at S in the middle of a cycle of
       the old list
     - The old cycle is cut at S. The new list starts with entry 0 and
       cycle_start_p pulses. The time left before a gate closes already
       counts the change at S.
   * - ENABLE cleared while a list runs or a change is pending
     - The gates go to IDLE_GATES at once, the pending change is dropped,
       CONFIG_CHANGE and OPER_p read 0, and there are no cycle starts.
   * - IDLE_GATES written
     - Takes effect at once wherever IDLE_GATES applies.
   * - **Time steps against a running list**
     -
   * - Step while a list runs
     - The gates go to IDLE_GATES at once and the list restarts as given
       under the gate schedule. No CONFIG_DONE.
   * - Step while a change is pending
     - The gates are IDLE_GATES until S, and S is computed again from the
       stepped time by the same rule.
   * - CONFIG_CHANGE written while the list waits for its restart after a
       time step or after ENABLE
     - The change takes the place of that restart. The gates stay at
       IDLE_GATES until its S, where it becomes operational with
       cycle_start_p and CONFIG_DONE_p.
   * - Step while a frame is on the wire
     - The frame is sent to its end. Its residence time does not include the
       step.
   * - TIME_INCR written while a list runs
     - The entry boundaries move with the time. There is no restart.
   * - **APB accesses during and after resets**
     -
   * - Access while presetn is asserted
     - Not accepted. pready stays 0.
   * - Access in the first pclk cycle after presetn releases
     - Accepted. It completes normally, after waiting for any acknowledge
       from before the reset.
   * - Core access while rst_core_n is asserted
     - pslverr, no effect, read data 0. LDI window accesses complete
       normally.
   * - Core access in flight when rst_core_n asserts
     - Ends with pslverr, or normally when the core had already
       acknowledged it. A read that ends normally returns the register's
       value from before the reset. An access that starts less than 3 pclk
       cycles after rst_core_n falls counts as in flight. Its effect is then undone by the reset, except for a
       write to LDI_CTRL or LDI_SWAP_MASK_p, which may have set FREEZE,
       SWAP_REQUEST or a mask even when it ends with pslverr, because these
       bits survive a core reset. The host reads them back after a core
       reset.
   * - Core access in the first pclk cycle after rst_core_n releases
     - Ends either with pslverr and no effect, or normally with its effect
       (order free). From 2 clk_core cycles plus 3 pclk cycles after the
       release every access completes normally. Registers then read their
       reset values.
   * - **Other registers**
     -
   * - IRQ_STATUS bit cleared in the same cycle as its event
     - The bit stays set.
   * - Counter read while it counts
     - Returns the value before or after the count (order free).
   * - Stream entry written while a frame is looked up
     - The lookup uses the words as they are in that cycle.
   * - CTRL.CUT_THROUGH_p changed while frames arrive
     - Each frame is decided with the value at its arrival at the egress.
   * - PCP_QUEUE_MAP changed while frames arrive
     - Applies to frames classified after the change.

Test mode
=========

test_mode is held at 0 in functional use, and scan_en is used only with
test_mode at 1. In test mode clk_core clocks every flop, including the rx and
pclk domains, and the reset pins act on the flops without synchronization.
test_mode may change only while rst_core_n and presetn are both asserted, and
both must stay asserted together after test mode ends. Scan leaves every flop
in an arbitrary state, and only that reset clears the LDI bank state. The
clock multiplexers are not glitch-free, which is a second reason to switch
them only in reset.
