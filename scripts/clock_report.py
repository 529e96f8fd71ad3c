#!/usr/bin/env python3
import argparse
import os
import sys


def fail(message):
    print(f"clock_report: {message}")
    sys.exit(1)


def spread(values):
    return min(values), sum(values) / len(values), max(values)


def read_session(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    session = {"clocks": {}, "registers": [], "macros": [], "lead_masters": [], "splits": []}
    ended = False
    for line in lines:
        fields = line.split("\t")
        try:
            if ended:
                raise ValueError("text after the end")
            kind = fields[0]
            if kind in ("level", "corner", "database", "parasitics") and len(fields) == 2:
                session[kind] = fields[1]
            elif kind == "lead_asked" and len(fields) == 2:
                session["lead_asked"] = float(fields[1])
            elif kind == "lead_masters" and len(fields) == 2:
                session["lead_masters"] = fields[1].split()
            elif kind == "seen_from_top" and len(fields) == 4:
                session["top_slew"] = float(fields[3])
            elif kind == "annotation" and len(fields) == 3:
                session["unannotated"] = int(fields[1])
            elif kind == "clock" and len(fields) == 4:
                session["clocks"][fields[1]] = {"period": float(fields[2]), "slew": float(fields[3])}
            elif kind == "register" and len(fields) == 8:
                session["registers"].append({
                    "clock": fields[1], "name": fields[2], "master": fields[3], "edge": fields[4],
                    "late": float(fields[5]), "early": float(fields[6]), "port": fields[7] == "1"})
            elif kind == "macro" and len(fields) == 7:
                session["macros"].append({
                    "clock": fields[1], "pin": fields[2], "master": fields[3],
                    "late": float(fields[4]), "early": float(fields[5]), "slew": float(fields[6])})
            elif kind == "split" and len(fields) == 6:
                session["splits"].append({
                    "clock": fields[1], "stages": int(fields[2]), "cell": float(fields[3]),
                    "wire": float(fields[4]), "y": float(fields[5])})
            elif kind == "end" and len(fields) == 1:
                ended = True
            else:
                raise ValueError("unknown line")
        except (IndexError, ValueError) as error:
            fail(f"cannot parse '{line}' in {path}: {error}")
    if not ended:
        fail(f"{path} ends early")
    for key in ("level", "corner", "database", "parasitics", "lead_asked", "unannotated"):
        if key not in session:
            fail(f"{path} has no {key} line")
    return session


class Report:
    def __init__(self, level, corner):
        self.level = level
        self.corner = corner
        self.sources = []
        self.rows = []
        self.leads = []
        self.figures = []
        self.instances = []
        self.hierarchy = None

    def figure(self, name, value, digits=1):
        self.figures.append(f"FIGURE {self.level} {self.corner} {name} {value:.{digits}f}")

    def group(self, label, prefix, values):
        low, mean, high = spread(values)
        self.rows.append((label, len(values), low, mean, high, high - low))
        self.figure(f"{prefix}_count", len(values), 0)
        self.figure(f"{prefix}_insertion_min_ps", low)
        self.figure(f"{prefix}_insertion_mean_ps", mean)
        self.figure(f"{prefix}_insertion_max_ps", high)
        self.figure(f"{prefix}_skew_ps", high - low)
        return low, mean, high


def level_report(session, clock, partition):
    report = Report(session["level"], session["corner"])
    report.sources = [f"database {session['database']}", f"parasitics {session['parasitics']}",
                      f"unannotated drivers {session['unannotated']}, none of them loaded"]
    means = {}
    for name in session["clocks"]:
        registers = [register for register in session["registers"] if register["clock"] == name]
        if not registers:
            fail(f"{report.level} at {report.corner}: no register on {name}")
        prefix = "" if name == clock else f"{name}_"
        low, mean, high = report.group(f"{name} registers", f"{prefix}register", [r["late"] for r in registers])
        report.figure(f"{prefix}register_insertion_early_mean_ps", spread([r["early"] for r in registers])[1])
        report.figure(f"{prefix}port_slew_ps", session["clocks"][name]["slew"])
        means[name] = (low, mean, high)
        on_ports = [r["late"] for r in registers if r["port"]]
        if on_ports:
            report.group(f"{name} registers on port paths", f"{prefix}port_register", on_ports)
        elif name == clock:
            fail(f"{report.level} at {report.corner}: no {name} register on a port path")
    if clock not in means:
        fail(f"{report.level} at {report.corner}: no clock {clock}")

    # the insertion split into cells and wires, and by thirds of the height
    splits = [split for split in session["splits"] if split["clock"] == clock]
    if not splits:
        fail(f"{report.level} at {report.corner}: no clock path traced on {clock}")
    count = len(splits)
    report.split = {
        "stages": sum(split["stages"] for split in splits) / count,
        "cell": sum(split["cell"] for split in splits) / count,
        "wire": sum(split["wire"] for split in splits) / count}
    for name, value in report.split.items():
        report.figure(f"register_path_{name}_mean", value)
    low = min(split["y"] for split in splits)
    high = max(split["y"] for split in splits)
    report.thirds = []
    for third, label in enumerate(("south", "middle", "north")):
        bottom = low + third * (high - low) / 3
        top = low + (third + 1) * (high - low) / 3
        chosen = [split for split in splits if bottom <= split["y"] <= top]
        if chosen:
            insertion = sum(split["cell"] + split["wire"] for split in chosen) / len(chosen)
            stages = sum(split["stages"] for split in chosen) / len(chosen)
            report.thirds.append((label, bottom, top, len(chosen), stages, insertion))
            report.figure(f"register_insertion_{label}_mean_ps", insertion)

    # macro clock pins against the registers' mean, positive when early
    masters = sorted({macro["master"] for macro in session["macros"]})
    for master in session["lead_masters"]:
        if master not in masters:
            fail(f"{report.level} at {report.corner}: no clock pin of {master}")
    for master in masters:
        macros = [macro for macro in session["macros"] if macro["master"] == master]
        if any(macro["clock"] != clock for macro in macros):
            fail(f"{report.level} at {report.corner}: a {master} is not clocked by {clock}")
        if master == partition:
            report.group(f"{master} clk pins", "partition_pin", [macro["late"] for macro in macros])
            continue
        low, mean, high = report.group(f"{master} clk pins", master, [macro["late"] for macro in macros])
        register_mean = means[clock][1]
        leads = (register_mean - high, register_mean - mean, register_mean - low)
        report.leads.append((master, len(macros)) + leads)
        for name, value in zip(("min", "mean", "max"), leads):
            report.figure(f"{master}_lead_{name}_ps", value)
    report.asked = session["lead_asked"]
    report.figure("lead_asked_ps", report.asked)
    report.register_mean = means[clock][1]
    report.register_spread = means[clock]
    return report


def hierarchy_report(report, top, inside, partition, clock):
    pins = sorted((macro for macro in top["macros"] if macro["master"] == partition), key=lambda macro: macro["pin"])
    if not pins:
        fail(f"{report.level} at {report.corner}: no instance of {partition}")
    internal = [register["late"] for register in inside["registers"] if register["clock"] == clock]
    srams = [macro["late"] for macro in inside["macros"] if macro["clock"] == clock]
    if not internal or not srams:
        fail(f"{partition} at {report.corner}: no {clock} registers or SRAMs")
    internal_spread = spread(internal)
    sram_spread = spread(srams)
    for name, values in (("register", internal_spread), ("sram", sram_spread)):
        for label, value in zip(("min", "mean", "max"), values):
            report.figure(f"partition_internal_{name}_insertion_{label}_ps", value)
    if "top_slew" not in inside:
        fail(f"{partition} at {report.corner}: the session seen from the top has no slew from the top")
    report.figure("partition_internal_port_slew_ps", inside["top_slew"])

    top_low, top_mean, top_high = report.register_spread
    # partitions on a trunk of their own are aligned with the top's registers
    asked = top["lead_asked"] if partition in top["lead_masters"] else 0.0
    for pin in pins:
        instance = pin["pin"].rsplit("/", 1)[0]
        seen = [pin["late"] + value for value in internal_spread]
        seen_srams = [pin["late"] + value for value in sram_spread]
        lead = top_mean - seen[1]
        target = top_mean - internal_spread[1] - asked
        report.instances.append((instance, pin["late"], pin["slew"], target, *seen, seen_srams[1], lead))
        report.figure(f"{instance}_pin_arrival_ps", pin["late"])
        report.figure(f"{instance}_pin_slew_ps", pin["slew"])
        report.figure(f"{instance}_register_insertion_min_ps", seen[0])
        report.figure(f"{instance}_register_insertion_mean_ps", seen[1])
        report.figure(f"{instance}_register_insertion_max_ps", seen[2])
        report.figure(f"{instance}_lead_ps", lead)

    # every instance holds the same registers, so the mean of the means is the mean
    arrivals = [entry[1] for entry in report.instances]
    low = min(entry[4] for entry in report.instances)
    mean = sum(entry[5] for entry in report.instances) / len(report.instances)
    high = max(entry[6] for entry in report.instances)
    sram_low = min(arrivals) + sram_spread[0]
    sram_mean = sum(arrivals) / len(arrivals) + sram_spread[1]
    sram_high = max(arrivals) + sram_spread[2]
    leads = [entry[-1] for entry in report.instances]
    report.figure("partition_register_insertion_min_ps", low)
    report.figure("partition_register_insertion_mean_ps", mean)
    report.figure("partition_register_insertion_max_ps", high)
    report.figure("partition_sram_insertion_min_ps", sram_low)
    report.figure("partition_sram_insertion_mean_ps", sram_mean)
    report.figure("partition_sram_insertion_max_ps", sram_high)
    report.figure("top_to_partition_skew_mean_ps", mean - top_mean)
    report.figure("top_to_partition_skew_worst_ps", max(high - top_low, top_high - low))
    report.figure("partition_lead_min_ps", min(leads))
    report.figure("partition_lead_mean_ps", sum(leads) / len(leads))
    report.figure("partition_lead_max_ps", max(leads))
    report.figure("partition_pin_target_ps", top_mean - internal_spread[1] - asked)
    report.hierarchy = {
        "internal": internal_spread, "srams": sram_spread, "seen": (low, mean, high),
        "seen_srams": (sram_low, sram_mean, sram_high), "skew_mean": mean - top_mean,
        "skew_worst": max(high - top_low, top_high - low), "asked": asked,
        "partition_slew": inside["top_slew"]}


def write_level(path, reports, clock):
    text = []
    for report in reports:
        text.append(f"{report.level} at {report.corner}")
        text.extend(f"  {line}" for line in report.sources)
        text.append("")
        text.append("  insertion from the clock port, late arrival (ps)")
        text.append(f"  {'group':40} {'count':>6} {'min':>8} {'mean':>8} {'max':>8} {'skew':>8}")
        for label, count, low, mean, high, skew in report.rows:
            text.append(f"  {label:40} {count:6d} {low:8.1f} {mean:8.1f} {high:8.1f} {skew:8.1f}")
        text.append("")
        split = report.split
        text.append(f"  {clock} register clock paths: {split['stages']:.1f} cells on average, "
                    f"{split['cell']:.1f} ps in the cells and {split['wire']:.1f} ps in the wires")
        text.append(f"  {'third':8} {'from um':>8} {'to um':>8} {'count':>6} {'cells':>6} {'mean':>8}")
        for label, bottom, top, count, stages, insertion in report.thirds:
            text.append(f"  {label:8} {bottom:8.1f} {top:8.1f} {count:6d} {stages:6.1f} {insertion:8.1f}")
        text.append("")
        text.append(f"  {clock} macro clock lead on the registers' mean of {report.register_mean:.1f} ps "
                    f"(asked {report.asked:.0f} ps)")
        text.append(f"  {'master':40} {'count':>6} {'min':>8} {'mean':>8} {'max':>8}")
        for master, count, low, mean, high in report.leads:
            text.append(f"  {master:40} {count:6d} {low:8.1f} {mean:8.1f} {high:8.1f}")
        if report.hierarchy:
            hierarchy = report.hierarchy
            text.append("")
            text.append("  partitions seen from the top's clock port: pin arrival plus the partition's own insertion, "
                        f"measured from its port at a slew of {hierarchy['partition_slew']:.1f} ps")
            text.append(f"  {'instance':12} {'pin':>8} {'slew':>8} {'target':>8} {'min':>8} {'mean':>8} {'max':>8} "
                        f"{'sram':>8} {'lead':>8}")
            for instance, pin, slew, target, low, mean, high, sram, lead in report.instances:
                text.append(f"  {instance:12} {pin:8.1f} {slew:8.1f} {target:8.1f} {low:8.1f} {mean:8.1f} {high:8.1f} "
                            f"{sram:8.1f} {lead:8.1f}")
            internal = hierarchy["internal"]
            srams = hierarchy["srams"]
            text.append(f"  partition's own insertion: registers {internal[0]:.1f} / {internal[1]:.1f} / "
                        f"{internal[2]:.1f} ps, SRAMs {srams[0]:.1f} / {srams[1]:.1f} / {srams[2]:.1f} ps (min / mean / max)")
            text.append(f"  partition registers against the top's: {hierarchy['skew_mean']:+.1f} ps mean to mean, "
                        f"{hierarchy['skew_worst']:.1f} ps between the farthest pair, lead asked {hierarchy['asked']:.0f} ps")
            text.append("  the target is the pin arrival that would put the partition's registers the asked lead "
                        "before the top's mean, and the lead is what the pin gives")
        text.append("")
    for report in reports:
        text.extend(report.figures)
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")


parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True)
parser.add_argument("--partition", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--clock", default="clk")
arguments = parser.parse_args()

sessions = {}
for level in (arguments.partition, arguments.top):
    for corner in arguments.corners:
        session = read_session(os.path.join(arguments.dir, level, f"clock_{corner}.tsv"))
        if session["level"] != level or session["corner"] != corner:
            fail(f"clock_{corner}.tsv of {level} holds {session['level']} at {session['corner']}")
        sessions[level, corner] = session

# the partition as the top clocks it
seen = {}
for corner in arguments.corners:
    session = read_session(os.path.join(arguments.dir, arguments.partition, f"clock_{corner}_in_top.tsv"))
    if session["level"] != arguments.partition or session["corner"] != corner:
        fail(f"clock_{corner}_in_top.tsv of {arguments.partition} holds {session['level']} at {session['corner']}")
    seen[corner] = session

reports = {}
for (level, corner), session in sessions.items():
    reports[level, corner] = level_report(session, arguments.clock, arguments.partition)
for corner in arguments.corners:
    hierarchy_report(reports[arguments.top, corner], sessions[arguments.top, corner],
                     seen[corner], arguments.partition, arguments.clock)

for level in (arguments.partition, arguments.top):
    write_level(os.path.join(arguments.dir, level, "clock_report.txt"),
                [reports[level, corner] for corner in arguments.corners], arguments.clock)

# summary of both levels
summary = ["clock insertion and skew of the final layouts, late arrival from each level's clock port (ps)", ""]
header = f"{'level':10} {'corner':7} {'registers min':>14} {'mean':>8} {'max':>8} {'skew':>8} {'port skew':>10}"
summary.append(header)
for (level, corner), report in reports.items():
    row = dict((label, (count, low, mean, high, skew)) for label, count, low, mean, high, skew in report.rows)
    count, low, mean, high, skew = row[f"{arguments.clock} registers"]
    port_skew = row[f"{arguments.clock} registers on port paths"][4]
    summary.append(f"{level:10} {corner:7} {low:14.1f} {mean:8.1f} {high:8.1f} {skew:8.1f} {port_skew:10.1f}")
summary.append("")
summary.append(f"{'level':10} {'corner':7} {'master':20} {'lead min':>9} {'mean':>8} {'max':>8} {'asked':>8}")
for (level, corner), report in reports.items():
    for master, count, low, mean, high in report.leads:
        summary.append(f"{level:10} {corner:7} {master:20} {low:9.1f} {mean:8.1f} {high:8.1f} "
                       f"{report.asked:8.0f}")
summary.append("")
summary.append(f"{'corner':7} {'top mean':>9} {'pin min':>8} {'pin max':>8} {'internal':>9} {'sum':>8} "
               f"{'skew mean':>10} {'worst':>8} {'lead':>8} {'asked':>8}")
for corner in arguments.corners:
    report = reports[arguments.top, corner]
    hierarchy = report.hierarchy
    pins = [entry[1] for entry in report.instances]
    leads = [entry[-1] for entry in report.instances]
    summary.append(f"{corner:7} {report.register_mean:9.1f} {min(pins):8.1f} {max(pins):8.1f} "
                   f"{hierarchy['internal'][1]:9.1f} {hierarchy['seen'][1]:8.1f} {hierarchy['skew_mean']:+10.1f} "
                   f"{hierarchy['skew_worst']:8.1f} {sum(leads) / len(leads):8.1f} {hierarchy['asked']:8.0f}")
summary.append("")
summary.append("the partitions' registers are the pin arrival plus the partition's own insertion (sum). the skew is "
               "their mean less the top registers' mean, worst is the farthest pair, and the lead is the negative skew")
print("\n".join(summary))
summary.append("")
for report in reports.values():
    summary.extend(report.figures)
with open(os.path.join(arguments.dir, "clock_report.txt"), "w") as handle:
    handle.write("\n".join(summary) + "\n")
print(f"clock_report: written to {os.path.join(arguments.dir, 'clock_report.txt')}")
