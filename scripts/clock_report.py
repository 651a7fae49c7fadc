#!/usr/bin/env python3
"""Clock insertion delay, skew and tx skew of a tsn_bridge layout against their limits."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

MEASURE = r"""
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master {@MASTERS@} {
  read_lef $sram_dir/lef/$master.lef
}
foreach lib {@LIBS@} {
  read_liberty $lib
}
read_def @DEF@
set ::clock_tree_built 1
read_sdc @SDC@
set_propagated_clock [all_clocks]
if {"@SPEF@" ne ""} {
  read_spef @SPEF@
} elseif {@EXTRACT@} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

proc latencies {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set found {}
  dict for {pin corners} $pins {
    dict set found [get_full_name $pin] [expr {1e9 * [lindex [dict values $corners] 0]}]
  }
  return $found
}

foreach clock {clk_core rx_clk_a rx_clk_b} {
  dict for {pin value} [latencies $clock] {
    puts [format "SINK %s %s %.4f" $clock $pin $value]
  }
}
# Flops whose D comes from a receive data pin, through buffers and hold delay cells at most
proc captures_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
      lappend found [$inst getName]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      lappend found {*}[captures_of [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

set block [ord::get_db_block]
foreach port {a b} {
  foreach bterm [$block getBTerms] {
    if {[regexp "^(rx_data_$port\\\[|rx_dv_$port\$|rx_er_$port\$)" [$bterm getName]]} {
      foreach name [captures_of [$bterm getNet]] {
        puts "CAPTURE rx_clk_$port $name/CLK"
      }
    }
  }
  foreach name [get_ports "tx_data_$port* tx_en_$port tx_er_$port"] {
    puts [format "TX %s %s %.4f %.4f" $port [get_full_name $name] \
      [get_property $name slack_max] [get_property $name slack_min]]
  }
}
"""


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=os.path.join(ROOT, "build/route/tsn_bridge.final.def"))
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints/tsn_bridge.func.sdc"))
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--estimate", action="store_true", help="estimate wires instead of extracting them (placed layouts)")
    parser.add_argument("--spef-dir", help="read each corner's parasitics from DIR/tsn_bridge.CORNER.spef instead")
    parser.add_argument("--core-insertion", type=float, default=2.7)
    parser.add_argument("--core-skew", type=float, default=0.6)
    parser.add_argument("--rx-insertion", type=float, default=1.0)
    parser.add_argument("--rx-skew", type=float, default=0.15)
    parser.add_argument("--tx-window", type=float, default=0.6)
    parser.add_argument("--setup-uncertainty", type=float, default=0.24)
    parser.add_argument("--hold-uncertainty", type=float, default=0.05)
    parser.add_argument("--openroad", default="openroad")
    return parser.parse_args()


def libraries(corner):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
    views = {"slow": ("slow_1p08V_125C", "slow_1p08V_125C"), "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C")}
    cells, macros = views[corner]
    files = [f"{platform}/sg13g2_stdcell_{cells}.lib"]
    files += [f"{sram}/{master}_{macros}.lib" for master in MASTERS]
    return files


MASTERS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]


def measure(args, corner):
    script = (MEASURE.replace("@MASTERS@", " ".join(MASTERS))
              .replace("@LIBS@", " ".join(libraries(corner)))
              .replace("@DEF@", os.path.abspath(args.def_file))
              .replace("@SDC@", os.path.abspath(args.sdc))
              .replace("@SPEF@", os.path.abspath(os.path.join(args.spef_dir, f"tsn_bridge.{corner}.spef"))
                       if args.spef_dir else "")
              .replace("@EXTRACT@", "0" if args.estimate else "1"))
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        path = handle.name
    try:
        run = subprocess.run([args.openroad, "-no_init", "-exit", path], cwd=ROOT,
                             capture_output=True, text=True)
    finally:
        os.unlink(path)
    if run.returncode != 0 or "SINK clk_core" not in run.stdout:
        sys.stderr.write(run.stdout[-3000:] + run.stderr[-3000:])
        raise SystemExit(f"clock_report: timing session for {corner} failed")
    sinks, captures, tx = {}, {}, {}
    for line in run.stdout.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "SINK":
            sinks.setdefault(fields[1], {})[fields[2].replace("\\", "")] = float(fields[3])
        elif fields[0] == "CAPTURE":
            captures.setdefault(fields[1], set()).add(fields[2].replace("\\", ""))
        elif fields[0] == "TX":
            tx.setdefault(fields[1], []).append((float(fields[3]), float(fields[4])))
    return sinks, captures, tx


def main():
    args = parse_args()
    misses = 0

    def judge(label, value, limit, upper=True):
        nonlocal misses
        ok = value <= limit if upper else value >= limit
        misses += not ok
        sign = "<=" if upper else ">="
        print(f"  {label:<34} {value:7.3f} ns  limit {sign} {limit:.3f}  {'ok' if ok else 'MISS'}")

    for corner in args.corners:
        sinks, captures, tx = measure(args, corner)
        print(f"{corner} corner")
        core = list(sinks.get("clk_core", {}).values())
        if not core:
            raise SystemExit("clock_report: clk_core reaches no register")
        judge("clk_core insertion", max(core), args.core_insertion)
        judge("clk_core skew", max(core) - min(core), args.core_skew)
        for clock in ("rx_clk_a", "rx_clk_b"):
            latency = sinks.get(clock, {})
            flops = [latency[pin] for pin in captures.get(clock, ()) if pin in latency]
            if not latency or not flops:
                raise SystemExit(f"clock_report: no capture flops found for {clock}")
            judge(f"{clock} insertion", max(latency.values()), args.rx_insertion)
            judge(f"{clock} insertion, capture flops", max(flops), args.rx_insertion)
            judge(f"{clock} skew, {len(flops)} capture flops", max(flops) - min(flops), args.rx_skew)
            print(f"  {clock + ' skew, all registers':<34} {max(latency.values()) - min(latency.values()):7.3f} ns")
        for port, slacks in sorted(tx.items()):
            late = args.tx_window - args.setup_uncertainty - min(setup for setup, _ in slacks)
            early = min(hold for _, hold in slacks) - (args.tx_window - args.hold_uncertainty)
            judge(f"tx_{port} skew, latest data", late, args.tx_window - args.setup_uncertainty)
            judge(f"tx_{port} skew, earliest data", early, -(args.tx_window - args.hold_uncertainty), upper=False)

    print("clock report: " + ("all limits met" if misses == 0 else f"{misses} limit(s) missed"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
