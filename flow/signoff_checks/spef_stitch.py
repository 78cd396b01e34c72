#!/usr/bin/env python3
# Top and slice SPEF joined at the slice pins, for the flat sta check
#
# OpenSTA keeps one parasitic network per flat net, under its highest hierarchical net,
# and a read_spef without -path replaces it, so the top SPEF read after the slice SPEF
# left every net that crosses a slice pin with one side only. Each such top net is
# therefore written with both sides as one network, and the slice SPEF loses its port
# nets, so that no flat net has two D_NETs.

import argparse
import os
import re
import sys
from collections import defaultdict

HEADER_KEYS = {
    "*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
    "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT",
}
UNIT_SCALES = {
    "*T_UNIT": {"S": 1.0, "MS": 1e-3, "US": 1e-6, "NS": 1e-9, "PS": 1e-12, "FS": 1e-15},
    "*C_UNIT": {"F": 1.0, "MF": 1e-3, "UF": 1e-6, "NF": 1e-9, "PF": 1e-12, "FF": 1e-15},
    "*R_UNIT": {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6},
    "*L_UNIT": {"HENRY": 1.0, "MH": 1e-3, "UH": 1e-6},
}


class StitchError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_node(token, delimiter):
    # Last delimiter that is not escaped, since pin and net names may carry "\:"
    for index in range(len(token) - 1, -1, -1):
        if token[index] == delimiter and (index == 0 or token[index - 1] != "\\"):
            return token[:index], token[index + 1:]
    return None, token


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise StitchError(f"{path}:{line_number}: '{text}' is not a number")


class Net:
    def __init__(self, token, total, line_number):
        self.token = token
        self.total = total
        self.line_number = line_number
        self.ports = []
        self.pins = []
        self.conn = []
        self.caps = []
        self.resistors = []
        self.lines = []


