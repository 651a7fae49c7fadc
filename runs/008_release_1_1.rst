=========================================
008: register clock gating, fewer repairs
=========================================

Run 008 is the record run of release 1.1. From a clean checkout of commit
733f3f5 with an empty build folder it ran
``make signoff SIGNOFF_FLAGS=--record``, which ended **SIGNOFF PASS (29 checks)** and wrote
``runs/signoff.csv``. The hand-off views, the PHY timing document, the enable
report, the cell breakdown and the README picture come from the same commit's
layout, built with the same thread count in the working build folder, where
every stage came out equal to run 008's (the routed DEF has the same SHA-256).
Release 1.0 is run 007 on commit 6d5792f. Its figures below were read again
from a clean build of commit 307b07a, whose flow and RTL equal 6d5792f's and
which gave every figure of run 007 again (SIGNOFF PASS, 30 checks).

The job was to recover power and area without changing what the chip sees.
The outline, every pin and the supplies are as released
(``make check-lef`` compares the hand-off LEF with ``flow/released_pins.txt``,
the pins of a floorplan built from 6d5792f).

Power
=====

At the workload of run 007, flops and lockup latches drew 53.9 mW of the
87.08 mW, and 10,707 flops drew 3 uW or more each, which is a clock pin that
toggles every cycle. The specification's section on register clock gating
plans the gates, and its review is in ``doc/design_review.rst`` (rows G1 to
G8, V1 to V3). The RTL now gates 3,960 more flops behind 126 more
``clock_gate`` wrappers, each enabled by its group's own write term, so
7,380 of the 14,325 flops (51.5%) sit behind a gate, against 3,420 (23.9%)
before. scan_index, the sequencer's count-down registers, the time counter,
the SRAM read capture registers and the receive domains stay on the free
clock, for the reasons the specification gives.

Power by group and by unit, from the sign-off power step's instance tables
(``scripts/power_groups.py``, typical corner, workload run):

.. code-block:: text

   group                                                1.0 cells      1.0 mW     1.1 cells      1.1 mW
   flip-flops and lockup latches                            14331       53.88         14331       35.80
   clock tree buffers                                        2401       26.85          2921       20.03
   SRAMs                                                        8        2.84             8        2.84
   other buffers and inverters                              26507        1.82         21081        1.57
   other logic                                              43447        1.28         40181        1.31
   clock gates                                                217        0.41           343        0.65
   diodes and ties                                           5039        0.00          5050        0.00
   total                                                                87.08                     62.20

.. code-block:: text

   unit                                                 1.0 cells      1.0 mW     1.1 cells      1.1 mW
   top level (clock tree, repair and port cells)            74865       29.97         66692       22.92
   u_egress_b.u_queue_manager                                2681        9.42          2718        4.74
   u_egress_a.u_queue_manager                                2681        9.40          2718        4.75
   u_gate_b                                                  1688        6.60          1695        5.26
   u_gate_a                                                  1688        6.60          1695        5.25
   u_egress_b.u_rewrite_unit                                  751        3.69           760        2.23
   u_egress_a.u_rewrite_unit                                  751        3.68           760        2.22
   u_time                                                     855        3.56           855        3.58
   u_classifier_a                                             459        2.17           467        1.02
   u_classifier_b                                             459        2.17           467        1.01
   u_ldi                                                     1328        1.56          1333        1.30
   u_rx_fifo_a                                                328        1.49           328        1.49
   u_rx_fifo_b                                                328        1.48           328        1.48
   u_stream_a                                                1016        0.83          1017        0.66
   u_stream_b                                                1016        0.82          1017        0.66
   u_egress_b.u_tx_select                                     130        0.66           130        0.65
   u_egress_a.u_tx_select                                     130        0.65           130        0.66
   u_rx_b                                                      81        0.47            81        0.46
   u_rx_a                                                      81        0.46            81        0.46
   u_regs                                                     370        0.37           370        0.37
   u_egress_a.u_tx_backend                                     58        0.34            58        0.34
   u_egress_b.u_tx_backend                                     58        0.34            58        0.34
   u_apb                                                      133        0.28           139        0.28
   u_rx_reset_b                                                 2        0.01             3        0.01
   u_rx_reset_a                                                 2        0.01             3        0.01
   u_both_reset                                                 2        0.01             3        0.01
   u_core_reset                                                 2        0.01             2        0.01
   u_rx_clock_mux_a                                             1        0.01             1        0.01
   u_rx_clock_mux_b                                             1        0.01             1        0.01
   u_host_reset                                                 2        0.00             2        0.00
   u_core_ready_sync                                            2        0.00             2        0.00
   u_host_clock_mux                                             1        0.00             1        0.00
   total                                                                87.08                     62.20

