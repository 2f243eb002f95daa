"""Splice the ECO's routed nets into the patched DEF"""
import argparse
import re
import sys


def net_entries(path):
    """Return the header, the NETS entries by name, their order and the rest of a DEF."""
    head, entries, order, tail = [], {}, [], []
    section = head
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if section is head and words[:1] == ["NETS"]:
                head.append(line)
                section = entries
                continue
            if section is entries:
                if words[:2] == ["END", "NETS"]:
                    section = tail
                    tail.append(line)
                    continue
                if words[:1] == ["-"]:
                    name = words[1]
                    order.append(name)
                    entries[name] = []
                entries[name].append(line)
                continue
            section.append(line)
    if section is not tail:
        sys.exit(f"{path}: no complete NETS section")
    return head, entries, order, tail


parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

with open(arguments.nets) as handle:
    names = [line.strip() for line in handle if line.strip()]

# Read both DEFs
head, entries, order, tail = net_entries(arguments.patched)
_, routed, _, _ = net_entries(arguments.routed)
print(f"Patched DEF: {len(order)} nets; routed DEF: {len(routed)} nets; {len(names)} to splice")

# Replace the entries of the routed nets
# DEF escapes brackets in names, as the net list does, so names compare as written.
missing = [name for name in names if name not in routed or name not in entries]
if missing:
    sys.exit(f"nets missing from a DEF: {' '.join(missing[:10])}")
# A net needs wiring once it joins two pins, so a tie net whose loads the ECO took may stand without
for name in names:
    text = "".join(routed[name]).split("+")[0]
    pins = re.findall(r"\(\s*\S+\s+\S+\s*\)", text)
    if len(pins) > 1 and not any("ROUTED" in line for line in routed[name]):
        sys.exit(f"{name} joins {len(pins)} pins but has no wiring in {arguments.routed}")
    entries[name] = routed[name]

with open(arguments.out, "w") as handle:
    handle.writelines(head)
    for name in order:
        handle.writelines(entries[name])
    handle.writelines(tail)
print(f"Wrote {arguments.out}")
