#!/usr/bin/env python3
"""Load shares of the register groups on a bench run"""

import argparse
import collections
import re
import sys
import time

ROOT_CLOCKS = ["core_clk", "rx_fclk0", "rx_fclk1", "ring_clk"]
GATE_MODULE = "clock_gate"


def note(message):
    print(f"register_loads: {message}", flush=True)


# RTL


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def matching(text, start, opening, closing):
    """Index just past the bracket that closes the one at start"""
    depth = 0
    for match in re.compile(rf"{re.escape(opening)}|{re.escape(closing)}").finditer(text, start):
        depth += 1 if match.group(0) == opening else -1
        if depth == 0:
            return match.end()
    raise ValueError(f"no closing {closing} after offset {start}")


def block_end(text, start):
    """Index just past the end that closes the begin at start"""
    depth = 0
    for match in re.compile(r"\bbegin\b|\bend\b").finditer(text, start):
        depth += 1 if match.group(0) == "begin" else -1
        if depth == 0:
            return match.end()
    raise ValueError(f"no end after offset {start}")


def generate_labels(body, position):
    """Labels of the begin blocks that enclose position, outermost first"""
    stack = []
    for match in re.compile(r"\bbegin\b(\s*:\s*(\w+))?|\bend\b").finditer(body, 0, position):
        if match.group(0).startswith("begin"):
            stack.append(match.group(2))
        elif stack:
            stack.pop()
    return [label for label in stack if label]


ASSIGNED = re.compile(r"(?:^|;|\bbegin\b|\belse\b|\))\s*(\{[^{}]*\}|\w+)(?:\s*\[[^\]]*\])*(?:\.\w+)?\s*<=")


def assigned_names(block):
    names = set()
    for match in ASSIGNED.finditer(block):
        target = match.group(1)
        for part in target.strip("{}").split(","):
            name = re.match(r"\s*(\w+)", part)
            if name:
                names.add(name.group(1))
    return names


class Module:
    def __init__(self, name, body):
        self.name = name
        self.registers = []  # (generate labels, clock name, assigned names)
        self.instances = {}  # instance name -> module name
        self.enables = {}  # (generate labels, instance name) -> enable text
        self.labels = set(re.findall(r"\bbegin\s*:\s*(\w+)", body))

        for match in re.finditer(r"\balways_ff\s*@\s*\(", body):
            event_end = matching(body, match.end() - 1, "(", ")")
            clock = re.match(r"\s*posedge\s+(\w+)", body[match.end():event_end])
            if not clock:
                raise ValueError(f"{name}: always_ff without a rising clock edge")
            statement = re.match(r"\s*begin\b", body[event_end:])
            if statement:
                start = event_end + statement.end() - len("begin")
                block = body[start:block_end(body, start)]
            else:
                block = body[event_end:body.index(";", event_end) + 1]
            labels = generate_labels(body, match.start())
            self.registers.append((tuple(labels), clock.group(1), assigned_names(block)))

        instance = re.compile(r"(?m)^\s*(\w+)\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(")
        for match in instance.finditer(body):
            kind, label = match.group(1), match.group(2)
            if kind in ("module", "assign", "if", "for", "case", "always_ff", "always_comb", "function", "task"):
                continue
            self.instances[label] = kind
            ports = body[match.end() - 1:matching(body, match.end() - 1, "(", ")")]
            enable = re.search(r"\.enable\s*\(", ports)
            if kind == GATE_MODULE and enable:
                text = ports[enable.end() - 1:matching(ports, enable.end() - 1, "(", ")")]
                text = " ".join(text[1:-1].split())
                self.enables[(tuple(generate_labels(body, match.start())), label)] = text


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = Module(match.group(1), match.group(2))
    return modules


# VCD header


class Scope:
    def __init__(self, name, parent):
        self.name = name
        self.parent = parent
        self.children = {}
        self.vars = {}  # name -> (id, width)
        self.module = None

    def path(self, top=None):
        names = []
        scope = self
        while scope is not None and scope is not top:
            names.append(scope.name)
            scope = scope.parent
        return ".".join(reversed(names))

    def find(self, name):
        """Variable by name here or in an enclosing generate scope, up to the instance"""
        scope = self
        while scope is not None:
            if name in scope.vars:
                return scope, scope.vars[name]
            if scope.module is not None and scope.module != "generate":
                return None, None
            scope = scope.parent
        return None, None

    def rows(self, name):
        """Scope and variables of a register or of every row of an array"""
        scope = self
        while scope is not None:
            found = [(key, value) for key, value in scope.vars.items()
                     if key == name or key.startswith(name + "[")]
            if found:
                return scope, found
            if scope.module is not None and scope.module != "generate":
                return None, []
            scope = scope.parent
        return None, []


def read_header(handle):
    root = Scope("", None)
    scope = root
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            name = words[2]
            scope = scope.children.setdefault(name, Scope(name, scope))
        elif words[0] == "$upscope":
            scope = scope.parent
        elif words[0] == "$var":
            scope.vars[words[4]] = (words[3], int(words[2]))
        elif words[0] == "$enddefinitions":
            return root
    raise ValueError("VCD ends inside its header")


