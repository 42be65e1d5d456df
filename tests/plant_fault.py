#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "checks"))
from netlist import OUTPUT_PINS, Netlist, cell_kind  # noqa: E402


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        raise SystemExit(f"{where}: expected one '{old}', found {text.count(old)}")
    return text.replace(old, new)


def escaped(name):
    return "\\" + name + " "


def instance_text(text, name):
    start = text.index(escaped(name) + " (")
    return start, text.index(";", start)


def set_pin(text, name, pin, net):
    start, end = instance_text(text, name)
    body = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", text[start:end], count=1)
    return text[:start] + body + text[end:]


def scan_chain(args):
    with open(args.chains) as handle:
        chains = [line.split() for line in handle if line.startswith("chain ")]
    flops = chains[0][4:]
    with open(args.input) as handle:
        text = handle.read()
    middle = len(flops) // 2
    if args.kind == "cut":
        text = set_pin(text, flops[middle], "SI", "1'b0")
        print(f"scan input of {flops[middle]} (chain {chains[0][1]}) tied low")
    else:
        netlist = Netlist(args.input)
        first, second = flops[middle], flops[middle + 1]
        first_net, second_net = netlist.pin(first, "SI"), netlist.pin(second, "SI")
        text = set_pin(text, first, "SI", second_net)
        text = set_pin(text, second, "SI", first_net)
        print(f"scan inputs of {first} and {second} (chain {chains[0][1]}) swapped")
    with open(args.output, "w") as handle:
        handle.write(text)


def open_both_gates(args):
    with open(args.input) as handle:
        text = handle.read()
    text = set_pin(text, "u_clock_mux.u_gate_b.u_icg", "SE", "test_mode")
    with open(args.output, "w") as handle:
        handle.write(text)
    print("u_clock_mux.u_gate_b.u_icg/SE tied to test_mode")


def copy_rtl(source, target):
    if os.path.exists(target):
        shutil.rmtree(target)
    shutil.copytree(source, target)


def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else escaped(name)


def unreset_netlist(args):
    # The reset is folded into the flop's data logic, so the fault is a copy of that logic with every pin on the
    # DFE reset tree tied to its level after the release, driving the flop in place of the original.
    netlist = Netlist(args.input)
    flop = single_instance(netlist, r"u_output_ctrl\.m_axis_tvalid\$")
    stages = [name for name in netlist.instances if re.match(r"u_dfe_reset_sync\.u_sync_cell\.stage_reg\[\d+\]\$", name)]
    if not stages:
        raise SystemExit("no DFE reset synchroniser in the netlist")
    last = max(stages, key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)))
    pin = "QN" if netlist.pin(last, "QN") else "Q"
    released = {netlist.pin(last, pin): 1 if pin == "QN" else 0}
    pending = list(released)
    while pending:
        net = pending.pop()
        for name, _ in netlist.loads.get(net, []):
            kind, _ = cell_kind(netlist.master(name))
            if kind.startswith(("BUF", "INV", "CKINV", "HB")):
                output = netlist.pin(name, "Y")
                if output not in released:
                    released[output] = released[net] ^ kind.startswith(("INV", "CKINV"))
                    pending.append(output)

    cone = {}
    pending = [netlist.pin(flop, "D")]
    while pending:
        net = pending.pop()
        if net in released or net not in netlist.driver:
            continue
        name, _ = netlist.driver[net]
        kind, flavour = cell_kind(netlist.master(name))
        if name in cone or flavour is None or netlist.is_flop(name) or kind.startswith(("ICG", "TIE")):
            continue
        cone[name] = netlist.instances[name]
        pending += [net for pin_name, net in cone[name][1].items() if pin_name not in OUTPUT_PINS]

    copied = {net for master, pins in cone.values() for pin_name, net in pins.items() if pin_name in OUTPUT_PINS}
    tied = 0
    cells = []
    for name, (master, pins) in sorted(cone.items()):
        connections = []
        for pin_name, net in pins.items():
            if net in copied:
                net = identifier(net + "_unreset")
            elif net in released:
                net = f"1'b{released[net]:d}"
                tied += 1
            else:
                net = identifier(net)
            connections.append(f".{pin_name}({net})")
        cells.append(f" {master} {escaped(name + '_unreset')} ({', '.join(connections)});\n")
    if not tied:
        raise SystemExit(f"{flop}: no pin of the DFE reset tree in the data logic")

    with open(args.input) as handle:
        text = handle.read()
    wires = "".join(f" wire {identifier(net + '_unreset')};\n" for net in sorted(copied))
    header = text.index(";") + 1
    text = text[:header] + "\n" + wires + text[header:]
    text = set_pin(text, flop, "D", identifier(netlist.pin(flop, "D") + "_unreset"))
    end = text.rindex("endmodule")
    text = text[:end] + "".join(cells) + text[end:]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"{flop} fed by a copy of its data logic ({len(cone)} cells) with {tied} reset pins tied inactive")


def single_instance(netlist, pattern):
    names = [name for name in netlist.instances if re.match(pattern, name)]
    if len(names) != 1:
        raise SystemExit(f"expected one instance matching {pattern}, found {len(names)}")
    return names[0]


