#!/usr/bin/env python3
import argparse
import sys

# Importing check_chains runs this script again under OpenROAD's own
# interpreter when odb is missing.
from check_chains import BALANCE, CHAINS, LIMIT_SHARE, odb, stitching_length, trace, wire_length
from check_floorplan import settings

SLVT_SHARE = 0.28
UTILIZATION_BAND = 2.0
SUPPLY = ("POWER", "GROUND")

# Logic cells are the standard cells with a function: gates, flops, latches,
# clock gates, clock and hold buffers, and tie cells. Well taps, end caps,
# fillers, decaps and antenna diodes are physical only, and macros are not
# standard cells.
LOGIC = ("CORE", "CORE_TIEHIGH", "CORE_TIELOW")
SLVT_SUFFIX = "_ASAP7_75t_SL"

results = []


def report(key, figure, limit, passed):
    verdict = "PASS" if passed else "FAIL"
    results.append(verdict)
    print(f"{key} {figure} limit {limit} {verdict}")


def trace_chain(block, number):
    # Walks back from scan_out through QN to SI and through lockup latches,
    # and returns the flops and every hop, or None where the chain is broken.
    flops = []
    hops = []
    load = block.findBTerm(f"scan_out[{number}]")
    net = load.getNet() if load is not None else None
    seen = set()
    while net is not None:
        source, _, path = trace(net)
        hops.append((path, load))
        if isinstance(source, odb.dbBTerm):
            return (flops, hops) if source.getName() == f"scan_in[{number}]" else None
        if source is None or source.getInst().getName() in seen:
            return None
        inst = source.getInst()
        seen.add(inst.getName())
        master = inst.getMaster().getName()
        if master.startswith("SDFH"):
            flops.append(inst)
            load = inst.findITerm("SI")
        elif master.startswith("DLL"):
            clock = inst.findITerm("CLK")
            hops.append((trace(clock.getNet())[2], clock))
            load = inst.findITerm("D")
        else:
            return None
        net = load.getNet()
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="routed database, or a placed one for every check but stitching")
    parser.add_argument("--settings", default="flow/settings.mk", help="the flow's settings")
    parser.add_argument("--limit", action="append", default=[], metavar="KEY=PERCENT",
                        help="a tighter limit for one check, for example slvt_share=10")
    arguments = parser.parse_args()

    # limits
    limits = {
        "slvt_share": 100 * SLVT_SHARE,
        "utilization": UTILIZATION_BAND,
        "scan_chain_balance": 100 * BALANCE,
        "scan_stitching_wirelength": 100 * LIMIT_SHARE,
    }
    for item in arguments.limit:
        key, _, value = item.partition("=")
        if key not in limits:
            parser.error(f"no check {key}")
        looser = float(value) > limits[key]
        if looser:
            parser.error(f"{item} would loosen the limit of {limits[key]:g}%")
        limits[key] = float(value)

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    insts = list(block.getInsts())

    # SLVT share
    logic = [inst for inst in insts if inst.getMaster().getType() in LOGIC]
    slvt = sum(1 for inst in logic if inst.getMaster().getName().endswith(SLVT_SUFFIX))
    share = 100 * slvt / len(logic)
    print(f"{slvt} SLVT cells of {len(logic)} logic cells")
    report("slvt_share", f"{share:.2f}%", f"{limits['slvt_share']:g}%", share <= limits["slvt_share"])

    # utilization
    # Cells and macros over the core, as the plan sizes the die. Well taps and
    # end caps count, since they hold row space. Fillers and decaps only fill
    # what is left, so they do not. Utilization is a target, so the figure
    # fails when it strays from it either way.
    target = float(settings(arguments.settings)["CORE_UTILIZATION"])
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts
               if inst.getMaster().getType() != "CORE_SPACER")
    core = block.getCoreArea()
    utilization = 100 * area / core.area()
    print(f"{area / micron ** 2:.0f} um2 of cells and macros in a core of {core.area() / micron ** 2:.0f} um2")
    report("utilization", f"{utilization:.2f}%", f"{target:g} +/- {limits['utilization']:g} points",
           abs(utilization - target) <= limits["utilization"])

    # scan chain balance
    chains = [trace_chain(block, number) for number in range(CHAINS)]
    broken = [number for number, chain in enumerate(chains) if chain is None]
    lengths = [len(chain[0]) for chain in chains if chain is not None]
    if broken or not lengths or min(lengths) == 0:
        print(f"chains not traced from scan_out to scan_in: {broken}")
        report("scan_chain_balance", "broken", f"{limits['scan_chain_balance']:g}%", False)
    else:
        spread = 100 * (max(lengths) - min(lengths)) / min(lengths)
        print(f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all")
        report("scan_chain_balance", f"{spread:.2f}%", f"{limits['scan_chain_balance']:g}%",
               spread <= limits["scan_chain_balance"])

    # scan stitching wirelength
    # The stitching wire of every traced hop, as stitching_length defines it,
    # over the routed wire of every signal and clock net. Every such net with
    # two pins or more must have its wire, so that a partly routed database
    # is never measured.
    signal = [net for net in block.getNets() if net.getSigType() not in SUPPLY]
    unrouted = [net for net in signal if net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1]
    if unrouted:
        print(f"{len(unrouted)} of {len(signal)} signal nets have no wire, {unrouted[0].getName()} first")
        report("scan_stitching_wirelength", "not routed", f"{limits['scan_stitching_wirelength']:g}%", False)
    elif broken:
        report("scan_stitching_wirelength", "broken", f"{limits['scan_stitching_wirelength']:g}%", False)
    else:
        stitch = stitching_length([hop for chain in chains for hop in chain[1]], True)
        total = sum(wire_length(net) for net in signal)
        share = 100 * stitch / total
        print(f"{stitch / micron:.0f} um of stitching in {total / micron:.0f} um of signal wire")
        report("scan_stitching_wirelength", f"{share:.2f}%", f"{limits['scan_stitching_wirelength']:g}%",
               share <= limits["scan_stitching_wirelength"])

    return 1 if "FAIL" in results else 0


if __name__ == "__main__":
    sys.exit(main())
