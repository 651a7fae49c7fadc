================================================
017: release 1.3, record run with the extra rules
================================================

Run 017 is the record run of commit 4445c3e, ``make signoff
SIGNOFF_FLAGS="--record -j 8"`` from a clean checkout beside the locked
files, with an empty build folder, on 2026-12-21 from 19:15. The
configuration keeps the kit's extra DRC rules on (``extra_rules = true``)
and, unlike run 014's commit, takes the sign-off command's own time-outs,
so that its drc check reaches a verdict within a session: the two
extra-rule jobs that did not end in run 014 end at the check's time-out for
a large IHP cell, 180 minutes, and ``signoff/pending`` holds that item as
the command's own limit:

.. code-block:: text

   tsn_bridge_spares:drc:run  tool: signoff 1.6d runs the kit's extra DRC rules (sg13g2_maximal.drc) flat on one core in six jobs, ...

A first start of this run at 19:07 from a checkout in ``/var/cache`` was
stopped by hand at 19:14, during its antenna decks, since the sign-off
command finds no locked files beside such a checkout (run 016); the run
began again from a checkout beside them.

Checks
======

From the run's log (``build/signoff/tsn_bridge_spares/report.json`` gives
every item):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  slack        36 of 36 items passed, 610 s
   PASS  frozen       7 of 7 items passed, 807 s
   PASS  gatesim      22 of 22 items passed, 1176 s
   PASS  power        6 of 6 items passed, 1215 s
   PASS  mutants      4 of 4 items passed, 2113 s
   PASS  rtl          7 of 7 items passed, 2782 s
   PASS  lvs          12 of 12 items passed, 2845 s
   OPEN  drc          2 of 3 items passed, 12384 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see /var/cache/tsn_bridge/rec6b/signoff/tsn_bridge_spares/drc/extra4.log [open: tool: signoff 1.6d runs the kit's extra DRC rules ...]
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN tsn_bridge_spares (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

and 20 more checks passed, 29 in all: every check of run 016 and ``lock``.
Make exited 0 at 22:54. The drc check's two passed items hold the GDS to
the database (``gds/wires``: 0 shapes of the database missing from the GDS;
``gds/cells``: 0 cells differ); its ``run`` item is the time-out, which the
'tool:' row holds open. Since the check could not run to its end, it judged
no rule of the kit's main deck either in this run; their reports (below)
hold no marker, and run 016's release sign-off judged the main rules on
the same layout (``drc``: PASS). The goals: 1,400 cells added, 911 nets
rerouted, 62.333 mW; setup slack +0.1250 ns (func, slow), hold +0.0757 ns
(shift, fast), as in run 016. The sign-off command's hint on ``patience``
in the time-out's text is its own; run 014 had ``patience = 3`` and its
two jobs had not ended after more than four hours either.

The kit's DRC rules
===================

The sign-off command wrote the six extra-rule decks from the kit's deck and
ran them with the kit's main rules, four runs at a time: the extra-rule jobs
flat on one core each, the main rules' front and back end in tiles and
their wells whole (times from the logs and reports in
``build/signoff/tsn_bridge_spares/drc/``):

.. list-table::
   :header-rows: 1

   * - Job
     - Rules
     - Markers
     - Time
   * - main rules, back end
     - the kit's main deck (table ``main``, 540 rules)
     - 0
     - 1,090 s (20:30 to 20:48)
   * - main rules, wells
     - ``nwell``, ``nbulay`` (9 rules)
     - 0
     - 1,284 s (20:48 to 21:10)
   * - main rules, front end
     - ``activ`` to ``thickgateox`` (41 rules)
     - 0
     - 1,313 s (21:09 to 21:31)
   * - 1
     - LU.a
     - 0
     - 2,169 s (19:54 to 20:30)
   * - 2
     - LU.d
     - 0
     - 3,157 s (19:54 to 20:46)
   * - 5
     - the metal, via, fill and slot rules of the extra set (88 rules)
     - 0
     - 1,378 s (20:46 to 21:09)
   * - 3
     - LU.d1
     - 0
     - 2,593 s (21:10 to 21:53)
   * - 0
     - the front-end rules of the extra set (179 rules)
     - no report
     - ended by the check's time-out, 180 minutes after 19:54
   * - 4
     - LU.c, LU.c1
     - no report
     - ended by the check's time-out, 180 minutes after 19:54

Antenna decks
=============

Both forms ran inside ``make signoff`` beside the sign-off and found
nothing:

.. code-block:: text

   deck    markers  above allowed  nets  net not found
   ------  -------  -------------  ----  -------------
   kit     0        0              0     0
   strict  0        0              0     0

The kit's deck took 4,039 s and 9.42 GB, the stricter form 3,679 s and
4.99 GB (their ``.time`` files); ``make antenna-decks-negative`` passed in
the same make.

The record
==========

``--record`` wrote 17 figures of ``tsn_bridge_spares`` to
``runs/signoff.csv``, the same figures as before with new values for three
of them (the working build's first layout had been recorded in run 012):

.. code-block:: text

   hold_slack_ns     0.075413  -> 0.0757
   power_mw          62.213    -> 62.3327
   wire_length_um    5.7329e+06 -> 5.73646e+06

Those rows are committed with
this record. The jobs 0 and 4 of this run had run 180 minutes when the
check's time-out ended them; run 016's window run of the same deck on the
same layout found no marker (run 016).

Run 014's record counts the front-end job's rules as 181; its deck holds 179
distinct rule names, and the six jobs together the deck's 272.