def unreset_register(args):
    if os.path.isfile(args.input):
        unreset_netlist(args)
        return
    copy_rtl(args.input, args.output)
    path = os.path.join(args.output, "output_ctrl.sv")
    with open(path) as handle:
        text = handle.read()
    text = replace_once(text, "    if (reset)\n      m_axis_tvalid <= 1'b0;\n    else if (zero_beat || data_beat)",
                        "    if (zero_beat || data_beat)", path)
    with open(path, "w") as handle:
        handle.write(text)
    print("m_axis_tvalid register without its reset")


def overlapping_mux(args):
    copy_rtl(args.input, args.output)
    path = os.path.join(args.output, "clock_mux.sv")
    with open(path) as handle:
        text = handle.read()
    text = replace_once(text, "enable_a <= ~select_in_a & ~grant_b & ~enable_b_in_a;", "enable_a <= ~select_in_a;", path)
    with open(path, "w") as handle:
        handle.write(text)
    print("clk_a gate opens without waiting for the clk_b gate to close")


def inverted_wrap(args):
    copy_rtl(args.input, args.output)
    path = os.path.join(args.output, "symbol_timer.sv")
    with open(path) as handle:
        text = handle.read()
    text = replace_once(text, "assign rewind = wrap && start[carrier]", "assign rewind = !wrap && start[carrier]", path)
    with open(path, "w") as handle:
        handle.write(text)
    print("the close trackers rewind at every start past the frame, not only at the wrap")


def deeper_synchroniser(args):
    copy_rtl(args.input, args.output)
    path = os.path.join(args.output, "config_crossing.sv")
    with open(path) as handle:
        text = handle.read()
    deeper = "  sync_cell #(\n    .STAGES(3)\n  ) u_sync_acknowledge ("
    text = replace_once(text, "  sync_cell u_sync_acknowledge (", deeper, path)
    with open(path, "w") as handle:
        handle.write(text)
    print("acknowledge synchroniser of both configuration crossings three stages deep")


def slvt_cells(args):
    with open(args.input) as handle:
        text = handle.read()
    text, count = re.subn(r"^(\s*(?:INV|BUF)\w*?)_ASAP7_75t_R\b", r"\1_ASAP7_75t_SL", text, flags=re.M)
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"{count} inverters and buffers swapped to SLVT")


def uplink_bypass(args):
    with open(args.input) as handle:
        text = handle.read()
    flop = "u_uplink_pipe.g_group[0].second_data[7]$_DFF_P_"
    text = set_pin(text, flop, "D", "ul_in_data[7]")
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"data input of {flop} taken straight from ul_in_data[7]")


def floorplan_cells(args):
    # every fourth component left out, as if the die had been sized for fewer cells
    with open(args.input) as handle:
        lines = handle.readlines()
    inside = False
    kept = []
    dropped = 0
    index = 0
    for line in lines:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside and line.lstrip().startswith("- "):
            index += 1
            if index % 4 == 0 and "fake" not in line:
                dropped += 1
                skipping = not line.rstrip().endswith(";")
                if skipping:
                    raise SystemExit("multi-line component entries are not handled")
                continue
        kept.append(line)
    with open(args.output, "w") as handle:
        handle.writelines(kept)
    print(f"{dropped} components left out of the floorplan")


def main():
    parser = argparse.ArgumentParser(description="copy a netlist, RTL folder or floorplan with one planted fault")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("scan", help="cut or swap one scan connection")
    command.add_argument("--kind", choices=["cut", "swap"], default="cut")
    command.add_argument("--chains", required=True)
    command.add_argument("input")
    command.add_argument("output")
    command.set_defaults(run=scan_chain)

    command = commands.add_parser("unreset", help="take the reset off the m_axis_tvalid register")
    command.add_argument("input", help="RTL folder or netlist")
    command.add_argument("output", help="folder or netlist of the copy")
    command.set_defaults(run=unreset_register)

    command = commands.add_parser("mux", help="let the clock mux open the clk_a gate before the clk_b gate closes")
    command.add_argument("input", help="RTL folder")
    command.add_argument("output", help="folder of the copy")
    command.set_defaults(run=overlapping_mux)

    command = commands.add_parser("wrap", help="invert the frame wrap of the timer's close trackers")
    command.add_argument("input", help="RTL folder")
    command.add_argument("output", help="folder of the copy")
    command.set_defaults(run=inverted_wrap)

    command = commands.add_parser("sync_depth", help="one more stage in the configuration acknowledge synchroniser")
    command.add_argument("input", help="RTL folder")
    command.add_argument("output", help="folder of the copy")
    command.set_defaults(run=deeper_synchroniser)

    command = commands.add_parser("open_gates", help="let test_mode open the clk_b gate of the clock mux too")
    command.add_argument("input")
    command.add_argument("output")
    command.set_defaults(run=open_both_gates)

    for name, run, text in (("slvt", slvt_cells, "make every inverter and buffer an SLVT cell"),
                            ("uplink", uplink_bypass, "feed one second uplink stage from the input pin"),
                            ("utilization", floorplan_cells, "leave every fourth cell out of a floorplan DEF")):
        command = commands.add_parser(name, help=text)
        command.add_argument("input")
        command.add_argument("output")
        command.set_defaults(run=run)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
