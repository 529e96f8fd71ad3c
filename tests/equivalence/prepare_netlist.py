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

    dropped = 0
    with open(options.output, "w") as output:
        for line in text.splitlines(keepends=True):
            if PHYSICAL.match(line):
                dropped += 1
                continue
            output.write(line)
    print(f"{options.output}: {len(options.remove_port)} ports made internal, {dropped} physical cells left out")


if __name__ == "__main__":
    main()
