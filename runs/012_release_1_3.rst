=================================================================
012: spare cells, extra DRC rules and antenna decks (release 1.3)
=================================================================

Release 1.3 adds spare-cell clusters to release 1.2's routed database, so
that a later fix can be made in the metal layers alone, and runs the kit's
extra DRC rules and its antenna deck, in the kit's form and in a stricter
form, on the result. It changes no function. The ECO is
``eco/spares.tcl``, run by ``eco/spares.mk`` after release 1.2's stages,
and its sign-off configuration is ``signoff/tsn_bridge_spares.toml``.

Plan
====

This plan was written before the first ECO run. The sites come from
``scripts/spare_plan.py``, run on release 1.2's routed DEF (SHA-256
f84b17f4ebe6128c...), and are committed in ``eco/spare_sites.tsv``, with the
registers' places that it measured in ``eco/register_places.tsv``.

One cluster
-----------

.. list-table::
   :header-rows: 1

   * - Cell
     - Kind
     - Fixes that it serves
   * - ``flop0``, ``flop1``
     - sg13g2_sdfrbpq_1
     - a missing register, a pipeline stage or a retimed bit; the design's own
       scan flop with asynchronous reset, so a new register can reset and join
       a chain like the others
   * - ``clock_gate``
     - sg13g2_slgcp_1
     - a new gated register group, or a gate split off a group; the register
       groups' own gate, with its scan enable
   * - ``mux2``
     - sg13g2_mux2_1
     - a select or a hold path, a bypass
   * - ``xor2``
     - sg13g2_xor2_1
     - an inverted polarity under control, a parity or compare bit
   * - ``aoi21``, ``oai21``
     - sg13g2_a21oi_1, sg13g2_o21ai_1
     - a qualified enable or an added term of a decode, in one stage
   * - ``nand2``, ``nand3``, ``nor2``, ``nor3``
     - sg13g2_nand2_1, sg13g2_nand3_1, sg13g2_nor2_1, sg13g2_nor3_1
     - gating a signal, a decode term, an added condition
   * - ``inv1``, ``inv4``
     - sg13g2_inv_1, sg13g2_inv_4
     - a wrong polarity; the larger one for a load of many pins
   * - ``buf1``, ``buf4``
     - sg13g2_buf_1, sg13g2_buf_4
     - hold delay or a split load; the larger one for a long wire or a slew fix
   * - ``tie0`` to ``tie4``
     - sg13g2_tielo
     - the ties of the cluster's 38 inputs, eight at most each (the Liberty
       fanout limit)

That is 15 spare cells and 5 tie cells a cluster, 83.5 um of row. Each
cell is named ``spare_cNN_<kind>``, where NN is the cluster, and is set
dont_touch in the database, so that a later ECO finds it by the name and no
repair step buffers, sizes or removes it. The tie nets are
``spare_cNN_tieK_low`` and are dont_touch too.

Every input is tied low: the flops' D, SCD, SCE, CLK and RESET_B, the clock
gate's GATE, SCE and CLK, and each logic input. A tied input never floats,
so no gate leaks or draws crossbar current, and every output stays at one
level, so the spares take no dynamic power. A low CLK keeps the spare flops
and gates off the clock trees (no load added to a tree and no clock power),
and a low RESET_B holds each spare flop in reset, so that its output is
known from power-up. Outputs are left open, since they drive nothing until
a change connects them. A metal-only change takes a spare by cutting the
tie net's branch to the inputs that it needs and routing those and its
output on the metal layers.

Clusters and their places
-------------------------

The places are a k-means of the 14,325 registers' places (56 centres to
start), each moved to the nearest spot that has room for a cluster (130% of
its width free in a 50 um square), then a cluster more at the farthest
register until every register lies within 185 um of a spare of each kind.
The 15 um left to the 200 um bar allows for a later legalization; the
ECO places each cell at its planned site, so the final DEF should measure
the same. k-means puts the clusters where the registers are dense:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Clusters nearest to some of them
   * - queue managers A and B
     - 2,045 each
     - 17 and 18
   * - gate sequencers A and B
     - 1,464 each
     - 14 and 12
   * - stream tables (classifier tables) A and B
     - 984 each
     - 8 and 7
   * - time counter
     - 851
     - 9
   * - rewrite units A and B
     - 751 each
     - 8 and 11
   * - classifiers A and B
     - 459 each
     - 9 and 11
   * - LDI control
     - 366
     - 16
   * - register bank
     - 361
     - 13

