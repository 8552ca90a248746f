#!/usr/bin/env python3
# Reach of each reset in a routed netlist

import argparse
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from scan_chains import ChainError, Netlist, Nets, children, liberty_tree  # noqa: E402

FUNCTION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]")
MAX_FREE_INPUTS = 8


def say(text):
    print(f"gls reset reach: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


# Liberty functions as Python expressions over 0 and 1
def compile_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0
    names = []

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            result = f"(1-{factor()})"
        elif token == "(":
            result = disjunction()
            if take() != ")":
                raise ChainError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            result = token
        elif re.match(r"[A-Za-z_]", token):
            if token not in names:
                names.append(token)
            result = f"v[{token!r}]"
        else:
            raise ChainError(f"unparsed function '{text}'")
        while peek() == "'":
            take()
            result = f"(1-{result})"
        return result

    def exclusive():
        result = factor()
        while peek() == "^":
            take()
            result = f"({result}^{factor()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result}&{exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result}|{conjunction()})"
        return result

    expression = disjunction()
    if position != len(tokens):
        raise ChainError(f"unparsed function '{text}'")
    return eval(f"lambda v: {expression}"), names


def referenced_pins(text, pins):
    return {token for token in FUNCTION_TOKEN.findall(text) if token in pins}


# Cells: pin directions, output functions, and the clear, clock and data pins of storage and macros
def read_cells(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            tree = liberty_tree(handle.read())
        for library in children(tree, "library"):
            for cell in children(library, "cell"):
                pins = {}
                clocks = set()
                for pin in children(cell, "pin") + children(cell, "bus"):
                    attrs = pin["attrs"]
                    pins[pin["args"][0]] = {
                        "direction": attrs.get("direction", "").strip('" '),
                        "function": attrs.get("function", "").strip('" '),
                    }
                    if attrs.get("clock", "").strip('" ') == "true" or attrs.get("clock_gate_clock_pin", "").strip('" ') == "true":
                        clocks.add(pin["args"][0])
                entry = {"pins": pins, "kind": "logic", "clears": set(), "clocks": clocks, "outputs": {}}
                storage = children(cell, "ff") + children(cell, "latch")
                if storage:
                    group = storage[0]
                    entry["kind"] = "flop" if group["type"] == "ff" else "latch"
                    entry["state"] = group["args"]
                    for attribute in ("clear", "preset"):
                        entry["clears"] |= referenced_pins(group["attrs"].get(attribute, ""), pins)
                    entry["clocks"] |= referenced_pins(group["attrs"].get("clocked_on", "") + " "
                                                       + group["attrs"].get("enable", ""), pins)
                    data = group["attrs"].get("next_state", group["attrs"].get("data_in", "")).strip('" ')
                    if data:
                        entry["outputs"]["<state>"] = compile_function(data)
                elif children(cell, "statetable") or children(cell, "memory") or clocks:
                    entry["kind"] = "macro"
                else:
                    for pin, data in pins.items():
                        if data["direction"] == "output" and data["function"]:
                            entry["outputs"][pin] = compile_function(data["function"])
                cells[cell["args"][0]] = entry
    return cells


class Design:
    def __init__(self, netlist_path, liberty_paths, constants):
        self.cells = read_cells(liberty_paths)
        with open(netlist_path) as handle:
            top = re.search(r"^\s*module\s+(\S+)", handle.read(), re.M).group(1)
        netlist = Netlist(netlist_path, top)
        self.nets = Nets(netlist, self.cells)
        self.ports = netlist.module["ports"]
        self.sinks = {}
        for instance in self.nets.instances:
            entry = self.cells.get(instance["cell"])
            if entry is None:
                continue
            for pin, bits in instance["pins"].items():
                if entry["pins"][pin]["direction"] == "input":
                    for bit in bits:
                        self.sinks.setdefault(self.nets.find(bit), []).append((instance, pin))
        self.values = {self.nets.find("<0>"): 0, self.nets.find("<1>"): 1}
        for port, value in constants.items():
            self.values[self.nets.find(port)] = value
        self.propagate_constants()
        self.clock_memo = {}

    def net(self, instance, pin):
        bits = instance["pins"].get(pin, [])
        return self.nets.find(bits[0]) if len(bits) == 1 else None

    # Output of a logic cell when some inputs are fixed: 0 or 1 if it holds for every value of the others
    def settle(self, instance, output, fixed):
        entry = self.cells[instance["cell"]]
        function, names = entry["outputs"][output]
        known = {}
        free = []
        for name in names:
            net = self.net(instance, name)
            if name in fixed:
                known[name] = fixed[name]
            elif net in self.values:
                known[name] = self.values[net]
            else:
                free.append(name)
        if len(free) > MAX_FREE_INPUTS:
            return None
        results = set()
        for combination in itertools.product((0, 1), repeat=len(free)):
            known.update(zip(free, combination))
            results.add(function(known) & 1)
            if len(results) > 1:
                return None
        return results.pop()

    # Whether an input can change a logic cell's output, with the constants in place
    def influences(self, instance, output, pin):
        entry = self.cells[instance["cell"]]
        function, names = entry["outputs"][output]
        if pin not in names:
            return False
        free = [name for name in names if name != pin and self.net(instance, name) not in self.values]
        known = {name: self.values[self.net(instance, name)] for name in names
                 if name != pin and name not in free}
        for combination in itertools.product((0, 1), repeat=len(free)):
            known.update(zip(free, combination))
            known[pin] = 0
            low = function(known) & 1
            known[pin] = 1
            if function(known) & 1 != low:
                return True
        return False

    # Whether a pin of a flip-flop, latch or macro can change what it stores, with the constants in place
    def matters(self, instance, pin):
        entry = self.cells[instance["cell"]]
        if entry["kind"] == "macro" or pin in entry["clears"] or pin in entry["clocks"]:
            return True
        return "<state>" in entry["outputs"] and self.influences(instance, "<state>", pin)

    def propagate_constants(self):
        queue = [instance for instance in self.nets.instances
                 if self.cells.get(instance["cell"], {}).get("kind") == "logic"]
        while queue:
            instance = queue.pop()
            for output in self.cells[instance["cell"]]["outputs"]:
                net = self.net(instance, output)
                if net is None or net in self.values:
                    continue
                value = self.settle(instance, output, {})
                if value is not None:
                    self.values[net] = value
                    queue += [sink for sink, _ in self.sinks.get(net, [])
                              if self.cells[sink["cell"]]["kind"] == "logic"]

    # Clock ports that reach a clock pin, through buffers, inverters, multiplexers and clock gates
    def clock_ports(self, net):
        if net in self.clock_memo:
            return self.clock_memo[net]
        self.clock_memo[net] = set()
        found = set()
        for driver, pin in self.nets.drivers.get(net, []):
            if driver == "port":
                found.add(pin)
            elif driver == "constant":
                continue
            else:
                entry = self.cells[driver["cell"]]
                if entry["kind"] == "logic":
                    for name in entry["outputs"][pin][1]:
                        if self.influences(driver, pin, name):
                            found |= self.clock_ports(self.net(driver, name))
                elif entry["kind"] == "macro" and entry["clocks"]:
                    for name in entry["clocks"]:
                        found |= self.clock_ports(self.net(driver, name))
        self.clock_memo[net] = found
        return found

    def domain(self, instance):
        entry = self.cells[instance["cell"]]
        ports = set()
        for pin in entry["clocks"]:
            net = self.net(instance, pin)
            if net is not None:
                ports |= self.clock_ports(net)
        return ",".join(sorted(ports)) or "none"

    # Pins that a net's asserted value forces, through every logic cell whose output it decides
    def forced(self, start, value):
        forced = {start: value}
        queue = [start]
        endpoints = []
        while queue:
            net = queue.pop()
            for instance, pin in self.sinks.get(net, []):
                entry = self.cells[instance["cell"]]
                if entry["kind"] != "logic":
                    if self.matters(instance, pin):
                        endpoints.append((instance, pin))
                    continue
                fixed = {name: forced[self.net(instance, name)] for name in instance["pins"]
                         if entry["pins"][name]["direction"] == "input" and self.net(instance, name) in forced}
                for output in entry["outputs"]:
                    target = self.net(instance, output)
                    if target is None or target in forced or target in self.values:
                        continue
                    result = self.settle(instance, output, fixed)
                    if result is not None:
                        forced[target] = result
                        queue.append(target)
        return endpoints

    # Storage and macro pins whose value the nets can change through logic in the same cycle
    def cone(self, starts):
        seen = set(starts)
        queue = list(starts)
        endpoints = []
        while queue:
            net = queue.pop()
            for instance, pin in self.sinks.get(net, []):
                entry = self.cells[instance["cell"]]
                if entry["kind"] != "logic":
                    if self.matters(instance, pin):
                        endpoints.append((instance, pin))
                    continue
                for output in entry["outputs"]:
                    target = self.net(instance, output)
                    if target is not None and target not in seen and target not in self.values \
                            and self.influences(instance, output, pin):
                        seen.add(target)
                        queue.append(target)
        return endpoints

    # Output nets of a cleared flip-flop or latch with the values that the clear gives them
    def cleared_outputs(self, instance):
        entry = self.cells[instance["cell"]]
        state = entry.get("state", [])
        outputs = []
        for pin, data in entry["pins"].items():
            net = self.net(instance, pin)
            if data["direction"] != "output" or net is None or net in self.values:
                continue
            function = data["function"].replace("(", "").replace(")", "")
            if state and function == state[0]:
                outputs.append((net, 0))
            elif len(state) > 1 and function == state[1]:
                outputs.append((net, 1))
            else:
                raise ChainError(f"output {pin} of {instance['name']} is not the stored state")
        return outputs


def pin_kind(design, instance, pin):
    entry = design.cells[instance["cell"]]
    if pin in entry["clears"]:
        return "clear"
    if pin in entry["clocks"]:
        return "clock"
    return "data"


def trace(options):
    constants = {}
    for item in options.constant:
        port, value = item.split("=")
        constants[port] = int(value)
    say(f"reading {options.netlist} with {len(options.liberty)} Liberty files, constants "
        + ", ".join(f"{port}={value}" for port, value in constants.items()))
    try:
        design = Design(options.netlist, options.liberty, constants)
    except ChainError as error:
        fail(str(error))
    for port in options.resets + list(constants):
        if port not in design.ports:
            fail(f"port {port} is not in {options.netlist}")

    # Windows: one for each reset and the domain of every flip-flop that it clears itself, and one for each
    # flip-flop that it clears whose output clears others, the stage that releases that domain
    sources = []
    raw_cleared = set()
    for reset in options.resets:
        endpoints = design.forced(design.nets.find(reset), 0)
        cleared = [(instance, pin) for instance, pin in endpoints if pin_kind(design, instance, pin) == "clear"]
        raw_cleared |= {instance["name"] for instance, _ in cleared}
        by_domain = {}
        for instance, pin in endpoints:
            by_domain.setdefault(design.domain(instance), []).append((instance, pin))
        for domain, pins in sorted(by_domain.items()):
            sources.append({"reset": reset, "domain": domain, "stage": None, "pins": pins,
                            "starts": [design.nets.find(reset)]})
        for instance, _ in cleared:
            if design.cells[instance["cell"]]["kind"] != "flop":
                continue
            outputs = design.cleared_outputs(instance)
            pins = []
            for net, value in outputs:
                pins += design.forced(net, value)
            clears = [(other, pin) for other, pin in pins
                      if pin_kind(design, other, pin) == "clear" and other["name"] not in raw_cleared]
            if clears:
                sources.append({"reset": reset, "domain": design.domain(instance), "stage": instance,
                                "pins": pins, "starts": [net for net, _ in outputs]})

    # What each window clears or drives, and the pins behind the cleared outputs in its own domain
    lines = []
    monitors = []
    for source in sources:
        name = source["stage"]["name"] if source["stage"] else f"{source['reset']}@{source['domain']}"
        members = {}
        for instance, pin in source["pins"]:
            members.setdefault(instance["name"], (instance, set()))[1].add(pin_kind(design, instance, pin))
        starts = list(source["starts"])
        for instance, kinds in members.values():
            if "clear" in kinds and design.cells[instance["cell"]]["kind"] in ("flop", "latch"):
                starts += [net for net, _ in design.cleared_outputs(instance)]
        behind = {}
        for instance, pin in design.cone(starts):
            if instance["name"] not in members and pin_kind(design, instance, pin) == "data" \
                    and design.domain(instance) == source["domain"]:
                behind.setdefault(instance["name"], instance)
        if source["stage"]:
            stage = source["stage"]
            entry = design.cells[stage["cell"]]
            outputs = [pin for pin, data in entry["pins"].items() if data["direction"] == "output"]
            if len(entry["clocks"]) != 1 or len(outputs) != 1:
                fail(f"{stage['name']} ({stage['cell']}) has no single clock and output pin")
            monitors.append((stage["name"], next(iter(entry["clocks"])), outputs[0], source["domain"]))
            lines.append(f"window {name} {source['reset']} {source['domain']} stage")
        else:
            lines.append(f"window {name} {source['reset']} {source['domain']} raw")
        counts = {"clear": 0, "data": 0, "clock": 0}
        for instance_name, (instance, kinds) in sorted(members.items()):
            label = "cleared" if "clear" in kinds else "clocked" if "clock" in kinds else "driven"
            counts["clear" if label == "cleared" else "clock" if label == "clocked" else "data"] += 1
            lines.append(f"{label} {name} {instance_name}")
        for instance_name in sorted(behind):
            lines.append(f"behind {name} {instance_name}")
        say(f"{source['reset']} -> {source['domain']}"
            + (f" through {source['stage']['name']}" if source["stage"] else " directly")
            + f": {counts['clear']} cleared, {counts['data']} with a data pin driven, {counts['clock']} with a clock pin"
            + f" driven, {len(behind)} behind them in {source['domain']}")
        if counts["clock"]:
            fail(f"{source['reset']} reaches a clock pin through {name}")
    if not monitors and not options.bypassed:
        fail("no reset reaches a flip-flop that releases a domain")

    # Clock domain of every flip-flop, latch and macro
    domains = {}
    for instance in design.nets.instances:
        if design.cells.get(instance["cell"], {}).get("kind", "logic") != "logic":
            domains[instance["name"]] = design.domain(instance)
            lines.append(f"domain {instance['name']} {domains[instance['name']]}")
    counts = {}
    for domain in domains.values():
        counts[domain] = counts.get(domain, 0) + 1
    say("storage and macros by clock: " + ", ".join(f"{domain} {count}" for domain, count in sorted(counts.items())))
    with open(options.out, "w") as writer:
        writer.write("\n".join(lines) + "\n")
    say(f"{len(sources)} windows written to {options.out}")
    write_monitor(options.monitor, monitors)


# Bench module that reports the edge at which each releasing stage's output rose, and tells the bench when
# the last stage of a domain has released it
def write_monitor(path, monitors):
    def pin(name, pin_name):
        return f"gls_tb.dut.\\{name} .{pin_name}"

    text = ["// Release edges of the reset synchronizers", "", "`timescale 1ns/1ps", "", "module gls_reset_monitor;", "",
            "  integer handle = 0;"]
    text += [f"  realtime edge_{index} = -1.0;" for index in range(len(monitors))]
    text += ["", "  initial begin", "    string name;",
             "    if (!$value$plusargs(\"releases=%s\", name)) name = \"releases.txt\";",
             "    handle = $fopen(name, \"w\");", "  end"]
    for index, (name, clock, output, domain) in enumerate(monitors):
        others = [pin(other, other_output) for other, _, other_output, other_domain in monitors
                  if other_domain == domain]
        released = " && ".join(f"{net} === 1'b1" for net in others)
        text += ["", f"  always @(posedge {pin(name, clock)}) begin", f"    edge_{index} = $realtime;", "  end",
                 "", f"  always @(posedge {pin(name, output)}) begin", "    if (handle != 0) begin",
                 f"      $fdisplay(handle, \"release {name} %0d %0d\", longint'(edge_{index} * 1000.0), "
                 "longint'($realtime * 1000.0));", "      $fflush(handle);", "    end",
                 f"    if ({released}) begin", f"      gls_tb.domain_released(\"{domain}\", edge_{index});", "    end",
                 "  end"]
    text += ["", "endmodule", ""]
    with open(path, "w") as writer:
        writer.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("monitor")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--resets", nargs="+", required=True, help="reset ports, asserted low")
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE held for the whole run")
    parser.add_argument("--bypassed", action="store_true", help="test mode, the resets bypass their synchronizers")
    trace(parser.parse_args())


if __name__ == "__main__":
    main()
