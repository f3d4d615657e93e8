#!/usr/bin/env python3
"""Registers behind a clock gate and without one, per clock domain, from a flat netlist."""
import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<const>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.X | re.S)

REGISTER = re.compile(r"sg13g2_(s?dfrbpq?|sdfbbp|dl[hl]r?q?)_\d+$")
GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
WIDE = 8


class NetlistError(Exception):
    pass


class GateStep:
    def __init__(self, name):
        self.name = name


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, text):
        self.text = text
        self.tokens = []
        end = 0
        for match in TOKEN.finditer(text):
            if match.start() != end:
                break
            end = match.end()
            kind = match.lastgroup
            if kind == "space" or kind == "comment":
                continue
            value = match.group()
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            self.tokens.append((kind, value, match.start()))
        if end != len(text):
            self.fail(end, "unknown character")
        self.tokens.append(("end", "", len(text)))
        self.index = 0

    def fail(self, position, what):
        if position >= len(self.text.rstrip()):
            raise NetlistError(f"unparsed end of file: {what}")
        line = self.text.count("\n", 0, position) + 1
        source = self.text.splitlines()[line - 1].strip()
        raise NetlistError(f"unparsed line {line}: {what}: {source[:100]}")

    def peek(self):
        return self.tokens[self.index]

    def take(self, kind=None, value=None):
        token = self.tokens[self.index]
        if (kind and token[0] != kind) or (value is not None and token[1] != value):
            wanted = value if value is not None else kind
            self.fail(token[2], f"'{wanted}' expected, '{token[1]}' found")
        self.index += 1
        return token

    def accept(self, value):
        token = self.tokens[self.index]
        if token[0] == "symbol" and token[1] == value:
            self.index += 1
            return True
        return False

    def parse(self):
        modules = {}
        while self.peek()[0] != "end":
            token = self.take("name")
            if token[1] != "module":
                self.fail(token[2], "module expected")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.take("name")[1])
        if self.accept("("):
            if not self.accept(")"):
                self.take("name")
                while self.accept(","):
                    self.take("name")
                self.take("symbol", ")")
        self.take("symbol", ";")
        while True:
            kind, word, position = self.take()
            if kind != "name":
                self.fail(position, "statement expected")
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                self.assignment(module)
            elif word in ("reg", "always", "initial", "generate", "parameter", "localparam", "function", "task",
                          "supply0", "supply1", "tri", "defparam", "specify"):
                self.fail(position, f"'{word}' in a flat netlist")
            else:
                self.instance(module, word)

    def declaration(self, module, word):
        span = self.index_range()
        while True:
            name = self.take("name")[1]
            if span:
                module.ranges[name] = span
            if word == "input":
                module.inputs.update(self.bits_of(module, name, None))
            if not self.accept(","):
                break
        self.take("symbol", ";")

    def assignment(self, module):
        while True:
            target = self.expression(module)
            self.take("symbol", "=")
            source = self.expression(module)
            if len(target) != len(source):
                self.fail(self.peek()[2], f"assign of {len(source)} bits to {len(target)}")
            module.assigns.extend(zip(target, source))
            if not self.accept(","):
                break
        self.take("symbol", ";")

    def instance(self, module, cell):
        if self.accept("#"):
            self.skip_parentheses()
        name = self.take("name")[1]
        self.take("symbol", "(")
        pins = {}
        if not self.accept(")"):
            while True:
                if not self.accept("."):
                    self.fail(self.peek()[2], "named connection expected")
                pin = self.take("name")[1]
                self.take("symbol", "(")
                if self.accept(")"):
                    pins[pin] = []
                else:
                    pins[pin] = self.expression(module)
                    self.take("symbol", ")")
                if not self.accept(","):
                    break
            self.take("symbol", ")")
        self.take("symbol", ";")
        module.instances.append((cell, name, pins))

    def skip_parentheses(self):
        self.take("symbol", "(")
        depth = 1
        while depth:
            kind, value, position = self.take()
            if kind == "end":
                self.fail(position, "unclosed parameter list")
            if kind == "symbol":
                depth += {"(": 1, ")": -1}.get(value, 0)

    # bits most significant first; a vector bit is (name, index), a constant bit None
    def expression(self, module):
        kind, value, position = self.take()
        if kind == "symbol" and value == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if not self.accept(","):
                    break
            self.take("symbol", "}")
            return bits
        if kind == "const":
            return [None] * self.const_width(value, position)
        if kind == "name":
            span = self.index_range()
            return self.bits_of(module, value, span)
        self.fail(position, f"net expected, '{value}' found")

    def index_range(self):
        if not self.accept("["):
            return None
        first = int(self.take("number")[1])
        last = first
        if self.accept(":"):
            last = int(self.take("number")[1])
        self.take("symbol", "]")
        return first, last

    def const_width(self, value, position):
        size = value.split("'")[0].strip()
        if not size:
            self.fail(position, "unsized constant")
        return int(size)

    def bits_of(self, module, name, span):
        declared = module.ranges.get(name)
        if span is None:
            if declared is None:
                return [name]
            span = declared
        elif declared is None:
            self.fail(self.peek()[2], f"index into the scalar {name}")
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [(name, i) for i in range(msb, lsb + step, step)]


