"""Threshold mix of a placed level by count and area: vt_mix.py NAME DEF LEF [LEF ...]."""
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")


def fail(message):
    print(f"vt_mix: {message}", file=sys.stderr)
    sys.exit(1)


def read_masters(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\b", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            kind = re.search(r"^\s*CLASS ([A-Z ]+?) ;", body, re.M)
            if not size or not kind:
                fail(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            masters[match.group(1)] = (kind.group(1), float(size.group(1)) * float(size.group(2)))
    return masters


def read_instances(path):
    counts = {}
    try:
        lines = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    declared = None
    found = 0
    with lines:
        for line in lines:
            if declared is None:
                match = re.match(r"COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- (\S+) (\S+)", line)
            if match:
                counts[match.group(2)] = counts.get(match.group(2), 0) + 1
                found += 1
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if found != declared:
        fail(f"{path} declares {declared} components and lists {found}")
    return counts


name, def_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
if not lef_paths:
    fail("no LEF given")
masters = read_masters(lef_paths)
counts = read_instances(def_path)

# Groups
groups = {flavour: [0, 0.0] for flavour in list(FLAVOURS.values()) + ["other"]}
physical = [0, 0.0]
macros = {}
for master, count in sorted(counts.items()):
    if master not in masters:
        fail(f"{master} in {def_path} is in none of the LEF files")
    kind, area = masters[master]
    if kind == "BLOCK" or kind.startswith("BLOCK "):
        macros[master] = (count, count * area)
        continue
    if kind in PHYSICAL_CLASSES or kind.startswith("ENDCAP"):
        physical[0] += count
        physical[1] += count * area
        continue
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    group = groups[FLAVOURS[match.group(1)] if match else "other"]
    group[0] += count
    group[1] += count * area

cells = sum(group[0] for group in groups.values())
area = sum(group[1] for group in groups.values())
if cells == 0:
    fail(f"{def_path} has no standard cells")

# Table
print(f"{name}: standard cells without fill, decap and taps")
print(f"{'group':<28}{'cells':>10}{'share':>9}{'area um2':>14}{'share':>9}")
for flavour, (count, group_area) in groups.items():
    if flavour == "other" and count == 0:
        continue
    print(f"{flavour:<28}{count:>10}{100 * count / cells:>8.1f}%{group_area:>14.1f}{100 * group_area / area:>8.1f}%")
print(f"{'total':<28}{cells:>10}{'':>9}{area:>14.1f}")
print(f"{'fill, decap and taps':<28}{physical[0]:>10}{'':>9}{physical[1]:>14.1f}")
for master, (count, macro_area) in macros.items():
    print(f"{'macro ' + master:<28}{count:>10}{'':>9}{macro_area:>14.1f}")
print()
