=================================================
014: release 1.3, record run with the extra rules
=================================================

Run 014 is the record run of commit 4fb4065 (release 1.3 with ``patience =
3``), ``make signoff SIGNOFF_FLAGS="--record -j 8"`` from a clean checkout
with an empty build folder, so that the kit's extra DRC rules run on release
1.3's final GDS to their end. Run 012, the record run of cd88310, had
stopped with two extra-rule jobs still running. The patience multiplies
every tool's time-out of the sign-off command by three, so that those two
jobs may run for up to nine hours instead of three. It changes nothing that
the checks judge.

It took three attempts, each from its own clone and build folder.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Start
     - How it ended
   * - A
     - 2026-12-21 09:13
     - the machine was shut down (it was up again at 12:09) with the extra-rule jobs 0
       and 4 still running; its build folder, under ``/var/cache``, was lost
   * - B
     - 12:10
     - at 13:14 the kernel's out-of-memory killer ended its sign-off process
       (11.2 GB), while the release run (run 015) built and signed off beside
       it; make exited 2
   * - C
     - 14:10
     - every check but ``drc`` passed; the extra-rule jobs 0 and 4 were still
       running when the session had to land its work (see below), so it has
       no verdict and did not renew ``runs/signoff.csv``

Every attempt rebuilt release 1.1's routed DEF and release 1.2's ECO DEF
with their released SHA-256 (``sha256sum --check
eco/released_defs.sha256``: both OK), and release 1.3's DEF with the SHA-256
69adcb8c486c0a7fd204cd50e377f93c8e4c8447575308a9456c571910b1b519, the same
as runs 012, 013 and 015. The GDS files of attempts B and C and of run
015, compared record by record, differ only in the dates of their library
and cell records (A's was lost with its build folder).

Checks other than DRC
=====================

In attempts A, B and C every check but ``drc`` passed (B's sign-off
process was killed after its ``lvs`` had passed). In attempt C, from its
log:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  slack        36 of 36 items passed, 418 s
   PASS  frozen       7 of 7 items passed, 842 s
   PASS  power        6 of 6 items passed, 1047 s
   PASS  gatesim      22 of 22 items passed, 1193 s
   PASS  mutants      4 of 4 items passed, 1940 s
   PASS  rtl          7 of 7 items passed, 2602 s
   PASS  lvs          12 of 12 items passed, 2667 s

and 20 more checks passed, 28 in all, the same list as in run 012. The
project's own checks in the same make passed as in run 015 (floorplan and scan chains with the spare flops passed over by
name, spare distance 182.4 um and its bad input, antenna decks and their bad
input).

Antenna decks
=============

Both forms ran inside ``make signoff`` in every attempt and found no marker,
and the bad gate failed the stricter form at a ratio of 495.37 on Metal2
each time. In attempts A and C the report's table read 0 markers and 0
above the allowed ratio in both forms. In attempt B the decks ran on after
its sign-off process had been killed and ended before make stopped, so the
report was not written; their two marker files hold no item.

.. list-table::
   :header-rows: 1

   * - Attempt
     - The kit's deck
     - The stricter form
   * - A
     - 3,139 s, 9.4 GB
     - 2,761 s, 5.2 GB
   * - B
     - 3,520 s, 9.30 GB
     - 3,134 s, 5.01 GB
   * - C
     - 3,602 s, 9.25 GB
     - 3,470 s, 5.01 GB

The kit's extra DRC rules
=========================

