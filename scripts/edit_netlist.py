#!/usr/bin/env python3
"""Copy a gate-level netlist with single pins opened or tied, to show that the scan check fails."""

import argparse
import re
import sys


def instance_span(text, name):
    """Start and end of an instance statement, whether its name is escaped or not."""
    escaped = re.escape("\\" + name) + r"\s"
    plain = r"(?<![\w\\$.])" + re.escape(name) + r"\s*\("
    for pattern in (escaped, plain):
        match = re.search(r"\n\s*[A-Za-z_]\w*\s+" + pattern, text)
        if match:
            end = text.index(";", match.end())
            return match.start(), end
    raise SystemExit(f"ERROR no instance {name}")


def edit(text, target, value):
    name, pin = target.rsplit("/", 1)
    start, end = instance_span(text, name)
    statement = text[start:end]
    connection = re.compile(r"\.(" + re.escape(pin) + r")\((\\\S+\s|[^()]*)\)")
    found = connection.search(statement)
    if not found:
        raise SystemExit(f"ERROR instance {name} has no connection on pin {pin}")
    print(f"{name}/{pin}: {found.group(2).strip() or 'open'} -> {value or 'open'}")
    statement = statement[:found.start()] + f".{pin}({value})" + statement[found.end():]
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edits", help="lines of 'open INSTANCE/PIN' or 'tie INSTANCE/PIN 0|1'")
    parser.add_argument("input")
    parser.add_argument("output")
    options = parser.parse_args()

    with open(options.input) as handle:
        text = handle.read()
    count = 0
    with open(options.edits) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "open" and len(fields) == 2:
                text = edit(text, fields[1], "")
            elif fields[0] == "tie" and len(fields) == 3 and fields[2] in ("0", "1"):
                text = edit(text, fields[1], f"1'b{fields[2]}")
            else:
                raise SystemExit(f"ERROR unparsed edit: {line.strip()}")
            count += 1
    if count == 0:
        raise SystemExit(f"ERROR no edit in {options.edits}")
    with open(options.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
