#!/usr/bin/env python3
# ============================================================================
# remove_spare_group.py: DEF copy without one spare-cell group
# ============================================================================

import argparse
import re
import sys

SECTIONS = ("COMPONENTS", "SPECIALNETS", "NETS")


def main():
    parser = argparse.ArgumentParser(description="Copies a DEF without the cells and tie nets of one spare group.")
    parser.add_argument("group", type=int, help="group number, the NN of spare_gNN_")
    parser.add_argument("source", help="DEF to copy")
    parser.add_argument("target", help="DEF to write")
    arguments = parser.parse_args()

    tag = "spare_g%02d_" % arguments.group
    terminal = re.compile(r"\(\s*%s\S*\s+\S+\s*\)[ \t]?" % re.escape(tag))
    with open(arguments.source) as handle:
        lines = handle.readlines()

    output = []
    section = None
    header = None
    pending = []
    dropped = {name: 0 for name in SECTIONS}
    for line in lines:
        words = line.split()
        if section is None:
            if len(words) >= 3 and words[0] in SECTIONS and words[1].isdigit() and words[2] == ";":
                section = words[0]
                header = len(output)
            output.append(line)
            continue

        if words[:2] == ["END", section]:
            if pending:
                raise SystemExit("%s: statement in %s is not closed" % (arguments.source, section))
            count = int(output[header].split()[1]) - dropped[section]
            output[header] = "%s %d ;\n" % (section, count)
            output.append(line)
            section = None
            continue

        pending.append(line)
        if not line.rstrip().endswith(";"):
            continue
        statement = pending
        pending = []
        name = statement[0].split()[1] if statement[0].split()[:1] == ["-"] else ""

        # Group cells go with their tie nets, and their terminals leave the
        # supply nets too, so that the copy stays a consistent DEF.
        if name.startswith(tag) and section in ("COMPONENTS", "NETS"):
            dropped[section] += 1
            continue
        for text in statement:
            if tag in text:
                text = terminal.sub("", text)
                if not text.strip():
                    continue
            output.append(text)

    if section is not None:
        raise SystemExit("%s: END %s is missing" % (arguments.source, section))
    if not dropped["COMPONENTS"]:
        raise SystemExit("%s holds no cell of spare group %02d" % (arguments.source, arguments.group))

    with open(arguments.target, "w") as handle:
        handle.writelines(output)
    print("spare group %02d removed: %d cells and %d nets" % (arguments.group, dropped["COMPONENTS"],
                                                            dropped["NETS"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
