=====================================================================
022: release 1.8, exact time left before each gate closes, laid out anew
=====================================================================

Release 1.8 repairs three faults of the gate sequencer's look-ahead, which
gives transmission selection the time left before each queue's gate closes,
and lays the block out again from ``rtl/`` with the spare cells placed anew.

Cause and fix
=============

* A window end found more than 65,535 ns ahead was clamped to that distance,
  in a 17-bit register. Once the clamped end ran out, the scanner took the
  next window's end for the current one, and the time left read up to 4095
  byte times while the gate was still closing: with entries of tens of
  microseconds a frame started 2.2 us before its gate closed and ran into
  the closed entry. An end is now fixed only while its closing entry lies
  less than 32,768 ns ahead. A closing entry that a sweep reads further ahead
  is read again once it is within that distance, and until then the time
  left reads 4095 byte times, which is exact.
* A scanner held one window end and parked on the next, so it could start on
  a long window only after the window two before it had closed. With 48
  entries of 64 ns, queue 0's window of 40 entries one entry after a window
  of two opened with a time left of 151 byte times for 320, and its frames
  never left. Each scanner now keeps three window ends, stored in 16 bits
  against a counter that advances with the time, and parks on a fourth.
* Reads went first to the scanners of queues with frames, and to a lead
  scanner of the highest of them, so the scanner of an empty queue got no
  read with staggered lists, and 9 of 12 cyclic frames of queue 7 were
  stored instead of cut through. Reads now go first to every queue whose time
  left transmission selection uses: queues with frames, and every queue
  while CUT_THROUGH_p is set. A sweep of back-to-back reads starts at the
  needed scanner nearest in time, every scanner at a swept position takes
  the read, and the sweep gives way to a needed scanner nearer in time.

The bench's repair cases 26 to 29 reproduce the three faults (each fails on
release 1.7's RTL with seeds 1 to 3) and pass. Case 30 lets the look-ahead of
empty queues fall behind the time and then sends them frames; it was added
for survivor 28 of the sign-off mutant draw (below). A brute-force model of
the time left, bound into the sequencer in a scratch bench and not
committed, found no value above the truth, and no opening of a needed
queue's gate without an exact value outside a list's first cycle and a
pending start, in the repairs, schedule, workload, errors, ldi and classify
runs. The same model on case 27 with lists of four or five windows of one
entry before a window of 34 to 38 entries found 3 and 4 openings with a
lower bound, as the interface's condition says.

Layout
======

The first layout of the repair passed every check but rtl: the check found
no partner for 424 registers of ``u_gate_a``. The new registers were arrays
of vectors; as plain vectors every flop keeps one name in the RTL and the
netlist, and the check passes. That netlist then placed the scan-chain buffer
of ``tx_en_b``'s flop 833 um from it: the scan stitch puts the buffer beside
the flop as global placement left it, and the flop moves to its pin
afterwards. The wire put tx_b's outputs 0.55 ns late. ``flow/place.tcl``
now moves the buffer with the flop.

``make cell-breakdown`` on the final layout:

.. code-block:: text

   kind                            floorplan     global   stitched   repaired     placed    clocked        cts    grouted      final
   synthesized                         72224      68928      68928      68928      67965      67965      67932      67932      67932
   port buffers                            0          0          0        145        145        147        147        147        147
   scan lockup latches                     0          0          6          6          6          6          6          6          6
   tie cells                               0          0          6        252        252        252        252        252        252
   reset and scan_en tree buffers          0          0          0       4528       4528       4528       4528       4528       4528
   placement repair buffers                0          0         20       7430       7997       7997       7868       7868       7868
   clock tree                              0          0          0          0          0       2952       2952       2952       2952
   read capture delay                      0          0          0          0          0         75         75         75         75
   setup and slew repair                   0          0          0          0          0          0        537        537        587
   hold cells, functional                  0          0          0          0          8          8        398        398        576
   hold cells, shift                       0          0          0          0          0          0         58         58         58
   antenna diodes                          0          0          0          0          0          0          0       1234       1234
   total without fill                  72224      68928      68960      81289      80901      83930      84753      85987      86215

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.7 (run 021)
     - Release 1.8, block
     - Release 1.8, with spares
   * - synthesized cells
     - 66,793
     - 72,216
     - 72,216
   * - registers
     - 14,673
     - 15,419
     - 15,419
   * - placed cells
     - 80,517
     - 86,207
     - 87,767
   * - spare cells added
     - 1,560 (78 clusters)
     -
     - 1,560 (78 clusters)
   * - nets rerouted by the spares
     - 1,029
     -
     - 1,066
   * - setup slack (ns)
     - +0.127
     - +0.122
     - +0.122
   * - hold slack (ns)
     - +0.065
     - +0.002
     - +0.002
   * - power at the workload (mW)
     - 63.02
     - 63.55
     - 63.67
   * - wire length (m)
     - 5.77
     - 6.00
     - 6.03
   * - utilization after routing
     - 56.1%
     - 58.1%
     - 58.6%

