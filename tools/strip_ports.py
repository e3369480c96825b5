#!/usr/bin/env python3
# ============================================================================
# strip_ports.py: output ports turned into wires for equivalence
# ============================================================================

import re
import sys


def strip(text, module, ports):
    start = re.search(r"^module\s+%s\s*\(" % re.escape(module), text, re.M)
    if not start:
        raise SystemExit("module %s not found" % module)
    head_end = text.index(";", start.end())
    head = text[start.start():head_end]
    for port in ports:
        head, count = re.subn(r"(\(|,)\s*%s\s*(?=,|\))" % re.escape(port), r"\1", head)
        if count != 1:
            raise SystemExit("port %s not found in the port list of %s" % (port, module))
    head = re.sub(r",\s*\)", ")", re.sub(r"\(\s*,", "(", re.sub(r",\s*,", ",", head)))
    body = text[head_end:]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", body,
                              count=1, flags=re.M)
        if count != 1:
            raise SystemExit("output %s not declared in %s" % (port, module))
    return text[:start.start()] + head + body


def main():
    if len(sys.argv) < 5:
        raise SystemExit("usage: strip_ports.py IN OUT MODULE PORT..")
    source, target, module, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, module, ports))


if __name__ == "__main__":
    main()
