#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

try:
    import odb
except ImportError:
    # odb is only served by OpenROAD's own interpreter. The script that was
    # started runs again there, which may be one that imports this one.
    command = ["openroad", "-python", "-no_init", "-no_splash", "-threads", "4",
               "-exit", os.path.abspath(sys.argv[0]), *sys.argv[1:]]
    os.execvp(command[0], command)

CHAINS = 16
BALANCE = 0.01
LIMIT_SHARE = 0.04
EXCLUDED = ["u_tap.*", "*.reset_stage1*", "*.reset_stage2*"]
FIRST_STAGE = "*sync_stage1*"
SEQUENTIAL = re.compile(r"^(DFF|ASYNC_DFF|SDF|DHL|DLL)")
PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")

failures = []


def fail(message):
    failures.append(message)
    print("FAIL: " + message)


def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def trace(net):
    # follow buffers and inverter pairs back to the real driver
    inversions = 0
    path = [net]
    while True:
        source = driver(net)
        if source is None or isinstance(source, odb.dbBTerm):
            return source, inversions, path
        inst = source.getInst()
        master = inst.getMaster().getName()
        if PASS_THROUGH.match(master) or INVERTER.match(master):
            if INVERTER.match(master):
                inversions += 1
            net = inst.findITerm("A").getNet()
            if net is None:
                return None, inversions, path
            path.append(net)
            continue
        return source, inversions, path


def clock_root(net):
    source, _, _ = trace(net)
    if source is None:
        return net.getName()
    if isinstance(source, odb.dbBTerm):
        return source.getName()
    return source.getInst().getName()


def output_pin(inst):
    return "Q" if inst.getMaster().getName().startswith("DLL") else "QN"


def center(thing):
    box = thing.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def key(term):
    if isinstance(term, odb.dbBTerm):
        return term.getName()
    return (term.getInst().getName(), term.getMTerm().getName())


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def half_perimeter(block):
    total = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        points = [center(term) for term in [*net.getITerms(), *net.getBTerms()]]
        if len(points) > 1:
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            total += max(xs) - min(xs) + max(ys) - min(ys)
    return total


def wire_length(net):
    wire = net.getWire()
    return wire.getLength() if wire is not None else 0


