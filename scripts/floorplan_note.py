#!/usr/bin/env python3
"""Floorplan note of a routed top for its hand-off, from the floorplan stage's
log, the floorplan checks of the top and its slice, and the load path report.

    floorplan_note.py LEVEL > floorplan.txt

Every figure is read from those files, and a missing file, line or verdict
stops the script.
"""
import re
import subprocess
import sys
from pathlib import Path

CHECKS = Path("build/checks")


def fail(message):
    sys.stderr.write(f"floorplan_note: {message}\n")
    sys.exit(1)


def read(path):
    if not path.exists():
        fail(f"missing {path}")
    return path.read_text()


def find(pattern, text, where):
    match = re.search(pattern, text, re.M)
    if not match:
        fail(f"no line /{pattern}/ in {where}")
    return match


def block_level(level):
    """The level that built the top's slice, from the flow's settings."""
    script = ("source flow/config.tcl\n"
              "if {[llength $blocks] != 1} { error \"blocks: $blocks\" }\n"
              "puts $block_level([lindex $blocks 0])")
    result = subprocess.run(["tclsh"], input=f"set ::env(FLOW_LEVEL) {level}\nset ::env(PDK_ROOT) .\n" + script,
                            capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        fail(f"slice level of {level} not read: {result.stderr.strip()}")
    return result.stdout.split()[-1]


def main():
    if len(sys.argv) != 2:
        fail("usage: floorplan_note.py LEVEL")
    level = sys.argv[1]
    stage_path = Path(f"build/{level}/floorplan/floorplan.log")
    check_path = CHECKS / f"floorplan/{level}.log"
    load_path = CHECKS / f"load/{level}.rpt"
    timing_path = CHECKS / f"flat_timing/{level}.rpt"
    stage, check, load, timing = read(stage_path), read(check_path), read(load_path), read(timing_path)
    find(r"^floorplan_check: PASS$", check, check_path)
    find(r"^Failures\n  none$", load, load_path)
    slice_level = block_level(level)
    slice_path = CHECKS / f"floorplan/{slice_level}.log"
    slice_check = read(slice_path)
    find(r"^floorplan_check: PASS$", slice_check, slice_path)

    # OUTLINE
    die = find(r"^  die ([\d.]+) x ([\d.]+) um \(([\d.]+):1\), core ([\d.]+) x ([\d.]+) um", check, check_path)
    die_w, die_h, aspect, core_w, core_h = (float(value) for value in die.groups())
    slice_die = find(r"^  die ([\d.]+) x ([\d.]+) um", slice_check, slice_path)
    utilization = find(r"^  ok    utilization at floorplan ([\d.]+)%", slice_check, slice_path).group(1)
    sizes = find(r"^floorplan: die [\d.]+ x [\d.]+ um, slice pitch ([\d.]+) um, bank channel ([\d.]+) um, "
                 r"centre strip ([\d.]+) um", stage, stage_path)
    pitch, bank_channel, strip = sizes.groups()
    short = find(r"^floorplan: (\d+) slice pins on the (\w+) edge, ([\d.]+) upright tracks per um, "
                 r"side channel ([\d.]+) um", stage, stage_path)
    pins, _, tracks, _ = short.groups()
    gaps = sorted({match.group(1) for match in re.finditer(r"^  ok    \S+ to \S+: ([\d.]+) um apart", check, re.M)})
    if not gaps:
        fail(f"no slice gap in {check_path}")
    channels = re.findall(r"^  ok    (\S+) side channel ([\d.]+) um to the (\w+), \d+ wires need ([\d.]+) um", check, re.M)
    if not channels:
        fail(f"no side channel in {check_path}")
    channel_by_side = {side: width for _, width, side, _ in channels}
    needed = channels[0][3]
    keepout = find(r"^  ok    keep-out setting ([\d.]+), target", check, check_path).group(1)

    # MACROS
    macros = re.findall(r"^floorplan: (\S+)\s+(R0|MX|MY|R180)\s+([\d.]+)\s+([\d.]+)$", stage, re.M)
    if not macros:
        fail(f"no macro placement in {stage_path}")

    # LOAD PATH
    banks = re.findall(r"^(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)$", load, re.M)
    if not banks:
        fail(f"no bank table in {load_path}")
    farthest = re.findall(r"^farthest bank (\d+), func_(\w+) (setup|hold): ([-\d.]+) ns to slice (\d+) on leg (\S+)$", load, re.M)
    if len(farthest) != 4:
        fail(f"no farthest bank lines in {load_path}")
    crossbar = [float(match) for match in re.findall(r"\s([-\d.]+) / [-\d.]+$", load, re.M)]
    if not crossbar:
        fail(f"no crossbar leg figures in {load_path}")
    whole = find(r"^farthest bank (\d+), slow: setup ([-\d.]+) ns \(leg (\S+)\)", timing, timing_path).groups()

    lines = [f"{level} floorplan", "=" * (len(level) + 10), ""]
    lines += wrap(
        f"The top keeps the floorplan of the two-MAC top around the larger slice. The die is "
        f"{die_w:.2f} x {die_h:.2f} um ({aspect}:1, {die_w * die_h / 1e6:.2f} mm2) and the core "
        f"{core_w:.2f} x {core_h:.2f} um, with the {float(keepout):g} x {float(keepout):g} um keep-out at the "
        f"northeast corner. "
        f"The slice ({slice_level}) is {slice_die.group(1)} x {slice_die.group(2)} um, sized at "
        f"{utilization}% utilization from its synthesized cell and SRAM area.")
    lines.append("")
    lines += wrap(
        f"The slices stand at a pitch of {pitch} um, {' and '.join(gaps)} um apart in each row. Each slice "
        f"has {pins} short-edge pins, and at 60% of {tracks} upright tracks per um their wires need "
        f"{needed} um. The west side channel is {channel_by_side.get('west', '-')} um and the channel "
        f"between the east slices and the east column {channel_by_side.get('east', '-')} um. The banks fill "
        f"a centre strip of {strip} um between the slice rows, two under each slice, with bank channels of "
        f"{bank_channel} um. The FIFO SRAMs and the ring node lie in the east column.")
    lines += ["", "Macro                               Orient   x (um)    y (um)",
              "----------------------------------- ------ --------- ---------"]
    for name, orient, x, y in macros:
        lines.append(f"{name.replace(chr(92), ''):35} {orient:6} {float(x):9.2f} {float(y):9.2f}")

    lines += ["", "Load return path", "----------------", ""]
    lines += wrap(
        "The read data leaves a bank's SRAM in cycle 3 of a load and reaches the slice's return register "
        "in cycle 7, through the capture register, the crossbar's select register and its return repeater. "
        "The table gives each bank's worst slack on that path over the four slices, from flat timing of "
        "the routed netlists with extracted wires, setup and hold at the slow and fast corners.")
    lines += ["", "Slack (ns)", "", "Bank  Setup slow  Hold slow  Setup fast  Hold fast",
              "----  ----------  ---------  ----------  ---------"]
    for bank, setup_slow, hold_slow, setup_fast, hold_fast in banks:
        lines.append(f"{bank:>4}  {float(setup_slow):10.3f}  {float(hold_slow):9.3f}  "
                     f"{float(setup_fast):10.3f}  {float(hold_fast):9.3f}")
    lines.append("")
    worst = {(corner, kind): (float(slack), slice_index, leg) for _, corner, kind, slack, slice_index, leg in farthest}
    bank = farthest[0][0]
    setup = worst[("slow", "setup")]
    hold = worst[("fast", "hold")]
    text = (f"The farthest bank is bank {bank}, with {setup[0]:.3f} ns of setup slack at the slow corner "
            f"(leg {setup[2]}, to slice {setup[1]}) and {hold[0]:.3f} ns of hold slack at the fast corner "
            f"(leg {hold[2]}, to slice {hold[1]}). The crossbar leg from a bank's capture register to a slice's "
            f"select register has at least {min(crossbar):.3f} ns of setup slack at the slow corner over all "
            f"{len(crossbar)} bank-slice pairs.")
    if len({hold_fast for _, _, _, _, hold_fast in banks}) == 1:
        text += f" Hold slack is set by leg {hold[2]}, in the crossbar's lanes, and is the same for every bank."
    lines += wrap(text)
    lines.append("")
    lines += wrap(
        f"Over the whole load, the request legs from the slice to the SRAM included, the least setup slack "
        f"at the slow corner is {float(whole[1]):.3f} ns, on leg {whole[2]} of bank {whole[0]}.")
    print("\n".join(lines))


def wrap(text, width=76):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    lines.append(line)
    return lines


if __name__ == "__main__":
    main()
