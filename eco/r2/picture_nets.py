#!/usr/bin/env python3
# ------------------------------------------------------------------
# picture_nets.py : a DEF with only the changed nets' wiring
# ------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="keep the wiring of the nets that differ between two DEFs")
    parser.add_argument("before", help="routed DEF before the change")
    parser.add_argument("after", help="routed DEF after the change")
    parser.add_argument("output", help="DEF of the cells and the changed nets alone")
    args = parser.parse_args()

    def nets(text):
        section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
        entries = {}
        for block in re.split(r"(?m)^(?=[ \t]*- )", section.group(2)):
            if block.strip():
                entries[block.split()[1]] = block
        return section, entries

    before = open(args.before).read()
    after = open(args.after).read()
    _, old = nets(before)
    section, new = nets(after)
    changed = [name for name in new if old.get(name) != new[name]]
    if not changed:
        print("picture: no net differs")
        return 1
    text = after[:section.start()] + f"NETS {len(changed)} ;\n" + "".join(new[name] for name in changed)
    text += after[section.start(2) + len(section.group(2)):]
    text = re.sub(r"^SPECIALNETS \d+ ;\n.*?^END SPECIALNETS\n", "", text, flags=re.S | re.M)
    open(args.output, "w").write(text)
    print(f"picture: {len(changed)} changed nets kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