That gives 70 clusters, ``spare_c00`` to ``spare_c69``, with 5 to 420
registers (median 229) nearest to each, and the farthest register 182.4 um
from a spare of some kind. The list and the centres are in
``eco/spare_sites.tsv``.

Expected figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Expected
     - Why
   * - cells added
     - 1,400
     - 70 clusters of 15 spares and 5 tie cells (goal 2,000)
   * - fillers taken out
     - 6,393
     - the fillers that the planned sites cover
   * - fillers put back
     - a few hundred
     - fill cells in the ends of taken-out fillers that no spare covers
   * - new nets
     - 350
     - five tie nets a cluster; outputs stay open
   * - nets rerouted
     - 350 to 1,000
     - the tie nets, and nets that the router moves beside them (release 1.2
       rerouted 243 nets for 56 cells); goal 3,000
   * - spare flops and clock gates
     - 140 and 70
     - each counts as a change of the clock tree in the ``frozen`` check, so
       ``except`` names ``spare_*``
   * - timing
     - within 10 ps of release 1.2
     - the spares form no timing path; only the wires that the router moves
       change
   * - power
     - under 0.1 mW more
     - leakage of 1,400 small cells, no switching

Checks that the spares meet
---------------------------

- ``frozen``: ports, pins, pin order, outline, clock tree and placement kept
  from release 1.2's DEF, with ``spare_*`` excepted for the clock tree.
- The project's checks on release 1.3's design: floorplan and scan chains
  (``check_floorplan.py --spares spare_`` passes over spare flops on no chain
  and still fails on any other), scan shift through every chain, the
  four-state reset check, clock limits, and the hand-off checks. The frozen
  hand-off check of cells that drive nothing fails on every spare, so
  release 1.3's hand-off runs ``scripts/unloaded_cells.tcl``, which passes
  over ``spare_*`` and fails on any other such cell.
- ``scripts/spare_distance.py`` measures the distance by kind on the final
  DEF and fails on it with one cluster taken out.

Review of the plan
------------------

One reviewer read the plan, the sites and the first draft of
``eco/spares.tcl`` and ``eco/spares.mk`` against the sign-off command's
checks and the project's own checks before the first run. The reviewer
confirmed on the sites file that all 1,400 cells lie on rows, on the site
grid, in the rows' orientation, outside the placement blockages and the
macro halos, over fillers only (6,393), and that each tie has at most eight
loads of its own cluster. The findings, and what changed:

.. list-table::
   :header-rows: 1

   * - Finding
     - What changed
   * - F1: the draft passed DEF orientations (N, FS) to the database, which
       takes R0 and MX, so the edit step would stop on its first cell.
     - The edit step maps the orientations.
   * - F2: dont_touch was set as each cell and net was made; the database
       then refuses the tie connections, and global_connect passes over the
       cells, which would leave their supply pins open.
     - dont_touch is set last, after the ties, the fill and global_connect,
       and the step fails if a spare has a supply pin on no net.
   * - F3: a spare flop whose CLK is tied low is an unclocked register to the
       timer; sign-off's ``constrained`` check may fail on it, and no entry
       covers it.
     - Kept for the first run, with ``constrained`` run on its result before
       anything else (see below). If it fails, the spare flops take their
       clock from the cluster's own clock gate.
   * - F4: the draft's make rules named scripts and bad inputs that did not
       exist yet, and the frozen hand-off's bad input for cells that drive
       nothing would fail for the spares as well as for its inverter.
     - Those checks were written before the sign-off run. Release 1.3's
       hand-off runs its own check of cells that drive nothing, and its
       negative run adds that check on the bad input; the frozen form still
       runs in the nested negative run and fails for the spares as well
       (run 013).
   * - F5: the route step refilled every gap before an antenna repair, which
       then has no sites for its diodes, and did not fail if violations were
       left.
     - Fillers come out around a repair, every placed cell is locked while
       the diodes are legalized, and the step fails on any violation left.
   * - F6: 1,489 nets of release 1.2 have Metal2 over the planned cells, so
       more nets may be rerouted than planned.
     - Expected nets rerouted raised to 350 to 1,850 (goal 3,000).
   * - F7: the extra rules have never run on this block; ``--release`` needs a
       recorded run first.
     - The extra rules ran early on the first GDS with ``--only drc``. A
       ``--record`` run of the bench, logic, timing and layout checks on the
       working build wrote release 1.3's rows before the record and release
       runs, which then ran side by side.
   * - F8: a spare flop put to use later needs a clock leaf, a reset and a
       scan enable within the fanout limit of eight.
     - The spare flops are now clocked by their cluster's gate (see below),
       and the integration notes say how a change takes them.
   * - F9: the 200 um bar can be read as a straight line or as a route.
     - The bar is read as the straight line between cell centres, as
       ``scripts/spare_distance.py`` measures it.

