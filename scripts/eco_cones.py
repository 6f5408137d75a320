#!/usr/bin/env python3
# =============================================================================
# eco_cones.py : fan-in cones of the changed registers
# =============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
LEF_MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.M | re.S)
LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", re.M | re.S)

# -----------------------------------------------------------------------------
# Cell pins from the LEF views
# -----------------------------------------------------------------------------

def pin_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for macro in LEF_MACRO.finditer(text):
            pins = {}
            for pin in LEF_PIN.finditer(macro.group(2)):
                found = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin.group(1)] = found.group(1) if found else "INPUT"
            directions[macro.group(1)] = pins
    return directions


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, directions):
        text = Path(path).read_text()
        self.path = path
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.inputs = set()
        self.outputs = set()
        for match in PORT.finditer(text):
            kind, _, high, low, name = match.groups()
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (self.inputs if kind == "input" else self.outputs).update(bits)
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire"):
                continue
            name = name.lstrip("\\")
            if master not in directions:
                raise ValueError(f"{path}: no LEF view of {master} ({name})")
            pins = {}
            for pin, net in CONNECTION.findall(body):
                net = net.strip()
                if net.startswith("{"):
                    # A bus pin's concatenation lists its highest bit first.
                    bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net:
                    pins[pin] = net.lstrip("\\").strip()
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    if net in self.driver:
                        raise ValueError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.directions = directions

    def kind(self, name):
        master = self.cells[name][0]
        if master.startswith(("DFF", "SDF")):
            return "register"
        if master.startswith("ICG"):
            return "clock_gate"
        if master.startswith("TIE"):
            return "constant"
        if master.startswith("fake"):
            return "macro"
        return "gate"


# -----------------------------------------------------------------------------
# Patch: changed sinks and the gates that drive them
# -----------------------------------------------------------------------------

    def register_fanin(self, name):
        """Registers whose outputs reach the named register's data input."""
        found = set()
        seen = set()
        nets = [self.cells[name][1]["D"]]
        while nets:
            net = nets.pop()
            if net in seen or net in self.inputs:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                continue
            if self.kind(driver[0]) == "register":
                found.add(driver[0])
                continue
            if self.kind(driver[0]) != "gate":
                continue
            master, pins = self.cells[driver[0]]
            nets += [input_net for pin, input_net in pins.items() if self.directions[master].get(pin) != "OUTPUT"]
        return found


# -----------------------------------------------------------------------------
# Patch: new and changed registers with the gates that drive them
# -----------------------------------------------------------------------------

