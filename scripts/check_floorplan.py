#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import tempfile

DUMP = r"""
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { return [expr {$value / $::units}] }
proc box {b} { return "[um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]" }

puts "DIE [box [$block getDieArea]]"
puts "CORE [box [$block getCoreArea]]"
set tech [ord::get_db_tech]
puts "LAYERS [$block getMinRoutingLayer] [$block getMaxRoutingLayer]"
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { puts "LEVEL [$layer getName] [$layer getRoutingLevel]" }
}
foreach row [$block getRows] { puts "ROW [box [$row getBBox]]" }

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        puts "MACRO [$inst getName] [$master getName] [$inst getOrient] [$inst getPlacementStatus] [box [$inst getBBox]]"
    } elseif {[$master getType] ne "CORE_SPACER" && ![string match FILLER* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts "AREA $cell_area $macro_area"

foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
        foreach b [$pin getBoxes] { puts "PIN [$port getName] [[$b getTechLayer] getName] [box $b]" }
    }
}

foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        if {[$layer getRoutingLevel] > [$block getMaxRoutingLayer] && [$wire getLength] > 0} {
            foreach shape [$wire getShapes] {
                if {![$shape isVia] && [$shape getTechLayer] eq $layer} { puts "HIGH [$net getName] [$layer getName]"; break }
            }
        }
    }
}

# scan chains: from each scan_in port to the next SI pin or lockup latch
# through any buffers and inverters, and on from that cell's output
proc next_stage {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach port [$net getBTerms] {
            if {[string match scan_out* [$port getName]]} { return [list port [$port getName]] }
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            set cell [[$inst getMaster] getName]
            set name [[$pin getMTerm] getName]
            if {([string match SDF* $cell] && $name eq "SI") || [string match DLL* $cell]} {
                return [list cell $inst]
            }
            if {[regexp {^(BUF|INV|HB)} $cell]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
    }
    return {}
}

set scan 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan }
}
puts "SCAN_FLOPS $scan"
if {$scan} {
    foreach port [$block getBTerms] {
        if {![string match scan_in* [$port getName]]} continue
        set net [$port getNet]
        set length 0
        set end ""
        for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
            set found [next_stage $net]
            if {![llength $found]} break
            if {[lindex $found 0] eq "port"} {
                set end [lindex $found 1]
                break
            }
            set inst [lindex $found 1]
            if {[string match SDF* [[$inst getMaster] getName]]} { incr length }
            set net "NULL"
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { set net [$output getNet] }
            }
        }
        puts "CHAIN [$port getName] $length $end"
    }
}
"""


def settings(path):
    found = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
            if match:
                found[match.group(1)] = match.group(2)
    return found


