#!/usr/bin/env python3
"""Netlist copy without some output ports."""

import argparse
import re
import sys


def say(text):
    print(f"strip ports: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the module whose ports go")
    parser.add_argument("--port", dest="ports", action="append", required=True, help="an output port to turn into a wire")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        text = netlist.read()

    # Find the module and its header
    module = re.search(r"^module\s+" + re.escape(arguments.top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not module:
        say(f"FAIL, no module {arguments.top} in {arguments.netlist}")
        sys.exit(1)
    end = text.find("\nendmodule", module.end())
    if end < 0:
        say(f"FAIL, module {arguments.top} has no end")
        sys.exit(1)
    header = module.group(1)
    body = text[module.end():end]

    for port in arguments.ports:
        # Drop the port from the header
        names = [name.strip() for name in header.split(",")]
        if port not in names:
            say(f"FAIL, {port} is not a port of {arguments.top}")
            sys.exit(1)
        header = ",".join(f"\n    {name}" for name in names if name != port)

        # Declare it as a wire
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", body)
        if count != 1:
            say(f"FAIL, {count} output declarations of {port} in {arguments.top}")
            sys.exit(1)
        say(f"{port} of {arguments.top} is a wire now")

    result = text[:module.start()] + f"module {arguments.top} ({header});" + body + text[end:]
    with open(arguments.output, "w") as output:
        output.write(result)


if __name__ == "__main__":
    main()
