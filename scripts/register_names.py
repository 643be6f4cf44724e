#!/usr/bin/env python3
import argparse
import re
import sys

SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def registers(text):
    names = {}
    for match in re.finditer(r"^\s*((?:S?DFF|SDF)\w*)\s+\\?(\S+)\s*\(", text, re.M):
        names[match.group(2)] = match.group(1)
    return names


def main():
    parser = argparse.ArgumentParser(description="give a netlist's registers the names of the golden's, for a register-by-register comparison")
    parser.add_argument("golden")
    parser.add_argument("candidate")
    parser.add_argument("output")
    parser.add_argument("--map", nargs="*", default=[], metavar="CANDIDATE=GOLDEN", help="registers renamed by hand")
    parser.add_argument("--complement", metavar="FILE",
                        help="registers (candidate names) that hold the complement: each gets an inverter at D and at QN")
    args = parser.parse_args()

    golden = registers(open(args.golden).read())
    text = open(args.candidate).read()
    candidate = registers(text)
    by_stem = {}
    for name in golden:
        by_stem.setdefault(SUFFIX.sub("", name), []).append(name)
    renames = {}
    for pair in args.map:
        old, new = pair.split("=", 1)
        if old not in candidate or new not in golden:
            sys.exit(f"register_names: {old} or {new} is not a register of its netlist")
        renames[old] = new
    for name in candidate:
        if name in golden or name in renames:
            continue
        stems = by_stem.get(SUFFIX.sub("", name), [])
        if len(stems) == 1:
            renames[name] = stems[0]
    taken = set(golden) & set(candidate)
    clashes = [new for new in renames.values() if new in taken]
    if clashes:
        sys.exit(f"register_names: {clashes[0]} would be taken twice")
    for old, new in renames.items():
        pattern = re.compile(r"(^\s*\w+\s+)\\?" + re.escape(old) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + "\\" + new + " " + match.group(2).lstrip(), text)
        if count != 1:
            sys.exit(f"register_names: {old} found {count} times")
    flipped = 0
    if args.complement:
        cells = []
        wires = []
        for number, name in enumerate(line.strip() for line in open(args.complement) if line.strip()):
            new = renames.get(name, name)
            pattern = re.compile(r"(^\s*\w+\s+\\?" + re.escape(new) + r"\s*\()(.*?)(\);)", re.M | re.S)
            match = pattern.search(text)
            if not match:
                sys.exit(f"register_names: no register {new} to complement")
            body = match.group(2)
            d_net = re.search(r"\.D\(\s*(\\\S+\s|[^\s\)]+)\s*\)", body)
            q_net = re.search(r"\.QN\(\s*(\\\S+\s|[^\s\)]+)\s*\)", body)
            if not d_net or not q_net:
                sys.exit(f"register_names: {new} has no D or QN")
            d_new, q_new = f"complement_d_{number}", f"complement_q_{number}"
            body = body[:d_net.start()] + f".D({d_new})" + body[d_net.end():]
            q_net = re.search(r"\.QN\(\s*(\\\S+\s|[^\s\)]+)\s*\)", body)
            body = body[:q_net.start()] + f".QN({q_new})" + body[q_net.end():]
            text = text[:match.start(2)] + body + text[match.end(2):]
            cells.append(f" INVx1_ASAP7_75t_R complement_di_{number} (.A({d_net.group(1).strip()} ), .Y({d_new}));\n")
            cells.append(f" INVx1_ASAP7_75t_R complement_qi_{number} (.A({q_new}), .Y({q_net.group(1).strip()} ));\n")
            wires.append(f" wire {d_new};\n wire {q_new};\n")
            flipped += 1
        first_wire = re.search(r"^\s*wire\b", text, re.M)
        if not first_wire:
            sys.exit("register_names: no wire declaration in the candidate")
        text = text[:first_wire.start()] + "\n" + "".join(wires) + text[first_wire.start():]
        end = text.rindex("endmodule")
        text = text[:end] + "".join(cells) + text[end:]
    open(args.output, "w").write(text)
    print(f"register_names: {len(renames)} registers renamed, {flipped} given back their true polarity")


if __name__ == "__main__":
    main()
