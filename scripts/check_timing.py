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
worst = {"setup": None, "hold": None}
print(f"{'mode':8s} {'corner':6s} {'setup WNS':>10s} {'setup TNS':>11s} {'hold WNS':>9s} {'hold TNS':>9s}")
for mode in arguments.modes:
    for corner in arguments.corners:
        path = f"{arguments.dir}/{mode}_{corner}.tsv"
        figures = read_figures(path)
        try:
            values = {name: float(figures[name]) for name in
                      ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "unannotated_loaded_drivers")}
        except (KeyError, ValueError):
            print(f"check_timing: {path} lacks a slack or annotation figure")
            sys.exit(1)
        print(f"{mode:8s} {corner:6s} {values['setup_wns_ps']:10.1f} {values['setup_tns_ps']:11.1f} "
              f"{values['hold_wns_ps']:9.1f} {values['hold_tns_ps']:9.1f}")
        for check in ("setup", "hold"):
            wns = values[f"{check}_wns_ps"]
            print(f"FIGURE flat_{check}_wns_ps_{mode}_{corner} {wns:.2f}")
            print(f"FIGURE flat_{check}_tns_ps_{mode}_{corner} {values[f'{check}_tns_ps']:.2f}")
            worst[check] = wns if worst[check] is None else min(worst[check], wns)
            if wns < 0:
                misses.append(f"{check} {mode} {corner} {wns:.1f} ps")
        if values["unannotated_loaded_drivers"] > 0:
            misses.append(f"{mode} {corner}: {values['unannotated_loaded_drivers']:.0f} loaded nets without parasitics")

print(f"FIGURE flat_setup_wns_ps {worst['setup']:.2f}")
print(f"FIGURE flat_hold_wns_ps {worst['hold']:.2f}")
if misses:
    print(f"check_timing: FAIL, {len(misses)} misses: " + "; ".join(misses))
    sys.exit(1)
print("check_timing: pass, no negative slack across the hierarchy")
