#!/usr/bin/env python3
"""Every register of two RTL versions compared cycle by cycle over the testbench runs."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import textwrap
import time
import traceback
from concurrent.futures import ProcessPoolExecutor, ThreadPoolExecutor
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
PROBE = "register_probe"

# input followed back from a clock gate, clock mux (its functional clock) or buffer
CLOCK_THROUGH = {"sg13g2_slgcp_1": "CLK", "sg13g2_mux2_1": "A0", "$buf": "A", "$pos": "A"}
STORAGE = re.compile(r"^\$(dff|adff|aldff|sdff|sdffe|sdffce|dffe|adffe|aldffe|dffsr|dffsre|dlatch|adlatch|dlatchsr)$")
NAME = re.compile(r"^[A-Za-z_]\w*(\[\d+\])*(\.[A-Za-z_]\w*(\[\d+\])*)*$")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_json(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"can't read {path}: {error}")


def resolve(folder, name):
    path = Path(os.path.expandvars(name))
    return path if path.is_absolute() else folder / path


class Bench:
    """The repository's testbench: files, runs and clocks."""

    def __init__(self, design_path, file_list):
        design = read_json(design_path)
        bench = design["bench"]
        self.top = bench["top"]
        self.plusargs = bench["plusargs"]
        self.clocks = [clock["port"] for clock in design["clocks"]]
        self.period = design["clocks"][0]["period_ns"]
        self.files = [REPOSITORY / name for name in bench["files"]]
        self.incdirs = [REPOSITORY / name for name in bench.get("inc", [])]
        self.defines = []
        self.models = []
        bench_files = {path.resolve() for path in self.files}
        for number, line in enumerate(Path(file_list).read_text().splitlines(), 1):
            line = line.split("//")[0].strip()
            if not line:
                continue
            if line.startswith("+define+"):
                self.defines += line[len("+define+"):].split("+")
            elif line.startswith("+incdir+"):
                self.incdirs += [resolve(REPOSITORY, name) for name in line[len("+incdir+"):].split("+")]
            elif line.startswith(("+", "-")):
                fail(f"{file_list}:{number}: option not understood: {line}")
            else:
                path = resolve(REPOSITORY, line)
                if path.resolve() not in bench_files:
                    self.models.append(path)
        for path in self.files + self.models:
            if not path.is_file():
                fail(f"no file {path}")

    @staticmethod
    def run_names(design):
        return [",".join(word.lstrip("+") for word in entry.split()) for entry in design["bench"]["plusargs"]]

    def runs(self):
        return {",".join(word.lstrip("+") for word in entry.split()): entry.split()
                for entry in self.plusargs}


