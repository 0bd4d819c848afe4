#!/usr/bin/env python3
# Flat parasitics of the dual top

import argparse
import re
import sys
import time

HEADER_KEYS = ("*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DESIGN_FLOW")


def fail(message):
    print(f"join_spef: FAIL {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"join_spef: {message}", flush=True)


class Spef:
    """Header, name map and ports of one SPEF, read up to its first net."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.keys = {}
        self.names = {}
        self.ports = {}
        self.first_net_line = None
        section = "header"
        try:
            stream = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        with stream:
            for number, line in enumerate(stream, 1):
                text = line.strip()
                if text.startswith("*D_NET"):
                    self.first_net_line = number
                    break
                if text == "*NAME_MAP":
                    section = "names"
                    continue
                if text == "*PORTS":
                    section = "ports"
                    continue
                if not text or text.startswith("//"):
                    continue
                if section == "header":
                    self.header.append(line.rstrip("\n"))
                    key, _, value = text.partition(" ")
                    self.keys[key] = value.strip()
                    continue
                fields = text.split()
                if section == "names" and len(fields) == 2 and fields[0].startswith("*"):
                    self.names[int(fields[0][1:])] = fields[1]
                elif section == "ports" and len(fields) >= 2:
                    self.ports[fields[0]] = fields[1]
                else:
                    fail(f"{path}:{number}: unexpected line in {section}: {text}")
        if self.first_net_line is None:
            fail(f"{path} holds no *D_NET")
        for key in ("*DIVIDER", "*DELIMITER", "*DESIGN"):
            if key not in self.keys:
                fail(f"{path} has no {key}")
        self.divider = self.keys["*DIVIDER"]
        self.design = self.keys["*DESIGN"].strip('"')


def nets(path):
    """Yield each *D_NET of a SPEF as a list of its lines, *END included."""
    lines = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                lines = [line.rstrip("\n")]
            elif lines is not None:
                text = line.rstrip("\n")
                if text:
                    lines.append(text)
                if text.startswith("*END"):
                    yield lines
                    lines = None
            elif line.startswith("*R_NET"):
                fail(f"{path} holds reduced nets (*R_NET), which cannot be joined")
    if lines is not None:
        fail(f"{path} ends inside {lines[0]}")


def sections(lines):
    """Split the lines of one net into its connections, capacitors and resistors."""
    parts = {"*CONN": [], "*CAP": [], "*RES": []}
    current = None
    for text in lines[1:-1]:
        if text in parts:
            current = parts[text]
        elif current is None:
            fail(f"unexpected line in {lines[0]}: {text}")
        else:
            current.append(text.split())
    return parts


def subnode_id(node):
    _, _, suffix = node.rpartition(":")
    return int(suffix) if suffix.isdigit() else -1


# Convert a block name to the top's divider
# With | as the block's divider, a / in a flattened name is a plain character
# and must be escaped once / becomes the divider.
def rename(name, block_divider, divider):
    if block_divider == divider:
        return name
    converted = []
    escaped = False
    for character in name:
        if escaped:
            converted.append("\\" + character)
            escaped = False
        elif character == "\\":
            escaped = True
        elif character == block_divider:
            converted.append(divider)
        elif character == divider:
            converted.append("\\" + divider)
        else:
            converted.append(character)
    return "".join(converted)


def main():
    parser = argparse.ArgumentParser(description="Join the top's SPEF and the block's SPEF into one flat SPEF.")
    parser.add_argument("--top", required=True, help="SPEF of the top")
    parser.add_argument("--block", required=True, help="SPEF of the block")
    parser.add_argument("--instance", action="append", required=True, help="instance of the block in the top")
    parser.add_argument("--output", required=True, help="flat SPEF to write")
    arguments = parser.parse_args()
    start = time.time()

    # Read both headers
    progress(f"reading {arguments.top}")
    top = Spef(arguments.top)
    progress(f"reading {arguments.block}")
    block = Spef(arguments.block)
    for key in HEADER_KEYS:
        if top.keys.get(key) != block.keys.get(key):
            fail(f"{key} differs: top {top.keys.get(key)}, block {block.keys.get(key)}")
    delimiter = top.keys["*DELIMITER"]
    if delimiter != ":":
        fail(f"delimiter {delimiter} is not supported")

    # Find each instance in the top's name map
    index_of = {name: index for index, name in top.names.items()}
    instance_index = {}
    for instance in arguments.instance:
        if instance not in index_of:
            fail(f"instance {instance} is not in the name map of {arguments.top}")
        instance_index[instance] = index_of[instance]

    # Find the top nets at each instance pin
    # Each block port is joined to the top net that reaches the instance pin of
    # the same name, so the pin node is shared by both halves of the flat net.
    top_net_at = {}
    top_last_id = {}
    top_net_count = 0
    pin_pattern = re.compile(r"^\*(\d+):(.+)$")
    instance_by_index = {index: instance for instance, index in instance_index.items()}
    for lines in nets(arguments.top):
        top_net_count += 1
        net = int(lines[0].split()[1][1:])
        parts = sections(lines)
        last = 0
        for fields in parts["*CAP"] + parts["*RES"]:
            for node in fields[1:-1]:
                if node.startswith(f"*{net}:"):
                    last = max(last, subnode_id(node))
        top_last_id[net] = last
        for fields in parts["*CONN"]:
            if fields[0] != "*I":
                continue
            match = pin_pattern.match(fields[1])
            if match and int(match.group(1)) in instance_by_index:
                instance = instance_by_index[int(match.group(1))]
                port = match.group(2)
                if port not in block.ports:
                    fail(f"top net *{net} reaches {instance}/{port}, which is no port of {block.design}")
                if (instance, port) in top_net_at:
                    fail(f"{instance}/{port} is on two top nets")
                top_net_at[(instance, port)] = net
    progress(f"top {top.design}: {top_net_count} nets, {len(top_net_at)} instance pins on "
             f"{len(arguments.instance)} instances")

    # Hold the block's port nets
    port_nets = {}
    block_net_count = 0
    for lines in nets(arguments.block):
        block_net_count += 1
        parts = sections(lines)
        ports = [fields[1] for fields in parts["*CONN"] if fields[0] == "*P"]
        if not ports:
            continue
        if len(ports) > 1:
            fail(f"block net {lines[0].split()[1]} joins ports {' '.join(ports)}")
        net = int(lines[0].split()[1][1:])
        last = 0
        for fields in parts["*CAP"] + parts["*RES"]:
            for node in fields[1:-1]:
                if node.startswith(f"*{net}:"):
                    last = max(last, subnode_id(node))
        port_nets[net] = (ports[0], float(lines[0].split()[2]), parts, last)
    progress(f"block {block.design}: {block_net_count} nets, {len(port_nets)} of them at its "
             f"{len(block.ports)} ports")

    # Number the block's names after the top's
    # Each instance gets its own range of name-map indices. A port net that is
    # joined takes the top net's index, and its subnodes follow the top net's.
    top_last_index = max(top.names)
    block_last_index = max(block.names)
    offsets = {}
    joined = {}
    joined_into = {}
    unjoined_ports = {}
    for position, instance in enumerate(arguments.instance):
        offsets[instance] = top_last_index + position * block_last_index
        unjoined_ports[instance] = []
        for net, (port, _, _, last) in sorted(port_nets.items()):
            top_net = top_net_at.get((instance, port))
            if top_net is None:
                unjoined_ports[instance].append(port)
                continue
            base = top_last_id[top_net] + 1
            top_last_id[top_net] = base + last
            joined[(instance, net)] = (top_net, base)
            joined_into.setdefault(top_net, []).append((instance, net))
    for instance in arguments.instance:
        count = sum(1 for key in joined if key[0] == instance)
        progress(f"{instance}: {count} port nets joined to top nets")
        if unjoined_ports[instance]:
            progress(f"{instance}: {len(unjoined_ports[instance])} port nets reach no top net, "
                     f"kept under the instance: {' '.join(unjoined_ports[instance][:8])}")
        pins_without_net = sorted(port for (name, port) in top_net_at
                                  if name == instance and port not in {p[0] for p in port_nets.values()})
        progress(f"{instance}: {len(pins_without_net)} instance pins with no block net behind them")

    def node_name(token, instance):
        if not token.startswith("*"):
            if token not in block.ports:
                fail(f"block node {token} is neither a name-map index nor a port")
            return f"*{instance_index[instance]}{delimiter}{token}"
        index, separator, suffix = token[1:].partition(delimiter)
        index = int(index)
        target = joined.get((instance, index))
        if target is not None and suffix.isdigit():
            return f"*{target[0]}{delimiter}{target[1] + int(suffix)}"
        if target is not None and not separator:
            return f"*{target[0]}"
        return f"*{index + offsets[instance]}{separator}{suffix}"

    def element_lines(rows, instance, first_number):
        converted = []
        for number, fields in enumerate(rows, first_number):
            nodes = " ".join(node_name(node, instance) for node in fields[1:-1])
            converted.append(f"{number} {nodes} {fields[-1]}")
        return converted

    def connection_lines(rows, instance):
        converted = []
        for fields in rows:
            if fields[0] == "*P":
                fields = ["*I", f"*{instance_index[instance]}{delimiter}{fields[1]}"] + fields[2:] + ["*D", block.design]
            else:
                fields = [fields[0], node_name(fields[1], instance)] + fields[2:]
            converted.append(" ".join(fields))
        return converted

    with open(arguments.output, "w", buffering=1 << 22) as output:

        # Write the header and the joined name map
        progress(f"writing {arguments.output}")
        output.write(f"// Written by scripts/join_spef.py from {arguments.top} and {arguments.block}\n")
        for line in top.header:
            output.write(line + "\n")
        output.write("\n*NAME_MAP\n")
        for index, name in sorted(top.names.items()):
            output.write(f"*{index} {name}\n")
        for instance in arguments.instance:
            prefix = rename(instance, "/", top.divider)
            for index, name in sorted(block.names.items()):
                output.write(f"*{index + offsets[instance]} {prefix}{top.divider}"
                             f"{rename(name, block.divider, top.divider)}\n")
        output.write("\n*PORTS\n")
        for port, direction in top.ports.items():
            output.write(f"{port} {direction}\n")

        # Write the top's nets with the block's port nets joined in
        for lines in nets(arguments.top):
            fields = lines[0].split()
            net = int(fields[1][1:])
            additions = joined_into.get(net)
            if not additions:
                output.write("\n" + "\n".join(lines) + "\n")
                continue
            parts = sections(lines)
            total = float(fields[2])
            connections = [" ".join(row) for row in parts["*CONN"]]
            capacitors = [" ".join(row) for row in parts["*CAP"]]
            resistors = [" ".join(row) for row in parts["*RES"]]
            for instance, block_net in additions:
                _, block_total, block_parts, _ = port_nets[block_net]
                total += block_total
                connections += connection_lines([row for row in block_parts["*CONN"] if row[0] != "*P"], instance)
                capacitors += element_lines(block_parts["*CAP"], instance, len(capacitors) + 1)
                resistors += element_lines(block_parts["*RES"], instance, len(resistors) + 1)
            output.write(f"\n*D_NET {fields[1]} {total:.6g}\n*CONN\n")
            output.write("\n".join(connections) + "\n*CAP\n")
            output.write("\n".join(capacitors) + "\n*RES\n")
            output.write("\n".join(resistors) + "\n*END\n")

        # Write each instance's own nets under its path
        for instance in arguments.instance:
            progress(f"writing the nets of {instance}")
            for lines in nets(arguments.block):
                fields = lines[0].split()
                net = int(fields[1][1:])
                if (instance, net) in joined:
                    continue
                parts = sections(lines)
                output.write(f"\n*D_NET *{net + offsets[instance]} {fields[2]}\n*CONN\n")
                output.write("\n".join(connection_lines(parts["*CONN"], instance)) + "\n*CAP\n")
                if parts["*CAP"]:
                    output.write("\n".join(element_lines(parts["*CAP"], instance, 1)) + "\n")
                output.write("*RES\n")
                if parts["*RES"]:
                    output.write("\n".join(element_lines(parts["*RES"], instance, 1)) + "\n")
                output.write("*END\n")

    progress(f"wrote {arguments.output} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
