"""Gate-level simulation of the netlist with the kit's cell and SRAM models."""

import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent

# Flops and latches get 0.1 ns from clock to Q. With zero delays an event-driven
# simulator can let a flop on a deeper branch of the clock tree take its
# neighbour's new value at the same edge, and a chain then loses a bit.
Q_DELAY = re.compile(r"^(\s*)buf\s*\(\s*(Q|Q_N)\s*,\s*(int_fwire_IQN?)\s*\)\s*;", re.M)


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(2)


def kit_folder():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    folder = Path(root) / "ihp-sg13g2" / "libs.ref"
    if not folder.is_dir():
        fail(f"no ihp-sg13g2 cells under {root}")
    return folder


def cell_models(work):
    kit = kit_folder()
    cells = kit / "sg13g2_stdcell" / "verilog"
    text = (cells / "sg13g2_stdcell.v").read_text()
    text, count = Q_DELAY.subn(r"\1buf #0.1 (\2, \3);", text)
    if count == 0:
        fail("no flop output found in the cell models")
    delayed = work / "sg13g2_stdcell_qdelay.v"
    delayed.write_text(text)
    return [cells / "sg13g2_udp.v", delayed]


def sram_models(netlist):
    kit = kit_folder() / "sg13g2_sram" / "verilog"
    names = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist.read_text(), re.M)))
    files = []
    if any(name.startswith("RM_IHPSG13_1P_") for name in names):
        files.append(kit / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    if any(name.startswith("RM_IHPSG13_2P_") for name in names):
        files.append(kit / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    files += [kit / f"{name}.v" for name in names]
    for path in files:
        if not path.is_file():
            fail(f"no model {path}")
    return files


def simulate(netlist, bench, top, work, plusargs, end_marker):
    """Compile and run; return the bench's output lines, failing if the run breaks off."""
    command = os.environ.get("SIM", "").strip()
    if not command:
        fail("SIM is not set; it holds the simulator command, to which the file list and top are added")
    netlist = Path(netlist).resolve()
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    work = Path(work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    files = cell_models(work) + sram_models(netlist) + [netlist, REPOSITORY / "tests" / bench]
    file_list = work / f"{top}.f"
    file_list.write_text("+define+FUNCTIONAL\n" + "".join(f"{path}\n" for path in files))

    arguments = shlex.split(command) + ["-f", str(file_list), "--top", top] + plusargs
    log = work / f"{top}.log"
    with open(log, "w") as output:
        try:
            result = subprocess.run(arguments, stdout=output, stderr=subprocess.STDOUT,
                                    cwd=work, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"simulator did not run: {error}")
    lines = log.read_text(errors="replace").splitlines()
    if result.returncode != 0 or end_marker not in lines:
        print("\n".join(lines[-20:]), file=sys.stderr)
        fail(f"simulation ended early (exit {result.returncode}), log in {log}")
    return lines
