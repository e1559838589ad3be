#!/usr/bin/env python3
"""Revision note of both levels from their sign-off runs and layouts."""
import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
SRAMS = {"fakeram7_64x256", "fakeregfile_128x64", "fakeram_256x64"}
MACROS = SRAMS | {"lqp_slice"}
VT_GROUPS = ("RVT", "LVT", "SLVT", "other")
VT_MIX = Path(__file__).resolve().parents[1] / "handoff" / "vt_mix.py"


class NoteError(Exception):
    pass


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise NoteError(f"cannot read the {what} {path}: {error.strerror}")


def ps(slack_ns):
    return f"{1000 * slack_ns:+.1f}"


def estimate(path):
    return f" estimate ({', '.join(path['basis'])})" if path["basis"] else ""


# Timing reports
# Sign-off's reports are in ns, and the note gives slacks in ps.
def read_paths(path):
    text = read_text(path, "timing report")
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]
    if not blocks:
        raise NoteError(f"{path} holds no timing path")
    paths = []
    for number, block in enumerate(blocks, 1):
        head = re.search(r"^Startpoint: (\S+)(.*?)^Endpoint: (\S+)(.*?)^Path Group: (.+?)\s*$", block, re.M | re.S)
        if not head:
            raise NoteError(f"{path}: path {number} has no endpoint or path group")
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)\s*$", block, re.M)
        if not slack:
            raise NoteError(f"{path}: path {number} ({head.group(1)} to {head.group(3)}) has no slack line")
        launch = re.search(r"clocked by (\S+?)\)", head.group(2))
        capture = re.search(r"clocked by (\S+?)\)", head.group(4))
        clocks = [match.group(1) for match in (launch, capture) if match]
        masters = set(re.findall(r"\((\w+)\)\s*$", block, re.M))
        basis = []
        if masters & SRAMS:
            basis.append("SRAM")
        if "lqp_slice" in masters:
            basis.append("slice model")
        lines = block.splitlines()
        paths.append({
            "start": head.group(1), "start_port": "port" in head.group(2).split("\n")[0],
            "start_pin": macro_pin(lines, head.group(1), True), "end_pin": macro_pin(lines, head.group(3), False),
            "end": head.group(3), "group": head.group(5), "slack": float(slack.group(1)),
            "clock": " to ".join(dict.fromkeys(clocks)) or "none", "basis": basis, "lines": lines,
        })
    return paths


# A slice or SRAM is named by its pin, since the report names only the instance
def macro_pin(lines, instance, first):
    pins = []
    for line in lines:
        if line.strip().endswith("data arrival time"):
            break
        match = re.search(r"\s(\S+) \((\w+)\)\s*$", line)
        if match and match.group(1).startswith(instance + "/") and match.group(2) in MACROS:
            pins.append(match.group(1))
    if not pins:
        return instance
    return pins[min(1, len(pins) - 1)] if first else pins[-1]


def worst_by_group(paths):
    worst = {}
    for path in paths:
        if path["group"] not in worst or path["slack"] < worst[path["group"]]["slack"]:
            worst[path["group"]] = path
    return list(worst.values())