README targets against run 010
==============================

Each row of the README's table of targets, release 1.2 (run 010) against
release 1.3 (runs 012 and 013 and the working build, whose routed DEFs are the
same). The bench figures come from the same RTL and bench, so they are the
same; the coverage and mutant figures are run 013's.

.. list-table::
   :header-rows: 1

   * - Target
     - Run 010
     - Release 1.3
   * - cells added, nets rerouted (release 1.3's goals: 2,000 and 3,000)
     - 56 and 243 (release 1.2's ECO)
     - 1,400 and 911
   * - power (65 mW)
     - 62.21 mW
     - 62.33 mW
   * - placed cells
     - 83,963
     - 85,363
   * - utilization after routing
     - 56.1%
     - 56.6%
   * - outline and pins
     - as release 1.0
     - as release 1.0 (LEF size and 154 pins compared)
   * - setup, every mode and corner
     - +0.125 ns
     - +0.125 ns
   * - hold, every mode and corner
     - +0.076 ns
     - +0.076 ns (0.0757)
   * - cut-through latency A to B, B to A; jitter; frame interval
     - 36.23, 35.69 cycles; 0.00 (1.00 ppm runs); 84.00
     - the same
   * - clk_core insertion / skew, slow and fast
     - 1.892 / 0.319, 0.815 / 0.138 ns
     - 1.893 / 0.318, 0.816 / 0.139 ns
   * - rx insertion A / B, slow
     - 0.890 / 0.799 ns
     - 0.890 / 0.799 ns
   * - rx capture setup and hold, slow
     - 1.434 / 1.410 and 1.074 / 1.100 ns
     - the same
   * - tx data-to-clock skew, slow
     - +0.059 to +0.240 (A), +0.054 to +0.233 ns (B)
     - the same
   * - static IR drop
     - 0.08% (0.91 mV)
     - 0.08% (0.91 mV)
   * - DRC, LVS
     - clean, extra rules not run
     - clean; extra rules: see the record run below
   * - antenna decks
     - not run
     - 0 markers in both forms
   * - coverage; mutants
     - 97.3% / 96.8%; 28 of 30, 17 of 20
     - the same

Changes after the first run
===========================

The first run's layout passed the sign-off's ``constrained`` check with the
spare flops' CLK tied low (so F3 did not arise there), but the hand-off's
read-back of the SDC on the hand-off netlist, a check of the frozen flow,
failed on it:

.. code-block:: text

   FAIL build/spares/handoff/tsn_bridge.func.sdc at the slow corner: clocking: Warning: There are 140 unclocked register/latch pins.

The read-back allows no warning of ``check_setup``, and it can't change, so
the spare flops now take a clock: each cluster's clock gate hangs its CLK on
the nearest clock-tree leaf net that has fewer than eight loads, and its
GCLK drives the two flops' CLK. With GATE and SCE tied low the gate passes no
edge, yet the timer sees the flops clocked (checked first on a small netlist
with the kit's Liberty: no unclocked pin and no unconstrained endpoint). The
gates sit 31 um from a sink of their leaf on average; seven clusters near
the die's edges and the SRAMs, where every leaf nearby is full, reach 136 to
233 um (``spare_c61`` 233 um, ``c58`` 228, ``c62`` 215, ``c63`` 183, ``c55``
173, ``c43`` 143, ``c59`` 136).
37 of the 70 gates hang on free clk_core leaves, the rest on leaves of
register clock gates. ``scripts/spare_plan.py`` writes these connections as
``wire`` lines in ``eco/spare_sites.tsv``, and the ties now serve 35 inputs
a cluster (2,450 in all), so the tie cells moved and cover 6,396 fillers
(6,393 before). The first run also showed that the finish step's timing
lines must read as the frozen flow's (``Routed and extracted, slow corner``),
since the read-back compares with them.

The ECO
=======

The final ECO (commit 574caf8 on) places the cells exactly at their planned
sites, clocks the spare flops and routes in under two minutes: the edit step
takes about a minute, detailed routing 11 seconds, and the antenna check
finds no net to repair. From ``build/spares/edit.log`` and ``route.log``:

.. code-block:: text

   SPARES: 1400 cells added in 70 clusters, 6396 fillers taken out, 410 put in the gaps
   SPARES: 70 clock gates on clock-tree leaves, 70 gated clocks to the spare flops
   SPARES: 350 tie nets, 2450 inputs tied low
   SPARES: antenna check 1, 0 nets

Every build of the same sources has given the same DEF (SHA-256
69adcb8c486c0a7f...). Plan against measurement, from the sign-off's figures
of the working build (``--only logic,timing,layout``), which the record run
repeats:

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Measured
   * - cells added
     - 1,400
     - 1,400 (1,050 spares and 350 tie cells); 0 removed, moved or resized
   * - spares by kind and cluster
     - 70 of each of the 15 kinds, one of each kind in every cluster
     - the same (``scripts/spare_distance.py`` on the routed DEF)
   * - fillers taken out and put back
     - 6,393 out, a few hundred back
     - 6,396 out, 410 put in the gaps
   * - new nets
     - 350
     - 420: 350 tie nets (2,450 inputs tied low) and 70 gated clocks; 70
       clock-tree leaves gained a clock gate as a load
   * - nets rerouted
     - 350 to 1,850
     - 911 (goal 3,000)
   * - excepted clock-tree changes in ``frozen``
     - 140 flops and 70 clock gates
     - 210 ("frozen.except allows 210 changes")
   * - farthest register from a spare of some kind
     - 182.4 um
     - 182.4 um (nor2, at 1941.4, 1317.3 um), means 79 to 81 um by kind
   * - power at the workload
     - under 0.1 mW more
     - 62.333 mW (62.205 in release 1.2): clock power 0.058 mW more, from
       the 70 clock gates on the leaves, and leakage 0.0003 mW more
   * - cells and nets changed for DRC and antennas
     - none expected
     - none: no marker of either antenna deck or of the extra DRC rules to
       fix (see below)

The power is 0.03 mW over the plan's guess, since the plan had the flops'
clocks tied. Timing of every mode and corner against release 1.2 (run 010),
from the sign-off's slack check:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, 1.2 (ns)
     - Setup, 1.3 (ns)
     - Hold, 1.2 (ns)
     - Hold, 1.3 (ns)
   * - func, slow
     - 0.1250
     - 0.1250
     - 0.2833
     - 0.2834
   * - func, typical
     - 0.2182
     - 0.2182
     - 0.1631
     - 0.1606 (-2.5 ps)
   * - func, fast
     - 0.2694
     - 0.2694
     - 0.0823
     - 0.0776 (-4.7 ps)
   * - shift, slow
     - 17.5874
     - 17.5876
     - 0.2834
     - 0.2826 (-0.8 ps)
   * - shift, typical
     - 18.4554
     - 18.4556
     - 0.1631
     - 0.1575 (-5.5 ps)
   * - shift, fast
     - 18.9625
     - 18.9626
     - 0.0763
     - 0.0757 (-0.6 ps)

The worst slack of each mode and corner moved by 5.5 ps at most. Paths
below the worst moved more: ``make spares-endpoints`` times every endpoint
of both layouts in both modes at both corners and lists those that lost more
than 10 ps (``build/spares/endpoints/lost.txt``):

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Endpoints
     - Lost over 10 ps
     - Largest loss
   * - func, slow, setup
     - 45,063
     - 646
     - 93.5 ps, ``u_gate_a.host_wdata[15]``/SCD and the GCL SRAM's A_DIN
   * - func, slow, hold
     - 44,017
     - 370
     - 77.3 ps, ``u_gate_a.host_wdata[1]``/SCD (0.541 to 0.464 ns)
   * - func, fast, setup
     - 45,063
     - 46
     - 36.8 ps, ``u_gate_a.host_wdata[15]``/SCD
   * - func, fast, hold
     - 44,017
     - 117
     - 32.7 ps, ``cycle_start_a`` (0.282 to 0.249 ns)
   * - shift, slow, setup
     - 29,820
     - 585
     - 93.4 ps, ``u_gate_a.host_wdata[15]``/SCD
   * - shift, slow, hold
     - 29,820
     - 222
     - 77.3 ps, ``u_gate_a.host_wdata[5]``/SCD
   * - shift, fast, setup
     - 29,820
     - 43
     - 36.8 ps, ``u_gate_a.host_wdata[15]``/SCD
   * - shift, fast, hold
     - 29,820
     - 65
     - 29.2 ps, ``u_gate_a.host_wdata[1]``/SCD (0.189 to 0.160 ns)

The cause is the load that the spare clock gates put on their clock-tree
leaves. The worst path was traced in both layouts: ``spare_c62_clock_gate``
hangs on ``clknet_leaf_1__001351_``, a leaf of u_gate_a's host-write clock
gate driven by an sg13g2_buf_2, 215 um from the gate. The leaf's load grew
from 0.016 to 0.039 pF, its buffer's delay from 0.151 to 0.207 ns and the
flops' clock-to-output by 36 ps with the slower edge, so
``u_gate_a.host_wdata[17]`` launches 93 ps later into the GCL SRAM and the
scan chain (setup), and the same leaf's flops capture later (hold). 541 of
the 2,094 listed endpoint checks capture on one of 33 leaves that gained a
spare clock gate, most on the six whose gate hangs 105 to 233 um away
(``spare_c43``, ``c58``, ``c59``, ``c60``, ``c61``, ``c62``). The other
1,553 capture on a leaf that gained no spare. Their launching registers were
not traced one by one; the worst of them was traced to a launching leaf
that gained a gate, as above. Every slack stays positive, and the smallest of
each mode and corner is the one in the table above, so no margin that
sign-off holds shrank by more than 5.5 ps. The clock gates on the leaves
also move the mean clk_core arrival by 1.4 ps at the slow corner (1.6705 to
1.6719 ns), and the port skew by 0.9 ps.

The kit's extra DRC rules, early run
====================================

The sign-off command's DRC with the kit's extra rules ran on the first GDS
of release 1.3 (the layout of the first ECO run, with the spare flops' clock
tied low), alone, with ``signoff run signoff/tsn_bridge_spares.toml --only
drc -j 4`` and an output folder of its own, from 03:42. After the GDS was
held to the database (8 minutes), the extra rules ran as six flat,
single-threaded jobs, four at a time:

.. list-table::
   :header-rows: 1

   * - Job
     - Rules
     - Markers
     - Time
   * - 1
     - LU.a (latch-up: P+ Activ in NWell to an nSD tie)
     - 0
     - 41 min
   * - 2
     - LU.d
     - 0
     - 63 min
   * - 3
     - LU.d1
     - 0
     - 51 min
   * - 5
     - the metal, via, fill and slot rules of the extra set (M1.c to M5.d,
       M1Fil to TM2Fil, V1.b1 to V4.c1, Slt)
     - 0
     - 27 min
   * - 0
     - the front-end rules of the extra set (NW, PWB, NBL, Act, AFil, TGO,
       Gat, GFil, pSD, nSDB, EXTB, Sal, Cnt, CntB, npnG2 and more, 181 in all)
     - not ended
     - over 98 min
   * - 4
     - LU.c, LU.c1
     - not ended
     - over 98 min

The main rules had started beside jobs 0 and 4 when the run was stopped at
05:28, to leave the machine's memory to the record and release runs, which
run every one of these rules again on the final GDS. The four jobs that
ended found nothing. What the early run taught: the extra rules take more
than an hour and a half at this size, far more than the 20 minutes of the
main rules, and each job needs 2 to 4 GB.

Antenna decks
=============

Both forms of the kit's antenna deck first ran on release 1.2's GDS, side by
side, while release 1.3's ECO was written. The stricter form is made at run
time by ``scripts/strict_antenna.py`` from the kit's deck, as the sign-off
command's notes on IHP give it: a gate's diode no longer counts when its
driver joins only on a higher metal. A ratio up to 220 against the limit of
200 may stand.

.. list-table::
   :header-rows: 1

   * - Deck
     - Markers
     - Time
     - Memory
   * - the kit's, 2 threads
     - 0
     - 69 min 42 s
     - 9.35 GB
   * - the stricter form, 4 threads
     - 0
     - 63 min 41 s
     - 5.26 GB

Each used about one core whatever its thread count. So the block had no
antenna marker to fix by either deck. Its routed layout holds 2,496
sg13g2_antennanp diodes from the router's antenna repair, on 2,268 nets (977
of them SRAM inputs). ``make antenna-decks``
runs both on release 1.3's GDS, and ``scripts/antenna_report.py`` lists
every marker by net with its ratio and fails on any marker of the kit's deck
and on a marker of the stricter form above 220. Its bad input
(``tests/antenna/make_bad_gate.py``, ``make antenna-decks-negative``) is an
inverter whose input sits on a 400 um Metal2 wire that joins its driver only
through a Metal3 jumper: the kit's deck passes it, the stricter form flags
it at a ratio of 495 on Metal2 and each metal above, and the report fails.
The same wire joined on Metal2 passes both.

Record run
==========

Run 012 is the record run of commit cd88310. From a clean checkout with an
empty build folder it ran ``make signoff SIGNOFF_FLAGS="--record -j 8"``, side
by side with run 013 (the release run of the same commit,
``runs/013_release_1_3.rst``). ``make signoff`` rebuilt release 1.1's routed
DEF (SHA-256 7a970edf99a5511419643bc659d78207fb123e1ae795aaaf8872809ebabeb331)
and release 1.2's ECO DEF
(f84b17f4ebe6128cf535440c9a223cb971d64943e7d26bcc06eb33f1718eb0b9), and
``sha256sum --check eco/released_defs.sha256`` passed on both. Release 1.3's
DEF is 69adcb8c486c0a7fd204cd50e377f93c8e4c8447575308a9456c571910b1b519 in
both runs and in the working build.

Every check of run 012's sign-off but ``drc`` had passed by 07:15, the
same as run 013's (frozen 210 changes excepted, slack, gatesim, LVS, power,
mutants, rtl and the rest, 28 in all). ``drc`` ran the kit's main rules and
its extra rules on the final GDS as six flat, single-threaded jobs beside
the main ones (held from 06:36 to 06:58, see run 013):

.. list-table::
   :header-rows: 1

   * - Job
     - Rules
     - Markers
     - Time (ended)
   * - main rules (front end, back end, wells)
     - the kit's deck
     - 0
     - 08:21
   * - 1
     - LU.a
     - 0
     - 3,085 s (07:26)
   * - 2
     - LU.d
     - 0
     - 4,156 s (07:44)
   * - 5
     - the metal, via, fill and slot rules of the extra set
     - 0
     - 1,150 s (08:03)
   * - 3
     - LU.d1
     - 0
     - 2,096 s (08:39)
   * - 0
     - the front-end rules of the extra set (181 rules)
     - not ended
     - over 110 min of CPU at 08:50
   * - 4
     - LU.c, LU.c1
     - not ended
     - over 110 min of CPU at 08:50

Jobs 0 and 4 had not ended when the session had to land its work (about
09:00), as in the early run, where they ran for over 98 minutes. Run 012 was
stopped with them, so it has no verdict, and it did not renew
``runs/signoff.csv``. The release 1.3 rows there are those of the working
build's ``--record`` run of the bench, logic, timing and layout checks on the
first layout, within 2% of the final layout's figures (run 013's record check
passed on them); ``make signoff SIGNOFF_FLAGS=--record`` on the final commit
is still to be run to its end. What is known of the extra rules on release
1.3's final GDS: 0 markers in jobs 1, 2, 3 and 5 and in the main rules;
jobs 0 and 4 have never ended on this block, on either GDS.

The run's own antenna decks did not end: to keep both runs within the
machine's memory they were held from 06:24, and at 06:40 a memory guard
(a watcher of free memory, outside the project) killed them at 1.1 GB free,
so run 012's make could not end with exit 0. Both decks ran in full on run
013's GDS, whose layout is the same DEF, and found nothing.

Run 014 repeated the record run on commit 4fb4065, with ``patience = 3``
(``runs/014_release_1_3.rst``).
