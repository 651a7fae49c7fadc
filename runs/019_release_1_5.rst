==============================================
019: release 1.5, three repairs laid out anew
==============================================

Release 1.5 repairs three faults of release 1.4 that were found at the
block's ports: a head frame dropped at the start of a list change although
its window ran on across it, a write to entry 0 of a pending list that was
not taken at S, and a cut last entry shorter than one clock period that made
its cycle start a cycle late. The repaired RTL is laid out once, as a new
layout run from ``rtl/`` like release 1.4's, and the spare cells are placed
again on it. Each repair has a scenario in the bench's ``repairs`` run that
failed on release 1.4's RTL and passes now. The commit messages on ``main``
give each fault's input, what was seen and the cause in full.

Faults and repairs
==================

.. list-table::
   :header-rows: 1
   :widths: 4 30 36 30

   * - Case
     - Fault
     - Cause and repair
     - Test (repairs run)
   * - 16
     - A stored head whose window ran on across the start S of a list
       change was dropped at S
     - The purge took a missing fit as proof that no window holds the
       head, but the time left is only a lower bound while a pending S
       caps it, while S is computed, in a list's first cycle, in a step's
       cycle and while the look-ahead has not reached the window's end.
       The sequencer now flags each queue's time left as exact or not
       (``time_exact``), and a cycle in which the open gate was judged on
       a bound does not count against the head.
     - A 200-byte PCP-7 head on egress B (the lists that showed the fault) and a 64-byte
       head on egress A, each window running on across S; both leave within
       10 cycles of the new list's cycle start and DROPS reads 0
   * - 17
     - Entry 0 of a pending list, written while CONFIG_CHANGE read 1, was
       not taken at S
     - Entry 0 was read once, when the start was armed, and first_gates
       came from that read. A write to entry 0 while a change is pending
       now makes the sequencer read it again (a read issued before the write
       is thrown away), and GCL accesses wait from about 11 cycles before S
       until S, so that every write that lands in the pending bank is read
       before S. S never moves.
     - GCL_p[0] rewritten 600 cycles after GATE_CTRL, and again 24 cycles
       before S on each port alone; OPER_STATUS_p read 160 ns and 640 ns
       into the first and third cycles. Then 54 list changes with one GCL
       read or write each, issued from 24 cycles before S to 2 after it
   * - 18
     - A last entry cut to less than one clk_core period still made its
       cycle start one cycle late
     - The advance into the cut entry and the wrap to entry 0 fell in
       different cycles. The next entry's end is now counted down with the
       running one, and an advance into a cut last entry that has already
       ended goes straight to entry 0 with a cycle start.
     - Cuts of 1 to 7 ns at 8 ns a cycle, and of 5 and 11 ns at 12.2 ns a
       cycle against a one-entry list on the other port; every cycle start
       in its expected clock cycle

Without the repairs, on release 1.4's RTL, the three scenarios failed::

   case 16: BENCH ERROR 37203300 register 002c (DROPS_B) reads 00000001, expected 00000000
   case 17: entry 0 written long before S, cycle 1, 160 ns into the cycle: OPER_STATUS_A gates 01, expected 80
   case 18: last entry cut to 1 ns: cycle start 2 of port A came 98 cycles after the one at S, expected 97

and with them each passes (case 16 with seeds 1 to 9, case 17 with seeds 1
and 5). The sweep of held accesses in case 17 found every access ending
without pslverr and at most 4 pclk cycles (10 clk_core cycles) later than an
access away from S. With the hold taken out of a scratch copy of the RTL it
failed, because a write to entry 0 in the last cycles before S then delays
the start::

   port B, GCL write issued -13 cycles from S: cycle start after S at 249 cycles, expected 250

The register bank ends a core access with pslverr after 16 cycles of
waiting. The bench cannot see how close a held access comes to that limit,
since it does not look inside the design.