class Side:
    """One RTL version, named by its design.json."""

    def __init__(self, label, design_path, work):
        self.label = label
        design = read_json(design_path)
        self.top = design["top"]
        self.files = [resolve(REPOSITORY, name) for name in design["files"]]
        self.incdirs = [resolve(REPOSITORY, name) for name in design.get("inc") or []]
        self.defines = list(design.get("defines") or [])
        for path in self.files:
            if not path.is_file():
                fail(f"{label}: no file {path}")
        self.work = work / label
        self.work.mkdir(parents=True, exist_ok=True)
        self.registers = []
        self.items = []
        self.inputs = []

    def find_registers(self, bench, yosys):
        """Registers, their widths and clocks, from the elaborated RTL."""
        # The cell and SRAM models stay black boxes, so that their own storage is left out
        # and a clock can be followed through a clock gate or mux by its pin names.
        netlist = self.work / "registers.json"
        boxes = sorted({name for path in bench.models
                        for name in re.findall(r"^\s*module\s+(\w+)", path.read_text(errors="replace"), re.M)})
        words = ["read_slang"] + [f"-D {name}" for name in bench.defines + self.defines]
        words += [f"-I {path}" for path in self.incdirs] + [f"-v {path}" for path in bench.models]
        words += [str(path) for path in self.files] + ["--top", self.top]
        words += [f"--blackboxed-module {name}" for name in boxes]
        script = f"{' '.join(words)}; write_json {netlist}"
        log = self.work / "registers.log"
        with open(log, "w") as output:
            try:
                result = subprocess.run(shlex.split(yosys) + ["-q", "-p", script], stdout=output,
                                        stderr=subprocess.STDOUT, timeout=600)
            except (OSError, subprocess.TimeoutExpired) as error:
                fail(f"{self.label}: elaboration did not run: {error}")
        if result.returncode != 0 or not netlist.is_file():
            fail(f"{self.label}: elaboration failed, log in {log}")

        module = read_json(netlist)["modules"].get(self.top)
        if module is None:
            fail(f"{self.label}: {self.top} not in {netlist}")
        port_bits = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                self.inputs.append(name)
                for bit in port["bits"]:
                    port_bits[bit] = name
        drivers = {}
        for name, cell in module["cells"].items():
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][pin]):
                        drivers[bit] = (cell, index)

        def clock_of(bit):
            for _ in range(100):
                if bit in port_bits:
                    return port_bits[bit]
                cell, index = drivers.get(bit, (None, 0))
                through = CLOCK_THROUGH.get(cell["type"]) if cell else None
                if through is None:
                    return None
                pins = cell["connections"][through]
                bit = pins[index] if len(pins) > 1 else pins[0]
            return None

        for name, cell in module["cells"].items():
            kind = cell["type"]
            if kind.startswith("$mem"):
                fail(f"{self.label}: memory {name} would be left out")
            if not STORAGE.match(kind):
                continue
            register = name.removeprefix("$driver$")
            if register == name or not NAME.match(register):
                fail(f"{self.label}: register name not understood: {name}")
            clock_pin = "EN" if "dlatch" in kind else "CLK"
            polarity = cell["parameters"].get(f"{clock_pin}_POLARITY", "1")
            if int(str(polarity), 2) != 1:
                fail(f"{self.label}: {register} takes the falling edge, which the probe does not sample")
            clock = clock_of(cell["connections"][clock_pin][0])
            if clock not in bench.clocks:
                fail(f"{self.label}: clock of {register} not traced to a clock of design.json ({clock})")
            self.registers.append((register, len(cell["connections"]["Q"]), clock))
        if not self.registers:
            fail(f"{self.label}: no register found")
        self.registers.sort()
        with open(self.work / "registers.txt", "w") as output:
            for register, width, clock in self.registers:
                output.write(f"{register} {width} {clock}\n")

    def split(self, slices):
        """Items to record: whole registers, and the given slices of the others."""
        for register, width, clock in self.registers:
            if register not in slices:
                self.items.append((register, width, clock))
                continue
            covered = sorted(slices.pop(register), key=lambda pair: pair[1])
            if [low for _, low in covered] != [0] + [high + 1 for high, _ in covered[:-1]] \
                    or covered[-1][0] != width - 1:
                fail(f"{self.label}: the slices of {register} do not cover its {width} bits once")
            for high, low in covered:
                self.items.append((f"{register}[{high}:{low}]", high - low + 1, clock))
        if slices:
            fail(f"{self.label}: slices of registers that do not exist: {', '.join(sorted(slices))}")

    def write_probe(self, bench, instance):
        """A second top that writes each domain's register changes and the inputs' changes."""
        root = f"{bench.top}.{instance}"
        clocks = [clock for clock in bench.clocks if any(entry[2] == clock for entry in self.items)]
        lines = ["`timescale 1ns/1ps", f"module {PROBE};", "  integer inputs;"]
        for clock in clocks:
            lines += [f"  integer trace_{clock};", f"  longint count_{clock};"]
        for index, (item, width, clock) in enumerate(self.items):
            lines.append(f"  logic [{width - 1}:0] last_{index};")
        lines += ["", "  initial begin", '    inputs = $fopen("inputs.trace", "w");']
        for clock in clocks:
            lines.append(f'    trace_{clock} = $fopen("{clock}.trace", "w");')
        lines.append("  end")
        for clock in clocks:
            lines += ["", f"  always @(negedge {root}.{clock}) begin",
                      f"    count_{clock}++;",
                      f'    $fwrite(trace_{clock}, "s %0d %0.3f\\n", count_{clock}, $realtime);']
            for index, (item, width, domain) in enumerate(self.items):
                if domain != clock:
                    continue
                lines += [f"    if ({root}.{item} !== last_{index}) begin",
                          f"      last_{index} = {root}.{item};",
                          f'      $fwrite(trace_{clock}, "{index} %h\\n", last_{index});',
                          "    end"]
            lines.append("  end")
        lines.append("")
        for port in self.inputs:
            if port not in bench.clocks:
                lines.append(f'  always @({root}.{port}) $fwrite(inputs, "%0.3f {port} %h\\n", '
                             f"$realtime, {root}.{port});")
        lines += ["", "  final begin", '    $fwrite(inputs, "end\\n");', "    $fclose(inputs);"]
        for clock in clocks:
            lines += [f'    $fwrite(trace_{clock}, "end %0d\\n", count_{clock});', f"    $fclose(trace_{clock});"]
        lines += ["  end", "", "endmodule", ""]
        probe = self.work / f"{PROBE}.sv"
        probe.write_text("\n".join(lines))

        file_list = self.work / "bench.f"
        entries = [f"+define+{name}" for name in bench.defines + self.defines]
        entries += [f"+incdir+{path}" for path in bench.incdirs + self.incdirs]
        entries += [str(path) for path in bench.models + self.files + bench.files + [probe]]
        file_list.write_text("\n".join(entries) + "\n")

    def simulate(self, run, plusargs, bench, command):
        folder = self.work / run
        folder.mkdir(parents=True, exist_ok=True)
        for old in folder.glob("*.trace"):
            old.unlink()
        arguments = (shlex.split(command) + ["-f", str(self.work / "bench.f"), "--top", bench.top,
                                             "--top", PROBE] + plusargs + [f"+period_ns={bench.period:g}"])
        (folder / "sim.cmd").write_text(f"cd {folder} && {shlex.join(arguments)}\n")
        log = folder / "sim.log"
        with open(log, "w") as output:
            try:
                result = subprocess.run(arguments, stdout=output, stderr=subprocess.STDOUT, cwd=folder,
                                        timeout=1800)
            except (OSError, subprocess.TimeoutExpired) as error:
                return f"simulator did not run: {error}"
        verdicts = [line.strip() for line in log.read_text(errors="replace").splitlines()
                    if line.startswith(("BENCH PASS", "BENCH FAIL"))]
        # A failing bench ends with $error, which the simulator reports as exit 1.
        if result.returncode not in (0, 1) or not verdicts:
            return f"simulation ended without a verdict (exit {result.returncode}), log in {log}"
        return verdicts[-1]