def net_name(bit):
    return f"{bit[0]}[{bit[1]}]" if isinstance(bit, tuple) else bit


def read_netlist(path, level):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    modules = Parser(text).parse()
    if list(modules) != [level]:
        raise NetlistError(f"{path} holds the modules {', '.join(modules) or 'none'}, the flat module {level} wanted")
    return modules[level]


class Tracer:
    def __init__(self, module):
        self.inputs = module.inputs
        self.drivers = defaultdict(list)
        for cell, name, pins in module.instances:
            if cell.startswith("sg13g2_"):
                for pin, bits in pins.items():
                    if pin in OUTPUT_PINS:
                        for bit in bits:
                            if bit is not None:
                                self.drivers[bit].append((cell, name, pins))
        self.aliases = {}
        for target, source in module.assigns:
            if target is not None:
                self.aliases[target] = source
        self.known = {}

    # domain and the clock gates from the register outwards, or an error text
    def trace(self, start):
        path = []
        bit = start
        seen = set()
        while True:
            if bit in self.known:
                found = self.known[bit]
                break
            if bit in seen:
                found = f"loop at net {net_name(bit)}"
                break
            seen.add(bit)
            path.append(bit)
            if bit in self.inputs:
                found = (bit if isinstance(bit, str) else net_name(bit), ())
                break
            if bit in self.aliases:
                bit = self.aliases[bit]
                if bit is None:
                    found = f"tied to a constant at net {net_name(path[-1])}"
                    break
                continue
            drivers = self.drivers.get(bit, [])
            if not drivers:
                found = f"no cell drives net {net_name(bit)}"
                break
            if len(drivers) > 1:
                found = f"net {net_name(bit)} has {len(drivers)} drivers"
                break
            cell, name, pins = drivers[0]
            if BUFFER.match(cell):
                source = pins.get("A", [])
            elif GATE.match(cell):
                source = pins.get("CLK", [])
                path.append(GateStep(name))
            elif TIE.match(cell):
                found = ("tied", ())
                break
            else:
                found = f"net {net_name(bit)} driven by {cell} {name}"
                break
            if len(source) != 1 or source[0] is None:
                found = f"{cell} {name} has no clock input"
                break
            bit = source[0]
        self.settle(path, found)
        return self.known[start]

    # each net on the path learns its own gates, those nearer the port than itself
    def settle(self, path, found):
        if isinstance(found, str):
            for bit in path:
                if not isinstance(bit, GateStep):
                    self.known[bit] = found
            return
        domain, gates = found
        for bit in reversed(path):
            if isinstance(bit, GateStep):
                gates = (bit.name,) + gates
            else:
                self.known[bit] = (domain, gates)


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def clock_pin(cell):
    if cell.startswith("sg13g2_dlh"):
        return "GATE"
    if cell.startswith("sg13g2_dll"):
        return "GATE_N"
    return "CLK"


def group_of(name):
    base = re.sub(r"\$_\w*$", "", name)
    return re.sub(r"\[\d+\]$", "", base)


def glob(pattern):
    # square brackets stand for themselves, since every group name carries indices
    literal = "".join({"[": "[[]", "]": "[]]"}.get(c, c) for c in pattern)
    return re.compile(fnmatch.translate(literal))


def read_reasons(path, level):
    reasons = []
    errors = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        return [], [f"cannot read {path}: {error.strerror}"]
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not all(field.strip() for field in fields):
            errors.append(f"unparsed line {path}:{number}: level, group pattern and reason wanted, tab separated")
            continue
        if fields[0].strip() == level:
            pattern = fields[1].strip()
            reasons.append({"pattern": pattern, "match": glob(pattern), "reason": fields[2].strip(),
                            "where": f"{path}:{number}", "used": False})
    return reasons, errors


