"""Cell counts of two syntheses by kind, from their flavour reports, and the difference."""

import argparse


def read(path):
    counts = {}
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or not lines[0].split()[:1] == ["kind"]:
        raise SystemExit("cell count: %s is not a flavour report" % path)
    for line in lines[1:]:
        fields = line.split()
        if len(fields) == 6 and fields[0] != "SLVT":
            counts[fields[0]] = int(fields[5])
    if "total" not in counts:
        raise SystemExit("cell count: %s has no total" % path)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    before = read(args.before)
    after = read(args.after)
    lines = ["%-12s %12s %12s %8s" % ("kind", "release 1.1", "release 1.2", "change")]
    for kind in before:
        lines.append("%-12s %12d %12d %+8d" % (kind, before[kind], after.get(kind, 0), after.get(kind, 0) - before[kind]))
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
