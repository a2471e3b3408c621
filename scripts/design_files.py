#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# design_files.py : print file lists and runs of a design description
# ---------------------------------------------------------------------------
import json
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: design_files.py DESIGN.json files [bench] | runs")
    design = json.load(open(sys.argv[1]))
    what = sys.argv[2]
    if what == "files":
        names = list(design["files"])
        if len(sys.argv) > 3 and sys.argv[3] == "bench":
            names += [name for name in design["bench"]["files"] if name not in names]
        print(" ".join(names))
    elif what == "runs":
        for plusargs in design["bench"]["plusargs"]:
            print(plusargs.replace(" ", "@"))
    else:
        sys.exit(f"unknown request {what}")


if __name__ == "__main__":
    main()
