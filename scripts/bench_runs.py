#!/usr/bin/env python3
import json
import sys

USAGE = "usage: bench_runs.py make DESIGN | write DESIGN COPY | check DESIGN COPY"


def runs(path):
    with open(path) as handle:
        design = json.load(handle)
    plusargs = design.get("bench", {}).get("plusargs")
    if not plusargs or not all(isinstance(run, str) and run.strip() for run in plusargs):
        sys.exit(f"FAIL: {path} has no bench run list")
    return plusargs


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("make", "write", "check"):
        sys.exit(USAGE)
    command, source = sys.argv[1], sys.argv[2]
    reference = runs(source)

    if command == "make":
        print(" ".join('"' + run + '"' for run in reference))
        return

    if len(sys.argv) != 4:
        sys.exit(USAGE)
    target = sys.argv[3]

    if command == "write":
        with open(target) as handle:
            design = json.load(handle)
        design["bench"]["plusargs"] = list(reference)
        with open(target, "w") as handle:
            handle.write(json.dumps(design, indent=2) + "\n")
        return

    copy = runs(target)
    missing = [run for run in reference if run not in copy]
    extra = [run for run in copy if run not in reference]
    for run in missing:
        print(f"missing in {target}: {run}")
    for run in extra:
        print(f"not in {source}: {run}")
    if missing or extra or copy != reference:
        print(f"bench runs of {target}: FAIL")
        sys.exit(1)
    print(f"bench runs of {target}, {len(copy)} as in {source}: PASS")


if __name__ == "__main__":
    main()
