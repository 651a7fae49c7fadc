=================
013: release 1.3
=================

Run 013 is the release run of commit cd88310, the commit of run 012's record
run. From a clean checkout with an empty build folder it ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS="--release -j 6"
   make handoff
   make handoff-negative

Runs 012 and 013 ran side by side on this machine from their own clones and
build folders, both started at 05:51. ``make signoff`` rebuilt release 1.1's
routed DEF and release 1.2's ECO DEF and found both with their released
SHA-256 (``eco/released_defs.sha256``):

.. code-block:: text

   build/route/tsn_bridge.final.def: OK
   build/eco/tsn_bridge.eco.def: OK

Release 1.3's DEF has the SHA-256
69adcb8c486c0a7fd204cd50e377f93c8e4c8447575308a9456c571910b1b519, the same
as run 012's and the working build's.

Sign-off
========

With ``--release`` the sign-off command compares the figures with those that
``runs/signoff.csv`` holds and applies the release bars. The commit's rows
for release 1.3 came from a ``--record`` run of the bench, logic, timing and
layout checks on the working build's first layout, whose spare flops had
their clock tied low; every figure of the final layout lies within the 2%
that the record check allows of them (power 62.333 against 62.213 mW, hold
slack 0.0757 against 0.0754 ns). Run 012 renews the rows from the final
layout. Above 10,000 cells
a release leaves the kit's extra DRC rules out, as the command prints; run
012 ran them.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 210 changes
   PASS  slack        36 of 36 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS tsn_bridge_spares: 31 passed; not applicable: rebuilt, levels, faults

The goals: 1,400 cells added (at most 2,000), 911 nets rerouted (at most
3,000), 62.333 mW (at most 65). Setup slack +0.125 ns, hold +0.0757 ns.

Memory
======

Each sign-off process held about 12 GB, each antenna deck grows to 5 to
9 GB, and each DRC and LVS phase takes 10 GB or more, so two runs' decks and
DRC at once would not fit in the machine's 47 GB. The runs were therefore
held in turns by stopping processes (SIGSTOP) and letting them go again
(SIGCONT), which pauses a process without changing its result:

.. list-table::
   :header-rows: 1

   * - Time
     - Step
   * - 06:01 to 07:01
     - run 013's two antenna decks held from their start, while run 012's ran
   * - 06:24 to 06:40
     - run 012's decks held as both sign-offs neared their DRC
   * - 06:36 to 06:58
     - run 012's DRC, LVS and drop processes held while run 013's DRC and
       LVS ran (4 GB left free)
   * - 06:40
     - a memory guard killed run 012's held decks at 1.1 GB free; run 012's
       make then could not end with exit 0 (see run 012)
   * - from 07:01
     - run 013's decks let go

The times in the decks' own ``.time`` files count the held minutes too.

Antenna decks
=============

Both forms of the kit's antenna deck ran on run 013's GDS inside
``make signoff`` and found nothing:

.. code-block:: text

   deck    markers  above allowed  nets  net not found
   ------  -------  -------------  ----  -------------
   kit     0        0              0     0
   strict  0        0              0     0
   PASS antenna decks: 0 failing markers, report in build/spares/antenna/antenna.rpt

The kit's deck took 6,820 s and 9.4 GB, the stricter form 6,595 s and
5.2 GB, each with an hour of holding in it, so about 54 and 50 minutes of
running. ``make antenna-decks-negative`` passed in the same make: the bad
gate fails the report at a ratio of 495.37 on Metal2 and the control passes.
``make signoff`` exited 0 after 123 minutes.

Hand-off
========

``make handoff`` (28 minutes, run beside the held and then running antenna
decks once the sign-off had ended) wrote release 1.1's views into
``build/handoff/`` and release 1.3's into ``build/spares/handoff/``, and
exited 0; ``make handoff-negative`` exited 0 too. For release 1.3:

.. code-block:: text

   PASS size: LEF 3067.200 x 1534.680 um, routed die 3067.200 x 1534.680 um
   PASS pin edges: 154 signal pins, 0 misplaced []
   PASS supply pins: VDD and VSS on TopMetal1
   PASS released pins: size and 154 signal pins equal the table
   func mode, slow corner: routed run 0.129 setup and 0.287 hold, read-back -0.009 and -0.001 from it
   func mode, fast corner: routed run 0.264 setup and 0.080 hold, read-back +0.004 and -0.004 from it
   980 cells named spare_* drive nothing and are passed over, as spare cells drive nothing until a metal-only change connects them
   PASS tsn_bridge.v: every cell with outputs drives a load (81895 cells)

The hand-off netlist holds all 1,400 spare cells. Every hand-off SDC read
back on the hand-off netlist and SPEF alone in both modes at both corners,
and the timing models agree with the flat netlist as in release 1.2 (within
0.013 ns but for transmit, which the model under-reads by the shared-clock
pessimism removal, 0.146 to 0.153 ns at slow). In ``make handoff-negative``
the project's own check of cells that drive nothing fails on the inverter
bad input, with only that inverter named. The frozen flow's form of the same
check, which the nested negative run still runs, also fails on that input,
but it names the 980 spares as well, so it shows nothing about the inverter;
release 1.3's hand-off does not rely on it.
