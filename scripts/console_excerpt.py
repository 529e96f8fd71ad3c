#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NAME_CHARS = r"\w.+~\-"
PATH_TOKEN = re.compile(rf"(?<![{NAME_CHARS}/])/[{NAME_CHARS}$\[\]]+(?:/[{NAME_CHARS}$\[\]]*)*")


def git(root, *arguments):
    try:
        result = subprocess.run(["git", "-C", root, *arguments], capture_output=True, text=True)
    except OSError:
        return None
    return result.stdout if result.returncode == 0 else None


def folders(names):
    found = set()
    for name in names:
        name = os.path.abspath(name)
        found.update({name, os.path.realpath(name)})
    return found


class Paths:
    def __init__(self, roots, builds):
        roots = folders(roots)
        builds = folders(builds) | folders(os.path.join(root, "build") for root in roots)
        # the longest prefix wins, so that a build folder inside the
        # checkout is written as build/ rather than by way of the root
        self.relative = {root: "." for root in roots}
        self.relative.update({build: "build" for build in builds})
        prefixes = "|".join(re.escape(name) for name in sorted(self.relative, key=len, reverse=True))
        self.pattern = re.compile(rf"(?<![{NAME_CHARS}/])({prefixes})(?![{NAME_CHARS}])(/(?=[{NAME_CHARS}]))?")
        self.leftover = re.compile(rf"(?<![{NAME_CHARS}])({prefixes})(?![{NAME_CHARS}])")
        listed = git(REPOSITORY, "ls-files")
        self.tracked = set(listed.split("\n")) if listed else set()

    def rewrite(self, line):
        def relative(match):
            name = self.relative[match.group(1)]
            if match.group(2):
                return "" if name == "." else name + "/"
            return name
        return self.pattern.sub(relative, line)

    def absolute(self, line):
        found = [match.group(0) for match in self.leftover.finditer(line)]
        for token in PATH_TOKEN.findall(line):
            # another checkout of the project: a build folder, or a file
            # that the repository tracks, below some folder
            parts = token.strip("/").split("/")
            for start in range(1, len(parts)):
                tail = parts[start:]
                if (tail[0] == "build" and len(tail) > 1) or (len(tail) > 1 and "/".join(tail) in self.tracked):
                    found.append(token)
                    break
        return found


def read_lines(path):
    try:
        if path == "-":
            return sys.stdin.read().splitlines()
        with open(path, errors="replace") as stream:
            return stream.read().splitlines()
    except OSError as error:
        print(f"console_excerpt: cannot read {path}: {error}", file=sys.stderr)
        sys.exit(1)


def report(misses, hint=None):
    for miss in misses:
        print(f"console_excerpt: {miss}", file=sys.stderr)
    if hint:
        print(f"console_excerpt: {hint}", file=sys.stderr)
    print(f"console_excerpt: FAIL, {len(misses)} lines hold an absolute path of a checkout or build folder",
          file=sys.stderr)
    sys.exit(1)


def commit_of(root):
    head = git(root, "rev-parse", "--short=7", "HEAD")
    if not head:
        print(f"console_excerpt: no commit found in {root}; give --commit", file=sys.stderr)
        sys.exit(1)
    changed = git(root, "status", "--porcelain", "--untracked-files=no")
    return head.strip() + (" with local changes" if changed else "")


def write(arguments):
    paths = Paths([REPOSITORY, *arguments.root], arguments.build)
    keep = [re.compile(pattern) for pattern in arguments.keep]
    lines = read_lines(arguments.log)

    excerpt = []
    misses = []
    for number, line in enumerate(lines, 1):
        line = paths.rewrite(line.rstrip())
        if keep and not any(pattern.search(line) for pattern in keep):
            continue
        leftover = paths.absolute(line)
        if leftover:
            misses.append(f"{arguments.log}:{number}: {', '.join(leftover)} in: {line}")
        excerpt.append(line)
    if misses:
        report(misses, "give the checkout of the run with --root, and its build folder with --build")

    commit = arguments.commit or commit_of(REPOSITORY)
    header = [f"# console of '{arguments.command}' on commit {commit}, run {arguments.run}"]
    header += [f"# {note}" for note in arguments.note]
    text = "\n".join(header + excerpt) + "\n"
    if arguments.output == "-":
        sys.stdout.write(text)
        return
    with open(arguments.output + ".new", "w") as stream:
        stream.write(text)
    os.replace(arguments.output + ".new", arguments.output)
    print(f"console_excerpt: {len(excerpt)} of {len(lines)} lines written to {arguments.output}")


def check(arguments):
    paths = Paths([REPOSITORY, *arguments.root], arguments.build)
    misses = []
    for path in arguments.files:
        for number, line in enumerate(read_lines(path), 1):
            leftover = paths.absolute(line)
            if leftover:
                misses.append(f"{path}:{number}: {', '.join(leftover)}")
    if misses:
        report(misses)
    print(f"console_excerpt: pass, no absolute path of a checkout or build folder in {len(arguments.files)} files")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="action", required=True)

writer = commands.add_parser("write")
writer.add_argument("log")
writer.add_argument("--command", required=True)
writer.add_argument("--run", required=True)
writer.add_argument("--commit")
writer.add_argument("--note", action="append", default=[])
writer.add_argument("--keep", action="append", default=[])
writer.add_argument("--root", action="append", default=[])
writer.add_argument("--build", action="append", default=[])
writer.add_argument("-o", "--output", default="-")
writer.set_defaults(handler=write)

checker = commands.add_parser("check")
checker.add_argument("files", nargs="+")
checker.add_argument("--root", action="append", default=[])
checker.add_argument("--build", action="append", default=[])
checker.set_defaults(handler=check)

arguments = parser.parse_args()
arguments.handler(arguments)