The sign-off command runs the kit's main rules in tiles (front end, back
end, wells) and the extra rules as six flat, single-threaded jobs of
KLayout, four at a time. What each job of attempt C found and how long it
ran (times from the jobs' own logs, markers counted in their reports):

.. list-table::
   :header-rows: 1

   * - Job
     - Rules
     - Markers
     - Time
   * - main rules, back end
     - the kit's main deck (table ``main``)
     - 0
     - 1,165 s (to 15:42)
   * - main rules, wells
     - ``nwell``, ``nbulay``
     - 0
     - 1,334 s (to 16:05)
   * - main rules, front end
     - ``activ`` to ``thickgateox`` (12 tables)
     - 0
     - 1,063 s (to 16:21)
   * - 1
     - LU.a
     - 0
     - 2,005 s (14:49 to 15:23)
   * - 2
     - LU.d
     - 0
     - 3,000 s (14:49 to 15:39)
   * - 5
     - the metal, via, fill and slot rules of the extra set
     - 0
     - 1,434 s (15:39 to 16:03)
   * - 3
     - LU.d1
     - 0
     - 1,971 s (16:05 to 16:38)
   * - 0
     - the front-end rules of the extra set (181 rules)
     - not ended
     - over 2 h 08 min, still running at 16:57 (from 14:49)
   * - 4
     - LU.c, LU.c1
     - not ended
     - over 2 h 08 min, still running at 16:57 (from 14:49)

In attempt A the main rules and jobs 1, 2, 5 and 3 ended (job 1 after 27
minutes, job 3 after about 31), and jobs 0 and 4 ran from 09:50 until the
machine was shut down (over 108 minutes of CPU each at 11:38, the last
look); its reports were lost with its build folder before their markers
were read. In attempt B job 1 (LU.a) ended at 13:21 with no marker, after
the sign-off process had been killed; job 2 was stopped by hand at 13:36 to
free memory.

Where the long jobs stood
-------------------------

The sign-off command writes each job's deck from the kit's deck of extra
rules and runs it flat, with one thread and its log sent to ``/dev/null``,
so a running job shows no progress. Attempt B's jobs 0 and 4 ran on after
its sign-off process had been killed, on the same GDS, and were left
running to learn where they stood: their result could no longer reach a
verdict. A Ruby backtrace of each (``call rb_backtrace()`` under gdb, which
writes the running script's stack into the job's log) gave the line of its
deck that it was running:

.. list-table::
   :header-rows: 1

   * - Job
     - After 3 h 43 min (16:32)
     - After 4 h 07 min (16:56)
   * - 0, 181 front-end rules
     - rule Act.c, the 17th of 181 (GatPoly enclosed by Activ, projection
       metric)
     - the same rule
   * - 4, LU.c and LU.c1
     - line 1475 of 1,558, a derived layer
       (``PAct.ext_interacting(Abut_NWell_Tie)``) before LU.c's block, which
       then grows the abutted tie contacts inside Activ to 6 um in steps of
       0.21 um, each step a flat Boolean with the die's Activ
     - the same line

So after four hours job 0 had got through 16 of its 181 rules and job 4
through none of its two. A gdb stack of job 4 at 2 h 45 min showed it
inside a compound region operation (an edge and region Boolean in a local region processor). At that
pace (an estimate from these two looks, not a measurement of the whole)
neither job would end within a session of this machine, and perhaps not
within the nine hours that ``patience = 3`` allows. Attempt C's jobs 0
and 4, started at 14:49, were still running at 16:57 and were not
traced, so as not to disturb the record run.

The kit's own runner mode
-------------------------

To learn whether the kit's extra rules end in another of the kit's modes,
the kit's deck of extra rules (``sg13g2_maximal.drc``) ran alone in the
kit's default deep (hierarchical) mode with four threads, on attempt C's
GDS, outside the sign-off and outside ``make``, from 15:34:

.. code-block:: text

   klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc \
     -rd input=build/spares/tsn_bridge.spares.gds -rd topcell=tsn_bridge \
     -rd report=maximal.lyrdb -rd run_mode=deep -rd threads=4 -rd no_recommended=false

It used about one core. After 57 minutes it was on line 1657 of 3,066
(the derived layer that grows every contact inside Activ to 6 um), and after
82 minutes on line 1910, the 462nd of the deck's 575 layer assignments, with
none of its 272 rules judged yet. It had not ended when the work was
landed, and was stopped with the other runs.

What this leaves
----------------

The kit's main rules and the extra-rule jobs 1, 2, 3 and 5 found no marker
on release 1.3's final GDS (attempt C, and run 012 on the same DEF). The
front-end extra rules (job 0) and LU.c, LU.c1 (job 4) have not run to their
end on this block in any run: in the sign-off command's flat single-threaded
form, after four hours, job 0 had got through 16 of its 181 rules and job 4
had not reached its own, and the kit's deep form had not reached its rules
after 82 minutes. The record run
that release 1.3's plan asks for, which runs them, is therefore still open,
and ``runs/signoff.csv`` was not renewed.
