# Functional ECO patch
#
# Carries the fan-in cones of the registers whose next state differs between
# two syntheses into a routed database.  Run under openroad -python with:
#
#   OLD_SYNTH  synthesized database of the routed design's RTL (1_synth.odb)
#   NEW_SYNTH  synthesized database of the changed RTL
#   ROUTED     routed database to patch
#   PATCHED    database to write
#   REPORT     summary (JSON); the removed cells go beside it, one per line
#   REGISTERS  the changed registers, as names with * wildcards
#
# Every net of both syntheses gets a digest of its logic cone, taken back to
# registers, macros, ports and constants, which are named.  The cone of each
# changed register is built from the new synthesis, gate by gate, until a net
# has a digest that the old synthesis also has: that net is found in the
# routed database through its old driver, which keeps its name there, and is
# reused.  Registers outside the list keep their logic, although synthesis
# may have shared it differently; sign-off's equivalence check judges them.  New cells and nets
# are named eco_*, and are left unplaced for the physical stage.  Cells of
# the old cones that drive nothing afterwards are removed.

import collections
import fnmatch
import hashlib
import json
import os
import re
import sys

import odb

sys.setrecursionlimit(100000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
DRIVE = re.compile(r"(x|xp)\d+(p\d+)?f?$")


def log(text):
    print(f"eco functional: {text}", flush=True)


def register_key(name):
    return FLOP_SUFFIX.sub("", name)


def cell_function(master):
    base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master.getName())
    return DRIVE.sub("", base)


def is_leaf(master):
    return master.getType() == "BLOCK" or SEQUENTIAL.match(master.getName()) is not None


def is_tie(master):
    return master.getType() in ("CORE_TIEHIGH", "CORE_TIELOW")


def is_buffer(master):
    return cell_function(master) in ("BUF", "HB1", "HB2", "HB3", "HB4")


def signal_iterms(inst, output):
    terms = []
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        if (mterm.getIoType() == "OUTPUT") == output:
            terms.append(iterm)
    return sorted(terms, key=lambda iterm: iterm.getMTerm().getName())


def driver(net):
    for iterm in net.getITerms():
        if iterm.getMTerm().getIoType() == "OUTPUT" and iterm.getMTerm().getSigType() not in ("POWER", "GROUND"):
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return bterm
    return None


def loads(net):
    count = len([bterm for bterm in net.getBTerms() if bterm.getIoType() != "INPUT"])
    for iterm in net.getITerms():
        if iterm.getMTerm().getIoType() != "OUTPUT":
            count += 1
    return count


class Synthesis:
    """A synthesized netlist with a logic digest for each net"""

    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.registers = {}
        for inst in self.block.getInsts():
            if is_leaf(inst.getMaster()) and inst.getMaster().getType() != "BLOCK":
                key = register_key(inst.getName())
                if key in self.registers:
                    raise SystemExit(f"eco functional: register name {key} is not unique in {path}")
                self.registers[key] = inst
        self.digests = {}
        self.by_digest = collections.defaultdict(list)
        for net in self.block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            self.by_digest[self.digest(net)].append(net)
        log(f"{path}: {len(self.registers)} registers, {len(self.digests)} nets")

    def leaf_text(self, source):
        if isinstance(source, odb.dbBTerm):
            return "port " + source.getName()
        inst = source.getInst()
        master = inst.getMaster()
        pin = source.getMTerm().getName()
        if master.getType() == "BLOCK":
            return f"macro {inst.getName()} {pin}"
        if is_leaf(master):
            return f"register {register_key(inst.getName())} {pin}"
        if is_tie(master):
            return "constant " + master.getType()
        return None

    def digest(self, net):
        # Iterative post-order walk, since cones can be deep
        stack = [net]
        while stack:
            current = stack[-1]
            if current.getId() in self.digests:
                stack.pop()
                continue
            source = driver(current)
            if source is None:
                self.digests[current.getId()] = hashlib.sha1(b"undriven " + current.getName().encode()).hexdigest()
                stack.pop()
                continue
            leaf = self.leaf_text(source)
            if leaf is not None:
                self.digests[current.getId()] = hashlib.sha1(leaf.encode()).hexdigest()
                stack.pop()
                continue
            inputs = [iterm.getNet() for iterm in signal_iterms(source.getInst(), False)]
            waiting = [n for n in inputs if n is not None and n.getId() not in self.digests]
            if waiting:
                stack.extend(waiting)
                continue
            parts = [source.getInst().getMaster().getName(), source.getMTerm().getName()]
            for iterm in signal_iterms(source.getInst(), False):
                input_net = iterm.getNet()
                value = self.digests[input_net.getId()] if input_net is not None else "open"
                parts.append(f"{iterm.getMTerm().getName()}={value}")
            self.digests[current.getId()] = hashlib.sha1(" ".join(parts).encode()).hexdigest()
            stack.pop()
        return self.digests[net.getId()]