def read_names(path, sides):
    """Pairs of items renamed between the versions, from lines of two name patterns."""
    pairs = {}
    slices = [{}, {}]
    registers = [{entry[0] for entry in side.registers} for side in sides]
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 2:
            fail(f"{path}:{number}: two names expected")
        parts = []
        for word in words:
            match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", word)
            parts.append((match.group(1), (int(match.group(2)), int(match.group(3)))) if match else (word, None))
        pattern = re.compile(re.sub(r"\\\{(\w+)\\\}", r"(?P<\1>\\w+)", re.escape(parts[0][0])))
        matched = 0
        for register in sorted(registers[0]):
            match = pattern.fullmatch(register)
            if not match:
                continue
            other = re.sub(r"\{(\w+)\}", lambda word: match.group(word.group(1)), parts[1][0])
            if other not in registers[1]:
                fail(f"{path}:{number}: {register} would be {other}, which {sides[1].label} lacks")
            names = []
            for side, (name, part) in enumerate([(register, parts[0][1]), (other, parts[1][1])]):
                if part:
                    slices[side].setdefault(name, []).append(part)
                    name = f"{name}[{part[0]}:{part[1]}]"
                names.append(name)
            pairs[names[0]] = names[1]
            matched += 1
        if not matched:
            fail(f"{path}:{number}: {words[0]} matches no register of {sides[0].label}")
    return pairs, slices


def read_blocks(path):
    """Samples of one clock: (count, time, [(index, value)...]), then the final count."""
    with open(path) as handle:
        header = None
        changes = []
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 2 and words[0].isdigit():
                if header is None:
                    fail(f"{path}:{number}: change before the first sample")
                changes.append((int(words[0]), words[1]))
            elif len(words) == 3 and words[0] == "s":
                if header is not None:
                    yield header[0], header[1], changes
                header = (int(words[1]), float(words[2]))
                changes = []
            elif len(words) == 2 and words[0] == "end":
                if int(words[1]) != (header[0] if header else 0):
                    fail(f"{path}:{number}: end count {words[1]} after sample {header}")
                if handle.read().strip():
                    fail(f"{path}:{number}: text after the end line")
                if header is not None:
                    yield header[0], header[1], changes
                return
            else:
                fail(f"{path}:{number}: line not understood: {line.strip()[:80]}")
    fail(f"{path}: trace ends without its end line")