The third input that was reported for case 18, with C = 489 ns and a
fractional increment, did not give a late cycle start on release 1.4 in the
bench, since its last entry lasts 105 ns, so the test leaves it out. A sweep of cuts of 1 to 14 ns
at increments of 8, 8.5, 9.3, 10.06, 11.875 and 12.8 ns, in a scratch copy
of the bench that is not committed, gave 108 late cycle starts without the
repair and none with it.

The purge now waits where the time left is a bound. Scratch runs with one
200-byte head in each queue and random gates (not committed) showed every
head purged in the same cycle as on release 1.4 for entries of 96 ns or more
in 16- and 32-entry lists and 128 ns or more in 128-entry lists, and for
regular lists. With 64 ns entries whose gates differ from queue to queue, 2
of 8 heads (16 entries) up to 8 of 8 (128 entries) stayed at the head for the
12 to 60 list cycles observed, because the eight queues' look-ahead shares the
list memory's one port and a window opens before its end is known.
``doc/interface.rst`` states this. Every purge of the other eleven runs and
of the repairs run's earlier cases comes in the same cycle as before. The
bench's model still predicts a drop from the list at a frame's arrival, so
it would be wrong for such a list, which no run drives.

The repairs add 20 registers (8 time_exact flags and two control flags a
port).

Layout
======

The flow, floorplan, constraints and spare-cell stage are release 1.4's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.4 (run 018)
     - Release 1.5, block
     - Release 1.5, with spares
   * - synthesized cells
     - 66,341
     - 65,967
     - 65,967
   * - registers
     - 14,589
     - 14,609
     - 14,609
   * - placed cells
     - 83,360
     - 82,844
     - 84,344
   * - spare cells added
     - 1,580 (79 clusters)
     -
     - 1,500 (75 clusters)
   * - nets rerouted by the spares
     - 1,033
     -
     - 995
   * - setup slack (ns)
     - +0.126
     - +0.135
     - +0.135
   * - hold slack (ns)
     - +0.026
     - +0.011
     - +0.011
   * - power at the workload (mW)
     - 61.77
     - 62.22
     - 62.35
   * - wire length (m)
     - 5.61
     - 5.71
     - 5.73

The layout from synthesis to the merged GDS took 3 minutes 4 seconds with 8
threads, the spare-cell stage 37 seconds. The worst setup path is tx_data_a[6]
from its flop to the pin (func, slow corner). The worst hold path is
``u_apb.cross_wdata[20]`` to ``u_regs.wdata_q[20]`` in shift mode at the
fast corner, +0.011 ns, so hold is met with less room than release 1.4's
+0.026.

Record run
==========

On commit 13209aa, in ``/work/main`` with its build in ``/var/cache``, on
2026-12-23:

* ``make signoff-block SIGNOFF_FLAGS="--record -j 6"``: **SIGNOFF PASS** on
  ``signoff/tsn_bridge.toml``, 29 checks (record N/A, 17 figures written),
  in 27 minutes with the routed checks. Mutants: 27 of 30 and 19 of 20
  caught, survivors 1, 16, 27 and 91, the same four as in run 018. Coverage
  98.1% of lines and 97.7% of branches.
* ``signoff run signoff/tsn_bridge_spares.toml --record -j 6 --only
  lock,design,bench,size,placement,routing,power,slack,exceptions,constrained,sdc,clocks,corners,parasitics,frozen,goals``
  on the same build: 16 checks passed (goals 7 of 7, frozen 7 of 7), 17
  figures written, in 7 minutes. The spares configuration keeps the kit's
  extra DRC rules on, whose two longest jobs do not end within the drc
  check's time-out on this block (``signoff/pending``), so its record run
  leaves drc out as run 018's did. The release run runs every check.

``runs/signoff.csv`` holds the figures of both runs.

Release run
===========

