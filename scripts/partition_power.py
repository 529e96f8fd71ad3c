#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib


class Failure(Exception):
    pass


def measured(path):
    try:
        report = json.load(open(path))
        return float(report["figures"]["power_mw"])
    except OSError as error:
        raise Failure(f"the partition's sign-off report {path} is missing: {error.strerror}")
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"no power_mw in {path}: {error!r}")


def stated(path, cell):
    try:
        config = tomllib.load(open(path, "rb"))
        return float(config["power"]["macro_mw"][cell])
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        raise Failure(f"no [power] macro_mw.{cell} in {path}: {error!r}")


def write(path, cell, value):
    text = open(path).read()
    pattern = re.compile(rf"^(macro_mw\.{re.escape(cell)}\s*=\s*)([0-9.eE+-]+)[ \t]*$", re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        raise Failure(f"{path} has {len(found)} lines macro_mw.{cell} = ..., not one")
    text = pattern.sub(lambda match: f"{match.group(1)}{value:.2f}", text)
    open(path, "w").write(text)
    if abs(stated(path, cell) - round(value, 2)) > 1e-9:
        raise Failure(f"{path} does not read back {value:.2f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["write", "check"])
    parser.add_argument("--report", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--cell", default="tyr_part")
    parser.add_argument("--limit", type=float, default=1.0, help="percent")
    parser.add_argument("configs", nargs="+")
    arguments = parser.parse_args()
    power = measured(arguments.report)
    status = 0
    for config in arguments.configs:
        if arguments.command == "write":
            before = stated(config, arguments.cell)
            write(config, arguments.cell, power)
            print(f"partition-power {config}: macro_mw.{arguments.cell} {before:.2f} -> {power:.2f} "
                  f"(power_mw of {arguments.report})")
            continue
        value = stated(config, arguments.cell)
        difference = 100 * (value - power) / power
        verdict = "PASS" if abs(difference) <= arguments.limit else "FAIL"
        status |= verdict == "FAIL"
        print(f"check-partition-power {config}: {verdict}, macro_mw.{arguments.cell} = {value:.2f} mW against "
              f"{power:.2f} mW in {arguments.report} ({difference:+.2f}%, limit {arguments.limit:g}%)")
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"{'check-' if 'check' in sys.argv[1:2] else ''}partition-power: FAIL: {failure}")
        sys.exit(1)
