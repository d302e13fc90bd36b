"""Copies release sources into a folder, applies patches to the copy in order and points its design.json at it."""

import argparse
import json
import os
import shutil
import subprocess


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, action="append", help="applied in the order given")
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", required=True, help="path of the copy from the project's root")
    parser.add_argument("--cases-in-test", action="store_true",
                        help="the bench opens tests/cases/<test> and has no +cases, so +test names the copy's cases")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for source in args.sources:
        target = os.path.join(args.out, source)
        if os.path.isdir(target):
            shutil.rmtree(target)
        elif os.path.exists(target):
            os.remove(target)
        if os.path.isdir(source):
            shutil.copytree(source, target)
        else:
            os.makedirs(os.path.dirname(target) or args.out, exist_ok=True)
            shutil.copy(source, target)

    patched = 0
    for patch in args.patch:
        result = subprocess.run(["patch", "-p0", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                                 "-i", os.path.abspath(patch)], cwd=args.out, capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "FAILED" in result.stdout or result.stderr.strip():
            raise SystemExit("eco source: %s does not apply cleanly: %s" % (patch, result.stderr.strip()))
        patched += result.stdout.count("patching file")

    path = os.path.join(args.out, "design.json")
    design = json.load(open(path))

    def moved(name):
        return os.path.join(args.prefix, name)

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]
    design["model"] = moved(design["model"])
    cases = moved("tests/cases")
    if args.cases_in_test:
        # The path climbs out of tests/cases, which the bench puts ahead of the name.
        def named(entry):
            if not entry.startswith("+test=") or " " in entry or "," in entry:
                raise SystemExit("eco source: cannot name the copy's cases in %r" % entry)
            return "+test=%s/%s/%s" % (os.path.join("..", ".."), cases, entry[len("+test="):])
        design["bench"]["plusargs"] = [named(entry) for entry in design["bench"]["plusargs"]]
    else:
        design["bench"]["plusargs"] = ["%s +cases=%s" % (entry, cases) for entry in design["bench"]["plusargs"]]
    with open(path, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    print("eco source: %d files patched into %s" % (patched, args.out))


if __name__ == "__main__":
    main()
