==================================================================
023: exact time left for every list, a trial that does not fit
==================================================================

Release 1.8 opens a long window with a lower bound on its time left when
four or more short windows of its queue come right before it. Each queue's
look-ahead holds four window ends, so with four windows of one entry ahead it
cannot read the long window and the entry that closes it before the window
opens. Transmission selection then compares the head with the bound, and the
purge does not count a cycle judged on a bound. We added repair cases 31 and
32 for this, on 64 entries of 64 ns where queue 0 opens in entries 0, 2, 4 and
6 and then for 40 entries (320 byte times). On the RTL of release 1.8 both
fail, with the same messages for seeds 1 to 3:

.. code-block:: text

   BENCH ERROR 28483300 the 320-byte head of queue 0 was not dropped by the third cycle start after it was stored (DROPS_B 0)
   BENCH ERROR 365503300 register 002c (DROPS_B) reads 00000005, expected 00000001 (mask ffffffff)
   BENCH FAIL repairs: 14 errors, first at 28483300: ...
   BENCH ERROR 76380000 window of 40 entries after four of one: frame 1 of 300 bytes left egress B 521 cycles after a window that held it opened
   BENCH FAIL repairs: 4 errors, first at 76380000: ...

In case 31 queue 0 hangs behind the 320-byte head, and five frames of queue 5
are dropped for a full buffer. In case 32 every 300-byte frame leaves one or
three cycles late.

The trial
=========

A larger store of window ends would only move the limit, so the trial
replaces the look-ahead. One reader keeps the next 32 entries of the running
list in a shift register (gates, list index and a 16-bit end each), and a
search engine takes from it the ends of each queue's next two runs of open
entries. A run whose end lies beyond the buffer has at least 28 entries, so a
queue has at most four such runs in a list; their lengths are learned when
the buffer first reaches their ends (31 bits each) and give the exact end from
the next opening on. The purge no longer needs the flag that marked a time
left as a bound, because from the second cycle of a list every time left is
exact, and the watch already starts at the second cycle start. The RTL of the trial is
``runs/023_exact_time_left_trial.patch`` (against commit 8d81c2c). Nothing in
the build applies it.

With seed 1 the trial passes the repairs run (cases 1 to 32) and 10 of the
other 11 bench runs. The schedule run fails once on each egress: a
1,522-byte frame waiting behind idle gates left 20 cycles after the start of
a list whose only entry outlasts its cycle, against the bench's bound of 17,
because the search engine needs about three more cycles than the old
look-ahead to give the first time left after a start.

Synthesis of the whole block (``make synth``):

.. list-table::
   :header-rows: 1

   * - Design
     - Cells
     - Registers
     - Area (um2)
   * - release 1.8
     - 72,224
     - 15,419
     - 2,301,359
   * - trial
     - 94,704
     - 19,945
     - 2,695,637

At release 1.8's ratio of placed to synthesized cells (86,207 to 72,216) the
trial would place about 113,000 cells, against the goal of 90,000. Its
storage alone, 992 bits of buffer and 1,248 of learned lengths a port,
outweighs the goal's room, and we found no smaller scheme that is exact for
every legal list. The look-ahead reads the list from a single-port SRAM of 256
words that the two banks fill, so neither a wider store nor more reads are
available there.

Outcome
=======

The cause stays open, and release 1.8 (commit 815e5ca) remains the last
laid-out design; no layout was run. Repair cases 31 and 32 stay in the bench
as listed misses. In the repairs run they failed the sign-off bench and with
it the coverage and mutant checks, which need every run to pass, so the
repairs run now leaves them out and ``make bench-open`` runs them on their
own; it fails on release 1.8's RTL, passes on the trial's, and stands in
``signoff/pending``. Not run: a layout of the
trial, and any smaller variant of it.
