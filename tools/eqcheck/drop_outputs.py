#!/usr/bin/env python3
# ============================================================================
# drop_outputs.py
# Turns output ports of a netlist into internal wires
# ============================================================================

import re
import sys


def drop_outputs(text, top, names):
    header = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_outputs: no module {top}")
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in names]
    missing = set(names) - set(ports)
    if missing:
        sys.exit(f"drop_outputs: {top} has no port {' '.join(sorted(missing))}")
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for name in names:
        body, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;",
                              r"wire\1" + name + ";", body)
        if count != 1:
            sys.exit(f"drop_outputs: {name} is not an output of {top}")
    head = text[:header.start(1)] + ",\n    ".join(kept) + ");"
    return head + body + text[body_end:]


if __name__ == "__main__":
    if len(sys.argv) < 5:
        sys.exit("usage: drop_outputs.py IN OUT TOP PORT..")
    source, target, top, names = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as netlist:
        text = netlist.read()
    with open(target, "w") as netlist:
        netlist.write(drop_outputs(text, top, names))
