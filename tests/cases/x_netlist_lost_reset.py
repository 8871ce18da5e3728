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
    text = open(source).read()

    # An instance is "CELL NAME (pins);" over one line or several, with NAME
    # escaped (\name followed by a space) or plain.
    instance = re.compile(r"^[ \t]*((?:DFF|SDF)\S*)[ \t]+\\?(%s\S*)\s*\((.*?)\);"
                          % re.escape(REGISTER), re.M | re.S)
    hits = list(instance.finditer(text))
    if len(hits) != 1:
        sys.exit("FAIL  fault case  %d flops named %s* in %s, expected 1"
                 % (len(hits), REGISTER, source))
    hit = hits[0]
    body = hit.group(3)

    def pin(name):
        match = re.search(r"\.%s\(\s*([^()]*?)\s*\)" % name, body)
        return match

    data = pin("D")
    output = pin("QN") or pin("Q")
    if data is None or output is None:
        sys.exit("FAIL  fault case  flop %s has no D and Q or QN pin" % hit.group(2))
    body = body[:data.start()] + ".D(%s)" % output.group(1) + body[data.end():]
    start, end = hit.span(3)
    open(copy, "w").write(text[:start] + body + text[end:])
    print("INFO  fault case  %s %s: D pin moved from %s to its own output %s"
          % (hit.group(1), hit.group(2), data.group(1), output.group(1)))


if __name__ == "__main__":
    main()
