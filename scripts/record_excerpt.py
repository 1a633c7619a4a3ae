#!/usr/bin/env python3
"""Cut one part of a `make signoff` log (or a `signoff run` log) into a run
record under runs/signoff/.

    record_excerpt.py PART LOG BUILD_DIR HEADER > runs/signoff/NAME.txt

PART is a level (cle_slice, cle_top: that level's sign-off run), `checks`
(the project checks and the hand-off listing) or `whole` (a log that holds
one `signoff run` alone, such as a --release run). BUILD_DIR is the machine
path that the log prints for build/; every occurrence becomes `build/`, and
any other absolute path left after that stops the script, since no record
may print a path of the machine. HEADER is the record's first line.

Make's own command echoes are left out of the checks part; the checks'
output, the stage lines and the hand-off listing (size and name) stay.
"""
import re
import sys

# Lines that make echoes before running a recipe, not output of a check.
ECHO = re.compile(
    r"^(\t|verilator |mkdir |yosys |python3 |openroad |FLOW_|rm -rf |"
    r"for level |ls -l |tclsh |make )"
)
MACHINE_PATH = re.compile(r"(^|[\s'\"=(])/(var|work|root|home|tmp|opt)/")


def fail(message):
    sys.stderr.write(f"record_excerpt: {message}\n")
    sys.exit(1)


def level_part(lines, level):
    start = f"signoff run signoff/{level}.toml"
    try:
        first = next(i for i, line in enumerate(lines) if line.startswith(start))
    except StopIteration:
        fail(f"no line '{start}' in the log")
    for i in range(first, len(lines)):
        if lines[i].startswith("SIGNOFF ") and level in lines[i]:
            return lines[first:i + 1]
    fail(f"the {level} run has no SIGNOFF verdict line")


def checks_part(lines):
    try:
        first = lines.index("make --no-print-directory checks")
        handoff = lines.index("make --no-print-directory handoff")
    except ValueError:
        fail("the log has no checks or no hand-off part")
    out = [line for line in lines[first + 1:handoff] if not ECHO.match(line)]
    out += ["", "hand-off (make handoff), size in bytes and file:"]
    listing = False
    for line in lines[handoff + 1:]:
        if line.startswith("ls -l build/handoff"):
            listing = True
            continue
        if not listing:
            continue
        if line.startswith("\tCommand being timed") or line.startswith("rc="):
            break
        fields = line.split()
        if len(fields) == 9 and fields[0].startswith("-"):
            out.append(f"{fields[4]:>10} {fields[8]}")
        elif line.endswith(":"):
            out.append(line)
    if not listing:
        fail("the hand-off part has no listing")
    return out


def main():
    if len(sys.argv) != 5:
        fail("usage: record_excerpt.py PART LOG BUILD_DIR HEADER")
    part, log, build_dir, header = sys.argv[1:]
    build_dir = build_dir.rstrip("/") + "/"
    with open(log, encoding="utf-8") as handle:
        lines = [line.rstrip("\n") for line in handle]
    if part == "checks":
        body = checks_part(lines)
    elif part == "whole":
        body = [line for line in lines if not line.startswith("rc=")]
        if not any(line.startswith("SIGNOFF ") for line in body):
            fail("the log has no SIGNOFF verdict line")
    else:
        body = level_part(lines, part)
    body = [line.replace(build_dir, "build/") for line in body]
    for line in body:
        if MACHINE_PATH.search(line):
            fail(f"a machine path is left: {line[:120]}")
    print(header)
    print("\n".join(body))


if __name__ == "__main__":
    main()