def label_matches(scope_name, label):
    return scope_name == label or re.fullmatch(rf"{re.escape(label)}\[\d+\]", scope_name)


def assign_modules(scope, module, modules):
    """Give every scope below an instance its module, or "generate" for generate blocks"""
    scope.module = module
    if module in modules:
        assign_children(scope, modules[module], modules)


def assign_children(scope, module, modules):
    for child in scope.children.values():
        kind = module.instances.get(child.name)
        if kind is not None:
            assign_modules(child, kind, modules)
        elif any(label_matches(child.name, label) for label in module.labels):
            child.module = "generate"
            assign_children(child, module, modules)
        else:
            child.module = "other"


def instances(scope):
    if scope.module not in (None, "generate", "other"):
        yield scope
    for child in scope.children.values():
        yield from instances(child)


def generate_scopes(scope, labels):
    """Generate scopes below an instance that follow a list of block labels"""
    if not labels:
        yield scope
        return
    for child in scope.children.values():
        if child.module == "generate" and label_matches(child.name, labels[0]):
            yield from generate_scopes(child, labels[1:])


def generic(path):
    return re.sub(r"\[\d+\]", "[*]", path)


def generate_path(scope, instance):
    """Labels of the generate scopes between an instance and scope"""
    names = []
    while scope is not instance:
        names.append(scope.name)
        scope = scope.parent
    return ".".join(reversed(names))


# Groups


class Gate:
    def __init__(self, path, clock_id, gated_id, enable):
        self.path = path
        self.clock_id = clock_id
        self.gated_id = gated_id
        self.enable = enable
        self.domain = None


class Group:
    def __init__(self, unit, name):
        self.unit = unit
        self.name = name
        self.rows = {}  # (scope path, name) -> (id, width)
        self.clock_ids = set()
        self.domains = set()
        self.gates = []
        self.ungated = False
        self.loads = 0
        self.toggles = 0
        self.gate_opens = 0
        self.last_load = -1
        self.last_open = -1

    @property
    def bits(self):
        return sum(width for _, width in self.rows.values())


def find_groups(top, modules, minimum_bits):
    gates = {}
    for scope in instances(top):
        if scope.module != GATE_MODULE:
            continue
        parent = scope.parent
        while parent.module == "generate":
            parent = parent.parent
        labels = tuple(re.sub(r"\[\d+\]$", "", name) for name in generate_path(scope.parent, parent).split(".") if name)
        enable = modules[parent.module].enables.get((labels, scope.name), "?")
        gate = Gate(scope.path(top), scope.vars["clk"][0], scope.vars["gated_clk"][0], enable)
        gates[gate.gated_id] = gate

    roots = {top.vars[name][0]: name for name in ROOT_CLOCKS}

    def domain(clock_id, depth=0):
        if clock_id in roots:
            return roots[clock_id]
        if clock_id in gates and depth < 8:
            return domain(gates[clock_id].clock_id, depth + 1)
        return None

    for gate in gates.values():
        gate.domain = domain(gate.clock_id)

    groups = {}
    missing = []
    for instance in instances(top):
        module = modules.get(instance.module)
        if module is None:
            continue
        for labels, clock, names in module.registers:
            for scope in generate_scopes(instance, list(labels)):
                _, clock_var = scope.find(clock)
                if clock_var is None:
                    missing.append(f"{scope.path(top)}.{clock}")
                    continue
                for name in names:
                    where, rows = scope.rows(name)
                    if not rows:
                        missing.append(f"{scope.path(top)}.{name}")
                        continue
                    inner = generic(generate_path(where, instance))
                    key = (instance.path(top), f"{inner}.{name}" if inner else name)
                    group = groups.setdefault(key, Group(*key))
                    for row, value in rows:
                        group.rows[(where.path(top), row)] = value
                    group.clock_ids.add(clock_var[0])
    for group in groups.values():
        for clock_id in group.clock_ids:
            group.domains.add(domain(clock_id))
            if clock_id in gates:
                group.gates.append(gates[clock_id])
            else:
                group.ungated = True
    large = [group for group in groups.values() if group.bits >= minimum_bits]
    return large, gates, roots, sorted(set(missing))


# VCD values


def pad(value, width):
    if len(value) >= width:
        return value
    fill = value[0] if value[0] in "xXzZ" else "0"
    return fill * (width - len(value)) + value


def bit_changes(old, new):
    if old is None:
        return len(new)
    try:
        return (int(old, 2) ^ int(new, 2)).bit_count()
    except ValueError:
        return sum(1 for a, b in zip(old, new) if a != b)


