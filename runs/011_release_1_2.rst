=================
011: release 1.2
=================

Run 011 is the release run of commit 98d977e, the commit of run 010. From a
clean checkout with an empty build folder it ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   make handoff
   make handoff-negative

Runs 010 and 011 ran side by side on this machine from their own clones and
build folders. Run 010's ``--record`` left ``runs/signoff.csv`` as committed,
so run 011's release bars compared with the same figures. Two sign-offs at
once used up to 43.5 GB of the machine's 47 GB during their DRC and LVS, so
run 011's make was held for 20 minutes between its two sign-offs, which put
its ECO sign-off 20 minutes behind run 010's. It took 138 minutes with that
pause.

The layouts are those of run 010, stage for stage: release 1.1's routed DEF
has the SHA-256 that begins 7a970edf99a55114 (that of runs 008, 009 and
010) and the ECO's DEF the one that begins f84b17f4ebe6128c.

Sign-off
========

With ``--release`` the sign-off command compares the figures with those that
``runs/signoff.csv`` holds and applies the release bars. Both configurations
ended SIGNOFF PASS:

.. code-block:: text

   signoff/tsn_bridge.toml (release 1.1's database)
   PASS  lock         3 of 3 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  power        6 of 6 items passed
   PASS  mutants      4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS tsn_bridge: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff/tsn_bridge_eco.toml (the ECO of release 1.2)
   PASS  lock         2 of 2 items passed
   PASS  bench        17 of 17 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       6 of 6 items passed
   PASS  mutants      4 of 4 items passed
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        7 of 7 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS tsn_bridge_eco: 31 passed; not applicable: rebuilt, levels, faults

The ECO's goals: 56 cells added (at most 150), 243 nets rerouted (at most
1,000) and 62.21 mW (at most 65). ``frozen`` found no start cell moved,
removed or resized, and the ports, pins, pin order, outline and clock tree
as in release 1.1. Before each sign-off, make ran the project's own checks
on the routed design (floorplan and scan targets, clock limits, scan shift
through all 8 chains, the four-state reset check), and for release 1.2 also
the patched synthesis and ``make compare``, and all passed.
