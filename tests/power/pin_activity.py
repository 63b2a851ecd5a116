#!/usr/bin/env python3
import re
import sys

NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$\[\].]*$")
INSTANCE = re.compile(r"\(INSTANCE (\S+)$")
RECORD = re.compile(r"\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\))\)$")
HEADER = re.compile(r"\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER|TIMESCALE|DURATION)\b")
DECLARATION = re.compile(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\S+)$", re.S)
CELL = re.compile(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


class Failure(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_activity(path, scope):
    header = []
    records = {}
    stack = []
    in_nets = False
    found = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if not line:
                continue
            instance = INSTANCE.match(line)
            if instance:
                stack.append(unescape(instance.group(1)))
                if "/".join(stack) == scope:
                    found = True
                continue
            if line == "(NET":
                in_nets = True
                continue
            if line.startswith(")"):
                for _ in line:
                    if in_nets:
                        in_nets = False
                    elif stack:
                        stack.pop()
                continue
            record = RECORD.match(line)
            if record and in_nets:
                if "/".join(stack) == scope:
                    records[unescape(record.group(1))] = record.group(2)
                continue
            if HEADER.match(line) and not stack:
                header.append(line)
                continue
            raise Failure(f"{path}:{number}: line not understood: {line[:80]}")
    if not found:
        raise Failure(f"{path}: no instance {scope}")
    if not any(line.startswith("(DURATION") for line in header):
        raise Failure(f"{path}: no duration")
    return header, records


def read_netlist(path):
    with open(path) as text:
        source = re.sub(r"//[^\n]*", "", text.read())
    modules = re.findall(r"^\s*module\s+(\w+)", source, re.M)
    if len(modules) != 1:
        raise Failure(f"{path}: expected one flat module, found {len(modules)}")
    body = source[source.index(";") + 1:]
    ports = []
    cells = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("wire", "assign"):
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            name = declaration.group(5)
            if declaration.group(2):
                high, low = int(declaration.group(3)), int(declaration.group(4))
                step = 1 if high >= low else -1
                ports += [f"{name}[{bit}]" for bit in range(low, high + step, step)]
            else:
                ports.append(name)
            continue
        cell = CELL.match(statement)
        if not cell:
            raise Failure(f"{path}: statement not understood: {statement[:80]}")
        reference, instance, connections = cell.groups()
        instance = instance.lstrip("\\")
        if not NAME.match(instance):
            raise Failure(f"{path}: instance name the analyzer cannot read: {instance}")
        pins = []
        for pin, net in PIN.findall(connections):
            net = net.strip().lstrip("\\")
            if not net:
                continue
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net.strip("{}").split(",")]
                width = len(bits)
                pins += [(f"{pin}[{width - 1 - index}]", bit) for index, bit in enumerate(bits)]
            else:
                pins.append((pin, net))
        cells.append((reference, instance, pins))
    return modules[0], ports, cells


# The simulator records activity by net and folds the kit's cells away, while
# the timing analyzer reads activity by cell pin only. Each pin of a level's
# flat netlist is given the record of its net, so every cell lists its pins.
def main(arguments):
    if len(arguments) != 4:
        raise Failure("usage: pin_activity.py NETLIST ACTIVITY SCOPE OUTPUT")
    netlist, activity, scope, output = arguments
    header, records = read_activity(activity, scope)
    module, ports, cells = read_netlist(netlist)

    missing = []
    pins = 0
    with open(output, "w") as out:
        out.write("\n".join(header) + "\n")
        for name in scope.split("/"):
            out.write(f"(INSTANCE {name}\n")
        out.write("(NET\n")
        for port in ports:
            if port in records:
                out.write(f"({port} {records[port]})\n")
        out.write(")\n")
        for reference, instance, connections in cells:
            out.write(f"(INSTANCE {instance}\n(NET\n")
            for pin, net in connections:
                record = records.get(net)
                if record is None:
                    missing.append(f"{instance}/{pin} ({net})")
                    continue
                out.write(f"({pin} {record})\n")
                pins += 1
            out.write(")\n)\n")
        out.write(")\n" * (len(scope.split("/")) + 1))

    if missing:
        raise Failure(f"{len(missing)} pins on nets without activity, first {missing[0]}")
    print(f"{module}: {len(cells)} cells, {pins} pins from {len(records)} nets of {scope}")


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except (Failure, OSError) as error:
        print(f"pin activity: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