def read_inputs(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words == ["end"]:
                if handle.read().strip():
                    fail(f"{path}:{number}: text after the end line")
                return
            if len(words) != 3:
                fail(f"{path}:{number}: line not understood: {line.strip()[:80]}")
            yield float(words[0]), words[1], words[2]
    fail(f"{path}: trace ends without its end line")


def stimulus_divergence(base, other):
    """Time of the first input change that differs, or None."""
    base_changes = read_inputs(base)
    other_changes = read_inputs(other)
    count = 0
    while True:
        first = next(base_changes, None)
        second = next(other_changes, None)
        if first is None and second is None:
            return None, count
        if first != second:
            times = [entry[0] for entry in (first, second) if entry is not None]
            for _ in base_changes:
                pass
            for _ in other_changes:
                pass
            return (min(times), first, second), count
        count += 1


def compare_domain(base_path, other_path, pairs, limit, differences, changes, clock):
    """Walk both traces sample by sample; note each common register's first difference."""
    base_state = {}
    other_state = {}
    base_map = {index: name for name, (index, _) in pairs.items()}
    other_map = {index: name for name, (_, index) in pairs.items()}
    differing = set()
    compared = 0
    stop = None
    base_blocks = read_blocks(base_path)
    other_blocks = read_blocks(other_path)
    while True:
        first = next(base_blocks, None)
        second = next(other_blocks, None)
        if first is None or second is None:
            if first is not None or second is not None:
                stop = f"one side ends after {compared} cycles"
            break
        if first[:2] != second[:2]:
            stop = f"clock edges part at cycle {first[0]} ({first[1]:.3f} ns against {second[1]:.3f} ns)"
            break
        if limit is not None and first[1] >= limit:
            break
        touched = set()
        for index, value in first[2]:
            base_state[index] = value
            if index in base_map:
                touched.add(base_map[index])
                changes[base_map[index]] = changes.get(base_map[index], 0) + 1
        for index, value in second[2]:
            other_state[index] = value
            if index in other_map:
                touched.add(other_map[index])
        for name in touched:
            base_index, other_index = pairs[name]
            if base_state.get(base_index) != other_state.get(other_index):
                differing.add(name)
            else:
                differing.discard(name)
        for name in differing:
            entry = differences.setdefault(name, {"cycles": 0, "first": None})
            entry["cycles"] += 1
            if entry["first"] is None:
                base_index, other_index = pairs[name]
                entry["first"] = (clock, first[0], first[1], base_state.get(base_index, "x"),
                                  other_state.get(other_index, "x"))
        compared += 1
    # the rest is read all the same, so that a broken trace never passes
    for _ in base_blocks:
        pass
    for _ in other_blocks:
        pass
    return compared, stop


def compare_run(folders, pairs_by_clock):
    """Input records first, then each clock's registers up to where the stimulus parts."""
    for folder in folders:
        for name in ["inputs.trace"] + [f"{clock}.trace" for clock in pairs_by_clock]:
            if not (folder / name).is_file():
                fail(f"no trace {folder / name}")
    notes = []
    divergence, input_changes = stimulus_divergence(folders[0] / "inputs.trace", folders[1] / "inputs.trace")
    limit = None
    if divergence:
        limit = divergence[0]
        seen = ["ends" if entry is None else f"{entry[1]} {entry[2]} at {entry[0]:.3f} ns"
                for entry in divergence[1:]]
        notes.append(f"the stimulus parts at {limit:.3f} ns ({seen[0]} against {seen[1]}); "
                     "cycles from there on are not compared")
    differences = {}
    changes = {}
    counts = []
    for clock, pairs in pairs_by_clock.items():
        compared, stop = compare_domain(folders[0] / f"{clock}.trace", folders[1] / f"{clock}.trace",
                                        pairs, limit, differences, changes, clock)
        counts.append(compared)
        if stop:
            notes.append(f"{clock}: {stop}; later cycles are not compared")
    # the first change takes a register from x to its reset value
    moving = {name for name, count in changes.items() if count > 1}
    return counts, input_changes, notes, differences, moving


def glob_pattern(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")


def help_text():
    try:
        runs = ", ".join(Bench.run_names(read_json(REPOSITORY / "design.json")))
    except Failure:
        runs = "those of design.json"
    runs = textwrap.fill(f"Both versions run the testbench of design.json with the same plusargs, by default "
                         f"in every run that it lists ({runs}); --runs picks some.", 88)
    return f"""\
{runs}
SIM holds the simulator command, to which the file list, the tops and the plusargs
are added.

A probe beside the bench writes each register of the design at the falling edge of its
own clock (clk_core, rx_clk_a, rx_clk_b or pclk, followed back through the clock gates
and the functional input of the clock muxes), and every change of a data or reset
input with its time. The input records of the two sides must match, so that both saw
the same stimulus. Where they part, only the cycles before that time are compared and
the report says so. What the SRAM macros and the clock gates' latches hold is not
compared.

Registers found in only one version are listed and not compared, unless --names pairs
them. A register that differs in any cycle fails the check unless it matches an --allow
pattern (* matches any text, brackets included).

Exit 0 passes, 1 is a difference outside the allowed list, 2 a check that could not be
made (a missing file, a crash, a simulation without the bench's verdict, a broken trace).
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=help_text(),
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base", required=True,
                        help="design.json of the first version (relative paths from the project's root)")
    parser.add_argument("--other", required=True, help="design.json of the second version")
    parser.add_argument("--labels", nargs=2, default=["base", "other"], metavar=("BASE", "OTHER"),
                        help="names of the two versions in the report and the work folder")
    parser.add_argument("--allow", action="append", default=[], metavar="PATTERN",
                        help="register that may differ (repeatable)")
    parser.add_argument("--runs", help="runs to make, separated by spaces (e.g. 'test=apb test=ldi'); default every run")
    parser.add_argument("--names", help="file of registers renamed between the versions: "
                        "first version's name, second version's name, a line each; {word} stands for "
                        "any index or name part, and [high:low] takes a slice")
    parser.add_argument("--bench", default=str(REPOSITORY / "design.json"),
                        help="design.json whose bench is run on both sides")
    parser.add_argument("--file-list", default=str(REPOSITORY / "tb" / "files.f"),
                        help="the bench's file list, for the cell and SRAM models and defines")
    parser.add_argument("--instance", default="dut", help="instance of the design in the bench")
    parser.add_argument("--jobs", type=int, default=1, help="simulations, and then runs compared, at a time")
    parser.add_argument("--yosys", default="yosys", help="command that elaborates the RTL")
    parser.add_argument("--work", required=True, help="folder for probes, traces and logs")
    parser.add_argument("--keep-traces", action="store_true", help="keep the traces after a pass too")
    arguments = parser.parse_args()

    command = os.environ.get("SIM", "").strip()
    if not command:
        fail("SIM is not set; it holds the simulator command, to which the file list, tops and plusargs are added")
    if arguments.labels[0] == arguments.labels[1]:
        fail("the two labels must differ")
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    bench = Bench(arguments.bench, arguments.file_list)
    runs = bench.runs()
    if arguments.runs:
        chosen = arguments.runs.split()
        unknown = [name for name in chosen if name not in runs]
        if unknown:
            fail(f"no run {', '.join(unknown)}; the bench has {', '.join(runs)}")
        runs = {name: runs[name] for name in chosen}

    # registers of both versions, paired by name
    sides = [Side(label, path, work) for label, path in zip(arguments.labels, [arguments.base, arguments.other])]
    for side in sides:
        side.find_registers(bench, arguments.yosys)
    renamed, slices = read_names(arguments.names, sides) if arguments.names else ({}, [{}, {}])
    for side, cut in zip(sides, slices):
        side.split(cut)
        side.write_probe(bench, arguments.instance)

    names = [{entry[0]: index for index, entry in enumerate(side.items)} for side in sides]
    clocks = [{entry[0]: entry[2] for entry in side.items} for side in sides]
    widths = [{entry[0]: entry[1] for entry in side.items} for side in sides]
    partner = {name: renamed.get(name, name) for name in names[0] if renamed.get(name, name) in names[1]}
    common = sorted(partner)
    only = [sorted(set(names[0]) - set(partner)), sorted(set(names[1]) - set(partner.values()))]
    for name in common:
        if clocks[0][name] != clocks[1][partner[name]] or widths[0][name] != widths[1][partner[name]]:
            fail(f"{name}: {widths[0][name]} bits on {clocks[0][name]} in {sides[0].label}, "
                 f"{widths[1][partner[name]]} bits on {clocks[1][partner[name]]} in {sides[1].label}")

    # simulations
    started = time.monotonic()
    jobs = [(side, run) for run in runs for side in sides]
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        verdicts = dict(zip(jobs, pool.map(lambda job: job[0].simulate(job[1], runs[job[1]], bench, command), jobs)))
    broken = [f"{side.label} {run}: {verdict}" for (side, run), verdict in verdicts.items()
              if not verdict.startswith("BENCH")]
    if broken:
        fail("\n  ".join(["simulation failed:"] + broken))

    # traces, run by run
    simulated = time.monotonic()
    all_clocks = [clock for clock in bench.clocks if clock in set(clocks[0].values()) | set(clocks[1].values())]
    pairs_by_clock = {clock: {name: (names[0][name], names[1][partner[name]]) for name in common
                              if clocks[0][name] == clock} for clock in all_clocks}
    with ProcessPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = list(pool.map(compare_run, [[side.work / run for side in sides] for run in runs],
                                [pairs_by_clock] * len(runs)))
    differences = {}
    rows = []
    notes = []
    moving = set()
    for run, (counts, input_changes, run_notes, run_differences, run_moving) in zip(runs, results):
        moving |= run_moving
        rows.append([run] + counts + [input_changes] + [verdicts[(side, run)].split()[1] for side in sides])
        notes += [f"{run}: {note}" for note in run_notes]
        for name, found in run_differences.items():
            entry = differences.setdefault(name, {"cycles": 0, "runs": [], "first": None})
            entry["cycles"] += found["cycles"]
            entry["runs"].append(run)
            if entry["first"] is None:
                entry["first"] = (run,) + found["first"]

    allowed = [glob_pattern(pattern) for pattern in arguments.allow]
    is_allowed = {name: any(pattern.match(name) or pattern.match(partner[name]) for pattern in allowed)
                  for name in differences}

    # report
    out = []
    out.append(f"Registers of {sides[0].label} ({len(sides[0].registers)}, {sum(widths[0].values())} bits) against "
               f"{sides[1].label} ({len(sides[1].registers)}, {sum(widths[1].values())} bits): {len(common)} compared, "
               f"{sum(widths[0][name] for name in common)} bits, {len(renamed)} of them under other names")
    by_clock = {clock: sum(1 for name in common if clocks[0][name] == clock) for clock in all_clocks}
    out.append("compared by clock: " + ", ".join(f"{clock} {count}" for clock, count in by_clock.items()))
    still = [name for name in common if name not in moving]
    (work / "unchanged.txt").write_text("".join(f"{name}\n" for name in still))
    out.append(f"{len(common) - len(still)} of them change after reset in {sides[0].label}; "
               f"{len(still)} keep one value throughout (unchanged.txt)")
    out.append("")
    header = ["run"] + [f"{clock} cycles" for clock in all_clocks] + ["input changes",
                                                                      sides[0].label, sides[1].label]
    table = [header] + [[str(cell) for cell in row] for row in rows]
    widths_table = [max(len(row[column]) for row in table) for column in range(len(header))]
    for row in table:
        out.append("  ".join(cell.ljust(width) if column in (0, len(row) - 2, len(row) - 1) else cell.rjust(width)
                             for column, (cell, width) in enumerate(zip(row, widths_table))))
    out.append("")
    for note in notes:
        out.append(f"note: {note}")
    for side, names_only in zip(sides, only):
        if names_only:
            out.append(f"only in {side.label} ({len(names_only)}, not compared): {', '.join(names_only)}")
    if notes or any(only):
        out.append("")
    if differences:
        out.append(f"{len(differences)} registers differ:")
        out.append(f"  {'register':50} {'verdict':9} {'first difference':46} cycles  runs")
        for name in sorted(differences, key=lambda name: (is_allowed[name], name)):
            entry = differences[name]
            run, clock, cycle, moment, base_value, other_value = entry["first"]
            first = f"{run} {clock} {cycle} ({moment:.0f} ns) {base_value}/{other_value}"
            verdict = "allowed" if is_allowed[name] else "FAIL"
            shown = name if partner[name] == name else f"{name} = {partner[name]}"
            out.append(f"  {shown:50} {verdict:9} {first:46} {entry['cycles']:6}  {', '.join(entry['runs'])}")
    else:
        out.append("no register differs")
    failures = sum(1 for name in differences if not is_allowed[name])
    out.append("")
    out.append(f"{len(jobs)} simulations in {simulated - started:.0f} s, traces compared in "
               f"{time.monotonic() - simulated:.0f} s")
    out.append(f"{len(common) - failures} passed, {failures} failed")
    text = "\n".join(out)
    print(text)
    (work / "report.txt").write_text(text + "\n")

    # A passing comparison leaves its logs and probes, and not the traces of about 600 MB.
    if not failures and not arguments.keep_traces:
        for side in sides:
            for run in runs:
                for trace in (side.work / run).glob("*.trace"):
                    trace.unlink()
    return 1 if failures else 0


if __name__ == "__main__":
    # Anything that stops the check before its verdict is exit 2, a Python error included,
    # which would otherwise exit 1 like a difference.
    try:
        sys.exit(main())
    except Failure as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        sys.exit(2)
