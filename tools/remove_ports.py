# Netlist without some ports

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_ports.py NETLIST COPY MODULE PORT..")
    source, target, module, *ports = sys.argv[1:]
    with open(source) as channel:
        text = channel.read()

    # Find the module
    start = re.search(r"^\s*module\s+" + re.escape(module) + r"\s*\(", text, flags=re.M)
    if not start:
        sys.exit(f"Error: the netlist has no module {module}")
    end = text.find("endmodule", start.start())
    if end < 0:
        sys.exit(f"Error: module {module} has no end")
    body = module_without_ports(text[start.start():end], module, ports)

    with open(target, "w") as channel:
        channel.write(text[:start.start()] + body + text[end:])


def module_without_ports(text, module, ports):
    # Take the ports out of the header
    header = re.search(r"\(([^;]*)\)\s*;", text)
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"Error: module {module} has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Keep each port as a wire, so that the nets on it stay declared
    for port in ports:
        pattern = r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;"
        text, count = re.subn(pattern, r"\1wire\g<2>" + port + ";", text, flags=re.M)
        if count != 1:
            sys.exit(f"Error: no single output declaration of {port} in module {module}")
    return text


if __name__ == "__main__":
    main()
