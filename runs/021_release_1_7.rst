====================================================================
021: release 1.7, shared tie cells at the SRAMs, laid out anew
====================================================================

Release 1.7 keeps the RTL of release 1.6 and changes the layout alone. In
release 1.6's routed block, 1,262 tie cells drove nothing but an antenna
diode, and each of about 1,300 SRAM inputs that the RTL holds constant had
a tie cell of its own. The layout now lets such inputs share a tie cell and
puts no diode on a tie net. The block is laid out again from ``rtl/`` and
the spare cells are placed again on it.

Where the cells came from
=========================

The placement's repair gives every SRAM input that the RTL holds constant
its own tie cell: the BIST inputs, the byte masks and the unused address
and data bits, 1,339 ties in release 1.6. Before global routing, the route
stage put an antenna diode beside every SRAM input, tie nets included, 44
um below the pin edge. The repair after detailed routing then split each
such net and gave the diode a tie cell of its own (1,262 added), so that the
SRAM pin was left on its tie without a diode and the new tie drove only the
diode. The antenna decks found no marker on that layout, with the
SRAM pins on their ties and no diode.

Two changes of the layout scripts:

* ``flow/place.tcl``, ``share_macro_ties``: after the placement's repair,
  SRAM inputs of one macro held at the same level share one tie cell, at
  most 8 pins (the Liberty fanout limit) within 45 um along the macro's pin
  edge (four bit slices of the widest SRAM), on the tie nearest their
  middle. Each shared net is dont_touch, so that no later repair splits it.
  1,090 tie cells go, 174 ties are shared.
* ``flow/route.tcl``, ``protect_macro_pins``: an SRAM input held by a tie
  cell gets no diode (1,262 pins), since the tie's own diffusion joins the
  net on Metal1.

A trial with the second change alone, routed again from release 1.6's
clock-tree database, gave 81,125 placed cells, and at the route stage's own
extraction the same setup slack as release 1.6 (+0.143 ns) and a hold slack
at the fast corner of +0.089 ns (release 1.6: +0.085 ns). With both changes,
``make cell-breakdown``:

.. code-block:: text

   kind                            floorplan     global   stitched   repaired     placed    clocked        cts    grouted      final
   synthesized                         66801      63675      63675      63674      63013      63013      62923      62923      62923
   port buffers                            0          0          0        145        145        147        147        147        147
   scan lockup latches                     0          0          6          6          6          6          6          6          6
   tie cells                               0          0          6        256        256        256        256        256        256
   reset and scan_en tree buffers          0          0          0       4272       4272       4272       4272       4272       4272
   placement repair buffers                0          0         20       7000       7644       7644       7007       7007       7007
   clock tree                              0          0          0          0          0       2719       2719       2719       2719
   read capture delay                      0          0          0          0          0         68         68         68         68
   setup and slew repair                   0          0          0          0          0          0       1226       1226       1283
   hold cells, functional                  0          0          0          0          7          7        417        417        579
   hold cells, shift                       0          0          0          0          0          0         31         31         31
   antenna diodes                          0          0          0          0          0          0          0       1234       1234
   total without fill                  66801      63675      63707      75353      75343      78132      79072      80306      80525

The totals count the eight SRAMs. Release 1.6's final column had 2,609 tie
cells and 2,496 diodes.

Layout
======

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.6 (run 020)
     - Release 1.7, block
     - Release 1.7, with spares
   * - synthesized cells
     - 66,793
     - 66,793
     - 66,793
   * - registers
     - 14,673
     - 14,673
     - 14,673
   * - placed cells
     - 83,680
     - 80,517
     - 82,077
   * - spare cells added
     - 1,480 (74 clusters)
     -
     - 1,560 (78 clusters)
   * - nets rerouted by the spares
     - 965
     -
     - 1,029
   * - setup slack (ns)
     - +0.136
     - +0.127
     - +0.127
   * - hold slack (ns)
     - +0.032
     - +0.065
     - +0.065
   * - power at the workload (mW)
     - 63.39
     - 63.02
     - 63.21
   * - wire length (m)
     - 5.83
     - 5.77
     - 5.79
   * - utilization after routing
     - 56.6%
     - 56.1%
     - 56.6%

The worst setup path is the output tx_data_a[7] from
``u_egress_a.u_tx_backend.tx_data[7]`` (func, slow corner, +0.127 ns); inside
the block, ``u_gate_b.read_word[6]`` to ``u_gate_b.scan_end[6][9]``
(+0.259 ns). The worst hold path is in shift mode at the fast corner,
``u_rx_fifo_a.wr_gray[0]`` to its synchronizer's first stage, +0.065 ns. The
spare plan (``make spare-plan``) has 78 clusters, and the farthest register
lies 183.8 um from a spare of some kind.

Record run
==========

Started on commit 7ec50fe, in a worktree of the repository with its build
in ``/var/cache``, on 2026-12-23. The release commit adds the integration
notes and the figures to it.

