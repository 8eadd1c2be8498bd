import os
import sys

import odb

env = os.environ


def fail(message):
    print(f"splice_wires: FAIL ({message})")
    sys.exit(1)


db = odb.dbDatabase.create()
odb.read_db(db, env["ECO_EDIT_ODB"])
block = db.getChip().getBlock()
tech = db.getTech()


def layer(name):
    found = tech.findLayer(name)
    if found is None:
        fail(f"no layer {name}")
    return found


with open(env["ECO_CHANGED"]) as handle:
    expected = {line.strip() for line in handle if line.strip()}

def layer_rule(rule_name, layer_name):
    rule = block.findNonDefaultRule(rule_name) or tech.findNonDefaultRule(rule_name)
    if rule is None:
        fail(f"no non-default rule {rule_name}")
    found = rule.getLayerRule(layer(layer_name))
    if found is None:
        fail(f"rule {rule_name} has no {layer_name}")
    return found


# REPLAY
# Junction ids of the scratch wire are mapped to the ids the encoder returns.
spliced = []
encoder = None
with open(env["ECO_WIRES"]) as handle:
    for number, line in enumerate(handle, 1):
        word, *args = line.split()
        if word == "net":
            net = block.findNet(args[0])
            if net is None:
                fail(f"line {number}: no net {args[0]} in the edited database")
            # A net near the changed pins that the router moved loses its old wire.
            if net.getWire() is not None:
                if args[0] in expected:
                    fail(f"{args[0]} has a wire already")
                odb.dbWire_destroy(net.getWire())
            encoder = odb.dbWireEncoder()
            encoder.begin(odb.dbWire_create(net))
            junctions = {}
        elif word == "path":
            if len(args) > 2:
                encoder.newPath(layer(args[0]), args[1], layer_rule(args[2], args[0]))
            else:
                encoder.newPath(layer(args[0]), args[1])
        elif word == "junction":
            if len(args) > 3:
                encoder.newPath(junctions[int(args[0])], args[2], layer_rule(args[3], args[1]))
            else:
                encoder.newPath(junctions[int(args[0])], args[2])
        elif word == "point":
            junctions[int(args[0])] = encoder.addPoint(int(args[1]), int(args[2]))
        elif word == "pointext":
            junctions[int(args[0])] = encoder.addPoint(int(args[1]), int(args[2]), int(args[3]), 0)
        elif word == "techvia":
            via = tech.findVia(args[1])
            if via is None:
                fail(f"no technology via {args[1]}")
            junctions[int(args[0])] = encoder.addTechVia(via)
        elif word == "via":
            via = block.findVia(args[1])
            if via is None:
                fail(f"no block via {args[1]} in the edited database")
            junctions[int(args[0])] = encoder.addVia(via)
        elif word == "rect":
            encoder.addRect(*(int(value) for value in args))
        elif word == "iterm":
            inst = block.findInst(args[0])
            iterm = inst.findITerm(args[1]) if inst else None
            if iterm is None:
                fail(f"line {number}: no pin {args[0]}/{args[1]}")
            encoder.addITerm(iterm)
        elif word == "bterm":
            encoder.addBTerm(block.findBTerm(args[0]))
        elif word == "end":
            encoder.end()
            spliced.append(net.getName())
            encoder = None
        else:
            fail(f"line {number}: unknown record {word}")

missing = sorted(expected - set(spliced))
if missing:
    fail(f"{len(missing)} changed nets have no wire, such as {missing[0]}")
unrouted = [net.getName() for net in block.getNets()
            if not net.isSpecial() and net.getWire() is None
            and len(net.getITerms()) + len(net.getBTerms()) > 1]
if unrouted:
    fail(f"{len(unrouted)} nets of two or more pins have no wire, such as {unrouted[0]}")

odb.write_db(db, env["ECO_OUTPUT_ODB"])
print(f"splice_wires: {len(spliced)} wires spliced into {env['ECO_OUTPUT_ODB']}")