class Spef:
    """One SPEF file, read line by line, with every D_NET checked as it passes"""

    def __init__(self, path):
        self.path = path
        self.header = {}
        self.names = {}
        self.ports = {}
        self.instances = set()
        self.divider = "/"
        self.delimiter = ":"

    def name(self, token):
        return self.names.get(token, token)

    def fail(self, line_number, message):
        raise StitchError(f"{self.path}:{line_number}: {message}")

    def read(self, on_net, on_other=None):
        """Calls on_net(net) for every D_NET and on_other(line) for every line outside one"""
        section = "header"
        net = None
        nets = 0
        line_number = 0
        with open(self.path, encoding="ascii", errors="strict") as handle:
            for line_number, line in enumerate(handle, 1):
                fields = line.split()
                if net is None:
                    keyword = fields[0] if fields else ""
                    if keyword != "*D_NET" and on_other:
                        on_other(line)
                    if not fields or keyword.startswith("//"):
                        continue
                    if keyword == "*D_NET":
                        if len(fields) != 3:
                            self.fail(line_number, "malformed *D_NET line")
                        if section == "header":
                            self.check_header(line_number)
                        section = "nets"
                        net = Net(fields[1], number(fields[2], self.path, line_number), line_number)
                        net.section = None
                        net.lines.append(line)
                        continue
                    if section == "nets":
                        self.fail(line_number, f"unexpected '{keyword}' between nets")
                    if keyword == "*NAME_MAP":
                        self.check_header(line_number)
                        section = "names"
                    elif keyword == "*PORTS":
                        if section == "header":
                            self.check_header(line_number)
                        section = "ports"
                    elif section == "header":
                        if keyword not in HEADER_KEYS:
                            self.fail(line_number, f"unsupported header line '{keyword}'")
                        self.header[keyword] = fields[1:]
                    elif section == "names":
                        if len(fields) != 2 or not re.fullmatch(r"\*\d+", keyword):
                            self.fail(line_number, "malformed *NAME_MAP entry")
                        self.names[keyword] = fields[1]
                    elif section == "ports":
                        if len(fields) < 2 or fields[1] not in ("I", "O", "B"):
                            self.fail(line_number, "malformed *PORTS entry")
                        self.ports[unescape(self.name(keyword))] = keyword
                    continue

                net.lines.append(line)
                if not fields:
                    continue
                keyword = fields[0]
                if keyword in ("*CONN", "*CAP", "*RES"):
                    net.section = keyword
                elif keyword == "*END":
                    if net.section is None:
                        self.fail(line_number, f"net {net.token} has no *CONN")
                    nets += 1
                    on_net(net)
                    net = None
                elif keyword.startswith("*") and keyword not in ("*P", "*I"):
                    self.fail(line_number, f"unsupported '{keyword}' in net {net.token}")
                elif net.section == "*CONN":
                    if keyword not in ("*P", "*I") or len(fields) < 3 or fields[2] not in ("I", "O", "B"):
                        self.fail(line_number, f"malformed *CONN entry in net {net.token}")
                    if keyword == "*P":
                        net.ports.append(fields[1])
                    else:
                        net.pins.append(fields[1])
                        self.instances.add(split_node(fields[1], self.delimiter)[0])
                    net.conn.append(fields)
                elif net.section == "*CAP":
                    if len(fields) not in (3, 4):
                        self.fail(line_number, f"malformed *CAP entry in net {net.token}")
                    number(fields[-1], self.path, line_number)
                    net.caps.append(fields)
                elif net.section == "*RES":
                    if len(fields) != 4:
                        self.fail(line_number, f"malformed *RES entry in net {net.token}")
                    number(fields[-1], self.path, line_number)
                    net.resistors.append(fields)
                else:
                    self.fail(line_number, f"entry outside *CONN, *CAP and *RES in net {net.token}")
        if net is not None:
            self.fail(line_number, f"file ends inside net {net.token}, which has no *END")
        if section != "nets" or nets == 0:
            raise StitchError(f"{self.path}: no *D_NET found")
        return nets

    def read_header(self):
        with open(self.path, encoding="ascii", errors="strict") as handle:
            for line_number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0].startswith("//"):
                    continue
                if fields[0] in ("*NAME_MAP", "*PORTS", "*D_NET"):
                    self.check_header(line_number)
                    return
                if fields[0] not in HEADER_KEYS:
                    self.fail(line_number, f"unsupported header line '{fields[0]}'")
                self.header[fields[0]] = fields[1:]
        raise StitchError(f"{self.path}: file ends in its header")

    def check_header(self, line_number):
        for key in ("*DESIGN", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT"):
            if key not in self.header:
                self.fail(line_number, f"header has no {key}")
        self.design = self.header["*DESIGN"][0].strip('"')
        self.divider = self.header["*DIVIDER"][0]
        self.delimiter = self.header["*DELIMITER"][0]

    def unit(self, key):
        fields = self.header.get(key)
        if fields is None:
            return None
        if len(fields) != 2 or fields[1].upper() not in UNIT_SCALES[key]:
            raise StitchError(f"{self.path}: unknown unit '{key} {' '.join(fields)}'")
        return number(fields[0], self.path, 0) * UNIT_SCALES[key][fields[1].upper()]


# Slice ports wired inside the slice netlist
def wired_ports(path, module):
    text = open(path, encoding="ascii").read()
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise StitchError(f"{path}: no module {module}")
    body = match.group(1)

    widths = {}
    for msb, lsb, names in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in names.replace(",", " ").split():
            widths[name] = (int(msb), int(lsb)) if msb else None
    if not widths:
        raise StitchError(f"{path}: no port declarations in {module}")
    bits = set()
    for name, span in widths.items():
        if span is None:
            bits.add(name)
        else:
            low, high = sorted(span)
            bits.update(f"{name}[{index}]" for index in range(low, high + 1))

    wired = set()
    statements = re.findall(r"\.\w+\s*\(([^()]*)\)", body) + re.findall(r"^\s*assign\s+([^;]+);", body, re.M)
    reference = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?")
    for statement in statements:
        for token in reference.findall(statement):
            token = re.sub(r"\s+", "", token).lstrip("\\")
            if token in bits:
                wired.add(token)
            elif token in widths and widths[token] is not None:
                low, high = sorted(widths[token])
                wired.update(f"{token}[{index}]" for index in range(low, high + 1))
    return bits, wired


def max_node(net, spef):
    indices = [0]
    for fields in net.caps + net.resistors:
        for token in fields[1:-1]:
            prefix, suffix = split_node(token, spef.delimiter)
            if prefix == net.token and suffix.isdigit():
                indices.append(int(suffix))
    return max(indices)


def stitch(arguments):
    top_spef = Spef(arguments.top_spef)
    slice_spef = Spef(arguments.slice_spef)

    # Headers
    top_spef.read_header()
    slice_spef.read_header()
    for key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
        if top_spef.header[key] != slice_spef.header[key]:
            raise StitchError(f"{key} differs: top {top_spef.header[key]}, slice {slice_spef.header[key]}")
    for key in UNIT_SCALES:
        if top_spef.unit(key) != slice_spef.unit(key):
            raise StitchError(f"{key} differs: top {' '.join(top_spef.header.get(key, ['none']))}, "
                              f"slice {' '.join(slice_spef.header.get(key, ['none']))}")
    slice_design = slice_spef.design

    # Port nets of the slice
    port_nets = {}

    def keep_port_net(net):
        if not net.ports:
            return
        if len(net.ports) > 1:
            slice_spef.fail(net.line_number, f"net {net.token} joins ports {' '.join(net.ports)}, "
                                             "which would merge top nets")
        port = unescape(slice_spef.name(net.ports[0]))
        if port not in slice_spef.ports:
            slice_spef.fail(net.line_number, f"port {port} of net {net.token} is not in *PORTS")
        if port in port_nets:
            slice_spef.fail(net.line_number, f"port {port} has two nets")
        port_nets[port] = net

    slice_spef.read(on_net=keep_port_net)
    port_names = {net.token: port for port, net in port_nets.items()}

    # Ports wired inside the slice netlist must have a port net
    port_bits, wired = wired_ports(arguments.slice_netlist, slice_design)
    if set(slice_spef.ports) != port_bits:
        differ = sorted(port_bits ^ set(slice_spef.ports))
        raise StitchError(f"ports of {slice_design} differ between the SPEF and the netlist: {' '.join(differ[:5])}")
    for port in sorted(wired):
        if port not in port_nets:
            raise StitchError(f"{arguments.slice_spef}: port {port} is wired in the netlist but has no port net")

    # Top nets that reach a slice pin, held back; the rest are copied as they are
    os.makedirs(arguments.out_dir, exist_ok=True)
    stitched_path = os.path.join(arguments.out_dir, "dct_top_stitched.spef")
    stitched = open(stitched_path + ".part", "w", encoding="ascii")
    boundary = []
    slice_instances = {}
    undeclared = set()
    unwired = defaultdict(set)

    def top_net(net):
        joined = []
        for fields in net.conn:
            if fields[0] != "*I":
                continue
            instance_token, pin = split_node(fields[1], top_spef.delimiter)
            if instance_token is None:
                top_spef.fail(net.line_number, f"pin '{fields[1]}' has no instance")
            instance = unescape(top_spef.name(instance_token))
            cell = fields[fields.index("*D") + 1] if "*D" in fields[3:-1] else None
            if cell != slice_design:
                if cell is None:
                    undeclared.add(instance)
                continue
            if slice_instances.setdefault(instance, instance_token) != instance_token:
                top_spef.fail(net.line_number, f"slice {instance} has two name map entries")
            port = unescape(pin)
            if port not in slice_spef.ports:
                top_spef.fail(net.line_number, f"{instance}{top_spef.delimiter}{pin} is no port of {slice_design}")
            if port in port_nets:
                joined.append((instance, fields[1], port_nets[port]))
            elif port in wired:
                top_spef.fail(net.line_number, f"no port net for {instance}{top_spef.delimiter}{pin}")
            else:
                unwired[instance].add(port)
        if joined:
            boundary.append((net, joined))
        else:
            stitched.writelines(net.lines)

    top_spef.read(on_net=top_net, on_other=stitched.write)
    if not boundary:
        raise StitchError(f"{arguments.top_spef}: no net reaches a pin of {slice_design}")
    if undeclared & set(slice_instances):
        instance = sorted(undeclared & set(slice_instances))[0]
        raise StitchError(f"{arguments.top_spef}: pins of {instance} without '*D {slice_design}'")

    # Node numbers of each joined copy follow the top's own
    joins = defaultdict(dict)
    offsets = {}
    for net, joined in boundary:
        offset = max_node(net, top_spef)
        for instance, _, slice_net in joined:
            if slice_net.token in joins[instance]:
                top_spef.fail(net.line_number, f"port net of {instance}{top_spef.delimiter}{port_names[slice_net.token]} "
                                               f"joins top nets {joins[instance][slice_net.token]} and {net.token}")
            joins[instance][slice_net.token] = net.token
            offsets[instance, slice_net.token] = offset
            offset += max_node(slice_net, slice_spef)
    for net, joined in boundary:
        stitched.write(stitch_net(net, joined, top_spef, slice_spef, joins, offsets))
    stitched.close()

    # One slice SPEF for each group of copies that lose the same port nets
    groups = defaultdict(list)
    for instance in sorted(slice_instances):
        groups[frozenset(joins[instance])].append(instance)
    outputs = []
    for index, (removed, instances) in enumerate(sorted(groups.items(), key=lambda item: item[1])):
        path = os.path.join(arguments.out_dir, f"dct_slice_stitched_{index}.spef")
        outputs.append((path, removed, instances, open(path + ".part", "w", encoding="ascii")))

    def slice_other(line):
        for output in outputs:
            output[3].write(line)

    def slice_net(net):
        for _, removed, _, handle in outputs:
            if net.token not in removed:
                handle.writelines(net.lines)

    slice_spef.read(on_net=slice_net, on_other=slice_other)
    for output in outputs:
        output[3].close()

    # Summary read by flat_load.tcl
    joined_pins = sum(len(joined) for _, joined in boundary)
    summary_path = os.path.join(arguments.out_dir, "stitch.txt")
    with open(summary_path + ".part", "w", encoding="ascii") as summary:
        summary.write(f"top_spef {stitched_path}\n")
        for path, removed, instances, _ in outputs:
            for instance in instances:
                summary.write(f"slice_spef {instance} {path}\n")
        for instance in sorted(slice_instances):
            kept = sorted(set(port_names.values()) - {port_names[token] for token in joins[instance]})
            summary.write(f"joined {instance} {len(joins[instance])}\n")
            summary.write(f"port_nets_kept {instance} {len(kept)} {' '.join(kept)}\n")
            summary.write(f"unwired_pins {instance} {len(unwired[instance])} {' '.join(sorted(unwired[instance]))}\n")
        summary.write(f"boundary_nets {len(boundary)}\n")
    for path in [stitched_path] + [output[0] for output in outputs] + [summary_path]:
        os.replace(path + ".part", path)
    print(f"spef_stitch: {len(boundary)} boundary nets, {joined_pins} slice port nets joined, "
          f"{len(slice_instances)} slice copies, {len(outputs)} slice SPEF(s)")


def stitch_net(net, joined, top_spef, slice_spef, joins, offsets):
    delimiter = top_spef.delimiter
    divider = top_spef.divider
    conn = [" ".join(fields) for fields in net.conn]
    caps = [" ".join(fields[1:]) for fields in net.caps]
    resistors = [" ".join(fields[1:]) for fields in net.resistors]
    total = net.total

    for instance, pin_token, slice_net in joined:
        own_port = slice_net.ports[0]

        # Slice names such as u_out/_05295_ are flat names that carry the divider, so it is
        # escaped under the slice's path.
        def local(token):
            name = re.sub(r"(?<!\\)" + re.escape(divider), "\\" + divider, slice_spef.name(token))
            return instance + divider + name

        def node(token):
            prefix, suffix = split_node(token, slice_spef.delimiter)
            if prefix is None:
                if token == own_port:
                    return pin_token
                if unescape(slice_spef.name(token)) in slice_spef.ports:
                    return f"{split_node(pin_token, delimiter)[0]}{delimiter}{slice_spef.name(token)}"
                raise StitchError(f"{slice_spef.path}: node '{token}' of net {slice_net.token} is no port")
            if prefix in slice_spef.instances:
                return f"{local(prefix)}{delimiter}{suffix}"
            if not suffix.isdigit():
                raise StitchError(f"{slice_spef.path}: node '{token}' of net {slice_net.token} "
                                  "is neither a pin nor a net node")
            if prefix in joins[instance]:
                return f"{joins[instance][prefix]}{delimiter}{int(suffix) + offsets[instance, prefix]}"
            return f"{local(prefix)}{delimiter}{suffix}"

        for fields in slice_net.conn:
            if fields[0] == "*I":
                conn.append(" ".join([fields[0], node(fields[1])] + fields[2:]))
        for fields in slice_net.caps:
            caps.append(" ".join([node(token) for token in fields[1:-1]] + [fields[-1]]))
        for fields in slice_net.resistors:
            resistors.append(" ".join([node(token) for token in fields[1:-1]] + [fields[-1]]))
        total += slice_net.total

    lines = [f"*D_NET {net.token} {total:.6g}", "*CONN"] + conn + ["*CAP"]
    lines += [f"{index} {entry}" for index, entry in enumerate(caps, 1)]
    lines += ["*RES"] + [f"{index} {entry}" for index, entry in enumerate(resistors, 1)]
    return "\n".join(lines) + "\n*END\n\n"


def main():
    parser = argparse.ArgumentParser(description="Join the boundary nets of dct_top with the port nets of its slices")
    parser.add_argument("top_spef")
    parser.add_argument("slice_spef")
    parser.add_argument("slice_netlist")
    parser.add_argument("out_dir")
    arguments = parser.parse_args()
    try:
        stitch(arguments)
    except (StitchError, OSError, UnicodeDecodeError) as error:
        print(f"spef_stitch: FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
