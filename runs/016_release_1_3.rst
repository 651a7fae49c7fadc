============================================
016: release 1.3, release run and hand-off
============================================

Run 016 is the release run of commit 4445c3e, ``make signoff
SIGNOFF_FLAGS="--release -j 6"`` from a clean checkout with an empty build
folder, on 2026-12-21. The checkout lay under ``/var/cache``, where the
sign-off command finds no locked files beside it. The record of this run was
first committed empty, and the text below was written in a later session from
the figures taken down when the run ended. The run's logs are not kept on the
build machine, so no lines of them are quoted here.

Checks
======

The sign-off command ended **SIGNOFF PASS** on ``signoff/tsn_bridge_spares.toml``
with the release bars, 30 checks. Its ``lock`` check had nothing to compare
(N/A) because of where the checkout lay. ``signoff lock`` on a checkout of the
same commit beside the locked files gave LOCK PASS, with 0 of 56 locked files
missing or changed.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Run 016
   * - cells added by the spares (goal at most 2,000)
     - 1,400
   * - nets rerouted (goal at most 3,000)
     - 911
   * - power at the workload (goal at most 65 mW)
     - 62.333 mW
   * - setup slack, every mode and corner
     - +0.125 ns
   * - hold slack, every mode and corner
     - +0.0757 ns
   * - kit's antenna deck
     - 0 markers, 3,658 s, 9.20 GB
   * - stricter antenna deck
     - 0 markers, 3,458 s, 5.20 GB
   * - make signoff, wall time
     - 5,637 s

``make handoff`` and ``make handoff-negative`` then exited 0.

Window run of the extra rules
=============================

``make extra-rules`` ran the kit's deck of extra rules unchanged on 32
windows of the block's GDS, eight at once, and found no marker in any
window's core. The windows took 729 to 2,063 s each. Outside the cores the
windows held 61,402 markers, all within 0.045 um of a cut edge, which the
windows' borders exist to absorb. The block's GDS holds the kit's SRAM
layouts (421 cells), while the sign-off command's checked GDS leaves them out
(60 cells), so the window run also covered the SRAMs, under the deck's own
SRAM exclusions.

Not checked here
================

The sign-off command's own run of the extra rules is left out of a release
above 10,000 cells. The record run of the same commit (run 017) ran it, and
its two longest jobs ended at the time-out.
