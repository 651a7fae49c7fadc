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

The picture is the routed design of run 005 (`runs/005_final_pass.rst`), drawn
by the flow's picture step and reduced by `make doc-picture`.

## Targets and results

The last whole sign-off run (run 005, commit 0cca1ba, `make signoff` from an
empty build folder) ended **SIGNOFF PASS** with 29 checks passed, and
`signoff/pending` is empty. The figures below come from that run, its own
checks on the routed design and its PHY timing views (`make handoff`). That run
left the kit's extra DRC rules and the density rules out, as the sign-off
command does below a release for a design of this size.

| Target | Limit | Measured | State |
|---|---|---|---|
| placed cells | about 31,000 (plan) | 72,543 synthesized, 92,142 placed | over the plan's estimate, within the size bar |
| utilization | 53% | 57.1% of the core after routing | met within the floorplan rule (-3 to +6 points) |
| outline | 2:1, east-west | 3067.2 x 1534.7 um die (4.71 mm2) | met |
| setup, every mode and corner | no negative slack | +0.128 ns (func, slow, max RC) | met |
| hold, every mode and corner | no negative slack | +0.075 ns (shift, fast, min RC) | met |
| cut-through latency (bench) | at most 40 cycles | 36.5 cycles, largest over runs | met |
| frame interval at line rate (bench) | at most 84 cycles | 84.0 cycles | met |
| cut-through jitter (bench) | at most 1 cycle | 1.0 cycle in the ppm runs, 0.55 in the workload | met |
| clk_core insertion / skew | 2.7 ns / 0.6 ns | 1.31 ns / 0.31 ns at slow | met |
| rx clock insertion / capture skew | 1.0 ns / 0.15 ns | 0.66 ns / 0.007 ns at slow (clock report, nominal arrivals); 0.65 to 0.93 ns from early to late with the 5% derate (PHY views) | met |
| tx data-to-clock skew at the pins | within 0.6 ns | +0.05 to +0.23 ns slow, +0.02 to +0.09 ns fast (PHY views) | met |
| rx capture setup / hold | positive at both corners | 0.233 / 1.607 ns slow, 0.873 / 1.525 ns fast (PHY views) | met |
| static IR drop | 2.5% per rail, 1.0% the block's share | 0.07% (0.79 mV), fed at the TopMetal1 pins | met |
| DRC, LVS | clean | 0 markers, LVS clean (the SRAMs as black boxes) | met, extra rules not run |
| coverage | 90% of lines and branches | 97.2% lines, 96.5% branches | met |
| power at the workload | none set | 86.9 mW, typical corner | recorded |
| mutants | 26 of 30 and 14 of 20 | 26 of 30, 16 of 20 | met |

The RTL was frozen at commit 6d9c916. At freeze the synthesized design has
72,543 cells (14,325 registers) and 2.25 mm2 of cells and macros, so 53%
utilization with the scan flops gives a 3047.0 x 1512.0 um core in a 3067.2 x
1534.7 um die. From then on an RTL change needs a reason from a report, a
review or a failing test. The cell count is more than twice the plan's
estimate of 31,000: `runs/001_first_synthesis.rst` gives the breakdown.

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
sign-off. `make handoff` writes the hand-off views (GDS, LEF, Liberty for each
corner, netlists, SPEF, SDC of each mode, and the timing views of both PHY
interfaces) into `build/handoff/` and checks them as the chip will read them:
the SDC files read back on the netlist and parasitics alone, the timing models
against the flat netlist, and the LEF against the floorplan.
`make handoff-negative` shows each of those checks failing on a bad input.
`build/` holds every result and starts
empty, and a stage is redone when the content of its committed inputs
changes.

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
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and their records |
