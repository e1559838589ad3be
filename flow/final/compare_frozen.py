#!/usr/bin/env python3
"""Outline, rows, tracks, pins, supply grid, macros and taps of a DEF against the base revision's."""

import re
import sys
from collections import Counter

MACRO_MASTERS = ("fakeram7_64x256", "fakeregfile_128x64", "fakeram_256x64", "lqp_slice")
READ_SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS")


def read_def(path):
    """Statements of the sections that the comparison reads, each with its whitespace collapsed."""
    layout = {"DIEAREA": [], "ROW": [], "TRACKS": []}
    for name in READ_SECTIONS:
        layout[name] = []
    section = None
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in layout and words[0] not in READ_SECTIONS:
                    layout[words[0]].append(" ".join(words))
                elif words[0] in READ_SECTIONS:
                    section = words[0]
                elif words[0] == "END" and len(words) > 1 and words[1] == "DESIGN":
                    layout["complete"] = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    raise ValueError(f"{path}: unfinished statement in {section}")
                section = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                layout[section].append(" ".join(statement))
                statement = []
    if not layout.get("complete"):
        raise ValueError(f"{path}: no END DESIGN")
    for name in ("DIEAREA", "ROW", "COMPONENTS", "PINS", "SPECIALNETS"):
        if not layout[name]:
            raise ValueError(f"{path}: no {name}")
    return layout


def by_name(statements):
    named = {}
    for text in statements:
        match = re.match(r"- (\S+) ", text)
        if not match:
            raise ValueError(f"unparsed statement: {text[:80]}")
        named[match.group(1)] = text
    return named


def components(layout, keep):
    """Placement of each component whose master passes keep: name -> (master, status, x, y, orient)."""
    found = {}
    for text in layout["COMPONENTS"]:
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if text.startswith("- ") and " + " in text and match is None:
            master = text.split()[2]
            if keep(master):
                found[text.split()[1]] = (master, "UNPLACED")
            continue
        if match and keep(match.group(2)):
            found[match.group(1)] = match.group(2, 3, 4, 5, 6)
    return found


failures = 0


def item(name, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {detail}")
    failures += not passed


def compare_named(name, base, final, what):
    moved = sorted(key for key in base if key in final and base[key] != final[key])
    lost = sorted(set(base) - set(final))
    added = sorted(set(final) - set(base))
    if not (moved or lost or added):
        item(name, True, f"{len(base)} {what} as in the base")
        return
    parts = []
    for label, names in (("changed", moved), ("missing", lost), ("added", added)):
        if names:
            parts.append(f"{len(names)} {label} ({', '.join(names[:4])}{', ...' if len(names) > 4 else ''})")
    item(name, False, f"of {len(base)} {what}: " + ", ".join(parts))
    for key in moved[:4]:
        print(f"      base:  {base[key][:160]}")
        print(f"      final: {final[key][:160]}")


def main():
    if len(sys.argv) != 3:
        print("usage: compare_frozen.py BASE.def FINAL.def")
        return 2
    try:
        base = read_def(sys.argv[1])
        final = read_def(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"FAIL  setup          {error}")
        return 1

    item("outline", base["DIEAREA"] == final["DIEAREA"], final["DIEAREA"][0] if final["DIEAREA"] else "none")
    item("rows", Counter(base["ROW"]) == Counter(final["ROW"]), f"{len(final['ROW'])} rows, base {len(base['ROW'])}")
    item("tracks", Counter(base["TRACKS"]) == Counter(final["TRACKS"]),
         f"{len(final['TRACKS'])} track grids, base {len(base['TRACKS'])}")

    compare_named("pins", by_name(base["PINS"]), by_name(final["PINS"]), "pins")
    base_grid = by_name(base["SPECIALNETS"])
    final_grid = by_name(final["SPECIALNETS"])
    for net in ("VDD", "VSS"):
        if net not in base_grid:
            item(f"grid/{net}", False, "no such net in the base")
            continue
        same = final_grid.get(net) == base_grid[net]
        shapes = base_grid[net].count(" NEW ") + 1
        item(f"grid/{net}", same, f"{shapes} shapes and vias {'as in the base' if same else 'differ from the base'}")

    # The slice holds 8 SRAMs, and the top 4 slices and 2 SRAMs
    is_macro = lambda master: master in MACRO_MASTERS
    base_macros = components(base, is_macro)
    if len(base_macros) not in (6, 8):
        item("macros", False, f"{len(base_macros)} macros in the base, 8 in a slice or 6 in the top expected")
    else:
        compare_named("macros", base_macros, components(final, is_macro), "macros")

    is_tap = lambda master: master.startswith("TAPCELL")
    base_taps = Counter(place[:1] + place[2:] for place in components(base, is_tap).values())
    final_taps = Counter(place[:1] + place[2:] for place in components(final, is_tap).values())
    item("taps", base_taps == final_taps and sum(base_taps.values()) > 0,
         f"{sum(final_taps.values())} taps, {sum((base_taps - final_taps).values())} of the base's missing or moved")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
