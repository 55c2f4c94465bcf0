#!/usr/bin/env python3
# ------------------------------------------------------------------
# changes.py : change list of a reset synchronizer ECO
# ------------------------------------------------------------------

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "r2"))
from patch import Netlist, PatchError, read_def_places, read_liberty  # noqa: E402

SYNCHRONIZERS = {
    "u_control.u_core_reset_sync": "rst_n",
    "u_control.u_cfg_reset_sync": "rst_cfg_n",
}
VIEWS = {
    "u_control.u_core_reset_view": "u_control.u_core_reset_sync",
    "u_control.u_control_reset_view": "u_control.u_cfg_reset_sync",
}
CHAINS = 8
REPEATER = re.compile(r"sg13g2_(buf|dlygate|inv)_")


class ChangeError(Exception):
    pass


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def find_register(netlist, name):
    found = [instance for instance in netlist.instances if register_name(instance) == name]
    if len(found) != 1:
        raise ChangeError(f"{len(found)} instances of register {name}")
    return found[0]


def source_through_repeaters(netlist, net, connections=None):
    """The driver of a net behind buffers, with the buffers passed."""
    passed = []
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            return ("port", net), passed
        instance, _ = driver
        master = netlist.instances[instance][0]
        if not REPEATER.match(master):
            return driver, passed
        passed.append(instance)
        net = connections[(instance, "A")] if connections else netlist.instances[instance][1]["A"]
    raise ChangeError(f"no driver behind 64 buffers at {net}")


# ------------------------------------------------------------------
# Scan chains as a mutable model
# ------------------------------------------------------------------

class Chains:
    """Each chain's elements in order, with the net at each element's scan
    input and the buffer path from each element's output to the next."""

    def __init__(self, netlist, report, connections):
        self.netlist = netlist
        self.connections = connections
        self.chains = {}
        self.domain = {}
        for line in open(report):
            words = line.split()
            if len(words) >= 4 and words[0] == "chain" and words[2] in ("flop", "lockup"):
                name = words[3].replace("\\", "")
                self.chains.setdefault(int(words[1]), []).append(name)
                self.domain[name] = words[4] if words[2] == "flop" else "lockup"
        if sorted(self.chains) != list(range(CHAINS)):
            raise ChangeError(f"{report}: chains {sorted(self.chains)}, {CHAINS} expected")
        for index, chain in self.chains.items():
            for before, after in zip(chain, chain[1:]):
                self.output_path(before, after)

    def scan_pin(self, name):
        return "D" if self.domain[name] == "lockup" else "SCD"

    def net(self, name, pin):
        return self.connections[(name, pin)]

    def flops(self, index):
        return [name for name in self.chains[index] if self.domain[name] != "lockup"]

    def position(self, name):
        for index, chain in self.chains.items():
            if name in chain:
                return index, chain.index(name)
        raise ChangeError(f"{name} is on no chain")

    def output_path(self, name, following):
        """Buffers from an element's output to the next element's scan input."""
        target = self.net(following, self.scan_pin(following))
        (driver, _), passed = source_through_repeaters(self.netlist, target, self.connections)
        if driver == "port":
            driver = target
        if driver != name:
            raise ChangeError(f"{following}'s scan input comes from {driver}, not from {name}")
        return list(reversed(passed))

    def exclusive(self, path):
        """Whether each buffer of a path drives the next one alone."""
        for buffer in path:
            pins = self.netlist.instances[buffer][1]
            output = pins.get("X", pins.get("Y"))
            loads = [key for key, net in self.connections.items() if net == output and key[1] not in ("X", "Y")]
            if len(loads) != 1:
                return False
        return True


def take_out(chains, name, connections):
    """Join an element's predecessor to its successor, keeping the buffers
    of the element's own output path, which then carry the predecessor."""
    index, place = chains.position(name)
    chain = chains.chains[index]
    if place == 0 or place == len(chain) - 1:
        raise ChangeError(f"{name} is at an end of chain {index}")
    following = chain[place + 1]
    incoming = connections[(name, "SCD")]
    path = chains.output_path(name, following)
    if path and chains.exclusive(path):
        first = path[0]
        connections[(first, "A")] = incoming
    else:
        pin = chains.scan_pin(following)
        connections[(following, pin)] = incoming
    del chain[place]
    return index