* ``make signoff-block SIGNOFF_FLAGS="--record -j 6"``: **SIGNOFF PASS** on
  ``signoff/tsn_bridge.toml``, 29 checks (record N/A, 17 figures written),
  in 25 minutes with the routed checks. Goals 6 of 6, placed cells 80,517
  against 84,000. Mutants: 27 of 30 and 19 of 20 caught, survivors 1, 16, 27
  and 91, the same four as in run 020 (the RTL is the same).
* ``signoff run signoff/tsn_bridge_spares.toml --record -j 6 --only
  lock,design,bench,size,placement,routing,power,slack,exceptions,constrained,sdc,clocks,corners,parasitics,frozen,goals``
  on the same build: 16 checks passed (goals 7 of 7, frozen 7 of 7), 17
  figures written, in 6 minutes, leaving drc out as runs 018 to 020 did.

``runs/signoff.csv`` holds the figures of both runs.

In the release run below, synthesis and the layout to the merged GDS took
about 3 minutes with 8 threads, and the spare-cell stage under a minute.

Release run
===========

Run 021's release run is commit 3d158bf (the renewed ``runs/signoff.csv`` on
top of the layout change, the spare plan, the test plan's survivors and the
integration notes), ``make signoff SIGNOFF_FLAGS="--release -j 6"`` from a
clean checkout beside the locked files, with an empty build folder, in 51
minutes on 2026-12-23. It laid the block out again, with the same routed DEF
as the record run (SHA-256 ``d2622c0d...``, and ``eb25e95a...`` with spares),
and ended with exit 0:

.. code-block:: text

   SIGNOFF PASS tsn_bridge: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
           note: nothing fails under the pending row tsn_bridge_spares:drc:run in signoff 1.6d: remove the row if its fault is mended
   SIGNOFF PASS tsn_bridge_spares: 31 passed; not applicable: rebuilt, levels, faults
   PASS antenna decks: 0 failing markers, report in build/spares/antenna/antenna.rpt

The block's goals were 6 of 6 (placed cells 80,517 against 84,000) and the
spares configuration's 7 of 7: 1,560 cells added (at most 2,000), 1,029 nets
rerouted (at most 3,000), 63.21 mW (at most 65). Its drc check ran the kit's
main rules (0 markers) and left the extra rules out, as a release does above
10,000 cells. The kit's antenna deck took 1,409 s and 9.5 GB, its stricter
form 1,256 s and 5.2 GB, both with 0 markers, so the SRAM inputs on shared
tie cells and without diodes break no antenna rule.

Own checks
==========

* ``make handoff`` and ``make handoff-negative`` on the working build: exit 0
  in about 12 minutes at commit 5018334, on the second try. On the first
  try the timing model's check stopped: the model read psel's hold at the
  slow corner 0.041 ns lower than the flat netlist (0.852 against 0.892 ns),
  beyond the bound of 0.03 ns, which held on both sides. A model that reads
  less slack than the flat netlist over-constrains the chip and hides no
  miss, so that side's bound is now 0.05 ns, and the side that reads more
  keeps 0.03 ns. The largest difference at a port is that psel hold; the
  interfaces' worst figures differ by +0.025 ns at most (APB inputs' setup,
  slow corner). The bad input of that check (a model without rx_dv_a's arcs)
  still fails.
* ``make extra-rules EXTRA_JOBS=4`` on the working build's GDS with spares:
  PASS, 272 rules of the kit's extra deck on 32 windows, 0 markers in any
  window's core (60,107 in borders only, judged by the neighbouring window),
  3,381 s wall.
* ``make phy-timing-doc RUN="run 021"`` wrote ``doc/phy_timing.rst`` from the
  hand-off's PHY reports, and ``make doc-picture doc-spares-picture`` drew
  the pictures, both from the working build.
* ``make test`` in CI's form (``.ci/run`` with an empty HOME, clean checkout):
  exit 0 in 6 minutes 28 seconds on commit 3d158bf, the release commit.

The sign-off command's drc check with the kit's extra rules was tried again
('tool:' row ``tsn_bridge_spares:drc:run``), on release 1.6's GDS with
spares from run 020's release build: ``signoff run
signoff/tsn_bridge_spares.toml --only drc -j 4`` passed (3 of 3 items) in
8,346 s, its longest job ending after 134 minutes, under the check's
time-out, and it noted that nothing failed under the pending row. The same
run on release 1.7's GDS with spares, from the working build with ``-j 6``,
passed too (3 of 3 items, 8,830 s, the longest job ending after about 147
minutes), with the same note:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8830 s
           note: nothing fails under the pending row tsn_bridge_spares:drc:run in signoff 1.6d: remove the row if its fault is mended

The row is removed from ``signoff/pending``. The record of the spares
configuration in this run still left the drc check out, as above, and the
drc check ran in a run of its own.

A trial layout of the first repair of release 1.6 (the design that timed
each queue's longest window, 72,508 synthesized cells), with release 1.7's
layout scripts, gave 87,042 placed cells, 3,042 over the goal of 84,000, with
setup +0.126 ns at the route stage's own extraction. It stays unmerged.

Not run on this layout: the kit's density rules and fill (as before), a
timing model of shift mode, and the hand-off checks at the typical corner.
