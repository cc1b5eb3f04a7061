import argparse
import concurrent.futures
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("out")
parser.add_argument("--rules", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--windows", default="all")
parser.add_argument("--columns", type=int, default=23)
parser.add_argument("--rows", type=int, default=15)
parser.add_argument("--halo", type=float, default=1.0)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--reuse", action="store_true")
args = parser.parse_args()
args.out = os.path.abspath(args.out)

deck = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/drc/asap7.lydrc")
for path in [deck, args.gds, args.rules, args.def_file] + args.lef:
    if not os.path.isfile(path):
        sys.exit(f"missing {path}")

# rules not judged, everywhere or over the macros only
scopes = {}
for line in open(args.rules):
    words = line.split("#")[0].split()
    if words:
        scopes[words[0]] = words[1] if len(words) > 1 else "everywhere"
if not scopes or set(scopes.values()) - {"everywhere", "macros"}:
    sys.exit(f"{args.rules} needs a rule a line, with 'macros' or nothing after it")

# macro outlines from the LEF sizes and the DEF placements
sizes = {}
for lef in args.lef:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
if len(sizes) != len(args.lef):
    sys.exit("every LEF file needs one macro with a SIZE")
macros = []
units = None
in_components = False
for line in open(args.def_file):
    words = line.replace("(", " ").replace(")", " ").split()
    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        units = float(words[3])
    elif words[:1] == ["COMPONENTS"]:
        in_components = True
    elif words[:2] == ["END", "COMPONENTS"]:
        break
    elif in_components and words[:1] == ["-"] and words[2] in sizes:
        at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
        x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
        across, up = sizes[words[2]]
        if words[at + 3] in ("E", "W", "FE", "FW"):
            across, up = up, across
        macros.append(db.DBox(x, y, x + across, y + up))
if args.lef and not macros:
    sys.exit(f"no placed macro of {', '.join(sizes)} in {args.def_file}")

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
die = top.dbbox()
width = die.width() / args.columns
height = die.height() / args.rows
count = args.columns * args.rows
if args.windows == "all":
    windows = list(range(count))
else:
    windows = sorted({int(index) for index in args.windows.split(",")})
if not windows or windows[0] < 0 or windows[-1] >= count:
    sys.exit(f"windows must lie in 0 to {count - 1}")


def window_box(index):
    row, column = divmod(index, args.columns)
    left = die.left + column * width
    bottom = die.bottom + row * height
    return db.DBox(left, bottom, left + width, bottom + height)


# clipped windows
# Each window is cut with a halo, so that the cut edges lie outside the
# window, and only markers whose centre lies inside the window are counted.
# Windows are flattened, since the deck in deep mode reports a marker of a
# repeated cell once and not at each placement.
os.makedirs(args.out, exist_ok=True)
for index in [] if args.reuse else windows:
    halo = window_box(index).enlarged(args.halo, args.halo) & die
    clip = layout.clip(top.cell_index(), halo)
    layout.flatten(clip, -1, True)
    options = db.SaveLayoutOptions()
    options.select_cell(clip)
    layout.write(os.path.join(args.out, f"window{index}.gds"), options)


def run_deck(index):
    stem = os.path.join(args.out, f"window{index}")
    with open(stem + ".log", "w") as log:
        result = subprocess.run(
            ["klayout", "-b", "-r", deck, "-rd", f"in_gds={stem}.gds", "-rd", f"report_file={stem}.lyrdb"],
            stdout=log, stderr=subprocess.STDOUT)
    return index, result.returncode


if args.reuse:
    returns = {index: 0 for index in windows}
else:
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        returns = dict(pool.map(run_deck, windows))


def centre(value):
    for kind in ("edge_pair", "polygon", "box", "edge", "path"):
        if getattr(value, "is_" + kind)():
            return getattr(value, kind)().bbox().center()
    return None


# markers per window and rule
failed = []
totals = {}
lines = []
for index in windows:
    stem = os.path.join(args.out, f"window{index}")
    if returns[index] != 0 or not os.path.isfile(stem + ".lyrdb"):
        failed.append(f"window {index}: deck ended with {returns[index]}, see {stem}.log")
        continue
    report = rdb.ReportDatabase("")
    report.load(stem + ".lyrdb")
    box = window_box(index)
    counts = {}
    for item in report.each_item():
        category = report.category_by_id(item.category_id())
        rule = category.name().strip() or category.description.split()[0]
        # The deck gives M1.S.2 a blank name, and LIG.SDT.S.8 its name and
        # description run together, with the name twice.
        rule = rule.split()[0]
        half = len(rule) // 2
        if len(rule) % 2 == 0 and rule[:half] == rule[half:]:
            rule = rule[:half]
        points = [centre(value) for value in item.each_value()]
        points = [point for point in points if point is not None]
        if not points:
            failed.append(f"window {index}: a {rule} marker without geometry")
            continue
        if not box.contains(points[0]):
            continue
        if scopes.get(rule) == "macros" and any(macro.contains(points[0]) for macro in macros):
            rule += " over macros"
        counts[rule] = counts.get(rule, 0) + 1
    for rule, number in counts.items():
        totals[rule] = totals.get(rule, 0) + number
    text = " ".join(f"{rule}={counts[rule]}" for rule in sorted(counts))
    lines.append(f"window {index} ({box.left:.2f}, {box.bottom:.2f}): {text or 'no markers'}")

with open(os.path.join(args.out, "windows.txt"), "w") as summary:
    summary.write("\n".join(lines) + "\n")

judged = {rule: number for rule, number in totals.items()
          if scopes.get(rule) != "everywhere" and not rule.endswith(" over macros")}
print(f"the kit's deck on {len(windows)} of {count} windows ({args.columns} x {args.rows}, "
      f"{width:.3f} x {height:.3f} um)")
for rule in sorted(totals):
    print(f"{rule:24s} {totals[rule]:8d}  {'judged' if rule in judged else 'not judged'}")
print(f"drc_unjudged_markers {sum(totals.values()) - sum(judged.values())}")
print(f"drc_judged_markers {sum(judged.values())}")
for line in failed:
    print(line)
if failed or judged:
    print("drc_windows FAIL")
    sys.exit(1)
print("drc_windows PASS")