class Patch:
    """Copies the fan-in cone of each named register from the patched
    netlist. Cones end at registers, ports and macros, which keep their
    names in the release database; every gate inside is new."""

    def __init__(self, release, patched, changed):
        self.release = release
        self.patched = patched
        self.registers = [name for name in sorted(patched.cells)
                          if patched.kind(name) == "register" and name not in release.cells]
        for name in self.registers:
            if patched.cells[name][1].get("CLK") != "core_clk":
                raise ValueError(f"new register {name} is not clocked by core_clk")
        for name in changed:
            if name not in release.cells or release.kind(name) != "register":
                raise ValueError(f"changed register {name} is not a register of the release")
        self.changed = sorted(changed)
        self.cells = {}
        self.outputs = {}
        self.sinks = [(name, "D", self.source(patched.cells[name][1]["D"]))
                      for name in self.registers + self.changed]

    def output_net(self, name, pin):
        if name not in self.outputs:
            master, pins = self.patched.cells[name]
            self.outputs[name] = {}
            for output in sorted(pins):
                if self.patched.directions[master].get(output) == "OUTPUT":
                    self.outputs[name][output] = f"eco_net_{sum(map(len, self.outputs.values())) + 1}"
        return self.outputs[name][pin]

    def source(self, net):
        """Where a patched net's value comes from in the database, copying
        the gates that drive it."""
        pending = [net]
        while pending:
            current = pending[-1]
            reference, inputs = self.lookup(current)
            if reference is not None:
                pending.pop()
                continue
            waiting = [input_net for input_net in inputs if self.lookup(input_net)[0] is None]
            if waiting:
                pending += waiting
                continue
            name, _ = self.patched.driver[current]
            master, pins = self.patched.cells[name]
            self.cells[name] = (f"eco_gate_{len(self.cells) + 1}", master,
                                {pin: self.lookup(input_net)[0] for pin, input_net in sorted(pins.items())
                                 if self.patched.directions[master].get(pin) != "OUTPUT"})
            pending.pop()
        return self.lookup(net)[0]

    def lookup(self, net):
        """A reference to the net once it exists, else the nets it waits for."""
        if net in self.patched.inputs:
            return f"port:{net}", []
        if net not in self.patched.driver:
            raise ValueError(f"net {net} of the patched netlist has no driver")
        name, pin = self.patched.driver[net]
        kind = self.patched.kind(name)
        if kind in ("register", "macro", "clock_gate"):
            if name in self.release.cells:
                return f"pin:{name}:{pin}", []
            return f"new:{self.output_net(name, pin)}", []
        if name in self.cells:
            return f"new:{self.output_net(name, pin)}", []
        master, pins = self.patched.cells[name]
        return None, [input_net for input_pin, input_net in sorted(pins.items())
                      if self.patched.directions[master].get(input_pin) != "OUTPUT"]

    # -------------------------------------------------------------------------
    # Outputs
    # -------------------------------------------------------------------------

    def write(self, path):
        lines = []
        for name in self.registers:
            master = self.patched.cells[name][0]
            lines.append(f"register\t{name}\t{master}")
            lines.append(f"output\t{name}\tQN\t{self.output_net(name, 'QN')}")
        for original, (new_name, master, inputs) in self.cells.items():
            lines.append(f"cell\t{new_name}\t{master}\t{original}")
            for pin in sorted(self.outputs[original]):
                lines.append(f"output\t{new_name}\t{pin}\t{self.outputs[original][pin]}")
            for pin, reference in inputs.items():
                lines.append(f"input\t{new_name}\t{pin}\t{reference}")
        for name, pin, reference in self.sinks:
            lines.append(f"sink\t{name}\t{pin}\t{reference}")
        Path(path).write_text("\n".join(lines) + "\n")

    def edited_release(self, text):
        """The release netlist with the patch applied, for the proof."""
        wires = []
        cells = []

        def net(reference):
            kind, _, rest = reference.partition(":")
            if kind in ("port", "new"):
                return rest
            name, _, pin = rest.rpartition(":")
            found = self.release.cells[name][1].get(pin)
            if found is None:
                raise ValueError(f"{name} has no {pin} in the release netlist")
            return found

        for outputs in self.outputs.values():
            wires += [f"  wire {name};" for name in outputs.values()]
        for name in self.registers:
            master = self.patched.cells[name][0]
            sink = dict((sink_name, reference) for sink_name, _, reference in self.sinks)[name]
            cells.append(f"  {master} \\{name}  (\n    .QN({self.output_net(name, 'QN')}),\n"
                         f"    .CLK(core_clk),\n    .D({net(sink)})\n  );")
        for original, (new_name, master, inputs) in self.cells.items():
            connections = [f"    .{pin}({name})" for pin, name in sorted(self.outputs[original].items())]
            connections += [f"    .{pin}({net(reference)})" for pin, reference in inputs.items()]
            cells.append(f"  {master} {new_name} (\n" + ",\n".join(connections) + "\n  );")
        for name, pin, reference in self.sinks:
            if name in self.registers:
                continue
            header = re.compile(rf"(\\{re.escape(name)}\s*\((?:[^;]*?))\.{pin}\([^)]*\)", re.S)
            text, count = header.subn(lambda match: f"{match.group(1)}.{pin}({net(reference)})", text, count=1)
            if count != 1:
                raise ValueError(f"no {pin} pin of {name} in the release netlist")
        # Wires go ahead of every use, where the netlist declares its own.
        first_wire = text.index("\n  wire ") + 1
        end = text.rindex("endmodule")
        return (text[:first_wire] + "\n".join(wires) + "\n" + text[first_wire:end]
                + "\n".join(cells) + "\n" + text[end:])

    def summary(self):
        gates = Counter(master for _, master, _ in self.cells.values())
        leaves = Counter(reference.split(":")[0] for _, _, inputs in self.cells.values()
                         for reference in inputs.values() if not reference.startswith("new:"))
        lines = [f"changed registers  {len(self.changed)}",
                 f"new registers      {len(self.registers)}",
                 f"new gates          {sum(gates.values())}",
                 "cone leaves        " + ", ".join(f"{kind} {count}" for kind, count in sorted(leaves.items()))]
        lines += [f"changed  {name}" for name in self.changed]
        lines += [f"new      {name}" for name in self.registers]
        lines += [f"gate     {master} {count}" for master, count in sorted(gates.items())]
        return "\n".join(lines)


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def seed(release, patched):
    """New registers and those whose cones read one."""
    new = {name for name in patched.cells if patched.kind(name) == "register" and name not in release.cells}
    return sorted(name for name in patched.cells if patched.kind(name) == "register" and name in release.cells
                  and patched.register_fanin(name) & new)


def main():
    parser = argparse.ArgumentParser(description="fan-in cones of the new and changed registers")
    parser.add_argument("--release", required=True, help="synthesized release netlist")
    parser.add_argument("--patched", required=True, help="synthesized patched netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changed", help="file of changed registers, one a line; default: those that read a new one")
    parser.add_argument("--out", required=True, help="patch description")
    parser.add_argument("--edited", help="the release netlist with the patch applied")
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    try:
        directions = pin_directions(arguments.lef)
        release = Netlist(arguments.release, directions)
        patched = Netlist(arguments.patched, directions)
        if arguments.changed:
            changed = [line.strip() for line in Path(arguments.changed).read_text().splitlines() if line.strip()]
        else:
            changed = seed(release, patched)
        patch = Patch(release, patched, changed)
        patch.write(arguments.out)
        if arguments.edited:
            Path(arguments.edited).write_text(patch.edited_release(Path(arguments.release).read_text()))
    except (OSError, ValueError, KeyError) as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        return 1
    summary = patch.summary()
    Path(arguments.summary).write_text(summary + "\n")
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
