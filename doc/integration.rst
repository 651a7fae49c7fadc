=================
Integration notes
=================

``tsn_bridge`` is delivered as a hard block that sits between the two on-die
gigabit PHYs, with port A facing PHY A on its west edge and port B facing PHY
B on its east edge. It is a 2:1 rectangle running east-west. The outline is
about 2,530 by 1,265 um (an estimate), and the final figure is fixed at RTL
freeze and given in the LEF. The ports and registers are specified in
``doc/interface.rst``, and the design and its budgets in
``doc/specification.rst``.

Ports and sides
===============

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Ports
     - Edge
     - Place
   * - rx_clk_a, rx_data_a, rx_dv_a, rx_er_a, tx_clk_a, tx_data_a, tx_en_a,
       tx_er_a
     - West
     - Middle of the edge, between the egress SRAMs
   * - The same with _b
     - East
     - Mirrored from port A
   * - APB (pclk to pslverr), cycle_start_a, cycle_start_b, irq
     - North
     - Either side of the LDI out SRAM
   * - clk_core, rst_core_n, test_mode, scan_en, scan_in, scan_out
     - South
     - Either side of the LDI in SRAM

Pin layers and exact positions are in the LEF. Keep the wires to each PHY
short and matched, because the transmit budget assumes 0.4 ns of wire with
clock and data routed together.

Supplies
========

VDD and VSS are vertical TopMetal1 straps across the whole block, and these
straps are the block's supply pins. The chip connects to them from its own
grid, normally with TopMetal2 straps running east-west over the block.
TopMetal2 is free over the block, and the block uses no layer above TopMetal1.
Signals inside the block use Metal1 to Metal5.

The static IR drop limit of 2.5% per rail is shared between the levels. The
block keeps its own drop within 1.0% from its TopMetal1 straps, so the chip
grid and the package may use 1.5% up to those straps.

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
     - From the chip PLL. The block's own tree has up to 2.7 ns of insertion
       delay, which the Liberty model carries, so the chip tree is balanced
       against it. 40 ns in scan shift.
   * - rx_clk_a, rx_clk_b
     - 7.999 ns
     - From each PHY, 125 MHz + 100 ppm, asynchronous to every other clock
   * - pclk
     - 20.0 ns
     - APB clock, asynchronous to every other clock
   * - tx_clk_a, tx_clk_b
     - 8.0 ns
     - Generated clocks at the block's output pins, clk_core inverted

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
     - 9.0 ns max, 0.0 ns min against pclk at the block pin
   * - cycle_start_a, cycle_start_b, irq
     - 3.6 ns max, 0.0 ns min against clk_core at the block pin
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
the south edge. test_mode is held at 1 for the whole test, and scan_en
selects shift. Shift runs at 25 MHz on the clk_core pin, and in test mode the
block puts clk_core on its rx and pclk domains itself, so no PHY clock is
needed. Chains cross between the block's clock trees only through lockup
latches. Each chain holds about 810 flops (an estimate), and the exact chain
lengths are in the scan report of the build.

test_mode may change only while rst_core_n and presetn are both asserted, and
both stay asserted together after the test until the clocks are back in
functional mode.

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
     - Constraints of the functional and the scan shift mode, as committed
     - ``make handoff``
   * - tsn_bridge.phy_timing.slow.rpt, tsn_bridge.phy_timing.fast.rpt
     - Timing of both PHY interfaces at the pins, receive window and
       transmit skew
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
the chip tree is balanced against it. Both SDC files source the sign-off
command's procedure that places port budgets at the mean clock arrival, so
they are read in the block's own environment and not at the chip level.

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