def wire_graph(net):
    # Detailed routing writes every segment and via as a path of its own, so
    # the pieces are joined where their points meet on one layer, and a
    # segment is split wherever another piece ends on it.
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    pieces = []
    layer = point = None
    opcode = decoder.next()
    while opcode != decoder.END_DECODE:
        if opcode == decoder.PATH:
            layer, point = decoder.getLayer().getName(), None
        elif opcode in (decoder.POINT, decoder.POINT_EXT):
            new = tuple(decoder.getPoint()[:2])
            if point is not None:
                pieces.append(((layer, *point), (layer, *new)))
            point = new
        elif opcode in (decoder.VIA, decoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == decoder.TECH_VIA else decoder.getVia()
            bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
            pieces.append(((bottom, *point), (top, *point)))
            layer = top if layer == bottom else bottom
        elif opcode in (decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            raise RuntimeError(f"{net.getName()}: wire with junctions, which are not read")
        opcode = decoder.next()

    nodes = {end for piece in pieces for end in piece}
    edges = []
    for a, b in pieces:
        if a[0] != b[0]:
            edges.append((a, b, 0))
            continue
        on = sorted(node for node in nodes if node[0] == a[0]
                    and min(a[1], b[1]) <= node[1] <= max(a[1], b[1])
                    and min(a[2], b[2]) <= node[2] <= max(a[2], b[2]))
        edges += [(p, q, distance(p[1:], q[1:])) for p, q in zip(on, on[1:])]
    return edges, nodes


def pin_nodes(term, nodes):
    if isinstance(term, odb.dbBTerm):
        shapes = [(box.getTechLayer().getName(), box) for pin in term.getBPins() for box in pin.getBoxes()]
    else:
        shapes = [(layer.getName(), rect) for layer, rect in term.getGeometries()]
    found = {node for node in nodes for layer, box in shapes
             if node[0] == layer and box.xMin() <= node[1] <= box.xMax() and box.yMin() <= node[2] <= box.yMax()}
    if not found:
        raise RuntimeError(f"{term.getName() if isinstance(term, odb.dbBTerm) else key(term)}: no routed point on its pin")
    return found


def kept_length(edges, ends):
    # wire left once every dangling end that is not a pin is trimmed away
    touching = {}
    for index, (a, b, _) in enumerate(edges):
        touching.setdefault(a, set()).add(index)
        touching.setdefault(b, set()).add(index)
    alive = set(range(len(edges)))
    leaves = [node for node, found in touching.items() if len(found) == 1 and node not in ends]
    while leaves:
        node = leaves.pop()
        if len(touching[node]) != 1:
            continue
        index = touching[node].pop()
        alive.discard(index)
        a, b, _ = edges[index]
        other = b if a == node else a
        touching[other].discard(index)
        if len(touching[other]) == 1 and other not in ends:
            leaves.append(other)
    return sum(edges[index][2] for index in alive)


def branch_length(net, pin):
    # the routed wire that serves pin alone, which trimming removes once pin
    # is no longer an end of the net
    edges, nodes = wire_graph(net)
    ends = {key(term): pin_nodes(term, nodes) for term in [*net.getITerms(), *net.getBTerms()]}
    others = set().union(*(found for name, found in ends.items() if name != key(pin)))
    return kept_length(edges, set().union(*ends.values())) - kept_length(edges, others)


def stitching_length(hops, routed):
    return sum(hop_lengths(hops, routed))


def hop_lengths(hops, routed):
    # Stitching wire is the wire that is there only to carry scan data. A hop
    # runs from a chain element's output (a flop's QN, a lockup latch's Q) or
    # scan_in to the next scan input (SI, a lockup latch's D or scan_out).
    # Walking back from the scan input, a net that feeds nothing else counts
    # whole, and so do the nets of the buffers behind it. The first net that
    # also feeds other logic, usually the flop's own QN net, counts only for
    # the branch that serves the scan input alone. Each lockup latch's clock
    # pin is a hop of its own. scan_en and the clock tree are not stitching.
    lengths = []
    counted = set()
    for path, load in hops:
        stitch = 0
        scan_pin = load
        for net in path:
            if net.getName() in counted:
                break
            others = [iterm for iterm in net.getITerms()
                      if iterm.isInputSignal() and key(iterm) != key(scan_pin)]
            others += [bterm for bterm in net.getBTerms()
                       if bterm.getIoType() == "OUTPUT" and key(bterm) != key(scan_pin)]
            source = driver(net)
            if (others or source is None) and routed:
                stitch += branch_length(net, scan_pin)
                break
            if others or source is None:
                # A functional net grows by the scan pin's distance to its
                # nearest other pin, as a Steiner tree would join it.
                terms = others + ([source] if source is not None else [])
                stitch += min(distance(center(term), center(scan_pin)) for term in terms)
                break
            counted.add(net.getName())
            stitch += wire_length(net) if routed else distance(center(source), center(scan_pin))
            if isinstance(source, odb.dbBTerm):
                break
            scan_pin = source.getInst().findITerm("A")
        lengths.append(stitch)
    return lengths


def read_chains(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["chain", "position", "kind", "instance", "branch", "clock"]:
            fail(f"{path}: unexpected header {header}")
            return chains
        for number, line in enumerate(handle, start=2):
            fields = line.split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
                continue
            chain, position, kind, instance, _, _ = fields
            chains.setdefault(int(chain), []).append((int(position), kind, instance))
    for chain in chains.values():
        chain.sort()
    return chains


def print_branches(hop_branches, lengths, branch_flops, micron):
    # A hop belongs to the branch of the element whose input it feeds, so the
    # D and clock hops of a lockup latch count for the branch that launches
    # into it, and the hop to scan_out for the chain's last flop. A group
    # joins the branches whose gate names differ only in their indices.
    hops = {}
    for branch, length in zip(hop_branches, lengths):
        count, total = hops.get(branch, (0, 0))
        hops[branch] = (count + 1, total + length)
    groups = {}
    for branch, (count, total) in hops.items():
        group = re.sub(r"\\?\[\d+\\?\]", "[*]", branch)
        members, flops, hop_count, length = groups.get(group, (0, 0, 0, 0))
        groups[group] = (members + 1, flops + branch_flops.get(branch, 0), hop_count + count, length + total)

    print("branch flops hops stitching_um um_per_hop")
    for branch in sorted(hops):
        count, total = hops[branch]
        print(f"{branch} {branch_flops.get(branch, 0)} {count} {total / micron:.1f} {total / micron / count:.2f}")
    print("group branches flops hops stitching_um um_per_hop")
    for group in sorted(groups):
        members, flops, count, total = groups[group]
        print(f"{group} {members} {flops} {count} {total / micron:.1f} {total / micron / count:.2f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="chain description written by scan_stitch.tcl")
    parser.add_argument("database", help="stitched, placed or routed database")
    parser.add_argument("--per-branch", action="store_true",
                        help="also print the flops, hops and stitching of each clock branch")
    arguments = parser.parse_args()

    for path in (arguments.chains, arguments.database):
        if not os.path.isfile(path):
            print(f"FAIL: {path} does not exist")
            return 1
    chains = read_chains(arguments.chains)
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    # chain count and positions
    if sorted(chains) != list(range(CHAINS)):
        fail(f"chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for number, chain in chains.items():
        if [entry[0] for entry in chain] != list(range(len(chain))):
            fail(f"chain {number}: positions are not 0 to {len(chain) - 1}")

    # every flop but the exclusions on exactly one chain
    sequential = {}
    for inst in block.getInsts():
        if SEQUENTIAL.match(inst.getMaster().getName()):
            sequential[inst.getName()] = inst
    listed = {}
    for number, chain in chains.items():
        for position, kind, name in chain:
            if name in listed:
                fail(f"{name} is on chain {listed[name][0]} and chain {number}")
            listed[name] = (number, position, kind)
            inst = sequential.get(name)
            if inst is None:
                fail(f"chain {number} position {position}: {name} is not a flop or latch in the database")
                continue
            master = inst.getMaster().getName()
            if kind == "flop" and not master.startswith("SDFH"):
                fail(f"{name} is listed as a flop but is {master}")
            if kind == "latch" and not master.startswith("DLL"):
                fail(f"{name} is listed as a latch but is {master}")
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in EXCLUDED):
                fail(f"{name} is excluded from scan but on chain {number}")
    excluded = 0
    for name, inst in sequential.items():
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in EXCLUDED):
            excluded += 1
        elif name not in listed:
            fail(f"{name} ({inst.getMaster().getName()}) is on no chain")

    # connections, latches and chain ends
    lengths = []
    latches = 0
    branches = set()
    hop_nets = []
    hop_branches = []
    branch_flops = {}
    for number in sorted(chains):
        chain = [(kind, sequential.get(name), name) for _, kind, name in chains[number]]
        if any(inst is None for _, inst, _ in chain):
            continue
        lengths.append(sum(1 for kind, _, _ in chain if kind == "flop"))
        scan_in = block.findBTerm(f"scan_in[{number}]")
        scan_out = block.findBTerm(f"scan_out[{number}]")
        previous = None
        previous_kind = None
        last_flop = None
        for kind, inst, name in chain:
            if kind == "flop":
                branch = clock_root(inst.findITerm("CLK").getNet())
                branches.add(branch)
                branch_flops[branch] = branch_flops.get(branch, 0) + 1
                if last_flop is not None:
                    last_branch = clock_root(last_flop.findITerm("CLK").getNet())
                    if branch != last_branch and previous_kind != "latch":
                        fail(f"chain {number}: no lockup latch between {last_flop.getName()} ({last_branch}) and {name} ({branch})")
                    if branch == last_branch and previous_kind == "latch":
                        fail(f"chain {number}: lockup latch {previous.getName()} inside branch {branch}")
                se_net = inst.findITerm("SE").getNet()
                source, _, _ = trace(se_net) if se_net is not None else (None, 0, [])
                if not (isinstance(source, odb.dbBTerm) and source.getName() == "scan_en"):
                    fail(f"{name}: SE is not driven by scan_en")
                input_pin = "SI"
                last_flop = inst
            else:
                latches += 1
                branch = clock_root(inst.findITerm("CLK").getNet())
                if previous_kind != "flop":
                    fail(f"chain {number}: latch {name} does not follow a flop")
                else:
                    flop_clock = clock_root(previous.findITerm("CLK").getNet())
                    if branch != flop_clock:
                        fail(f"chain {number}: latch {name} is clocked by {branch}, the flop before it by {flop_clock}")
                clock = inst.findITerm("CLK")
                hop_nets.append((trace(clock.getNet())[2], clock))
                hop_branches.append(branch)
                if previous is not None and fnmatch.fnmatchcase(previous.getName(), FIRST_STAGE):
                    fail(f"chain {number}: synchronizer first stage {previous.getName()} feeds lockup latch {name}")
                input_pin = "D"

            net = inst.findITerm(input_pin).getNet()
            source, inversions, path = trace(net) if net is not None else (None, 0, [])
            if previous is None:
                expected = scan_in
                good = source is not None and isinstance(source, odb.dbBTerm) and source.getName() == scan_in.getName()
            else:
                expected = previous
                good = (source is not None and not isinstance(source, odb.dbBTerm)
                        and source.getInst().getName() == previous.getName()
                        and source.getMTerm().getName() == output_pin(previous))
            if not good or inversions % 2:
                what = expected.getName()
                fail(f"chain {number}: {name}/{input_pin} is not driven by {what}")
            hop_nets.append((path, inst.findITerm(input_pin)))
            hop_branches.append(branch)
            previous = inst
            previous_kind = kind

        if previous_kind == "latch":
            fail(f"chain {number} ends on a latch")
        if previous is not None:
            source, inversions, path = trace(scan_out.getNet())
            good = (source is not None and not isinstance(source, odb.dbBTerm)
                    and source.getInst().getName() == previous.getName())
            if not good or inversions % 2:
                fail(f"chain {number}: scan_out[{number}] is not driven by {previous.getName()}")
            hop_nets.append((path, scan_out))
            hop_branches.append(branch)
            if fnmatch.fnmatchcase(previous.getName(), FIRST_STAGE):
                fail(f"chain {number} ends on synchronizer first stage {previous.getName()}")

    # balance
    if lengths:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        print(f"chain lengths: {' '.join(str(length) for length in lengths)}")
        print(f"flops on chains: {sum(lengths)}, excluded: {excluded}, branches: {len(branches)}, lockup latches: {latches}")
        print(f"length spread: {100 * spread:.2f}% (limit {100 * BALANCE:.0f}%)")
        if spread > BALANCE:
            fail(f"chain lengths differ by {100 * spread:.2f}%")

    # stitching wirelength
    routed = any(net.getWire() is not None for net in block.getNets())
    lengths = hop_lengths(hop_nets, routed)
    stitch = sum(lengths)
    if routed:
        total = sum(wire_length(net) for net in block.getNets()
                    if net.getSigType() not in ("POWER", "GROUND"))
        share = stitch / total if total else 1.0
        print(f"stitching wirelength: {stitch / micron:.0f} um of {total / micron:.0f} um routed, "
              f"{100 * share:.2f}% (limit {100 * LIMIT_SHARE:.0f}%)")
        if share > LIMIT_SHARE:
            fail(f"stitching takes {100 * share:.2f}% of the routed wirelength")
    else:
        print(f"stitching wirelength: about {stitch / micron:.0f} um from pin distances, database not routed")
        print(f"signal wirelength: about {half_perimeter(block) / micron:.0f} um as half perimeters")

    if arguments.per_branch:
        print_branches(hop_branches, lengths, branch_flops, micron)

    if failures:
        print(f"FAIL: {len(failures)} errors")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