def put_in(chains, name, index, place, connections):
    """Insert an element ahead of the one at a chain position: it takes that
    element's scan input net, and that element takes the new one's output."""
    chain = chains.chains[index]
    following = chain[place]
    pin = chains.scan_pin(following)
    net = connections[(following, pin)]
    connections[(name, "SCD")] = net
    output = chains.net(name, "Q")
    connections[(following, pin)] = output
    chain.insert(place, name)


# ------------------------------------------------------------------
# Change list
# ------------------------------------------------------------------

def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    parser = argparse.ArgumentParser(description="revision 4's change list on release 1.4's routed layout")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--routed", required=True, help="release 1.4's routed netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="release 1.4's routed DEF")
    parser.add_argument("--chains", required=True, help="release 1.4's scan chain report")
    parser.add_argument("--patch", required=True, help="pin changes of the ID's next state on spare cells")
    parser.add_argument("--out", required=True, help="folder of the change list and the new chain report")
    parser.add_argument("--clear-tap", action="append", default=[], metavar="REGISTER:LEVELS",
                        help="take a register's clear from LEVELS buffers nearer the root of its reset tree")
    parser.add_argument("--header", default="# Revision 4's changes on release 1.4's routed layout, "
                                            "generated by eco/r4/changes.py", help="first line of the change list")
    args = parser.parse_args()

    routed = Netlist(args.routed, read_liberty(args.liberty))
    places = read_def_places(args.def_file)
    connections = {(instance, pin): net for instance, (_, pins) in routed.instances.items()
                   for pin, net in pins.items()}
    notes = []

    # Synchronizers: the pin becomes the first stage's data, and neither
    # stage keeps a clear. The constant 1 on the first stage's D moves to
    # the clears.
    for prefix, port in SYNCHRONIZERS.items():
        first = find_register(routed, prefix + ".stage1")
        second = find_register(routed, prefix + ".stage2")
        one = connections[(first, "D")]
        reset = connections[(first, "RESET_B")]
        source, _ = source_through_repeaters(routed, reset)
        if source != ("port", port):
            raise ChangeError(f"{first}'s clear comes from {source}, not from {port}")
        if connections[(second, "RESET_B")] != reset:
            raise ChangeError(f"{second}'s clear is not on {reset}")
        connections[(first, "D")] = reset
        connections[(first, "RESET_B")] = one
        connections[(second, "RESET_B")] = one
        notes.append(f"changes: {prefix}: D of stage1 from {one} to {reset} ({port}), clears of both stages to {one}")

    # Clears taken nearer the tree's root, where a port's register must
    # fall sooner after the reset's entry; only plain buffers are passed
    for item in args.clear_tap:
        name, _, levels = item.rpartition(":")
        register = find_register(routed, name)
        net = connections[(register, "RESET_B")]
        start = net
        for _ in range(int(levels)):
            driver = routed.driver.get(net)
            if driver is None or not routed.instances[driver[0]][0].startswith("sg13g2_buf_"):
                raise ChangeError(f"{register}'s clear {start} has no plain buffer {levels} levels up")
            net = connections[(driver[0], "A")]
        connections[(register, "RESET_B")] = net
        notes.append(f"changes: {register}/RESET_B from {start} to {net}, {levels} buffers nearer the root")

    # Views: each reader's multiplexer takes the other domain's second
    # stage in place of the view's, and the view's flops go
    chains = Chains(routed, args.chains, connections)
    removed = []
    for prefix, replacement in VIEWS.items():
        first = find_register(routed, prefix + ".stage1")
        second = find_register(routed, prefix + ".stage2")
        target = find_register(routed, replacement + ".stage2")
        view_net = connections[(second, "Q")]
        new_net = connections[(target, "Q")]
        readers = [(instance, pin) for instance, pin in routed.loads.get(view_net, [])
                   if instance not in (first, second) and pin != "SCD" and not REPEATER.match(routed.instances[instance][0])]
        for instance, pin in readers:
            if routed.instances[instance][0] not in ("sg13g2_mux2_1", "sg13g2_mux2_2") or pin != "A0":
                raise ChangeError(f"{prefix}: {instance}/{pin} reads the view other than as the reset multiplexer's A0")
            connections[(instance, pin)] = new_net
            notes.append(f"changes: {instance}/{pin} from {view_net} to {new_net}")
        for flop in (first, second):
            index = take_out(chains, flop, connections)
            removed.append(flop)
            notes.append(f"changes: {flop} removed from chain {index}")

    # Chains within one flop of each other: a flop moves into the shortest
    # chain from any chain two or more longer, the nearest that keeps its
    # clock, so the chains next to the short one give first
    total = sum(len(chains.flops(index)) for index in range(CHAINS))
    low = total // CHAINS
    moved = []
    while True:
        lengths = {index: len(chains.flops(index)) for index in range(CHAINS)}
        shortest = min(lengths, key=lambda index: (lengths[index], index))
        longest = max(lengths, key=lambda index: (lengths[index], -index))
        if lengths[longest] - lengths[shortest] <= 1:
            break
        best = None
        target_chain = chains.chains[shortest]
        for place in range(1, len(target_chain)):
            before, after = target_chain[place - 1], target_chain[place]
            if chains.domain[before] == "lockup" or chains.domain[after] == "lockup":
                continue
            if chains.domain[before] != chains.domain[after] or re.search(r"reset_sync\.stage1", before):
                continue
            here = places[before]
            for index in range(CHAINS):
                if lengths[index] < lengths[shortest] + 2:
                    continue
                donor = chains.chains[index]
                for spot in range(1, len(donor) - 1):
                    name = donor[spot]
                    if (chains.domain[name] != chains.domain[before] or name.startswith("spare_")
                            or re.search(r"reset_sync\.stage[12]", name)
                            or chains.domain[donor[spot - 1]] == "lockup" or chains.domain[donor[spot + 1]] == "lockup"
                            or re.search(r"reset_sync\.stage1", donor[spot - 1])):
                        continue
                    cost = (distance(places[before], places[name]) + distance(places[name], places[after])
                            - distance(places[before], places[after]))
                    if distance(here, places[name]) > 200:
                        continue
                    if best is None or cost < best[0]:
                        best = (cost, name, index, after)
        if best is None:
            raise ChangeError(f"no flop can move into chain {shortest}")
        cost, name, index, after = best
        take_out(chains, name, connections)
        put_in(chains, name, shortest, chains.chains[shortest].index(after), connections)
        moved.append(name)

    lengths = [len(chains.flops(index)) for index in range(CHAINS)]
    if max(lengths) - min(lengths) > 1 or min(lengths) != low:
        raise ChangeError(f"chain lengths {lengths} are not within one flop")

    # The pins whose net differs at the end, each once, and the removals
    original = {(instance, pin): net for instance, (_, pins) in routed.instances.items() for pin, net in pins.items()}
    changed = sorted(key for key in connections if connections[key] != original.get(key) and key[0] not in removed)
    changes = ([("disconnect", instance, pin, original[(instance, pin)]) for instance, pin in changed]
               + [("connect", instance, pin, connections[(instance, pin)]) for instance, pin in changed]
               + [("remove", flop, "-", "-") for flop in removed])
    first_chain = {}
    for index, chain in Chains(routed, args.chains, original).chains.items():
        for name in chain:
            first_chain[name] = index
    for index in range(CHAINS):
        for name in chains.flops(index):
            if first_chain[name] != index:
                notes.append(f"changes: {name} on chain {index}, was on chain {first_chain[name]}")

    # The ID's next state on spare cells
    for line in open(args.patch):
        if line.strip() and not line.startswith("#"):
            action, instance, pin, net = line.split()
            changes.append((action, instance, pin, net))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "changes.txt"), "w") as out:
        out.write(args.header + "\n")
        out.write("# action      instance                                           pin      net\n")
        for action, instance, pin, net in changes:
            out.write(f"{action:12s} {instance:50s} {pin:8s} {net}\n")
    with open(os.path.join(args.out, "scan_chains.txt"), "w") as out:
        for index in range(CHAINS):
            previous = None
            for name in chains.chains[index]:
                escaped = re.sub(r"([\[\]])", r"\\\1", name)
                if chains.domain[name] == "lockup":
                    out.write(f"chain {index} lockup {name} {chains.domain[previous]} "
                              f"{chains.domain[chains.chains[index][chains.chains[index].index(name) + 1]]}\n")
                else:
                    out.write(f"chain {index} flop {escaped} {chains.domain[name]}\n")
                previous = name
            out.write(f"chain {index} length {len(chains.flops(index))}\n")
    for note in notes:
        print(note)
    print(f"changes: {len(changes)} lines, {len(removed)} flops removed, {len(moved)} moves, chain lengths "
          f"{min(lengths)} to {max(lengths)}")


if __name__ == "__main__":
    try:
        main()
    except (ChangeError, PatchError) as error:
        print(f"changes: FAIL {error}")
        sys.exit(1)
