import argparse
import sys

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")


def read_def(path):
    die = None
    items = {section: {} for section in SECTIONS}
    section = None
    parts = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("DIEAREA"):
                    die = text
                elif text.split(" ", 1)[0] in SECTIONS:
                    section = text.split(" ", 1)[0]
                continue
            if text == "END " + section:
                section = None
                continue
            if text.startswith("- "):
                parts = [text]
            else:
                parts.append(text)
            if text.endswith(";"):
                statement = " ".join(parts)
                name = statement.split()[1]
                if section == "NETS":
                    # connections and wiring apart, kept as hashes
                    head, _, wiring = statement.partition(" + ")
                    items[section][name] = (hash(head), hash(wiring))
                elif section == "SPECIALNETS":
                    items[section][name] = hash(statement)
                else:
                    items[section][name] = statement
    return die, items


def differences(start, eco):
    found = []
    for name in sorted(start.keys() - eco.keys()):
        found.append(f"removed {name}")
    for name in sorted(eco.keys() - start.keys()):
        found.append(f"added {name}")
    for name in sorted(start.keys() & eco.keys()):
        if start[name] != eco[name]:
            found.append(f"changed {name}: {start[name]} -> {eco[name]}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    start_die, start = read_def(args.start)
    eco_die, eco = read_def(args.eco)

    lines = []
    faults = 0
    for section in ("COMPONENTS", "PINS"):
        found = differences(start[section], eco[section])
        faults += len(found)
        lines.append(f"{section.lower()}: {len(start[section])} in the start, {len(found)} differ")
        lines += [f"  {line}" for line in found[:10]]
    if start_die != eco_die:
        faults += 1
        lines.append(f"die: {start_die} -> {eco_die}")
    else:
        lines.append("die: unchanged")

    start_nets = start["NETS"]
    eco_nets = eco["NETS"]
    common = start_nets.keys() & eco_nets.keys()
    added = len(eco_nets.keys() - common)
    removed = len(start_nets.keys() - common)
    connected = sum(1 for name in common if start_nets[name][0] != eco_nets[name][0])
    rerouted = sum(1 for name in common if start_nets[name][1] != eco_nets[name][1])
    lines.append(f"nets: {len(start_nets)} in the start, {added} added, {removed} removed, "
                 f"{connected} with other pins, {rerouted} with other wires")
    lines.append(f"nets rerouted: {rerouted + added}")
    special = differences(start["SPECIALNETS"], eco["SPECIALNETS"])
    lines.append(f"special nets: {len(special)} differ")

    verdict = "PASS" if faults == 0 else f"FAIL (components, pins or die differ in {faults} places)"
    lines.insert(0, f"eco check: {verdict}")
    report = "\n".join(lines)
    print(report)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(report + "\n")
    return 0 if faults == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
