"""Hand-off manifest: manifest.py OUT REVISION SLICE_LAYOUT TOP_LAYOUT FILE [FILE ...]."""
import hashlib
import os
import re
import sys

CORNERS = {
    "slow": "SS, 0.63 V, 100 C",
    "typical": "TT, 0.7 V, 25 C",
    "fast": "FF, 0.77 V, 0 C",
}

NOTES = """\
# lqp_top hand-off, revision {revision}
# Layouts read: {slice_layout} (lqp_slice) and {top_layout} (lqp_top).
#
# lqp_top.gds holds the four slices merged, and lqp_slice.gds is the slice on its own.
# Each SDC stands alone and names ports, instance pins and library cells only. Its port
# budgets count from the clock arrival at one register of the level (-reference_pin), the
# one nearest the mean arrival at all three corners of the final layout.
# Times are in ps and loads in fF, the units of the kit's cell libraries, and no SDC sets
# units, so a session reads a cell library before the SRAM views, which are in ns.
#
# Each level's parasitics come from one extraction of its final layout. The ASAP7 kit has
# one set of extraction rules and none for a corner, so the slow, typical and fast SPEF of
# a level are the same file under three names, and their sha256 sums below are equal.
# The top's SPEF holds the top's own nets. For flat timing, read the slice's SPEF into each
# of u_slice0 to u_slice3.
#
# The SRAMs have typical Liberty views only, so every timing figure that rests on them at
# the slow or fast corner is an estimate. So is every figure of the top that rests on the
# slice's abstract or timing views rather than on its layout.
"""


def purpose(name):
    if name.endswith(".gds"):
        return "layout"
    if name.endswith(".lef"):
        return "abstract"
    if name.endswith(".v"):
        return "netlist"
    match = re.search(r"_(slow|typical|fast)\.(lib|spef)$", name)
    if match:
        kind = "timing" if match.group(2) == "lib" else "parasitics"
        return f"{kind}, {match.group(1)} ({CORNERS[match.group(1)]})"
    match = re.search(r"_(func|shift)\.sdc$", name)
    if match:
        return f"constraints, {match.group(1)} mode"
    sys.exit(f"manifest: no purpose known for {name}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


out, revision, slice_layout, top_layout, files = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:]
folder = os.path.dirname(out) or "."

# Files that the list does not name
listed = {os.path.basename(path) for path in files} | {os.path.basename(out)}
strays = sorted(set(os.listdir(folder)) - listed)
if strays:
    sys.exit(f"manifest: {folder} holds files that the hand-off does not list: {' '.join(strays)}")

lines = [NOTES.format(revision=revision, slice_layout=slice_layout, top_layout=top_layout)]
lines.append(f"# {'sha256':<64}  {'bytes':>11}  {'file':<26}  for")
for path in files:
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"manifest: {path} is missing or empty")
    name = os.path.basename(path)
    lines.append(f"{sha256(path)}  {os.path.getsize(path):>11}  {name:<26}  {purpose(name)}")

with open(out + ".new", "w") as stream:
    stream.write("\n".join(lines) + "\n")
os.replace(out + ".new", out)