# About ten lines of a path: from its launch to the arrival, then the required time and slack
def excerpt(path):
    lines = path["lines"]
    arrival = next((index for index, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
    required = [line for line in lines if line.strip().endswith("data required time")]
    slack = [line for line in lines if re.search(r"slack \((MET|VIOLATED)\)", line)]
    header = [line for line in lines if line.startswith("Fanout")]
    if arrival is None or not required or not header:
        raise NoteError(f"the path from {path['start']} to {path['end']} has no arrival, required time or header")
    mark = "input external delay" if path["start_port"] else f" {path['start']}/"
    launches = [index for index in range(arrival) if mark in lines[index]]
    start = launches[0] if launches else max(0, arrival - 8)
    data = lines[start:arrival + 1]
    if len(data) > 9:
        data = data[:2] + ["    ..."] + data[-6:]
    return [header[0]] + data + [required[-1], slack[-1]]


# Congestion table after the global route
def read_congestion(path):
    lines = read_text(path, "route log").splitlines()
    tables = [index for index, line in enumerate(lines) if line.rstrip().endswith("Final congestion report:")]
    if not tables:
        raise NoteError(f"{path} has no congestion report of a global route")
    rows = []
    end = tables[0]
    for index in range(tables[0] + 1, min(len(lines), tables[0] + 40)):
        match = re.match(r"^(\S+)\s+(\d+)\s+(\d+)\s+(\d+\.\d+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", lines[index])
        if match:
            rows.append([match.group(1)] + [int(value) for value in match.group(2, 3)] + [match.group(4)]
                        + [int(value) for value in match.group(5, 6, 7)])
        elif rows and not lines[index].startswith("---"):
            end = index
            break
    if not rows or rows[-1][0] != "Total" or len(rows) < 2:
        raise NoteError(f"{path}: the first congestion table has no layer rows or no Total row")
    layers, total = rows[:-1], rows[-1]
    for column, name in ((1, "resource"), (2, "demand")):
        if sum(row[column] for row in layers) != total[column]:
            raise NoteError(f"{path}: the layers' {name} does not add up to the Total row, so the table is cut")

    # Tightest area of the global route: its corners, its fill and the share of the die over 100%
    stop = tables[1] if len(tables) > 1 else len(lines)
    tightest = None
    for line in lines[end:stop]:
        tightest = re.search(r"\((-?[\d.]+), (-?[\d.]+)\) \((-?[\d.]+), (-?[\d.]+)\) um: (\d+)%[^;]*; ([\d.]+)%", line)
        if tightest:
            break
    if not tightest:
        raise NoteError(f"{path}: no tightest-area line follows the first congestion table")
    return {"layers": layers, "total": total, "tightest": tightest.groups(), "later": len(tables) - 1}


# Threshold mix, run as the hand-off's Vt mix target runs it
def read_vt_mix(name, def_path, lefs):
    result = subprocess.run([sys.executable, str(VT_MIX), name, str(def_path), *lefs], capture_output=True, text=True)
    if result.returncode:
        raise NoteError(f"vt_mix.py on {def_path} failed: {result.stderr.strip()}")
    groups = {}
    total = None
    for line in result.stdout.splitlines():
        match = re.match(r"^(\w+)\s+(\d+)\s+([\d.]+)%\s+([\d.]+)\s+([\d.]+)%\s*$", line)
        if match and match.group(1) in VT_GROUPS:
            groups[match.group(1)] = match.groups()[1:]
        match = re.match(r"^total\s+(\d+)\s+([\d.]+)\s*$", line)
        if match:
            total = match.groups()
    missing = [group for group in VT_GROUPS[:3] if group not in groups]
    if missing or total is None:
        raise NoteError(f"vt_mix.py on {def_path} gave no row for {', '.join(missing) or 'total'}")
    if sum(int(row[0]) for row in groups.values()) != int(total[0]):
        raise NoteError(f"vt_mix.py on {def_path}: the groups do not add up to the total")
    return groups, total


def read_verdict(folder, top):
    path = Path(folder) / "report.json"
    try:
        report = json.loads(read_text(path, "sign-off report"))
    except json.JSONDecodeError as error:
        raise NoteError(f"{path} is not JSON: {error}")
    if report.get("top") != top or not report.get("verdict"):
        raise NoteError(f"{path} is no finished sign-off of {top} "
                        f"(top {report.get('top')}, verdict {report.get('verdict')})")
    return report


# Timing comes from the run and the other figures from the layout folder, so both must be the same layout
def check_layout(report, signoff, layout):
    def_path = Path(layout) / "final.def"
    wanted = Path(layout).parts[-2:]
    signed = [digest for name, digest in report.get("inputs", {}).items()
              if Path(name).name == "final.def" and Path(name).parts[-3:-1] == wanted]
    if not signed:
        raise NoteError(f"the sign-off in {signoff} read no {'/'.join(wanted)}/final.def")
    try:
        digest = hashlib.sha256(def_path.read_bytes()).hexdigest()
    except OSError as error:
        raise NoteError(f"cannot read {def_path}: {error.strerror}")
    if digest not in signed:
        raise NoteError(f"{def_path} is not the DEF that the sign-off in {signoff} read, so the layout "
                        "changed after that run or belongs to another one")


# Text
def table(header, rows, title=""):
    lines = [f".. list-table:: {title}".rstrip(), "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines + [""]


def heading(text, underline):
    return [text, underline * len(text), ""]


def level_text(level, data):
    title = "Slice" if level == "lqp_slice" else "Top"
    text = heading(f"{title} (``{level}``)", "-")
    text += heading("Worst paths", "~")
    text += [f"Each table gives the worst setup and the worst hold path of every path group in the reports "
             f"of the sign-off ``{data['name']}``, with the slack in ps.", ""]
    for mode in MODES:
        for corner in CORNERS:
            rows = []
            for check in ("setup", "hold"):
                for path in data["timing"][mode, corner, check]:
                    rows.append([check, path["group"], f"``{path['start_pin']}``", f"``{path['end_pin']}``",
                                 ps(path["slack"]) + estimate(path), path["clock"]])
            text += heading(f"{mode} at {corner}", "^")
            text += table(["check", "group", "startpoint", "endpoint", "slack (ps)", "clock"], rows)

    mode, corner, path = data["worst"]
    text += [f"The worst setup path of the level is in ``{mode}`` at {corner} (group {path['group']}, "
             f"{ps(path['slack'])} ps{estimate(path)}). The lines below are from the "
             "sign-off report, in ns:", "", "::", ""]
    text += ["   " + line.rstrip() for line in excerpt(path)] + [""]

    congestion = data["congestion"]
    text += heading("Congestion at global route", "~")
    text += [f"The table is the router's report after the first global route in ``{data['route_log']}``, "
             "before the repairs on the global routes. Resource and demand are tracks summed over the "
             "gcell edges of each layer."]
    if data["route_log"].parent != data["layout"]:
        text += ["The level's layout folder has no global route of its own, because its layout is an ECO "
                 "on that routed database."]
    if congestion["later"]:
        text += [f"The log holds {congestion['later']} later report(s), from the incremental route after "
                 "the repairs, which are not shown."]
    marking = ""
    if level == "lqp_top":
        marking = " (estimate, slice abstract)"
        text += ["The router sees each slice only as its abstract, so the resource and demand over the "
                 "slices, and with them every figure of this section, are estimates (slice abstract)."]
    text += [""]
    rows = [[row[0], f"{row[1]:,}", f"{row[2]:,}", row[3], row[4], row[5], row[6]]
            for row in congestion["layers"] + [congestion["total"]]]
    text += table(["layer", "resource", "demand", "usage (%)", "max H overflow", "max V overflow",
                   "total overflow"], rows, f"Global route of ``{level}``{marking}")
    x_low, y_low, x_high, y_high, fill, share = congestion["tightest"]
    text += [f"The tightest area{marking} runs from ({x_low}, {y_low}) to ({x_high}, {y_high}) um and is "
             f"{fill}% of what detailed routing can fill, and {share}% of the die is above 100%.", ""]
    text += [f".. figure:: pictures/{data['picture']}", f"   :alt: The routed {level}", "",
             f"   The routed {title.lower()} (``doc/pictures/{data['picture']}``).", ""]

    groups, total = data["vt_mix"]
    text += heading("Threshold mix", "~")
    text += ["Standard cells are counted without fill, decap and taps."
             + (" The top's own cells are counted here, and the slices' cells are in the slice's table."
                if level == "lqp_top" else ""), ""]
    rows = [[group, f"{int(row[0]):,}", f"{row[1]}%", f"{float(row[2]):,.1f}", f"{row[3]}%"]
            for group, row in groups.items()]
    rows.append(["total", f"{int(total[0]):,}", "", f"{float(total[1]):,.1f}", ""])
    text += table(["threshold", "cells", "share", "area (um2)", "share"], rows)
    return text


def read_level(level, signoff, layout, route_log, lefs, picture, pictures):
    report = read_verdict(signoff, level)
    check_layout(report, signoff, layout)
    data = {"verdict": report["verdict"], "name": report.get("name", level), "layout": layout,
            "route_log": route_log, "picture": picture, "timing": {}}
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                data["timing"][mode, corner, check] = worst_by_group(
                    read_paths(Path(signoff) / "timing" / mode / corner / f"{check}.rpt"))
    setups = [(mode, corner, path) for (mode, corner, check), paths in data["timing"].items()
              if check == "setup" for path in paths]
    data["worst"] = min(setups, key=lambda item: item[2]["slack"])
    data["congestion"] = read_congestion(route_log)
    data["vt_mix"] = read_vt_mix(level, layout / "final.def", lefs)
    if not (pictures / picture).is_file():
        raise NoteError(f"the picture {pictures / picture} is missing")
    return data


def main():
    parser = argparse.ArgumentParser(description="Write the revision note of both levels.")
    parser.add_argument("revision")
    parser.add_argument("slice_signoff", type=Path)
    parser.add_argument("top_signoff", type=Path)
    parser.add_argument("slice_layout", type=Path)
    parser.add_argument("top_layout", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--run", required=True, help="name of the sign-off run")
    parser.add_argument("--commit", required=True, help="commit that the run was made on")
    parser.add_argument("--kit-lefs", nargs="+", required=True, help="the kit's cell and SRAM LEF files")
    parser.add_argument("--top-route-log", type=Path, help="route log of the top, if not in its layout folder")
    parser.add_argument("--target", help="make target that writes the note")
    args = parser.parse_args()

    try:
        if not args.run.strip() or not args.commit.strip():
            raise NoteError("the run name and the commit must not be empty")
        prefix = "" if args.revision == "base" else f"{args.revision}_"
        pictures = args.output.parent / "pictures"
        slice_data = read_level("lqp_slice", args.slice_signoff, args.slice_layout,
                                args.slice_layout / "4_route.log", args.kit_lefs, f"{prefix}slice_routed.png", pictures)
        top_data = read_level("lqp_top", args.top_signoff, args.top_layout,
                              args.top_route_log or args.top_layout / "4_route.log",
                              args.kit_lefs + [str(args.slice_layout / "lqp_slice.lef")], f"{prefix}top_routed.png",
                              pictures)
    except NoteError as error:
        print(f"revision_note: {error}", file=sys.stderr)
        sys.exit(1)

    target = args.target or f"notes-{args.revision}"
    text = [f".. Generated by flow/notes/revision_note.py through make {target}; edit the generator, "
            "not this file.", ""]
    text += heading(f"Ludwigite-QP {args.revision} revision", "=")
    text += [f"This note gives the figures of the {args.revision} revision of ``lqp_top`` and its four "
             f"``lqp_slice`` blocks from sign-off run {args.run} on commit {args.commit}. The slice's sign-off "
             f"gave SIGNOFF {slice_data['verdict']} and the top's SIGNOFF {top_data['verdict']}. Timing is at "
             "SS (0.63 V, 100 C) and FF (0.77 V, 0 C) in both modes.", "",
             "Some figures are estimates, and each one says what it rests on. A slack marked estimate (SRAM) "
             "belongs to a path through ``fakeram7_64x256``, ``fakeregfile_128x64`` or ``fakeram_256x64``, "
             "whose Liberty views are typical only. A slack marked estimate (slice model) belongs to a top "
             "path through a slice pin, which the top times against the slice's abstract and Liberty timing "
             "model rather than its layout.", ""]
    text += level_text("lqp_slice", slice_data) + level_text("lqp_top", top_data)

    args.output.parent.mkdir(parents=True, exist_ok=True)
    part = args.output.with_name(args.output.name + ".part")
    part.write_text("\n".join(text).rstrip() + "\n")
    part.replace(args.output)


if __name__ == "__main__":
    main()
