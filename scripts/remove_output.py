"""Copy of a flat netlist in which one output port becomes an internal net."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()
    text = open(args.netlist).read()
    start = text.index("module ")
    header_end = text.index(");", start)
    header = text[start:header_end]
    names = [name.strip() for name in header[header.index("(") + 1:].split(",")]
    if args.port not in names:
        raise SystemExit("remove output: %s is not a port of the netlist" % args.port)
    kept = [name for name in names if name != args.port]
    header = header[:header.index("(") + 1] + ",\n    ".join(kept)
    body, count = re.subn(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?%s\s*;)" % re.escape(args.port), r"\1wire\2",
                          text[header_end:], count=1, flags=re.M)
    if count != 1:
        raise SystemExit("remove output: no output declaration of %s" % args.port)
    with open(args.out, "w") as file:
        file.write(text[:start] + header + body)


if __name__ == "__main__":
    main()
