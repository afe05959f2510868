#!/usr/bin/env python3
"""Logic that changed between two synthesized netlists, as edits for the routed database."""

import argparse
import collections
import glob
import hashlib
import json
import os
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CLOCK_PINS = {"CLK", "clk", "wclk", "rclk"}
TYPE_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def liberty_files(platform):
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            files.append(sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))[0])
    return files


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"yosys failed, see {log}\n{result.stderr[-2000:]}")


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def canonical(name):
    return TYPE_SUFFIX.sub("", name)


class Netlist:
    def __init__(self, path, work, tag, libraries, macros):
        json_path = os.path.join(work, f"{tag}.json")
        yosys(f"read_liberty -lib {' '.join(libraries + macros)}; read_verilog {path}; "
              f"hierarchy -top tansy_ecc; write_json {json_path}", os.path.join(work, f"{tag}_read.log"))
        with open(json_path) as handle:
            design = json.load(handle)
        top = design["modules"]["tansy_ecc"]
        self.ports = top["ports"]
        self.cells = top["cells"]
        self.macro_types = {os.path.basename(m).split(".")[0] for m in macros}

        # cut points, endpoints and drivers
        self.cut = {}
        self.endpoints = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.state = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                key = f"port:{name}" + (f"[{index}]" if len(port["bits"]) > 1 else "")
                if port["direction"] == "input":
                    self.cut[bit] = key
                else:
                    self.endpoints[key] = bit
        for name, cell in self.cells.items():
            kind = self.kind(cell)
            if kind != "logic":
                self.state[canonical(name)] = name
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"][pin]
                for index, bit in enumerate(bits):
                    key = f"{canonical(name)}/{pin}" + (f"[{index}]" if len(bits) > 1 else "")
                    if direction == "output":
                        if kind == "logic":
                            self.driver[bit] = (name, pin, index)
                        else:
                            self.cut[bit] = key
                    else:
                        self.loads[bit].append((name, pin, index))
                        if kind != "logic":
                            self.endpoints[key] = bit
        self.signatures = {}

    def kind(self, cell):
        if cell["type"] in self.macro_types:
            return "macro"
        if SEQUENTIAL.match(cell["type"]):
            return "state"
        return "logic"

    # Structural hash of a net's cone down to cut points
    def signature(self, bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            if isinstance(current, str):
                self.signatures[current] = f"const:{current}"
            elif current in self.cut:
                self.signatures[current] = f"cut:{self.cut[current]}"
            elif current not in self.driver:
                self.signatures[current] = "undriven"
            else:
                name, pin, index = self.driver[current]
                cell = self.cells[name]
                inputs = [b for p, bits in sorted(cell["connections"].items())
                          if cell["port_directions"][p] != "output" for b in bits]
                pending = [b for b in inputs if b not in self.signatures]
                if pending:
                    stack.extend(pending)
                    continue
                text = cell["type"] + pin + str(index) + "".join(
                    p + ":" + ",".join(self.signatures[b] for b in bits)
                    for p, bits in sorted(cell["connections"].items()) if cell["port_directions"][p] != "output")
                self.signatures[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.signatures[bit]

    def cone(self, bits):
        cells = set()
        stack = list(bits)
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen or isinstance(bit, str) or bit in self.cut or bit not in self.driver:
                continue
            seen.add(bit)
            name = self.driver[bit][0]
            cells.add(name)
            cell = self.cells[name]
            for pin, pin_bits in cell["connections"].items():
                if cell["port_directions"][pin] != "output":
                    stack.extend(pin_bits)
        return cells

    def cut_points(self, cells, outputs):
        points = set()
        for name in cells:
            cell = self.cells[name]
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "output":
                    points.update(self.cut[b] for b in bits if not isinstance(b, str) and b in self.cut)
        points.update(self.cut[b] for b in outputs if not isinstance(b, str) and b in self.cut)
        return points


# Combinational cones of the candidate endpoints as one module, with cut points as inputs
def cone_module(netlist, module, endpoints, inputs):
    bits = [netlist.endpoints[e] for e in endpoints]
    cells = netlist.cone(bits)
    wire = lambda b: f"1'b{b}" if b in ("0", "1") else ("1'bx" if isinstance(b, str) else
                                                     (f"i{inputs[netlist.cut[b]]}" if b in netlist.cut else f"w{b}"))
    lines = [f"module {module} (" + ", ".join([f"i{k}" for k in range(len(inputs))] +
                                           [f"o{k}" for k in range(len(endpoints))]) + ");"]
    lines += [f"  input i{k};" for k in range(len(inputs))]
    lines += [f"  output o{k};" for k in range(len(endpoints))]
    internal = set()
    for name in sorted(cells):
        for pin, pin_bits in netlist.cells[name]["connections"].items():
            internal.update(b for b in pin_bits if not isinstance(b, str) and b not in netlist.cut)
    internal.update(b for b in bits if not isinstance(b, str) and b not in netlist.cut)
    lines += [f"  wire w{b};" for b in sorted(internal)]
    for number, name in enumerate(sorted(cells)):
        cell = netlist.cells[name]
        pins = ", ".join(f".{pin}({wire(bits[0])})" for pin, bits in sorted(cell["connections"].items()))
        lines.append(f"  {cell['type']} g{number} ({pins});")
    # Each output goes through two inverters. equiv_make redirects every reader of an output's driver to the
    # merged output, so an output that is also an inner node of another cone would join the two sides there.
    for k, b in enumerate(bits):
        lines.append(f"  wire n{k};")
        lines.append(f"  INVx1_ASAP7_75t_R a{k} (.A({wire(b)}), .Y(n{k}));")
        lines.append(f"  INVx1_ASAP7_75t_R b{k} (.A(n{k}), .Y(o{k}));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--edits", required=True, help="edit list for eco_edit.tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--platform", default=os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    parser.add_argument("--macros", nargs="*", default=["fakeregfile_128x64", "fakeram7_256x34"])
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    libraries = liberty_files(args.platform)
    macros = [f"{args.platform}/lib/NLDM/{m}.lib" for m in args.macros]
    frozen = Netlist(args.frozen, args.work, "frozen", libraries, macros)
    patched = Netlist(args.patched, args.work, "patched", libraries, macros)

    # Endpoints by structure first, then by proof
    common = sorted(set(frozen.endpoints) & set(patched.endpoints))
    candidates = [e for e in common
                  if frozen.signature(frozen.endpoints[e]) != patched.signature(patched.endpoints[e])]
    changed = set(e for e in patched.endpoints if e not in frozen.endpoints)
    removed = sorted(e for e in frozen.endpoints if e not in patched.endpoints)
    if candidates:
        points = sorted(frozen.cut_points(frozen.cone([frozen.endpoints[e] for e in candidates]),
                                          [frozen.endpoints[e] for e in candidates]) |
                        patched.cut_points(patched.cone([patched.endpoints[e] for e in candidates]),
                                           [patched.endpoints[e] for e in candidates]))
        inputs = {p: k for k, p in enumerate(points)}
        with open(os.path.join(args.work, "cones.v"), "w") as handle:
            handle.write(cone_module(frozen, "frozen_cones", candidates, inputs))
            handle.write(cone_module(patched, "patched_cones", candidates, inputs))
        status = os.path.join(args.work, "equiv.log")
        yosys(f"read_liberty -ignore_miss_func {' '.join(libraries)}; "
              f"read_verilog {os.path.join(args.work, 'cones.v')}; "
              "hierarchy -check; rename -hide frozen_cones/w:w* frozen_cones/w:n* frozen_cones/c:* patched_cones/w:w* patched_cones/w:n* patched_cones/c:*; flatten; "
              "equiv_make frozen_cones patched_cones equiv; hierarchy -top equiv; "
              "equiv_simple; tee -o " + os.path.join(args.work, "equiv_status.txt") + " equiv_status",
              status)
        with open(os.path.join(args.work, "equiv_status.txt")) as handle:
            text = handle.read()
        if "Found" not in text:
            sys.exit("equiv_status printed no summary")
        unproven = set(int(k) for k in re.findall(r"Unproven \$equiv.*?\\o(\d+)_", text))
        changed.update(candidates[k] for k in unproven)

    # Cones of the changed endpoints, taken from the patched netlist
    new_state = sorted(n for c, n in patched.state.items() if c not in frozen.state)
    cells = patched.cone([patched.endpoints[e] for e in changed])
    names = {}
    for name in sorted(cells) + new_state:
        names[name] = f"eco_{len(names)}"
    nets = {}
    edits = []

    def net_for(bit, pin_name=None):
        if bit in ("0", "1"):
            tie = f"eco_tie_{len(nets)}"
            nets[(bit, tie)] = f"eco_net_{len(nets)}"
            master = "TIEHIx1_ASAP7_75t_L" if bit == "1" else "TIELOx1_ASAP7_75t_L"
            edits.append(("cell", tie, master))
            edits.append(("net", nets[(bit, tie)]))
            edits.append(("connect", tie, "H" if bit == "1" else "L", "new", nets[(bit, tie)]))
            return ("new", nets[(bit, tie)])
        if isinstance(bit, str):
            sys.exit(f"undefined bit on {pin_name}")
        if bit in patched.driver and patched.driver[bit][0] in names:
            if bit not in nets:
                nets[bit] = f"eco_net_{len(nets)}"
                edits.append(("net", nets[bit]))
            return ("new", nets[bit])
        if bit in patched.cut:
            point = patched.cut[bit]
            if point.startswith("port:"):
                return ("port", point[5:])
            instance, pin = point.rsplit("/", 1)
            original = patched.state[instance]
            if original in names:
                if bit not in nets:
                    nets[bit] = f"eco_net_{len(nets)}"
                    edits.append(("net", nets[bit]))
                return ("new", nets[bit])
            return ("pin", db_name(frozen.state[instance]), pin)
        sys.exit(f"net of {pin_name} has no driver in the patched netlist")

    # A new register's clock pin joins the leaf clock net of an existing sink of the same clock, a register
    # if there is one, so that it hangs on the built tree and not on the tree's root.
    def clock_for(bit):
        sinks = sorted((pin != "CLK", name, pin) for name, pin, index in patched.loads[bit]
                       if pin in CLOCK_PINS and canonical(name) in frozen.state and name not in names)
        if not sinks:
            return None
        return ("pin", db_name(frozen.state[canonical(sinks[0][1])]), sinks[0][2])

    changed_bits = {patched.endpoints[e] for e in changed}
    for name in sorted(cells) + new_state:
        cell = patched.cells[name]
        edits.append(("cell", names[name], cell["type"]))
    for name in sorted(cells) + new_state:
        cell = patched.cells[name]
        for pin, bits in sorted(cell["connections"].items()):
            if name in new_state and cell["port_directions"][pin] != "output":
                continue
            if cell["port_directions"][pin] == "output" and bits[0] not in nets:
                if not any(load[0] in names for load in patched.loads[bits[0]]) and bits[0] not in changed_bits:
                    continue
            edits.append(("connect", names[name], pin) + net_for(bits[0], f"{name}/{pin}"))
    for endpoint in sorted(changed):
        bit = patched.endpoints[endpoint]
        if endpoint.startswith("port:"):
            target = ("port", endpoint[5:])
        else:
            instance, pin = endpoint.split("/", 1)
            original = patched.state[instance]
            target = ("inst", names[original] if original in names else db_name(frozen.state[instance]), pin)
        source = None
        if endpoint.split("/")[-1] in CLOCK_PINS:
            source = clock_for(bit)
        if source is None:
            source = net_for(bit, endpoint)
        edits.append(("endpoint",) + target + source)

    with open(args.edits, "w") as handle:
        for edit in edits:
            handle.write("\t".join(edit) + "\n")

    # Report
    with open(args.report, "w") as handle:
        handle.write(f"endpoints compared {len(common)}, by structure equal {len(common) - len(candidates)}, "
                     f"proved equal {len(candidates) - len(changed & set(candidates))}\n")
        handle.write(f"changed endpoints {len(changed)}, new registers {len(new_state)}, "
                     f"endpoints only in the frozen netlist {len(removed)}\n")
        handle.write(f"cells to add {sum(1 for edit in edits if edit[0] == 'cell')}\n")
        for endpoint in sorted(changed):
            handle.write(f"changed {endpoint}\n")
        for endpoint in removed:
            handle.write(f"removed {endpoint}\n")
    with open(args.report) as handle:
        print("".join(handle.readlines()[:3]), end="")


if __name__ == "__main__":
    main()
