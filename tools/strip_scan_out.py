"""Takes scan_out off the port list of module txd in a gate netlist: equiv_netlists.sh and equiv.sh

The synthesized netlist ties scan_out low and the layout drives the chains, so the equivalence checks compare
both sides without it. The port leaves the port list and its declaration becomes a wire; a netlist where that
does not happen exactly once is refused.
"""
import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    head = re.search(r"module txd\s*\((.*?)\);", text, re.S)
    if head is None:
        sys.exit(f"equiv: no module txd in {source}")
    ports = [port.strip() for port in head.group(1).split(",")]
    if ports.count("scan_out") != 1:
        sys.exit(f"equiv: scan_out is not one port of txd in {source}")
    ports.remove("scan_out")
    text = text[:head.start()] + "module txd (" + ", ".join(ports) + ");" + text[head.end():]
    text, count = re.subn(r"^(\s*)output \[16:0\] scan_out;", r"\1wire [16:0] scan_out;", text, flags=re.M)
    if count != 1:
        sys.exit(f"equiv: scan_out not taken off {source}")
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
