#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys

LIMIT = 20000
RUNS = {
    "clean": "BIST through the TAP, then through APB, no fault",
    "grid_fault": "the same with bit 0 of address 5 stuck at 1 in one grid SRAM of u_part3",
    "top_fault": "the same with that bit stuck in the mask table SRAM of the top",
    "random_start": "from a random two-state start with the resets at their minimum lengths, "
                    "IDCODE at the TAP, then BIST through APB alone",
    "random_start_tap": "from a random two-state start with the resets at their minimum lengths, "
                        "IDCODE, then BIST started and read through the TAP alone, with APB idle",
}
NOT_SIMULATED = [
    "cell and wire delays: the cells run at zero delay (specify blocks off), flops and latches "
    "with 20 ps from clock to output, and the SRAMs are behavioural models",
    "scan shift and capture, which scan-sim covers",
    "a start from the TAP and APB at once, a refused start, and a reset during a BIST run",
    "stuck bits other than bit 0 of address 5, and faults in more than one SRAM at a time",
    "random start states other than the two seeds named above",
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        raise SystemExit(f"bist report: git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def read_time(path):
    seconds, memory = None, None
    if os.path.isfile(path):
        for line in open(path):
            if "Elapsed (wall clock)" in line:
                parts = [float(part) for part in line.rsplit(" ", 1)[1].split(":")]
                seconds = sum(value * 60 ** index for index, value in enumerate(reversed(parts)))
            elif "Maximum resident set size" in line:
                memory = int(line.split()[-1]) / 1024 ** 2
    return seconds, memory


def judge(folder, run, expected, ports, drawn):
    problems = []
    log = os.path.join(folder, f"{run}.log")
    status_file = os.path.join(folder, f"{run}.status")
    if not os.path.isfile(log) or not os.path.isfile(status_file):
        return ["no log or exit status"], {}, ""
    text = open(log, errors="replace").read()
    status = open(status_file).read().strip()
    if status != "0":
        problems.append(f"exit {status or 'unknown'}")
    if not re.search(r"^bist: pass$", text, re.M):
        problems.append("no pass line")
    for line in re.findall(r"^.*\b(?:error|fatal)\b.*$", text, re.M | re.I):
        problems.append(line.strip()[:160])

    figures = {}
    for port in ports:
        found = re.findall(rf"^FIGURE bist_cycles_{port} (\d+)$", text, re.M)
        if len(found) != 1:
            problems.append(f"{len(found)} figures bist_cycles_{port}")
            continue
        figures[port] = int(found[0])
        if figures[port] > LIMIT:
            problems.append(f"{port} run took {figures[port]} cycles")

    # both ports must name the expected macro and nothing else
    names = re.findall(r"^(TAP|APB): status .*, fail bits (.*)$", text, re.M)
    if sorted(port.lower() for port, _ in names) != sorted(ports):
        problems.append(f"status lines {[port for port, _ in names]}, expected {list(ports)}")
    for port, listed in names:
        bits = [] if listed == "none" else re.findall(r"(?:^|, )(\d+) \(", listed)
        if bits != expected:
            problems.append(f"{port} names {listed}, expected fail bits {' '.join(expected) or 'none'}")

    for label, pattern in (("TAP run", r"^BIST_CYCLES after the TAP run (\d+)$"), ("APB run", r"^BIST_CYCLES (\d+)$")):
        found = re.search(pattern, text, re.M)
        if found:
            figures[f"BIST_CYCLES of the {label}"] = int(found.group(1))

    # a run for one port must not reach the other
    if ports == ("tap",) and re.search(r"^.*BIST through APB$", text, re.M):
        problems.append("BIST through APB in a run for the TAP alone")
    if ports == ("apb",) and re.search(r"^.*BIST through the TAP$", text, re.M):
        problems.append("BIST through the TAP in a run for APB alone")

    start = re.search(r"^start state: (.*)$", text, re.M)
    if not start:
        problems.append("no start state line")
    elif drawn:
        values = re.findall(r"\w+ (\S+)", start.group(1))
        if not values or any(re.search(r"[^01]", value) for value in values):
            problems.append(f"start state not drawn: {start.group(1)}")
    return problems, figures, start.group(1) if start else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--expect", action="append", default=[], metavar="RUN=BIT")
    parser.add_argument("--apb-only", action="append", default=[], metavar="RUN")
    parser.add_argument("--tap-only", action="append", default=[], metavar="RUN")
    parser.add_argument("--seed", action="append", required=True, metavar="RUN=SEED")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    expected = {run: [bit] for run, bit in (item.split("=", 1) for item in args.expect)}
    seeds = dict(item.split("=", 1) for item in args.seed)
    unknown = sorted((set(seeds) | set(args.apb_only) | set(args.tap_only)) - set(RUNS))
    if unknown:
        raise SystemExit(f"bist report: no run named {' '.join(unknown)}")

    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    lines = ["Memory BIST on the final netlists (tests/bist/bist_report.py)", ""]
    lines.append(f"commit {commit}" + (" with local changes" if changed else ""))
    for level, path in (("tyr_snd", args.top), ("tyr_part", args.partition)):
        lines.append(f"{level} {os.path.abspath(path)} sha256 {sha256(path)}")
    lines.append("tyr_part netlist in u_part0 to u_part3, SRAM models of tb/models, kit cell models")
    failed = 0
    netlist_check = os.path.join(args.dir, "netlists.txt")
    checked = open(netlist_check).read().splitlines() if os.path.isfile(netlist_check) else ["no netlist check"]
    lines += checked + [""]
    if not any(line.startswith("netlist check: pass") for line in checked):
        failed += 1
    failed_runs = 0
    worst = {}
    lines.append(f"{'run':<16} {'result':<6} {'tap':>6} {'apb':>6} {'seconds':>8} {'GB':>5}  description")
    details = []
    for run, description in RUNS.items():
        if run in seeds:
            description += f" (seed {seeds[run]})"
        ports = ("apb",) if run in args.apb_only else ("tap",) if run in args.tap_only else ("tap", "apb")
        problems, figures, start = judge(args.dir, run, expected.get(run, []), ports, run in seeds)
        seconds, memory = read_time(os.path.join(args.dir, f"{run}.time"))
        failed += bool(problems)
        failed_runs += bool(problems)
        for port in ("tap", "apb"):
            if port in figures:
                worst[port] = max(worst.get(port, 0), figures[port])
        registers = [f"{value} ({name})" for name, value in figures.items() if name.startswith("BIST_CYCLES")]
        if registers:
            details.append(f"{run}: " + ", ".join(registers))
        lines.append(f"{run:<16} {'FAIL' if problems else 'pass':<6} {figures.get('tap', '-'):>6} "
                     f"{figures.get('apb', '-'):>6} {seconds or 0:>8.0f} {memory or 0:>5.1f}  {description}")
        details += [f"{run}: {problem}" for problem in problems]
        if start:
            details.append(f"{run}: start state {start}")
        details.append(f"{run}: expected fail bits {' '.join(expected.get(run, [])) or 'none'}")
    lines += [""] + details + [""]
    lines.append("Cycles are core cycles from the start request to the first status that shows done, "
                 f"at the TAP and at APB; the limit is {LIMIT}.")
    lines.append("Not simulated:")
    lines += [f"- {item}" for item in NOT_SIMULATED]
    lines.append("")
    lines.append(f"bist-sim: {'FAIL' if failed else 'pass'}, {len(RUNS) - failed_runs} of {len(RUNS)} runs pass")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for port in ("tap", "apb"):
        if port in worst:
            print(f"FIGURE bist_cycles_{port} {worst[port]}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
