=================
009: release 1.1
=================

Run 009 is the release run of commit 1b9b492, which differs from run 008's
commit 733f3f5 only by the recorded figures (``runs/signoff.csv``), the
documents and ``scripts/power_groups.py``. From a clean checkout with an
empty build folder it ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   make handoff
   make handoff-negative

The layout is the same as run 008's, stage for stage (the routed DEF has the
same SHA-256, beginning 7a970edf99a55114), since the flow repeats exactly at
its fixed thread count.

Sign-off
========

With ``--release`` the sign-off command compares the figures with those that
run 008 recorded and applies the release bars. It ended SIGNOFF PASS with 30 checks:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  clocks       19 of 19 items passed
   PASS  power        6 of 6 items passed
   PASS  mutants      4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS tsn_bridge: 30 passed; not applicable: frozen, rebuilt, levels, faults

Hand-off
========

``make handoff`` and ``make handoff-negative`` exited 0, and each check
failed on its bad input. The hand-off GDS is the one that DRC and LVS passed
on (both files have the SHA-256 that begins 88358c7a17c416da). The views, their
read-back and the model check equal those described in
``runs/008_release_1_1.rst``, built from the same layout. The LEF check now
also holds the LEF to release 1.0's pins:

.. code-block:: text

   PASS size: LEF 3067.200 x 1534.680 um, routed die 3067.200 x 1534.680 um
   PASS pin names: 154 signal pins, 0 of the DEF missing [], 0 not in the DEF []
   PASS pin edges: 154 signal pins, 0 misplaced []
   PASS supply pins: VDD and VSS on TopMetal1
   PASS free layer: pins on ['Metal2', 'Metal3', 'TopMetal1'], obstructions on ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1']
   PASS released pins: size and 154 signal pins equal the table
   tsn_bridge.v: every cell with outputs drives a load (83915 cells)

Not checked in this run: the kit's extra DRC rules and the density rules
(left out by the sign-off command for a design of this size, also in a
release), the inside of the SRAM macros (black boxes in DRC and LVS), the
stricter antenna deck, glitch power, a timing model of shift mode, the
typical corner's model and SPEF in the hand-off checks, and the views at a
real chip level.
