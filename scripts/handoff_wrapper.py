#!/usr/bin/env python3
import argparse
import re
import sys

PORT = re.compile(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", re.M)


def module_ports(path, module):
    with open(path) as netlist:
        text = netlist.read()
    start = re.search(rf"^\s*module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        sys.exit(f"handoff_wrapper: no module {module} in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = PORT.findall(body)
    if not ports:
        sys.exit(f"handoff_wrapper: module {module} in {path} declares no port")
    return ports


def main():
    parser = argparse.ArgumentParser(description="Write a wrapper that instantiates a block with every port passed through.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--wrapper", required=True, help="name of the wrapper module")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = module_ports(args.netlist, args.module)
    names = [name for _, _, name in ports]
    lines = [f"module {args.wrapper} ({', '.join(names)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines.append(f"  {args.module} u_block (\n    {connections}\n  );")
    lines.append("endmodule")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"handoff_wrapper: {args.wrapper} with {len(names)} ports of {args.module}")


if __name__ == "__main__":
    main()
