====
Runs
====

``signoff.csv`` holds the main figures of run 022 (``tsn_bridge`` and
``tsn_bridge_spares``, the layout of release 1.8 without and with its spare
cells) and of run 010 (``tsn_bridge_eco``, the ECO of release 1.2, kept for
commit 4445c3e), written by the sign-off command's ``--record``. One row per run that decided something. Slacks are setup at the slow corner
(1.08 V, 125 C) with 5% derate and 0.24 ns uncertainty, from wires estimated by
placement unless the stage says otherwise. Cells count every placed instance
but the macros, fill and tap cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
   * - `001 <001_first_synthesis.rst>`_
     - f32846f
     - synthesis, 16 and 8 entries
     - 77,244 and 71,749
     - -1.70 and -1.04 (estimate)
     - -286 and -195
     - not run
     - not run
     - not run
     - 2.37 and 2.23 (cells and macros)
   * - `002 <002_first_placement.rst>`_
     - f32846f
     - detailed placement, 8 entries
     - 88,452 placed
     - -2.59
     - -30.9
     - not run
     - not run
     - not run
     - 4.66 (die)
   * - `003 <003_first_full_pass.rst>`_
     - 7a298e0
     - routed, extracted, GDS
     - 71,598 synthesized
     - +0.203 (routed)
     - 0.00
     - +0.085 (fast)
     - 0
     - 0 router violations
     - 4.66 (die)
   * - `004 <004_first_signoff.rst>`_
     - 6d9c916
     - whole sign-off
     - 90,226 placed
     - -0.320 (sign-off, slow, max RC)
     - -0.42
     - +0.075 func fast, -0.577 shift
     - 0
     - 0 (DRC and LVS pass)
     - 4.71 (die)
   * - `005 <005_final_pass.rst>`_
     - 0cca1ba
     - whole sign-off, SIGNOFF PASS
     - 92,142 placed
     - +0.128 (sign-off, slow, max RC)
     - 0.00
     - +0.075 (shift, fast)
     - 0
     - 0 (DRC and LVS pass)
     - 4.71 (die)
   * - `006 <006_closure.rst>`_
     - 505cc64
     - whole sign-off with ``--record``, SIGNOFF PASS
     - 91,942 placed
     - +0.114 (sign-off, slow, max RC)
     - 0.00
     - +0.072 (shift, fast)
     - 0
     - 0 (DRC and LVS pass)
     - 4.71 (die)
   * - `007 <007_release.rst>`_
     - 6d5792f
     - release 1.0, ``--release`` and hand-off, SIGNOFF PASS
     - 91,942 placed
     - +0.114 (sign-off, slow, max RC)
     - 0.00
     - +0.072 (shift, fast)
     - 0
     - 0 (DRC and LVS pass)
     - 4.71 (die)
   * - `008 <008_release_1_1.rst>`_
     - 733f3f5
     - release 1.1, whole sign-off with ``--record``, SIGNOFF PASS
     - 83,907 placed
     - +0.125 (sign-off, slow, max RC)
     - 0.00
     - +0.077 (shift, fast)
     - 0
     - 0 (DRC and LVS pass)
     - 4.71 (die)
   * - `009 <009_release_1_1.rst>`_
     - 1b9b492
     - release 1.1, ``--release`` and hand-off, SIGNOFF PASS
     - 83,907 placed
     - +0.125 (sign-off, slow, max RC)
     - 0.00
     - +0.077 (shift, fast)
     - 0
     - 0 (DRC and LVS pass)
     - 4.71 (die)
   * - `010 <010_release_1_2_eco.rst>`_
     - 98d977e
     - release 1.2, ECO on release 1.1's database, whole sign-off of both with ``--record``, SIGNOFF PASS
     - 83,963 placed (56 added)
     - +0.125 (sign-off, slow, max RC)
     - 0.00
     - +0.076 (shift, fast)
     - 0
     - 0 (DRC and LVS pass)
     - 4.71 (die)
   * - `011 <011_release_1_2.rst>`_
     - 98d977e
     - release 1.2, ``--release`` of both and hand-off, SIGNOFF PASS
     - 83,963 placed (56 added)
     - +0.125 (sign-off, slow, max RC)
     - 0.00
     - +0.076 (shift, fast)
     - 0
     - 0 (DRC and LVS pass)
     - 4.71 (die)
   * - `012 <012_release_1_3.rst>`_
     - cd88310
     - release 1.3, spare cells on release 1.2's database, sign-off with ``--record`` and the extra DRC rules; every check but DRC passed, two extra-rule jobs not ended, no verdict
     - 85,363 placed (1,400 added)
     - +0.125 (sign-off, slow, max RC)
     - 0.00
     - +0.076 (shift, fast)
     - 0
     - 0 in the main rules and four of six extra-rule jobs; LVS pass
     - 4.71 (die)
   * - `013 <013_release_1_3.rst>`_
     - cd88310
     - release 1.3, ``--release``, antenna decks and hand-off, SIGNOFF PASS
     - 85,363 placed (1,400 added)
     - +0.125 (sign-off, slow, max RC)
     - 0.00
     - +0.076 (shift, fast)
     - 0
     - 0 (DRC and LVS pass, antenna decks 0 markers)
     - 4.71 (die)
   * - `014 <014_release_1_3.rst>`_
     - 4fb4065
     - release 1.3, sign-off with ``--record`` and the extra DRC rules, three attempts; every check but DRC passed, two extra-rule jobs not ended, no verdict
     - 85,363 placed (1,400 added)
     - +0.125 (sign-off, slow, max RC)
     - 0.00
     - +0.076 (shift, fast)
     - 0
     - 0 in the main rules and four of six extra-rule jobs; LVS pass
     - 4.71 (die)
   * - `015 <015_release_1_3.rst>`_
     - 4fb4065
     - release 1.3, ``--release``, antenna decks and hand-off, SIGNOFF PASS
     - 85,363 placed (1,400 added)
     - +0.125 (sign-off, slow, max RC)
     - 0.00
     - +0.076 (shift, fast)
     - 0
     - 0 (DRC and LVS pass, antenna decks 0 markers)
     - 4.71 (die)
   * - `016 <016_release_1_3.rst>`_
     - 4445c3e
     - release 1.3, ``--release``, antenna decks, hand-off and the window run of the extra DRC rules, SIGNOFF PASS (lock compared by ``signoff lock``)
     - 85,363 placed (1,400 added)
     - +0.125 (sign-off, slow, max RC)
     - 0.00
     - +0.076 (shift, fast)
     - 0
     - 0 (DRC and LVS pass, antenna decks 0 markers, extra rules 0 markers in 32 windows)
     - 4.71 (die)
   * - `017 <017_release_1_3.rst>`_
     - 4445c3e
     - release 1.3, sign-off with ``--record`` and the extra DRC rules, SIGNOFF OPEN: every check but ``drc`` passed, whose two extra-rule jobs ended at its time-out under the 'tool:' row
     - 85,363 placed (1,400 added)
     - +0.125 (sign-off, slow, max RC)
     - 0.00
     - +0.076 (shift, fast)
     - 0
     - 0 in the main rules and four of six extra-rule jobs, two ended at the time-out; LVS pass, antenna decks 0 markers
     - 4.71 (die)
   * - `018 <018_release_1_4.rst>`_
     - afd6603
     - release 1.4, new layout of the repaired RTL with spares; record run (block: SIGNOFF PASS, 29 checks), then ``--release`` of both configurations, SIGNOFF PASS (30 and 31 checks), antenna decks, hand-off and the window run of the extra DRC rules
     - 83,360 placed, 84,940 with 1,580 spares
     - +0.126 (sign-off, slow, max RC)
     - 0.00
     - +0.026 (shift, fast)
     - 0
     - 0 (DRC and LVS pass, antenna decks 0 markers, extra rules 0 markers in 32 windows)
     - 4.71 (die)
   * - `019 <019_release_1_5.rst>`_
     - f64a0b1
     - release 1.5, new layout of the RTL with three repairs, with spares; record run (block: SIGNOFF PASS, 29 checks), then ``--release`` of both configurations, SIGNOFF PASS (30 and 31 checks), antenna decks, hand-off and the window run of the extra DRC rules
     - 82,844 placed, 84,344 with 1,500 spares
     - +0.135 (sign-off, slow, max RC)
     - 0.00
     - +0.011 (shift, fast)
     - 0
     - 0 (DRC and LVS pass, antenna decks 0 markers, extra rules 0 markers in 32 windows)
     - 4.71 (die)
   * - `020 <020_release_1_6.rst>`_
     - db29332
     - release 1.6, new layout of the RTL with the look-ahead priority and the bounded GCL hold, with spares; record run (block: SIGNOFF PASS, 29 checks), then ``--release`` of both configurations, antenna decks, hand-off and the window run of the extra DRC rules
     - 83,680 placed, 85,160 with 1,480 spares
     - +0.136 (sign-off, slow, max RC)
     - 0.00
     - +0.032 (shift, fast)
     - 0
     - 0 (DRC and LVS pass, antenna decks 0 markers, extra rules 0 markers in 32 windows)
     - 4.71 (die)
   * - `021 <021_release_1_7.rst>`_
     - 3d158bf
     - release 1.7, release 1.6's RTL laid out again with shared tie cells at the SRAMs and no diode on a tie net, with spares; record run (block: SIGNOFF PASS, 29 checks), then ``--release`` of both configurations, antenna decks, hand-off and the window run of the extra DRC rules
     - 80,517 placed, 82,077 with 1,560 spares
     - +0.127 (sign-off, slow, max RC)
     - 0.00
     - +0.065 (shift, fast)
     - 0
     - 0 (DRC and LVS pass, antenna decks 0 markers, extra rules 0 markers in 32 windows)
     - 4.71 (die)
   * - `022 <022_release_1_8.rst>`_
     - 815e5ca
     - release 1.8, the gate sequencer's exact time left (stored window ends, reads for every needed queue), laid out again with spares; record run (block: SIGNOFF PASS, 29 checks), then ``--release`` of both configurations (SIGNOFF PASS, 30 and 31 checks), antenna decks and hand-off
     - 86,207 placed, 87,767 with 1,560 spares
     - +0.122 (sign-off, slow, max RC)
     - 0.00
     - +0.002 (shift, fast)
     - 0
     - 0 (DRC and LVS pass, antenna decks 0 markers)
     - 4.71 (die)
   * - `023 <023_exact_time_left_trial.rst>`_
     - 8d81c2c and a patch
     - synthesis and bench of a gate sequencer exact for every list (not laid out; too large for the goal)
     - 94,704 synthesized (release 1.8: 72,224)
     - +0.21 (estimate)
     - not run
     - not run
     - not run
     - not run
     - 2.70 (cells and macros)