The worst hold slack is in shift mode at the fast corner (+0.002 ns); in
func mode it is +0.084 ns. It meets the bar with little to spare, and no
hold margin was added to the flow for it.

Record run
==========

On commit 5643b15, in the repository's working tree with its build in
``/var/cache``, on 2026-12-24:

* ``make signoff-block SIGNOFF_FLAGS="--record -j 6"``: **SIGNOFF PASS** on
  ``signoff/tsn_bridge.toml``, 29 checks, 17 figures written, in about 38
  minutes. Goals 6 of 6, placed cells 86,207 against 90,000. Coverage 98.3%
  of lines and 97.9% of branches. Mutants: 26 of 30 and 19 of 20 caught,
  survivors 2, 16, 28, 29 and 92 (``tb/plan.rst``).
* ``signoff run signoff/tsn_bridge_spares.toml --record -j 6 --only
  lock,design,bench,size,placement,routing,power,slack,exceptions,constrained,sdc,clocks,corners,parasitics,frozen,goals``
  on the same build: 16 checks passed (goals 7 of 7), 17 figures written.
* ``make handoff`` and ``make handoff-negative`` on the same build: exit 0,
  19 minutes in all.

Survivor 28 (``head_valid`` of ``u_gate_a`` keeps a passed window end) was
also in the draw of an earlier record attempt, before repair case 30 was
added. Case 30 fails on that fault in the simulator (``make
bench-negative``), but the sign-off check's mutant run with case 30 in the
bench still passed it; why was not found.

Release run
===========

Run 022's release run is commit 815e5ca (the renewed ``runs/signoff.csv`` on
top of the repair, the layout fixes and the spare plan), ``make signoff
SIGNOFF_FLAGS="--release -j 6"`` from a clean checkout beside the locked
files, with an empty build folder, started at 19:52 UTC on 2026-12-24. It
laid the block out again, with the same routed DEF as the record run
(SHA-256 ``e4029840...``, and ``2ca7138b...`` with spares). The block's
configuration ended after about 50 minutes with:

.. code-block:: text

   SIGNOFF PASS tsn_bridge: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   PASS antenna decks: 0 failing markers, report in build/spares/antenna/antenna.rpt

The kit's antenna deck took 2,255 s and 9.9 GB, its stricter form 1,993 s
and 5.3 GB, both with 0 markers. The spares configuration then ended with
``SIGNOFF PASS tsn_bridge_spares: 31 passed; not applicable: rebuilt, levels,
faults`` (goals 7 of 7, record 19 of 19), and ``make signoff`` exited 0 after
87 minutes in all. ``make test`` in CI's form
(``.ci/run`` with an empty HOME, clean clone of commit 815e5ca) exited 0 in
11 minutes.

Not run
=======

The kit's extra DRC rules on this GDS (run 021 ran them on release 1.7's for
about two and a half hours), ``make extra-rules``, the kit's density rules and
fill, a timing model of shift mode and the hand-off checks at the typical
corner. ``make phy-timing-doc RUN="run 022"`` wrote ``doc/phy_timing.rst``
from the hand-off's PHY reports of the working build.