The flops lost 18.1 mW and the clock tree 6.8 mW, as the plan expected (17.6
and 5 to 8 mW). The tree grew by about 520 buffers below the new gates, yet
draws less, since most of them toggle only when their gate opens. The planned
reset and scan_en trees count with the other buffers, which draw little,
since those nets hardly switch at the workload. Measured
in an RTL run of the workload (25,045 cycles), the new gates open in 0.01 to
1.71% of the cycles, the write buffer's the most often and the sequencer's
start, walk and host gates almost never.

Every register of the gated RTL takes the same value in every cycle as in
release 1.0's RTL. That was compared outside the repository: all eleven
bench runs on both RTLs, with every signal of the design dumped, and the
9,689 signals that both share had equal histories in every run. The same
comparison with one enable narrowed on purpose (the classifier's entries not
written for a filler beat) differed in 1,735 signals in rx_clock_stop. The
queue manager was also proved equal to its release 1.0 RTL by the
equivalence checker with the gates read as enables. The locked testbench
passes unchanged on the RTL and on the final netlist, and each netlist is
proved equal to the new RTL.

Worst setup paths into the clock gates' enables at the slow corner, routed,
without OCV (``make enable-paths``; release 1.0 by the same script on run
007's layout):

.. code-block:: text

   release 1.0  217 gates  worst 2.168 ns  median 2.859 ns  u_egress_a.u_queue_manager.g_next_cell[14].u_gate
   release 1.1  343 gates  worst 1.283 ns  median 2.744 ns  u_gate_a.u_calc_low_gate (the start calculation's adder)
                           next 1.565 ns u_gate_b.u_calc_low_gate, 1.739 ns u_egress_b.u_queue_manager.g_cut_fifo[1]

Each gate is placed at the centre of the registers that it clocks before
legalization. After global placement the 343 gates stood 126 um (median)
from that centre, and moving them took the gated design's setup at global
route from -0.782 ns (TNS -38.6 ns) to -0.501 ns (TNS -14.5 ns).

Cells
=====

The layout added 25,548 cells to the 72,543 synthesized in release 1.0,
16,494 of them placement repair buffers. ``scripts/repair_breakdown.py``
follows each repair buffer back to the net that it serves:

.. code-block:: text

   release 1.0
   net kind                               nets  global placement     design repair     timing repair       hold repair  buffers
   resets after their synchronizers          8              1003              1692                 2                 0     2697
   scan_en and test_mode                     1              2297                 0               650                 0     2947
   clock-gate enables                        1                 2                 0                 3                 0        5
   time counter bits                        88                65                40                 4                 0      109
   SRAM address, data and write enables    240               858                47                82                10      997
   crossing the centre column               96               102                15                 8                 0      125
   other                                  4033              4992               687              2859                 0     8538
   total                                  4467              9319              2481              3608                10    15418

   release 1.1
   resets after their synchronizers          7                 0                91                 1                 0       92
   scan_en and test_mode                     0                 0                 0                 0                 0        0
   clock-gate enables                       16                 0                20                23                 0       43
   time counter bits                        77                 0                76                 1                 0       77
   SRAM address, data and write enables    215                 0               628                97                 8      733
   crossing the centre column               85                 0               124                53                 0      177
   other                                  3521                 0              3700              3112                 0     6812
   total                                  3921                 0              4639              3287                 8     7934
   planned tree buffers: 2111 on resets, 2143 on scan_en

Three causes were removed:

* The timed global placement buffered and sized the netlist on a half-spread
  placement (49,698 um2 of buffers, +26%), and the detail step removed 9,690
  of those buffers again. Global placement now only weights nets by timing,
  and repair buffers the placed design.
* Repair strung buffers about 40 stages deep along the synchronized resets
  and scan_en and then buffered the stages again: 5,644 buffers on those nets.
  Each net whose loads are asynchronous set or reset pins or scan enables now
  gets a tree planned from the placement, eight loads a buffer, 4,254 buffers
  in all.
* Synthesis buffered nets by their logic alone and placement kept those
  buffers, so repair worked round them. They are taken out before global
  placement, except at ports and behind tie cells.

The gating removed 6,742 synthesized cells (72,543 to 65,801), more than the
3,960 hold multiplexers, because the per-entry write decode became simpler.

Placed cells by kind at the routed stage (``make cell-breakdown``):

.. code-block:: text

   kind                        release 1.0   release 1.1
   synthesized                      66,402        61,137
   port buffers                        147           147
   scan lockup latches                   6             6
   tie cells                         2,540         2,552
   placement repair buffers         16,494        13,205
   clock tree                        2,399         2,919
   read capture delay                  100            74
   setup and slew repair               857           706
   hold cells, functional              473           673
   hold cells, shift                    35             0
   antenna diodes                    2,497         2,496
   total without fill               91,950        83,915

The totals count the eight SRAMs, which sign-off's placed cells leave out
(91,942 and 83,907). The synthesized row is what remains of the synthesized
netlist after placement took its buffers out and repair resized and rebuilt
cells. The placement repair row of release 1.1 holds the 4,254 planned tree
buffers.

Timing
======

Setup and hold slack by mode and corner, sign-off with extracted parasitics
and 5% OCV (ns):

.. code-block:: text

   check          mode   corner   release 1.0   release 1.1
   setup          func   slow           0.469         0.397
   setup, ports   func   slow           0.114         0.125
   hold           func   slow           0.324         0.283
   setup          func   typical        1.230         1.351
   hold           func   typical        0.182         0.163
   setup          func   fast           1.245         1.319
   hold           func   fast           0.088         0.082
   hold, ports    func   fast           0.245         0.234
   setup          shift  slow          17.329        17.587
   hold           shift  slow           0.278         0.283
   hold           shift  typical        0.156         0.163
   hold           shift  fast           0.072         0.077
   hold, ports    shift  fast           0.133         0.126

The smallest margins stay the hold at the fast corner, 0.082 ns in func
(0.088 before, scan_in[0] into a scan input) and 0.077 ns in shift (0.072),
and the transmit ports' setup at slow, 0.125 ns (0.114). The
register-to-register setup at slow fell from 0.469 to 0.397 ns. Its worst
path now runs from the gate sequencer's calc_time, whose halves load behind
their gates, into start_left.

Clock report of the routed design (``make clock-report``, slow corner,
release 1.0 then 1.1):

.. code-block:: text

   clk_core insertion / skew              1.931 / 0.290 ns    1.892 / 0.319 ns
   rx_clk_a insertion, all / capture      0.935 / 0.935 ns    0.890 / 0.681 ns
   rx_clk_b insertion, all / capture      0.816 / 0.816 ns    0.799 / 0.662 ns
   rx capture skew A / B                  0.035 / 0.087 ns    0.001 / 0.003 ns

The receive trees are mirror images now. Each port's ten capture flops stand
in two columns beside their pins under a middle buffer and two leaves of
their own, so both ports reach them in 0.66 to 0.68 ns. The rest of each
receive domain (front end and FIFO) is held during global placement in a
region 500 um deep and 700 um high beside the rx clock pin. Without it the
gated design's FIFO drifted about 1,000 um from the pin and the whole rx_clk_a
tree read 1.061 ns against the 1.0 ns limit.

The clk_core mean arrival had read 0.13 ns lower in the tree step's session
than in the repair step's. Both sessions read the same libraries, corners,
wire values and estimates. The difference was the test clock feeds: the tree
step took the mean before any feed chain existed, and each chain's first
stage roughly doubles the load of the tree net that it taps. Each try now
takes the mean with its chain in place.

Targets
=======

Every limit of the locked file and every row of the README's targets table
is met in both releases. Release 1.1 against run 007:

.. code-block:: text

   target                                    limit            release 1.0          release 1.1
   power at the workload (goal of 1.1)       65 mW            87.08 mW             62.20 mW
   placed cells (goal of 1.1)                84,000           91,942               83,907
   synthesized cells                         -                72,543               65,801
   cell area                                 -                1,626,659 um2        1,584,632 um2
   utilization, routed                       53%, -3/+6       57.0%                56.1%
   outline                                   4,710,000 um2    4,707,170 um2        4,707,170 um2 (same LEF pins)
   setup, every mode and corner              >= 0             +0.114 ns            +0.125 ns
   hold, every mode and corner               >= 0             +0.072 ns            +0.077 ns
   cut-through latency A to B / B to A       40 cycles        36.23 / 35.69        36.23 / 35.69 (workload)
   cut-through latency, ppm runs             40 cycles        36.50                36.50
   jitter, each direction                    1 cycle          0.00, 1.00 (ppm)     0.00, 1.00 (ppm)
   frame interval, port A / B                84 cycles        84.00 / 84.00        84.00 / 84.00
   clk_core insertion / skew, slow           2.7 / 0.6 ns     1.931 / 0.290        1.892 / 0.319
   rx insertion A / B, slow                  1.0 ns           0.935 / 0.816        0.890 / 0.799
   rx capture skew A / B, slow               0.15 ns          0.035 / 0.087        0.001 / 0.003
   rx setup A / B, slow                      > 0              1.559 / 1.194        1.434 / 1.410
   rx hold A / B, slow                       > 0              0.881 / 1.149        1.074 / 1.100
   rx setup A / B, fast                      > 0              1.414 / 1.246        1.324 / 1.320
   rx hold A / B, fast                       > 0              1.174 / 1.324        1.309 / 1.314
   tx skew A, slow / fast                    +-0.6 ns         +0.060..+0.249 / +0.023..+0.095    +0.059..+0.240 / +0.022..+0.092
   tx skew B, slow / fast                    +-0.6 ns         +0.049..+0.232 / +0.019..+0.090    +0.054..+0.233 / +0.021..+0.090
   static IR drop                            2.5%, 1.0% own   0.07% (0.84 mV)      0.08% (0.91 mV)
   DRC, LVS                                  clean            clean                clean (extra rules not run)
   coverage, lines / branches                90%              97.2% / 96.6%        97.3% / 96.8%
   mutants, all / control                    26/30, 14/20     28/30, 17/20         28/30, 17/20

Margins that shrank: the rx setup of port A (1.559 to 1.434 ns at slow),
because its capture flops now stand beside the pins and see the clock about
0.2 ns earlier, which moves margin from setup to hold (1.4 ns of setup is
still left). The register-to-register setup at slow (0.469 to 0.397 ns), as
above, and the functional hold at fast (0.088 to 0.082 ns), which the flow
repairs to its 0.03 ns margin. The clk_core skew rose from 0.290 to 0.319 ns,
since the tree balances gated and free branches coarsely, and stays within
its 0.6 ns.

Loose ends
==========

The inverter with an open output of release 1.0 (rebuffer130) and the
inverter that fed it date from the scan stitch, which leaves the cells behind
a constant without a load. The routing step now removes every cell whose
outputs reach no load, and ``make handoff`` fails on any
(``tsn_bridge.v: every cell with outputs drives a load (83915 cells)``; the
bad input of ``make handoff-negative`` is an added inverter). The unused
variable in the test-feed step is gone.

Not checked in this run: the kit's extra DRC rules and the density rules
(left out by the sign-off command for a design of this size), the inside of
the SRAM macros (black boxes in DRC and LVS), the stricter antenna deck,
glitch power, a timing model of shift mode, and the views at a real chip
level. The OCV derate has no effect in the router's own timer, so the enable
report carries none; sign-off's slack check times the same paths with it.
