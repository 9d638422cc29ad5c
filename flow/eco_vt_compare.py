# Check of the Vt-swap stage's database against the routed layout that the stage read: every net keeps
# its wire entry for entry, every instance keeps its place and orientation, and the masters differ only
# where the list of swaps names them, from its master to its new one. Any other difference fails the check.
# Run as: openroad -python -exit flow/eco_vt_compare.py with ECO_VT_BEFORE, ECO_VT_AFTER and ECO_VT_SWAPS
# set to the two databases and the list.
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
        table[inst.getName()] = (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(),
                                 inst.getPlacementStatus())
    return table


def main():
    before = load(os.environ["ECO_VT_BEFORE"])
    after = load(os.environ["ECO_VT_AFTER"])
    swaps = {}
    with open(os.environ["ECO_VT_SWAPS"]) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4:
                print(f"FAIL: unparsed line in the list of swaps: {line.rstrip()}")
                return 1
            # A cell may be swapped more than once (to SLVT for setup, then back for hold): the chain's
            # first master and last one are what the layouts show.
            name, old, new = fields[0], fields[1], fields[2]
            if name in swaps:
                if swaps[name][1] != old:
                    print(f"FAIL: the list swaps {name} from {old}, after it swapped it to {swaps[name][1]}")
                    return 1
                old = swaps[name][0]
            swaps[name] = (old, new)

    problems = []
    nets_before = {net.getName(): net for net in before.getNets()}
    nets_after = {net.getName(): net for net in after.getNets()}
    if set(nets_before) != set(nets_after):
        problems.append(f"net names differ: {len(set(nets_before) ^ set(nets_after))} nets in one database only")
    changed_wires = [name for name in sorted(set(nets_before) & set(nets_after))
                     if wire_entries(nets_before[name]) != wire_entries(nets_after[name])]
    if changed_wires:
        problems.append(f"{len(changed_wires)} nets have changed wires, among them {changed_wires[:5]}")
    special = sum(1 for net in nets_after.values() if net.isSpecial())

    insts_before = instances(before)
    insts_after = instances(after)
    if set(insts_before) != set(insts_after):
        problems.append(f"instance names differ: {len(set(insts_before) ^ set(insts_after))} in one database only")
    moved = []
    wrong_master = []
    swapped = 0
    for name in sorted(set(insts_before) & set(insts_after)):
        old, new = insts_before[name], insts_after[name]
        if old[1:] != new[1:]:
            moved.append(name)
        expected = swaps.get(name, (old[0], old[0]))
        if old[0] != expected[0] or new[0] != expected[1]:
            wrong_master.append(f"{name}: {old[0]} -> {new[0]}, listed {expected[0]} -> {expected[1]}")
        elif old[0] != new[0]:
            swapped += 1
    if moved:
        problems.append(f"{len(moved)} instances moved or changed orientation or status, among them {moved[:5]}")
    if wrong_master:
        problems.append(f"{len(wrong_master)} masters differ from the list, among them {wrong_master[:5]}")
    missing = [name for name in swaps if name not in insts_after]
    if missing:
        problems.append(f"{len(missing)} listed instances are missing, among them {missing[:5]}")

    changed = sum(1 for old, new in swaps.values() if old != new)
    print(f"nets compared: {len(nets_after)} ({special} special), instances compared: {len(insts_after)}, "
          f"cells in the list: {len(swaps)}, of which changed: {changed}, changes found: {swapped}")
    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        return 1
    print("PASS: the layout differs from the routed one only in the listed masters")
    return 0


sys.exit(main())
