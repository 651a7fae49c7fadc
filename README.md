# tsn_bridge

`tsn_bridge` is the two-port CC-Link IE TSN slave and cut-through bridge of an
industrial network controller, on IHP SG13G2. It sits between two on-die
gigabit PHYs: frames received on port A leave on port B and the other way
round. Cyclic frames cut through at a fixed latency while their gate is open,
transient frames are stored and forwarded, and the station's slot of the
link-device image is exchanged in flight. Each port runs a gate control list
against a 64-bit synchronized time. The host reaches the registers and the
images over APB3.

![routed layout](doc/tsn_bridge_routed.png)

The picture is the routed design of run 007 (`runs/007_release.rst`), drawn
by the flow's picture step and reduced by `make doc-picture`.

## Release 1.0

Release 1.0 is commit 6d5792f. Run 007 built it from a clean checkout with an
empty build folder (`make signoff SIGNOFF_FLAGS=--release`, then `make handoff`
and `make handoff-negative`), and the sign-off command ended **SIGNOFF PASS**
with the release bars, after run 006 had recorded the figures
(`runs/signoff.csv`) on the same design. `signoff/pending` is empty, so
nothing is open against a limit. The hand-off views in `build/handoff/` were
read back without error. `doc/integration.rst` lists the checks that are left
to the chip, and `doc/phy_timing.rst` gives the timing of both PHY
interfaces.

## Targets and results

All figures come from run 007: its sign-off report, the project's own checks
on the routed design, the PHY timing reports and the testbench logs.

| Target | Limit | Measured | State |
|---|---|---|---|
| placed cells | about 31,000 (plan) | 72,543 synthesized, 91,942 placed | over the plan's estimate, within the size bar |
| utilization at the floorplan | 53% | 53.4% of the frozen core, synthesized cells and macros | met |
| utilization after routing | 53%, -3 to +6 points | 57.0%, with the clock trees, repair and hold cells, ties and diodes | met |
| outline | at most 4,710,000 um2, 2:1 east-west | 3,067.2 x 1,534.68 um die, 4,707,170 um2 | met |
| setup, every mode and corner | no negative slack | +0.114 ns (func, slow, max RC) | met |
| hold, every mode and corner | no negative slack | +0.072 ns (shift, fast, min RC) | met |
| cut-through latency, A to B | at most 40 cycles | 36.23 cycles in the workload, 36.50 in the ppm runs | met |
| cut-through latency, B to A | at most 40 cycles | 35.69 cycles in the workload, 36.50 in the ppm runs | met |
| cut-through jitter, each direction | at most 1 cycle | 0.00 in the workload, 1.00 in the ppm runs (A to B and B to A) | met |
| frame interval at line rate, port A and port B | at most 84 cycles | 84.00 and 84.00 cycles | met |
| same bench on the final netlist | pass | all 11 bench runs pass on the final netlist from four start states (sign-off gatesim) | met |
| clk_core insertion / skew | 2.7 ns / 0.6 ns | 1.931 / 0.290 ns slow, 0.848 / 0.107 ns fast (mean 1.726 and 0.771) | met |
| rx clock insertion, port A / B | 1.0 ns | 0.813 to 0.935 / 0.656 to 0.816 ns slow, early to late | met |
| rx capture skew, port A / B | 0.15 ns | 0.035 / 0.087 ns slow, 0.007 / 0.031 ns fast | met |
| rx capture setup, port A / B | positive at both corners | 1.559 / 1.194 ns slow, 1.414 / 1.246 ns fast | met |
| rx capture hold, port A / B | positive at both corners | 0.881 / 1.149 ns slow, 1.174 / 1.324 ns fast | met |
| tx data-to-clock skew at the pins, port A | within +-0.6 ns | +0.060 to +0.249 ns slow, +0.023 to +0.095 ns fast | met |
| tx data-to-clock skew at the pins, port B | within +-0.6 ns | +0.049 to +0.232 ns slow, +0.019 to +0.090 ns fast | met |
| static IR drop | 2.5% per rail, 1.0% the block's share | 0.07% (0.84 mV), fed at the TopMetal1 pins | met |
| DRC, LVS | clean | 0 markers, LVS clean (the SRAMs as black boxes) | met, extra rules not run |
| coverage | 90% of lines and branches | 97.2% lines, 96.6% branches | met |
| mutants | 26 of 30 and 14 of 20 | 28 of 30, 17 of 20 | met |
| power at the workload | none set | 87.08 mW, typical corner | recorded |

The cut-through latency and jitter of each direction are those that the
testbench prints for the workload run (`+test=workload`) and the two ppm runs
of run 007. The jitter bound holds in each direction. Taken over both
directions together the workload's latencies span 0.55 cycles, which is the
figure that the sign-off command records.

The RTL was frozen at commit 6d9c916. At freeze the synthesized design has
72,543 cells (14,325 registers) and 2.46 mm2 of cells and macros with the scan
flops, so 53% utilization gives a 3,047.04 x 1,512.00 um core in a
3,067.20 x 1,534.68 um die, now a goal in the locked limits. From then on an
RTL change needs a reason from a report, a review or a failing test, and none
has been made. The cell count is more than twice the plan's estimate of 31,000:
`runs/001_first_synthesis.rst` gives the breakdown, and
`runs/006_closure.rst` the cells that the layout adds, by stage and kind.

## Building and testing

The test command, which CI runs, is

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, synthesis and the equivalence of its netlist to the RTL, the layout
through placement and the equivalence of the placed netlist to the RTL, the
sign-off command's early check on the placed design, the floorplan and scan
check, and the scan shift and reset simulations of the placed netlist, each
own check once more on a bad input where it must fail.

`make signoff` builds the layout to GDS, runs the own checks on the routed
design (clock limits, floorplan, scan shift, reset) and then the whole
sign-off. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars. `make handoff` writes the
hand-off views (GDS, LEF, Liberty for each corner, netlists, SPEF, SDC of each
mode, and the timing views of both PHY interfaces) into `build/handoff/` and
checks them as the chip will read them: the SDC files read back on the
netlist and parasitics alone, the timing models against the flat netlist, and
the LEF against the floorplan. `make handoff-negative` shows each of those
checks failing on a bad input. `make phy-timing-doc RUN="run NNN"` writes
`doc/phy_timing.rst` from the PHY timing reports, and `make cell-breakdown`
counts the cells of each layout stage by kind and the registers of each unit.
`build/` holds every result and starts empty, and a stage is redone when the
content of its committed inputs changes.

Required tools: the sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and
equivalence tools that `tools/README.rst` names with their versions, OpenROAD
for pictures, netlists and the hand-off checks, OpenSTA (`sta`) for reading the
hand-off SDC back, KLayout for the GDS merge, Verilator, ImageMagick's
`convert` for the README picture, `jq` and Python 3.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `tests/` | the self-checking testbench and its reference model, the netlist checks' testbenches, and the inputs the project writes (`tests/cases/`) |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing and hand-off scripts |
| `tools/` | the tool-specific make include, synthesis script and versions |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, PHY timing, design review, integration notes |
| `runs/` | the table of runs and their records |
