#!/usr/bin/env python3
# Netlist copy without some output ports

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat Verilog netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", nargs="+", required=True, help="output ports to turn into wires")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"remove_ports: reading {args.netlist}")
    try:
        text = open(args.netlist).read()
    except OSError as error:
        print(f"remove_ports: FAIL {error}")
        return 1

    # Find the top module's header
    header = re.search(rf"module\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.S)
    if not header:
        print(f"remove_ports: FAIL no module {args.top}")
        return 1
    ports = [port.strip() for port in header.group(1).split(",")]
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    # Take each port out of the header and declare it as a wire
    for name in args.port:
        if name not in ports:
            print(f"remove_ports: FAIL {args.top} has no port {name}")
            return 1
        ports.remove(name)
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", rf"\1wire\2{name};", body, flags=re.M)
        if count != 1:
            print(f"remove_ports: FAIL no output declaration of {name}")
            return 1
        print(f"remove_ports: {name} is now a wire")

    new_header = f"module {args.top} (" + ",\n    ".join(ports) + ");"
    with open(args.out, "w") as output:
        output.write(text[:header.start()] + new_header + body + text[body_end:])
    print(f"remove_ports: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