def measure(handle, top, groups, gates, roots, reset_name):
    watched = collections.defaultdict(list)
    widths = {}
    for group in groups:
        for identifier, width in group.rows.values():
            watched[identifier].append(group)
            widths[identifier] = width
    gate_groups = collections.defaultdict(list)
    for group in groups:
        for gate in group.gates:
            gate_groups[gate.gated_id].append(group)
    reset_id = top.vars[reset_name][0]

    values = {}
    clock_values = {}
    edges = {name: [] for name in ROOT_CLOCKS}
    start = None
    now = 0
    pending = []

    def settle():
        # Take the root clock edges of a time step before the registers they load.
        nonlocal start
        for identifier, value in pending:
            if identifier in roots:
                if value == "1" and clock_values.get(identifier) == "0":
                    edges[roots[identifier]].append(now)
                clock_values[identifier] = value
            if identifier == reset_id and value == "1" and start is None:
                start = now
        if start is None:
            for identifier, value in pending:
                if identifier in widths:
                    values[identifier] = pad(value, widths[identifier])
                clock_values[identifier] = value
            return
        cycle = {name: len(times) for name, times in edges.items()}
        for identifier, value in pending:
            if identifier in gates:
                if value == "1" and clock_values.get(identifier) == "0":
                    gate = gates[identifier]
                    for group in gate_groups[identifier]:
                        if group.last_open != cycle[gate.domain or "core_clk"]:
                            group.last_open = cycle[gate.domain or "core_clk"]
                            group.gate_opens += 1
                clock_values[identifier] = value
            if identifier in widths:
                value = pad(value, widths[identifier])
                old = values.get(identifier)
                values[identifier] = value
                if value == old:
                    continue
                changed = bit_changes(old, value)
                for group in watched[identifier]:
                    group.toggles += changed
                    index = max(cycle[name or "core_clk"] for name in group.domains)
                    if group.last_load != index:
                        group.last_load = index
                        group.loads += 1

    interesting = set(watched) | set(gates) | set(roots) | {reset_id}
    lines = 0
    for line in handle:
        lines += 1
        first = line[0]
        if first == "#":
            settle()
            pending = []
            now = int(line[1:])
        elif first in "bBrR":
            value, identifier = line[1:].split()
            if identifier in interesting:
                pending.append((identifier, value))
        elif first in "01xXzZ":
            identifier = line[1:].rstrip("\n")
            if identifier in interesting:
                pending.append((identifier, first))
    settle()
    if start is None:
        raise ValueError(f"{reset_name} never rises")
    cycles = {name: len([t for t in times if t > start]) for name, times in edges.items()}
    return start, now, cycles, lines


def compact_gates(group):
    names = collections.Counter(generic(gate.path[len(group.unit) + 1:] if gate.path.startswith(group.unit + ".")
                                        else gate.path) for gate in group.gates)
    text = ", ".join(f"{name} x{count}" if count > 1 else name for name, count in sorted(names.items()))
    if group.gates and group.ungated:
        text += " and ungated"
    return text or "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", default="lzc_tb.dut", help="VCD scope of the design")
    parser.add_argument("--top", default="lzc", help="module of that scope")
    parser.add_argument("--reset", default="core_rst_n", help="reset whose release opens the window")
    parser.add_argument("--min-bits", type=int, default=16)
    parser.add_argument("--output", required=True)
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()
    began = time.time()

    modules = read_modules(args.rtl)
    note(f"{len(modules)} modules in {len(args.rtl)} RTL files")

    with open(args.vcd) as handle:
        root = read_header(handle)
        top = root
        for name in args.scope.split("."):
            top = top.children[name]
        assign_modules(top, args.top, modules)
        groups, gates, roots, missing = find_groups(top, modules, args.min_bits)
        for name in missing:
            note(f"not in the dump: {name}")
        note(f"{len(groups)} groups of {args.min_bits} bits or more, {len(gates)} clock gates")
        start, end, cycles, lines = measure(handle, top, groups, gates, roots, args.reset)

    core_cycles = cycles["core_clk"]
    note(f"{lines} VCD lines, window {start / 1000:.3f} to {end / 1000:.3f} ns, "
         + ", ".join(f"{name} {count} edges" for name, count in cycles.items()))
    if core_cycles == 0:
        sys.exit("register_loads: no core_clk edge in the window")

    rows = []
    for group in groups:
        load = group.loads / core_cycles
        domain = "/".join(sorted(name or "?" for name in group.domains))
        opens = f"{group.gate_opens / core_cycles:.4f}" if group.gates else "-"
        enables = sorted(set(gate.enable for gate in group.gates))
        rows.append((domain != "core_clk", -group.bits * (1 - load), [
            group.unit, group.name, str(group.bits), str(len(group.rows)), domain, str(group.loads), f"{load:.4f}",
            f"{group.toggles / core_cycles:.2f}", compact_gates(group), " | ".join(enables) or "-", opens,
            f"{group.bits * (1 - load):.1f}"]))
    rows.sort(key=lambda row: (row[0], row[1], row[2][0], row[2][1]))

    with open(args.output, "w") as handle:
        handle.write("\t".join(["unit", "register", "bits", "rows", "clock", "loads", "load_share", "toggles_per_cycle",
                                "clock_gate", "gate_enable", "gate_open_share", "idle_bits"]) + "\n")
        for _, _, fields in rows:
            handle.write("\t".join(fields) + "\n")
    note(f"wrote {len(rows)} groups to {args.output} over {core_cycles} core cycles in {time.time() - began:.1f} s")


if __name__ == "__main__":
    main()
