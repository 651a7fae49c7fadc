=========================================
015: release 1.3, release run of 4fb4065
=========================================

Run 015 is the release run of commit 4fb4065, which differs from run 013's
commit cd88310 only in ``patience = 3`` in
``signoff/tsn_bridge_spares.toml`` (the time-outs of the sign-off command's
tools, so that the record run's longest extra-rule DRC jobs can end; see
run 014). From a clean checkout with an empty build folder it ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS="--release -j 6"
   make handoff
   make handoff-negative

on 2026-12-21, beside the record run of the same commit for the first hour
(run 014).

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
     - Exit
   * - build of releases 1.1, 1.2 and 1.3 to GDS, own checks
     - 12:52
     - 13:07
     -
   * - sign-off with ``--release`` (3,776 s), both antenna decks beside it
     - 13:07
     - 14:10
     - 0
   * - ``make handoff``
     - 14:10
     - 14:42
     - 0
   * - ``make handoff-negative``
     - 14:42
     - 14:45
     - 0

``make signoff`` rebuilt release 1.1's routed DEF and release 1.2's ECO DEF
and found both with their released SHA-256 (``eco/released_defs.sha256``):

.. code-block:: text

   build/route/tsn_bridge.final.def: OK
   build/eco/tsn_bridge.eco.def: OK

Release 1.3's DEF has the SHA-256
69adcb8c486c0a7fd204cd50e377f93c8e4c8447575308a9456c571910b1b519 and its
GDS bd5d35aa1e5f98ca51cb671a1fae99e12b2e87425e0e8936ed57d78158f21859, the
same DEF as in runs 012, 013 and 014.

Sign-off
========

From the run's log (``build/signoff/tsn_bridge_spares/report.json`` gives
every item):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 760 s
           note: clock_tree: frozen.except allows 210 changes
   PASS  slack        36 of 36 items passed, 783 s
   PASS  lvs          12 of 12 items passed, 2669 s
   PASS  gatesim      22 of 22 items passed, 2698 s
   PASS  drc          3 of 3 items passed, 2896 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      4 of 4 items passed, 3279 s
   PASS  rtl          7 of 7 items passed, 3776 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tsn_bridge_spares: 31 passed; not applicable: rebuilt, levels, faults

The goals: 1,400 cells added (at most 2,000), 911 nets rerouted (at most
3,000), 62.333 mW (at most 65). Setup slack +0.1250 ns (func, slow), hold
+0.0757 ns (shift, fast); these equal run 013's figures. The record check
compared the figures with the release 1.3 rows that ``runs/signoff.csv``
held at this commit, those of the working build's first layout (see run
013). Above 10,000 cells a release leaves the kit's extra DRC rules out, as
the command prints; run 014 runs them.

Antenna decks
=============

Both forms of the kit's antenna deck ran on the run's GDS inside ``make
signoff``, two threads each, and found nothing:

.. code-block:: text

   deck    markers  above allowed  nets  net not found
   ------  -------  -------------  ----  -------------
   kit     0        0              0     0
   strict  0        0              0     0
   PASS antenna decks: 0 failing markers, report in build/spares/antenna/antenna.rpt

The kit's deck took 3,698 s and 9.24 GB, the stricter form 3,317 s and
5.06 GB (their ``.time`` files), with one minute of holding in each (13:13 to
13:14, below). ``make antenna-decks-negative`` passed in the same make: the
bad gate fails the report at a ratio of 495.37 on Metal2.

Hand-off
========

``make handoff`` wrote release 1.1's views into ``build/handoff/`` and
release 1.3's into ``build/spares/handoff/`` and exited 0; ``make
handoff-negative`` exited 0 too. For release 1.3, from the log:

.. code-block:: text

   PASS size: LEF 3067.200 x 1534.680 um, routed die 3067.200 x 1534.680 um
   PASS pin edges: 154 signal pins, 0 misplaced []
   PASS supply pins: VDD and VSS on TopMetal1
   PASS released pins: size and 154 signal pins equal the table
   func mode, slow corner: routed run 0.129 setup and 0.287 hold, read-back -0.009 and -0.001 from it
   func mode, fast corner: routed run 0.264 setup and 0.080 hold, read-back +0.004 and -0.004 from it
   980 cells named spare_* drive nothing and are passed over, as spare cells drive nothing until a metal-only change connects them
   PASS tsn_bridge.v: every cell with outputs drives a load (81895 cells)

These lines equal run 013's.

Memory
======

The record run of the same commit (run 014's second attempt) had started at
12:10 and was in its DRC when this run's build and sign-off began beside it.
A hold-only memory guard (a watcher outside the project that stops the
antenna decks' processes with SIGSTOP below 2.5 GB free and lets them go on
above 10 GB, and kills nothing) held both runs' decks from 13:13 to 13:14.
Holding a process does not free its memory, and at 13:14 the kernel's
out-of-memory killer ended the record run's sign-off process (11.2 GB), so
that attempt has no verdict (run 014). This run was not touched: its make
exited 0. The record run was started again at 14:10, once this run's
sign-off had ended.
