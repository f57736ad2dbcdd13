#!/usr/bin/env python3
"""Netlist copy without some output ports"""

import re
import sys


def drop_ports(text, top, ports):
    start = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"drop_ports: no module {top}")
    end = text.index("endmodule", start.end())
    module = text[start.start():end]

    header_end = module.index(";") + 1
    header = module[:header_end]
    body = module[header_end:]
    for port in ports:
        pattern = r"\s*,?\s*\b" + re.escape(port) + r"\b(?=\s*[,)])"
        header, count = re.subn(pattern, "", header, count=1)
        if not count:
            sys.exit(f"drop_ports: {top} has no port {port}")
        body, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"wire\1" + port + ";", body, count=1)
        if not count:
            sys.exit(f"drop_ports: {port} of {top} is no output")
        print(f"drop_ports: {top}.{port} is now a wire")
    header = re.sub(r"\(\s*,", "(", header)
    return text[:start.start()] + header + body + text[end:]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py NETLIST COPY TOP PORT..")
    source, copy, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as netlist:
        text = netlist.read()
    with open(copy, "w") as netlist:
        netlist.write(drop_ports(text, top, ports))


if __name__ == "__main__":
    main()
