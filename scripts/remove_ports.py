#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with some top-level ports turned into wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, dest="ports")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    # PORT LIST
    header = re.search(r"^module\s+" + re.escape(arguments.top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"remove_ports: module {arguments.top} not found in {arguments.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in arguments.ports if port not in names]
    if missing:
        sys.exit(f"remove_ports: {', '.join(missing)} not a port of {arguments.top}")
    kept = [name for name in names if name not in arguments.ports]
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]

    # DECLARATIONS
    for port in arguments.ports:
        declaration = re.compile(r"^(\s*)(?:input|output|inout)(\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        body, count = declaration.subn(r"\1wire\2", body)
        if count != 1:
            sys.exit(f"remove_ports: {count} declarations of {port} in {arguments.top}")

    new_header = text[header.start():header.start(1)] + ",\n    ".join(kept) + ");"
    with open(arguments.output, "w") as target:
        target.write(text[:header.start()] + new_header + body + text[body_end:])


if __name__ == "__main__":
    main()
