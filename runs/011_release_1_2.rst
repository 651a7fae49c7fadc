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

Hand-off
========

``make handoff`` (31 minutes) and ``make handoff-negative`` exited 0. They
build and check the views of both releases: release 1.1's in
``build/handoff/`` and release 1.2's, from the ECO's database, in
``build/eco/handoff/``. Release 1.2's hand-off GDS is the one that DRC and
LVS passed on (both files have the SHA-256 that begins 844c85f8884106c5).
Its LEF check and read-back:

.. code-block:: text

   PASS size: LEF 3067.200 x 1534.680 um, routed die 3067.200 x 1534.680 um
   PASS pin names: 154 signal pins, 0 of the DEF missing [], 0 not in the DEF []
   PASS pin edges: 154 signal pins, 0 misplaced []
   PASS supply pins: VDD and VSS on TopMetal1
   PASS released pins: size and 154 signal pins equal the table
   func mode, slow corner: routed run 0.129 setup and 0.292 hold, read-back -0.009 and -0.002 from it
   func mode, fast corner: routed run 0.264 setup and 0.077 hold, read-back +0.004 and +0.004 from it
   tsn_bridge.v: every cell with outputs drives a load (83971 cells)

The model check of release 1.2 differs from release 1.1's only in the APB
and host rows, by at most 0.004 ns, and its PHY timing reports equal release
1.1's line for line. Release 1.1's SDC of both modes read back clean on
release 1.2's netlist and SPEF (``make eco-sdc-readback``, part of
``make handoff``). Each hand-off check failed on its bad input for both
releases, 14 failures in all.

Not checked in this run: the kit's extra DRC rules and the density rules
(left out by the sign-off command for a design of this size, also in a
release), the inside of the SRAM macros (black boxes in DRC and LVS), the
stricter antenna deck, glitch power, a timing model of shift mode, the
typical corner's model and SPEF in the hand-off checks, the views at a real
chip level, and the counter limits on a netlist (the counter-limit test runs
on the RTL only).

``.ci/run`` with an empty HOME on a clean clone of commit 8b4e4bf, which adds
only these records and README lines to 98d977e, exited 0 in 14 minutes 23
seconds while the hand-off ran beside it.
