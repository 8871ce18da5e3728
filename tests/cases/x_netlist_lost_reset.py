#!/usr/bin/env python3
"""Fault case of the X-after-reset check on a netlist.

Writes a copy of a gate-level netlist in which one control-output register
has lost its reset: the D pin of the flop that holds event port 0's valid
flag (u_counter_unit.u_port0.port_valid, which sets ev0_ready) is cut from
its reset logic and wired to the flop's own output, so the flop keeps the
unknown value that it powers up with. The check must then report ev0_ready
unknown after reset.

Usage: x_netlist_lost_reset.py NETLIST COPY
"""
import re
import sys

REGISTER = "u_counter_unit.u_port0.port_valid"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: x_netlist_lost_reset.py NETLIST COPY")
    source, copy = sys.argv[1:]
    lines = open(source).read().split("\n")

    # An instance line is "CELL NAME (" with NAME escaped (\name ) or plain.
    start = re.compile(r"^\s*(\S+)\s+\\?(\S+)\s*\($")
    hits = []
    for number, line in enumerate(lines):
        match = start.match(line)
        if match and match.group(1).startswith(("DFF", "SDF")) \
                and match.group(2).startswith(REGISTER):
            hits.append(number)
    if len(hits) != 1:
        sys.exit("FAIL  fault case  %d flops named %s* in %s, expected 1"
                 % (len(hits), REGISTER, source))

    # The instance's pin lines run up to the line that closes it.
    first = hits[0]
    last = first
    while not lines[last].strip().startswith(");"):
        last += 1
        if last >= len(lines):
            sys.exit("FAIL  fault case  instance at line %d is not closed" % (first + 1))
    pins = {}
    for number in range(first + 1, last):
        match = re.match(r"^\s*\.(\w+)\((.*)\),?\s*$", lines[number])
        if match:
            pins[match.group(1)] = (number, match.group(2))
    output = pins.get("QN") or pins.get("Q")
    if "D" not in pins or output is None:
        sys.exit("FAIL  fault case  flop at line %d has no D and Q or QN pin" % (first + 1))

    number, old = pins["D"]
    lines[number] = lines[number].replace("(%s)" % old, "(%s)" % output[1], 1)
    open(copy, "w").write("\n".join(lines))
    print("INFO  fault case  %s: D pin moved from %s to its own output %s"
          % (lines[first].strip().rstrip("(").strip(), old, output[1]))


if __name__ == "__main__":
    main()
