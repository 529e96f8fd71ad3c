import argparse
import re
import sys

# fill, tap and decap cells have no pins and no Liberty function
PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)\s+\S+\s*\(\s*\)\s*;\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--rename", action="append", default=[],
                        help="INSTANCE=NAME, a spare flop that an ECO used, under its register's name")
    options = parser.parse_args()

    text = open(options.netlist).read()
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
    if header is None:
        sys.exit(f"{options.netlist}: no module header")
    ports = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in options.remove_port if port not in ports]
    if missing:
        sys.exit(f"{options.netlist}: no port {' '.join(missing)}")
    kept = [port for port in ports if port not in options.remove_port]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    for port in options.remove_port:
        text, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"{options.netlist}: no declaration of output {port}")

    # the RTL's register names let the proof pair an ECO's spare flops
    for entry in options.rename:
        instance, _, name = entry.partition("=")
        text, count = re.subn(rf"^(\s*\w+\s+){re.escape(instance)}(\s*\()", lambda match: f"{match.group(1)}\\{name} {match.group(2)}",
                              text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"{options.netlist}: no instance {instance}")

    dropped = 0
    with open(options.output, "w") as output:
        for line in text.splitlines(keepends=True):
            if PHYSICAL.match(line):
                dropped += 1
                continue
            output.write(line)
    print(f"{options.output}: {len(options.remove_port)} ports made internal, {len(options.rename)} instances renamed, "
          f"{dropped} physical cells left out")


if __name__ == "__main__":
    main()