def collect(module):
    tracer = Tracer(module)
    groups = {}
    domains = defaultdict(lambda: {"bits": 0, "gated": 0, "gates": set()})
    untraced = defaultdict(int)
    unknown = defaultdict(int)
    for cell, name, pins in module.instances:
        if not REGISTER.match(cell):
            if cell.startswith("sg13g2_") and not GATE.match(cell) and {"CLK", "GATE", "GATE_N"} & set(pins):
                unknown[cell] += 1
            continue
        clock = pins.get(clock_pin(cell), [])
        found = tracer.trace(clock[0]) if len(clock) == 1 and clock[0] is not None else "no clock connection"
        base = group_of(name)
        group = groups.setdefault(base, {"bits": 0, "gated": 0, "domains": set()})
        if isinstance(found, str):
            untraced[(base, found)] += 1
            domain, gates = "untraced", ()
        else:
            domain, gates = found
        group["bits"] += 1
        group["domains"].add(domain)
        domains[domain]["bits"] += 1
        if gates:
            group["gated"] += 1
            domains[domain]["gated"] += 1
            domains[domain]["gates"].add(gates[0])
    causes = [f"unknown clocked cell {cell} ({plural(count, 'instance')})" for cell, count in unknown.items()]
    causes += [f"untraced clock of {base} ({plural(count, 'bit')}): {found}" for (base, found), count in untraced.items()]
    used = set().union(*(row["gates"] for row in domains.values()))
    idle_gates = sum(1 for cell, name, _ in module.instances if GATE.match(cell) and name not in used)
    return groups, dict(sorted(domains.items())), causes, idle_gates


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header, *rows]) for i in range(len(header))]
    lines = []
    for row in [header, *rows]:
        cells = [str(v).rjust(w) if isinstance(rows[0][i], int) else str(v).ljust(w)
                 for i, (v, w) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def write_report(path, level, netlist, reasons_path, domains, idle_gates, wide, small, tied):
    lines = [f"clock gating of {level}", f"netlist {netlist}", f"reasons {reasons_path}", ""]
    rows = []
    for domain, row in domains.items():
        rows.append([domain, row["bits"], row["gated"], row["bits"] - row["gated"], len(row["gates"])])
    total = [sum(row[i] for row in rows) for i in range(1, 4)]
    rows.append(["total", *total, sum(row[4] for row in rows)])
    lines += table(["domain", "registers", "gated", "ungated", "gates"], rows)
    if idle_gates:
        lines.append(f"{idle_gates} clock gates drive no register")
    lines += ["", f"ungated groups of {WIDE} bits or more", ""]
    if wide:
        lines += table(["group", "domain", "bits", "ungated", "reason"],
                       [[name, domain, bits, ungated, reason or "none"] for name, domain, bits, ungated, reason in wide])
    else:
        lines.append("none")
    lines += ["", f"smaller ungated groups: {len(small)} ({sum(small)} bits)"]
    lines += ["", "registers on a tied clock", ""]
    if tied:
        reasons = {}
        for name, bits, reason in tied:
            reasons.setdefault(reason or "none", []).append(bits)
        lines += table(["reason", "groups", "bits"], [[reason, len(bits), sum(bits)] for reason, bits in reasons.items()])
    else:
        lines.append("none")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("reasons")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    report = Path(args.out)
    if report.exists():
        report.unlink()

    reasons, causes = read_reasons(args.reasons, args.level)
    try:
        module = read_netlist(args.netlist, args.level)
    except NetlistError as error:
        causes.append(str(error))
        for cause in causes:
            print(cause)
        print(f"GATING FAIL {args.level}: netlist not read, {plural(len(causes), 'cause')}")
        return 1

    groups, domains, untraced, idle_gates = collect(module)
    if not groups:
        causes.append(f"no register in {args.netlist}")
    causes += untraced

    wide = []
    small = []
    tied = []
    for name, group in sorted(groups.items()):
        ungated = group["bits"] - group["gated"]
        if not ungated:
            continue
        reason = None
        for entry in reasons:
            if entry["match"].fullmatch(name):
                entry["used"] = True
                reason = reason or entry["reason"]
        domain = "/".join(sorted(group["domains"]))
        # a register on a tie cell, such as a spare flop, is never clocked and needs a reason at any width
        if "tied" in group["domains"]:
            tied.append((name, group["bits"], reason))
            if reason is None:
                causes.append(f"register {name} ({plural(group['bits'], 'bit')}) has a tied clock and no reason")
            continue
        if ungated < WIDE:
            small.append(ungated)
            continue
        wide.append((name, domain, group["bits"], ungated, reason))
        if reason is None:
            causes.append(f"ungated group {name} ({domain}, {ungated} bits) has no reason")
    for entry in reasons:
        if not entry["used"]:
            causes.append(f"stale reason {entry['where']}: '{entry['pattern']}' matches no ungated group")

    write_report(args.out, args.level, args.netlist, args.reasons, domains, idle_gates, wide, small, tied)

    bits = sum(group["bits"] for group in groups.values())
    gated = sum(group["gated"] for group in groups.values())
    gates = sum(len(row["gates"]) for row in domains.values())
    figures = (f"{plural(bits, 'register')}, {gated} gated, {bits - gated} ungated, {plural(gates, 'clock gate')}; "
               f"{plural(len(wide), 'ungated group')} of {WIDE} bits or more, "
               f"{sum(bits for _, bits, _ in tied)} on a tied clock")
    for cause in causes:
        print(cause)
    if causes:
        print(f"GATING FAIL {args.level}: {plural(len(causes), 'cause')}; {figures}")
        return 1
    print(f"GATING PASS {args.level}: {figures}, each with a reason")
    return 0


if __name__ == "__main__":
    sys.exit(main())
