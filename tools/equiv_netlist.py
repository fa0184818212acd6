#!/usr/bin/env python3
import argparse
import re
import sys


def drop_ports(text, module, ports):
    header = re.search(r"module\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.DOTALL)
    if not header:
        sys.exit(f"module {module} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"module {module} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[: header.start(1)] + ",\n    ".join(kept) + text[header.end(1) :]

    # The port's net stays behind as a plain wire, still driven but read by nothing.
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)",
                              r"\1wire\2", text, count=1, flags=re.MULTILINE)
        if count != 1:
            sys.exit(f"no output declaration for {port}")
    return text


def unscan(text, scan_cell, plain_cell, scan_pins):
    pattern = re.compile(r"^(\s*)" + re.escape(scan_cell) + r"(\w*)(\s+\S+\s*\()(.*?)\);", re.DOTALL | re.MULTILINE)
    count = 0

    def plain(match):
        nonlocal count
        pins = re.findall(r"\.(\w+)\(([^)]*)\)", match.group(4))
        if not {pin for pin, net in pins} >= set(scan_pins):
            sys.exit(f"{match.group(3).strip()} has no pin among {' '.join(scan_pins)}")
        kept = [f".{pin}({net})" for pin, net in pins if pin not in scan_pins]
        count += 1
        return match.group(1) + plain_cell + match.group(2) + match.group(3) + ",\n    ".join(kept) + ");"

    text = pattern.sub(plain, text)
    print(f"{count} {scan_cell} flip-flops written as {plain_cell}")
    return text


def damage(text, old_cell, new_cell, register):
    instances = list(re.finditer(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", text, re.DOTALL | re.MULTILINE))
    pins = [dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", instance.group(3)))
            for instance in instances]

    # Gates by output net, registers by name
    driver = {}
    registers = []
    for index, instance in enumerate(instances):
        if "CLK" in pins[index] and "D" in pins[index]:
            if re.search(register, instance.group(2)):
                registers.append((instance.group(2), index))
        elif "Y" in pins[index]:
            driver[pins[index]["Y"]] = index

    # The gate is taken from the logic cone before the first matching register, nearest first, so that the
    # fault lies on a data path and is seen at the outputs.
    for name, index in sorted(registers):
        level = [pins[index]["D"]]
        seen = set()
        for depth in range(4):
            gates = [driver[net] for net in level if net in driver and driver[net] not in seen]
            seen.update(gates)
            for gate in gates:
                cell = instances[gate].group(1)
                if cell.startswith(old_cell):
                    replacement = new_cell + cell[len(old_cell) :]
                    print(f"{instances[gate].group(2)}: {cell} -> {replacement}, {depth + 1} levels before {name}")
                    return text[: instances[gate].start(1)] + replacement + text[instances[gate].end(1) :]
            level = [net for gate in gates for pin, net in pins[gate].items() if pin != "Y"]
    sys.exit(f"no {old_cell} cell lies before a register matching '{register}'")


def main():
    parser = argparse.ArgumentParser(description="Copy a flat gate netlist with output ports taken off, "
                                     "with its scan flip-flops made plain, or with one gate changed.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-port", action="append", default=[], metavar="PORT")
    parser.add_argument("--swap", nargs=2, metavar=("OLD", "NEW"),
                        help="change the OLD cell nearest before the first matching register into NEW, "
                        "with the same pins")
    parser.add_argument("--register", default="data", help="pattern of the register behind the changed gate")
    parser.add_argument("--unscan", nargs=2, metavar=("SCAN", "PLAIN"),
                        help="write every SCAN flip-flop as the PLAIN one of the same drive and threshold")
    parser.add_argument("--scan-pins", nargs="+", default=[], metavar="PIN",
                        help="pins of the scan flip-flop that the plain one lacks")
    arguments = parser.parse_args()
    if arguments.unscan and not arguments.scan_pins:
        parser.error("--unscan needs --scan-pins")

    with open(arguments.netlist) as file:
        text = file.read()
    if arguments.drop_port:
        text = drop_ports(text, arguments.top, arguments.drop_port)
    if arguments.unscan:
        text = unscan(text, *arguments.unscan, arguments.scan_pins)
    if arguments.swap:
        text = damage(text, *arguments.swap, arguments.register)
    with open(arguments.copy, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