old = Synthesis(os.environ["OLD_SYNTH"])
new = Synthesis(os.environ["NEW_SYNTH"])

# Compare the registers
missing = sorted(set(old.registers) - set(new.registers))
added = sorted(set(new.registers) - set(old.registers))
if missing or added:
    raise SystemExit(f"eco functional: registers differ: removed {missing[:10]}, added {added[:10]}")

patterns = os.environ["REGISTERS"].split()
changed = []
for pattern in patterns:
    matched = sorted(key for key in new.registers if fnmatch.fnmatchcase(key.replace("\\", ""), pattern))
    if not matched:
        raise SystemExit(f"eco functional: {pattern} matches no register")
    changed.extend(key for key in matched if key not in changed)

# Note the registers whose cone reads differently without being listed
for key, new_inst in sorted(new.registers.items()):
    new_net = new_inst.findITerm("D").getNet() if new_inst.findITerm("D") is not None else None
    old_net = old.registers[key].findITerm("D").getNet() if old.registers[key].findITerm("D") is not None else None
    if key in changed or new_net is None or old_net is None:
        continue
    if new.digest(new_net) != old.digest(old_net):
        log(f"{key} is built differently and kept as it is")
log(f"{len(changed)} registers change")
if not changed:
    raise SystemExit("eco functional: no register changes")

# Read the routed database
routed_db = odb.dbDatabase.create()
odb.read_db(routed_db, os.environ["ROUTED"])
block = routed_db.getChip().getBlock()
routed_registers = {}
for inst in block.getInsts():
    if is_leaf(inst.getMaster()) and inst.getMaster().getType() != "BLOCK":
        routed_registers[register_key(inst.getName())] = inst
cells_before = block.getInsts().__len__()


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        raise SystemExit(f"eco functional: port {name} is not in the routed database")
    net = bterm.getNet()

    # Take an input's buffered copy where the port drives one buffer only
    pins = [iterm for iterm in net.getITerms() if iterm.getMTerm().getIoType() != "OUTPUT"]
    if len(pins) == 1 and is_buffer(pins[0].getInst().getMaster()):
        buffered = signal_iterms(pins[0].getInst(), True)[0].getNet()
        if buffered is not None:
            return buffered
    return net


def routed_net_of_old(net, depth=0):
    """The routed database's net for a net of the old synthesis, or None"""
    source = driver(net)
    if source is None or depth > 8:
        return None
    if isinstance(source, odb.dbBTerm):
        return port_net(source.getName())
    inst = source.getInst()
    master = inst.getMaster()
    pin = source.getMTerm().getName()
    if is_tie(master):
        return None
    if is_leaf(master):
        if master.getType() == "BLOCK":
            routed = block.findInst(inst.getName())
        else:
            routed = routed_registers.get(register_key(inst.getName()))
        iterm = routed.findITerm(pin) if routed is not None else None
        return iterm.getNet() if iterm is not None else None
    routed = block.findInst(inst.getName())
    if routed is not None and cell_function(routed.getMaster()) == cell_function(master):
        iterm = routed.findITerm(pin)
        if iterm is not None and iterm.getNet() is not None:
            return iterm.getNet()
    if is_buffer(master):
        input_net = signal_iterms(inst, False)[0].getNet()
        return routed_net_of_old(input_net, depth + 1) if input_net is not None else None
    return None


