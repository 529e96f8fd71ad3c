#!/usr/bin/env python3
import argparse
import sys


def read_figures(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"check_timing: cannot read {path}: {error}")
        sys.exit(1)
    for line in lines:
        fields = line.split("\t")
        if fields[0] != "port_register" and len(fields) == 2:
            figures[fields[0]] = fields[1]
    return figures


parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
arguments = parser.parse_args()

misses = []
worst = {"setup": None, "hold": None, "flop_setup": None}
worst_flop_paths = []
print(f"{'mode':8s} {'corner':6s} {'setup WNS':>10s} {'setup TNS':>11s} {'flop setup':>11s} {'latch setup':>12s} "
      f"{'hold WNS':>9s} {'hold TNS':>9s}")
for mode in arguments.modes:
    for corner in arguments.corners:
        path = f"{arguments.dir}/{mode}_{corner}.tsv"
        figures = read_figures(path)
        try:
            values = {name: float(figures[name]) for name in
                      ("setup_wns_ps", "setup_tns_ps", "flop_setup_wns_ps", "hold_wns_ps", "hold_tns_ps",
                       "unannotated_loaded_drivers")}
            flop_start = figures["flop_setup_start"]
            flop_end = figures["flop_setup_end"]
            latch = f"{float(figures['latch_setup_wns_ps']):12.1f}" if "latch_setup_wns_ps" in figures else f"{'-':>12s}"
        except (KeyError, ValueError):
            print(f"check_timing: {path} lacks a slack, flop path or annotation figure")
            sys.exit(1)
        print(f"{mode:8s} {corner:6s} {values['setup_wns_ps']:10.1f} {values['setup_tns_ps']:11.1f} "
              f"{values['flop_setup_wns_ps']:11.1f} {latch} {values['hold_wns_ps']:9.1f} {values['hold_tns_ps']:9.1f}")
        worst_flop_paths.append((mode, corner, values["flop_setup_wns_ps"], flop_start, flop_end))
        flop_wns = values["flop_setup_wns_ps"]
        print(f"FIGURE flat_flop_setup_wns_ps_{mode}_{corner} {flop_wns:.2f}")
        worst["flop_setup"] = flop_wns if worst["flop_setup"] is None else min(worst["flop_setup"], flop_wns)
        if flop_wns < 0:
            misses.append(f"flop setup {mode} {corner} {flop_wns:.1f} ps")
        for check in ("setup", "hold"):
            wns = values[f"{check}_wns_ps"]
            print(f"FIGURE flat_{check}_wns_ps_{mode}_{corner} {wns:.2f}")
            print(f"FIGURE flat_{check}_tns_ps_{mode}_{corner} {values[f'{check}_tns_ps']:.2f}")
            worst[check] = wns if worst[check] is None else min(worst[check], wns)
            if wns < 0:
                misses.append(f"{check} {mode} {corner} {wns:.1f} ps")
        if values["unannotated_loaded_drivers"] > 0:
            misses.append(f"{mode} {corner}: {values['unannotated_loaded_drivers']:.0f} loaded nets without parasitics")

print("worst flop setup path of each mode and corner")
for mode, corner, slack, start, end in worst_flop_paths:
    print(f"  {mode:8s} {corner:6s} {slack:7.1f} ps  {start} -> {end}")
print(f"FIGURE flat_setup_wns_ps {worst['setup']:.2f}")
print(f"FIGURE flat_flop_setup_wns_ps {worst['flop_setup']:.2f}")
print(f"FIGURE flat_hold_wns_ps {worst['hold']:.2f}")
if misses:
    print(f"check_timing: FAIL, {len(misses)} misses: " + "; ".join(misses))
    sys.exit(1)
print("check_timing: pass, no negative slack across the hierarchy")
