================================================================
012: spare cells, extra DRC rules and antenna decks (release 1.3)
================================================================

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
     - Those checks were written before the sign-off run; release 1.3's
       hand-off runs only its own check on that bad input.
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
     - The extra rules run early on the first GDS with ``--only drc``; the
       record run comes before the release run.
   * - F8: a spare flop put to use later needs a clock leaf, a reset and a
       scan enable within the fanout limit of eight.
     - The integration notes say how a change takes them (a leaf with room,
       or the cluster's ``buf4``).
   * - F9: the 200 um bar can be read as a straight line or as a route.
     - The bar is read as the straight line between cell centres, as
       ``scripts/spare_distance.py`` measures it.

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

The first run of ``make spares`` (03:26 to 03:28) placed the cells exactly at
their planned sites and routed them in under three minutes: the edit step
took 1 minute, detailed routing 11 seconds, and the antenna check found no
net to repair. From ``build/spares/edit.log`` and ``route.log``:

.. code-block:: text

   SPARES: 1400 cells added in 70 clusters, 6393 fillers taken out, 411 put in the gaps
   SPARES: 350 tie nets, 2660 inputs tied low
   SPARES: antenna check 1, 0 nets

Every later build of the same commit has given the same DEF (SHA-256
4a6511414218a8c2...). Plan against measurement, from the sign-off's figures
(``--only logic,timing,layout`` on the working build, then the record run):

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
     - 6,393 out, 411 put in the gaps
   * - new nets
     - 350
     - 350 tie nets, 2,660 inputs tied low
   * - nets rerouted
     - 350 to 1,850
     - 778 (goal 3,000)
   * - excepted clock-tree changes in ``frozen``
     - 140 flops and 70 clock gates
     - 210 ("frozen.except allows 210 changes")
   * - farthest register from a spare of some kind
     - 182.4 um
     - 182.4 um (nor2, at 1941.4, 1317.3 um), means 79 to 81 um by kind
   * - power at the workload
     - under 0.1 mW more
     - 62.213 mW (62.205 in release 1.2), leakage 0.0224 mW (0.0222)
   * - cells and DRC markers changed for the decks
     - none expected
     - none (see below)

Timing of every mode and corner against release 1.2 (run 010), from the
sign-off's slack check; no path lost more than 1 ps, so no path is named:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, 1.2 (ns)
     - Setup, 1.3 (ns)
     - Hold, 1.2 (ns)
     - Hold, 1.3 (ns)
   * - func, slow
     - 0.125
     - 0.125
     - 0.283
     - 0.283
   * - func, typical
     - 0.218
     - 0.218
     - 0.163
     - 0.163
   * - func, fast
     - 0.269
     - 0.269
     - 0.0823
     - 0.0823 (-0.03 ps)
   * - shift, slow
     - 17.587
     - 17.588
     - 0.283
     - 0.283
   * - shift, typical
     - 18.455
     - 18.456
     - 0.163
     - 0.163
   * - shift, fast
     - 18.963
     - 18.963
     - 0.0763
     - 0.0754 (-0.9 ps)

The worst loss, 0.9 ps of shift-mode hold at the fast corner, is on the same
path as in release 1.2 (``u_apb.cross_wdata[29]`` to ``u_regs.wdata_q[29]``).
Its cause was not traced, since it is far under the 10 ps that would call
for one.
