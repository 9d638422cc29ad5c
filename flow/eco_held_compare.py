# Check of a round's database against the layout that the round read: every net that the round's list of
# changes does not name (the held clock nets) keeps its wire entry for entry and its special flag, every
# cell that the list does not name keeps its master, place, orientation and status, every listed net with
# two pins or more has a wire, and what the list names is all that is new or gone. Filler cells are placed
# again by the round, so they are left out. Any other difference fails the check.
# Run as: openroad -python -exit flow/eco_held_compare.py with ECO_HELD_BEFORE, ECO_HELD_AFTER and
# ECO_HELD_CHANGES set to the two databases and the list.
import os
import sys

import odb


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def wire_entries(net):
    wire = net.getWire()
    if wire is None:
        return None
    return tuple((wire.getOpcode(i), wire.getData(i)) for i in range(wire.length()))


def instances(block):
    table = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        table[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient(),
                                 inst.getPlacementStatus())
    return table


def main():
    before = load(os.environ["ECO_HELD_BEFORE"])
    after = load(os.environ["ECO_HELD_AFTER"])
    cells, nets = set(), set()
    with open(os.environ["ECO_HELD_CHANGES"]) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2 or fields[0] not in ("cell", "net"):
                print(f"FAIL: unparsed line in the list of changes: {line.rstrip()}")
                return 1
            (cells if fields[0] == "cell" else nets).add(fields[1])

    problems = []
    nets_before = {net.getName(): net for net in before.getNets()}
    nets_after = {net.getName(): net for net in after.getNets()}
    unlisted = sorted((set(nets_before) ^ set(nets_after)) - nets)
    if unlisted:
        problems.append(f"{len(unlisted)} nets are in one database only and not in the list, among them {unlisted[:5]}")
    held = sorted((set(nets_before) & set(nets_after)) - nets)
    changed_wires = [name for name in held if wire_entries(nets_before[name]) != wire_entries(nets_after[name])]
    if changed_wires:
        problems.append(f"{len(changed_wires)} unlisted nets have changed wires, among them {changed_wires[:5]}")
    flags = [name for name in held if nets_before[name].isSpecial() != nets_after[name].isSpecial()]
    if flags:
        problems.append(f"{len(flags)} unlisted nets changed their special flag, among them {flags[:5]}")
    unrouted = [name for name in sorted(nets & set(nets_after))
                if wire_entries(nets_after[name]) is None
                and len(nets_after[name].getITerms()) + len(nets_after[name].getBTerms()) > 1]
    if unrouted:
        problems.append(f"{len(unrouted)} listed nets have no wire, among them {unrouted[:5]}")

    insts_before = instances(before)
    insts_after = instances(after)
    unlisted = sorted((set(insts_before) ^ set(insts_after)) - cells)
    if unlisted:
        problems.append(f"{len(unlisted)} cells are in one database only and not in the list, among them {unlisted[:5]}")
    kept = sorted((set(insts_before) & set(insts_after)) - cells)
    differ = [name for name in kept if insts_before[name] != insts_after[name]]
    if differ:
        problems.append(f"{len(differ)} unlisted cells changed master, place, orientation or status, among them {differ[:5]}")

    added = len(set(insts_after) - set(insts_before))
    print(f"nets compared: {len(held)} held, {len(nets)} in the list; cells compared: {len(kept)} kept, "
          f"{len(cells)} in the list ({added} added)")
    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        return 1
    print("PASS: the layout differs from the one that the round read only in the listed cells and nets")
    return 0


sys.exit(main())