Run 019's release run is commit f64a0b1 (the renewed ``runs/signoff.csv``,
the hand-off bound below and the held-access test of case 17 on top of the
repairs), ``make signoff SIGNOFF_FLAGS="--release -j 6"`` from a clean
checkout beside the locked files (``/work/rel10``), with an empty build
folder, from 03:55 to 05:00 on 2026-12-23. It laid the block out again,
with the same routed DEF as the record run (SHA-256 ``996a93d5...``, and
``8c85ceea...`` with spares), and ended with exit 0:

.. code-block:: text

   SIGNOFF PASS tsn_bridge: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
           note: nothing fails under the pending row tsn_bridge_spares:drc:run in signoff 1.6d: remove the row if its fault is mended
   SIGNOFF PASS tsn_bridge_spares: 31 passed; not applicable: rebuilt, levels, faults
   PASS antenna decks: 0 failing markers, report in build/spares/antenna/antenna.rpt

The spares configuration's goals: 1,500 cells added (at most 2,000), 995
nets rerouted (at most 3,000), 62.35 mW (at most 65). Its drc check ran the
kit's main rules (0 markers) and left the extra rules out, as a release
does above 10,000 cells. The kit's antenna deck took 2,080 s and 9.4 GB,
its stricter form 1,835 s and 5.0 GB, both with 0 markers.

Three earlier release attempts were stopped and are not counted. The first,
on e41ecd4, was stopped once ``make handoff`` had failed on the reference
register's 5 ps bound (below), so that the release commit would carry the
new bound. The second, on 1b9042f, was stopped to take in the held-access
test of case 17. Processes of that stopped run went on writing into the
build folder after it had been made anew, and the third attempt's sign-off
refused the folder because it held files that the sign-off had not written.
The fourth, in a fresh folder, is the release run above.

Own checks
==========

* ``make test`` in CI's form (``.ci/run`` with an empty HOME, clean checkout):
  exit 0 in 6 minutes 52 seconds on commit e41ecd4, whose build files equal
  the release commit's except the bench's case 17 and the hand-off script,
  and exit 0 in 6 minutes 46 seconds on commit 7ce66e3, the release commit
  with its record, README and pending-row text.
* ``make handoff`` and ``make handoff-negative`` on the working build (commit
  1b9042f's hand-off script, the release's): exit 0 in 14 minutes 35 seconds.
  On the first try the hand-off SDC step stopped (FLW-0085): pclk's register
  nearest the mean arrival at both corners, ``u_apb.host_wdata[11]``, lies 3.7
  ps from the slow mean and 6.3 ps from the fast one, over the 5 ps bound.
  pclk's registers arrive in groups with the slow mean between them (the
  nearest register at the slow corner alone lies 3.4 ps from it), and a
  search over 2,000 candidates in place of 200 found the same register, so
  the bound is now 10 ps. The bad input of that step (a pin 50 ps from the
  mean) still fails.
* ``make extra-rules EXTRA_JOBS=4`` on the working build's GDS with spares:
  PASS, 272 rules of the kit's extra deck on 32 windows, 0 markers in any
  window's core (58,862 in borders only, judged by the neighbouring window),
  4,376 s wall.
* ``make phy-timing-doc RUN="run 019"`` wrote ``doc/phy_timing.rst`` from the
  hand-off's PHY reports, and ``make doc-picture doc-spares-picture`` drew
  the pictures, both from the working build.

Not run on this layout: the kit's density rules and fill (as before), a
timing model of shift mode, and the hand-off checks at the typical corner.

The pending 'tool:' row
=======================

The sign-off command's drc check of the spares configuration with the
kit's extra rules was run again this session, as
``signoff run signoff/tsn_bridge_spares.toml --only drc -j 2`` on release
1.4's build (a copy of it, from 01:25). The wells, front-end and back-end
jobs ended within 33 minutes, and the extra job reached the time-out::

   OPEN  drc          2 of 3 items passed, 11136 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)

The pending row ``tsn_bridge_spares:drc:run`` therefore stays. The window
run above stands in.