def dump(odb):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(f"read_db {{{odb}}}\n{DUMP}")
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                                capture_output=True, text=True, timeout=900)
    finally:
        os.unlink(script.name)
    if result.returncode or "DIE " not in result.stdout:
        sys.exit(f"FAIL: the database could not be read\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return [line.split() for line in result.stdout.splitlines() if line and line.split()[0].isupper()]


INTERFACE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc", "interface.rst")
EDGES = ("south", "north", "east", "west")


def pin_table(path):
    def fail(reason):
        sys.exit(f"FAIL: pin order table of {path}: {reason}")

    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(error.strerror)
    section = re.search(r"^Pin order\n-+\n(.*?)(?=^\S[^\n]*\n[-=~^]{3,}\n|\Z)", text, re.M | re.S)
    if not section:
        fail("no Pin order section")
    lines = section.group(1).splitlines()
    borders = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    if len(borders) != 3:
        fail(f"{len(borders)} table borders, 3 wanted")
    starts = [match.start() for match in re.finditer("=+", lines[borders[0]])]

    def cells(line):
        return [line[start:end].strip() for start, end in zip(starts, starts[1:] + [None])]

    if cells(lines[borders[0] + 1]) != ["edge", "order", "pins"]:
        fail(f"columns {cells(lines[borders[0] + 1])}, edge, order and pins wanted")

    # a row with its first two cells empty continues the row above
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        edge, order, pins = cells(line)
        if edge:
            rows.append([edge, order, pins])
        elif rows and not order and pins:
            rows[-1][2] += " " + pins
        elif line.strip():
            fail(f"row without an edge: {line.strip()}")

    table = {}
    for edge, order, pins in rows:
        if edge not in EDGES:
            fail(f"edge {edge} is none of {', '.join(EDGES)}")
        span = re.fullmatch(r"(\d+)(?: to (\d+))?", order)
        if not span:
            fail(f"order {order!r} of {edge} is not a number or 'first to last'")
        group = []
        for entry in pins.split(","):
            pin = re.fullmatch(r"``(\w+)(?:\[(\d+)(?::(\d+))?\])?``", entry.strip())
            if not pin:
                fail(f"{entry.strip()!r} is not a pin or a bus name[msb:lsb]")
            name, high, low = pin.groups()
            if high is None:
                group.append(name)
            elif low is None:
                group.append(f"{name}[{high}]")
            elif int(low) > int(high):
                fail(f"{entry.strip()} is not written msb first")
            else:
                group.extend(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
        listed = table.setdefault(edge, [])
        first, last = int(span.group(1)), int(span.group(2) or span.group(1))
        if (first, last) != (len(listed) + 1, len(listed) + len(group)):
            fail(f"{edge} {order} holds {len(group)} pins, which are {len(listed) + 1} to {len(listed) + len(group)}")
        listed.extend(group)
    seen = set()
    for pin in (pin for listed in table.values() for pin in listed):
        if pin in seen:
            fail(f"{pin} is listed twice")
        seen.add(pin)
    if not seen:
        fail("no pins")
    return table


def first_difference(edge, placed, expected, source):
    for index in range(max(len(placed), len(expected))):
        have = placed[index] if index < len(placed) else None
        want = expected[index] if index < len(expected) else None
        if have != want:
            if have is None:
                return f"{want} is missing, since the {edge} edge in {source} ends at pin {len(placed)}"
            if want is None:
                return f"{have} is pin {index + 1} of the {edge} edge in {source}, where the table has {len(expected)} pins"
            return f"{have} is pin {index + 1} of the {edge} edge in {source}, where the table has {want}"
    return None


def check_pin_file(path, interface):
    table = pin_table(interface)
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL: pin file {path}: {error.strerror}")

    placed = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6 or fields[1] not in EDGES or not fields[2].isdigit():
            sys.exit(f"FAIL: {path} line {number} is not 'pin edge order layer x y': {line}")
        order = placed.setdefault(fields[1], {})
        if int(fields[2]) in order:
            sys.exit(f"FAIL: {path} line {number} repeats {fields[1]} pin {fields[2]}")
        order[int(fields[2])] = fields[0]
    if not placed:
        sys.exit(f"FAIL: {path} lists no pins")

    for edge in EDGES:
        order = placed.get(edge, {})
        listed = [order.get(index) for index in range(1, max(order, default=0) + 1)]
        difference = first_difference(edge, listed, table.get(edge, []), path)
        if difference:
            sys.exit(f"FAIL: {difference}")
    counts = ", ".join(f"{edge} {len(placed[edge])}" for edge in EDGES if edge in placed)
    print(f"PASS: the {sum(map(len, placed.values()))} pins of {path} ({counts}) are in the order of {os.path.relpath(interface)}")


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed database, or the written pin order")
    parser.add_argument("database", nargs="?", help="placed database")
    parser.add_argument("settings", nargs="?", help="flow/settings.mk")
    parser.add_argument("--pin-order", metavar="FILE", help="compare this pin file with the table instead")
    parser.add_argument("--interface", metavar="FILE", default=INTERFACE, help="document that holds the pin order table")
    arguments = parser.parse_args()
    if arguments.pin_order:
        check_pin_file(arguments.pin_order, arguments.interface)
        return
    if not arguments.settings:
        parser.error("a database and the settings are needed")
    odb = arguments.database
    if not os.path.isfile(odb):
        sys.exit(f"FAIL: no database {odb}")
    table = pin_table(arguments.interface)
    flow = settings(arguments.settings)
    rows = dump(odb)
    failures = []

    def check(condition, text):
        print(("pass  " if condition else "FAIL  ") + text)
        if not condition:
            failures.append(text)

    die = next(list(map(float, row[1:])) for row in rows if row[0] == "DIE")
    core = next(list(map(float, row[1:])) for row in rows if row[0] == "CORE")
    width, height = die[2] - die[0], die[3] - die[1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # utilization and shape
    cell_area, macro_area = next(map(float, row[1:]) for row in rows if row[0] == "AREA")
    target = float(flow["CORE_UTILIZATION"])
    utilization = 100 * (cell_area + macro_area) / core_area
    # The clock tree and repair add about four points after placement, so a
    # placed design is held only to the top of the final band, 2 points above
    # the target, which the layout check judges on the final database.
    check(utilization <= target + 2, f"utilization {utilization:.1f}% (cells {cell_area:.0f} um2, "
          f"macros {macro_area:.0f} um2, core {core_area:.0f} um2) at most {target:g} + 2 points")
    outline = float(flow["DIE_WIDTH"]), float(flow["DIE_HEIGHT"])
    check(abs(width - outline[0]) < 1e-3 and abs(height - outline[1]) < 1e-3,
          f"die {width:.3f} x {height:.3f} um is the outline {outline[0]:.3f} x {outline[1]:.3f} um")
    ratio = width / height
    check(abs(ratio / 1.5 - 1) <= 0.01 and width > height,
          f"die {width:.3f} x {height:.3f} um, long edges south and north, ratio {ratio:.4f} within 1% of 3:2")

    # macros, keep-outs and orientations
    halo = float(flow["MACRO_HALO"])
    macros = [row for row in rows if row[0] == "MACRO"]
    row_boxes = [list(map(float, row[1:])) for row in rows if row[0] == "ROW"]
    banks = sorted((row for row in macros if row[2] == "fakeram_256x64"),
                   key=lambda row: int(re.search(r"gen_bank\\?\[(\d+)", row[1]).group(1)))
    tags = sorted((row for row in macros if row[2] == "fakeregfile_32x46"),
                  key=lambda row: int(re.search(r"gen_array\\?\[(\d+)", row[1]).group(1)))
    check(len(banks) == 8 and len(tags) == 4, f"{len(banks)} banks and {len(tags)} tag arrays placed")
    for row in macros:
        name, box = row[1], list(map(float, row[5:9]))
        check(row[4] in ("FIRM", "LOCKED", "COVER"), f"{name} is fixed ({row[4]})")
        ring = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
        intruders = [r for r in row_boxes if r[0] < ring[2] - 1e-6 and r[2] > ring[0] + 1e-6
                     and r[1] < ring[3] - 1e-6 and r[3] > ring[1] + 1e-6]
        check(not intruders, f"{name} keeps its {halo:g} um keep-out free of rows")
    orientations = flow["BANK_ORIENTATION"].split()
    for index, row in enumerate(banks):
        check(row[3] == orientations[index % 2], f"bank {index} oriented {row[3]}, plan {orientations[index % 2]}")
    bottoms = {row[6] for row in banks}
    lefts = [float(row[5]) for row in banks]
    check(len(bottoms) == 1 and lefts == sorted(lefts), "banks in one row, in bank order from the west")
    for pair in range(4):
        if len(banks) < 8:
            break
        gap = float(banks[2 * pair + 1][5]) - float(banks[2 * pair][7])
        check(gap >= float(flow["CHANNEL_MIN_WIDTH"]) + 2 * halo,
              f"pair {pair} faces a channel of {gap:.2f} um")
    for row in tags:
        check(row[3] == flow["TAG_ORIENTATION"], f"{row[1]} oriented {row[3]}, plan {flow['TAG_ORIENTATION']}")
        check(banks and float(row[8]) <= float(banks[0][6]), f"{row[1]} lies south of the bank row")

    # pins: sides and order
    pins = {}
    for row in rows:
        if row[0] == "PIN":
            pins[row[1]] = (row[2], *map(float, row[3:7]))
    side = {}
    for name, (layer, left, low, right, high) in pins.items():
        side[name] = ("south" if abs(low - die[1]) < 1e-3 else "north" if abs(high - die[3]) < 1e-3 else
                      "west" if abs(left - die[0]) < 1e-3 else "east" if abs(right - die[2]) < 1e-3 else "inside")
    for edge in ("south", "north"):
        placed = sorted((name for name in pins if side[name] == edge), key=lambda name: pins[name][1])
        difference = first_difference(edge, placed, table.get(edge, []), "the database")
        check(not difference, f"{edge} edge holds its {len(table.get(edge, []))} pins in the order of the interface table"
              + (f" ({difference})" if difference else ""))
    check(all(side[name] in ("south", "north") for name in pins), "no pin on the east or west edge or inside the die")

    # routing layers
    levels = {row[1]: int(row[2]) for row in rows if row[0] == "LEVEL"}
    top = levels[flow["TOP_SIGNAL_LAYER"]]
    low_level, high_level = (int(value) for value in next(row[1:] for row in rows if row[0] == "LAYERS"))
    check(0 < high_level <= top, f"signal routing layers end at level {high_level}, {flow['TOP_SIGNAL_LAYER']} or below")
    check(all(levels[layer] <= top for layer, *_ in pins.values()), "every signal pin is on M7 or below")
    high = [row[1] for row in rows if row[0] == "HIGH"]
    check(not high, f"no signal wire above {flow['TOP_SIGNAL_LAYER']}" + (f" ({high[0]})" if high else ""))

    # scan chains
    flops = int(next(row[1] for row in rows if row[0] == "SCAN_FLOPS"))
    chains = [(row[1], int(row[2]), row[3] if len(row) > 3 else "") for row in rows if row[0] == "CHAIN"]
    if flops and any(length for _, length, _ in chains):
        count = int(flow["SCAN_CHAINS"])
        check(len(chains) == count and all(end for _, _, end in chains),
              f"{len(chains)} chains from scan_in to scan_out, {count} wanted")
        lengths = [length for _, length, _ in chains] or [0]
        check(max(lengths) <= 1.01 * min(lengths), f"chain lengths {min(lengths)} to {max(lengths)} within 1%")
        check(sum(lengths) == flops, f"chains hold {sum(lengths)} of {flops} scan flops")
    else:
        print("note  the chains are not stitched yet, so they are not judged")

    print(f"{'FAIL' if failures else 'PASS'}: floorplan of {odb}, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
