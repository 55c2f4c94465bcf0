#!/usr/bin/env python3
# ------------------------------------------------------------------
# join_routes.py : the change's routes joined to the held wiring
# ------------------------------------------------------------------

import argparse
import re
import sys


class JoinError(Exception):
    pass


def net_entries(text, path):
    """NETS section split into (name, entry text), in order."""
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    if match is None:
        raise JoinError(f"{path}: no NETS section")
    entries = []
    for block in re.split(r"(?m)^(?=[ \t]*- )", match.group(2)):
        if not block.strip():
            continue
        name = block.split()[1]
        entries.append((name, block))
    if len(entries) != int(match.group(1)):
        raise JoinError(f"{path}: {len(entries)} nets read, the section gives {match.group(1)}")
    return match, entries


def touched_nets(path):
    nets = set()
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split()
        if len(words) != 4 or words[0] not in ("connect", "disconnect"):
            raise JoinError(f"{path}:{number}: not an action, instance, pin and net")
        nets.add(words[3])
    return nets


def main():
    parser = argparse.ArgumentParser(description="join the change's routed nets to the held wiring")
    parser.add_argument("edited", help="DEF after the pin changes, touched nets unrouted")
    parser.add_argument("routed", help="DEF after the route, the held nets released")
    parser.add_argument("changes", help="change list")
    parser.add_argument("output", help="joined DEF")
    parser.add_argument("--moved", help="other nets that the route released and routed anew, one a line")
    parser.add_argument("--touched", help="the nets that the change touched, one a line, in place of those "
                                          "that the change list names")
    args = parser.parse_args()

    edited = open(args.edited).read()
    routed = open(args.routed).read()
    touched = set(open(args.touched).read().split()) if args.touched else touched_nets(args.changes)
    if args.moved:
        touched |= set(open(args.moved).read().split())
    edited_match, edited_nets = net_entries(edited, args.edited)
    _, routed_nets = net_entries(routed, args.routed)
    routes = dict(routed_nets)
    if [name for name, _ in edited_nets] != [name for name, _ in routed_nets]:
        raise JoinError("the two DEFs hold different nets")
    for name in sorted(touched):
        if name not in routes:
            raise JoinError(f"the touched net {name} is not in {args.routed}")

    joined, routed_count = [], 0
    for name, entry in edited_nets:
        if name in touched:
            entry = routes[name]
            pins = len(re.findall(r"\( \S+ \S+ \)", entry.split("+")[0]))
            if "ROUTED" in entry:
                routed_count += 1
            elif pins > 1:
                raise JoinError(f"the touched net {name} has {pins} pins and no route")
        joined.append(entry)
    text = edited[:edited_match.start(2)] + "".join(joined) + edited[edited_match.end(2):]
    open(args.output, "w").write(text)
    print(f"join: {routed_count} routed nets of {len(touched)} touched taken from {args.routed}, "
          f"{len(edited_nets) - len(touched)} nets as in {args.edited}")


if __name__ == "__main__":
    try:
        main()
    except JoinError as error:
        print(f"join: FAIL {error}")
        sys.exit(1)