# Build the new cones
made_nets = {}
made_cells = {}
new_masters = collections.Counter()
reused = 0
counter = 0


def routed_master(master):
    found = routed_db.findMaster(master.getName())
    if found is None:
        raise SystemExit(f"eco functional: master {master.getName()} is not in the routed database")
    return found


def make_cell(inst):
    global counter
    if inst.getName() in made_cells:
        return made_cells[inst.getName()]
    counter += 1
    cell = odb.dbInst_create(block, routed_master(inst.getMaster()), f"eco_{counter}")
    made_cells[inst.getName()] = cell
    new_masters[inst.getMaster().getName()] += 1
    for iterm in signal_iterms(inst, True):
        if iterm.getNet() is None:
            continue
        net = odb.dbNet_create(block, f"eco_net_{counter}_{iterm.getMTerm().getName()}")
        cell.findITerm(iterm.getMTerm().getName()).connect(net)
        made_nets[iterm.getNet().getId()] = net
    for iterm in signal_iterms(inst, False):
        if iterm.getNet() is not None:
            cell.findITerm(iterm.getMTerm().getName()).connect(realize(iterm.getNet()))
    return cell


def realize(net):
    """The routed database's net that carries a net of the new synthesis"""
    global reused
    if net.getId() in made_nets:
        return made_nets[net.getId()]
    digest = new.digest(net)
    for candidate in old.by_digest.get(digest, []):
        routed = routed_net_of_old(candidate)
        if routed is not None:
            made_nets[net.getId()] = routed
            reused += 1
            return routed
    source = driver(net)
    if source is None:
        raise SystemExit(f"eco functional: net {net.getName()} of the new synthesis has no driver")
    if isinstance(source, odb.dbBTerm):
        made_nets[net.getId()] = port_net(source.getName())
        return made_nets[net.getId()]
    inst = source.getInst()
    if is_leaf(inst.getMaster()):
        raise SystemExit(f"eco functional: no routed net for {inst.getName()}/{source.getMTerm().getName()}")
    make_cell(inst)
    return made_nets[net.getId()]


old_inputs = []
for key in changed:
    new_net = new.registers[key].findITerm("D").getNet()
    routed_net = realize(new_net)
    iterm = routed_registers[key].findITerm("D")
    old_inputs.append(iterm.getNet())
    iterm.disconnect()
    iterm.connect(routed_net)
log(f"{len(made_cells)} cells added, {reused} nets reused")

# Sweep the cells that drive nothing
removed = []
work = [net for net in old_inputs if net is not None]
while work:
    net = work.pop()
    if net.getSigType() in ("POWER", "GROUND") or loads(net):
        continue
    source = driver(net)
    if source is None or isinstance(source, odb.dbBTerm):
        continue
    inst = source.getInst()
    master = inst.getMaster()
    if is_leaf(master) or inst.getName().startswith("eco_"):
        continue
    if any(loads(iterm.getNet()) for iterm in signal_iterms(inst, True) if iterm.getNet() is not None):
        continue
    inputs = [iterm.getNet() for iterm in signal_iterms(inst, False) if iterm.getNet() is not None]
    outputs = [iterm.getNet() for iterm in signal_iterms(inst, True) if iterm.getNet() is not None]
    removed.append(inst.getName())
    odb.dbInst_destroy(inst)
    for output in outputs:
        if not output.getITerms() and not output.getBTerms():
            odb.dbNet_destroy(output)
    work.extend(inputs)
log(f"{len(removed)} cells removed")

# Write the database and the summary
odb.write_db(routed_db, os.environ["PATCHED"])
summary = {
    "registers_changed": changed,
    "cells_added": len(made_cells),
    "cells_removed": len(removed),
    "nets_reused": reused,
    "cells_before": cells_before,
    "cells_after": len(block.getInsts()),
    "added_by_master": dict(sorted(new_masters.items())),
}
with open(os.environ["REPORT"], "w") as report:
    json.dump(summary, report, indent=2)
with open(os.path.splitext(os.environ["REPORT"])[0] + "_removed.txt", "w") as listing:
    listing.write("".join(name + "\n" for name in sorted(removed)))
log(f"written {os.environ['PATCHED']}")
