#!/usr/bin/env python3
"""Spare-cell patch of the position queue rule on the top's routed netlist.

The new rule keeps a push when a pop in the same cycle frees its place. In the netlist that changes two terms
of the queue's keep logic: the full test that blocks push 0 must also see no pop, and the room test of push 1
must count from the queue after the pop. The script finds both terms by their function on random states of
the queue's registers, writes the connections that four spare cells need, and simulates the patched cone
against the rule before it writes anything.
"""
import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

QUEUE = "u_bins.u_sweep.u_pos_queue."
ARBITER = "u_bins.u_arb."
SWEEP = "u_bins.u_sweep."
DEPTH = 8
VECTORS = 1 << 13
UPPER_LAYERS = {"Metal4", "Metal5", "TopMetal1", "TopMetal2"}
MASK = (1 << VECTORS) - 1


class PatchError(Exception):
    pass


def read_liberty(path):
    text = Path(path).read_text()
    cells = {}
    for found in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body = block(text, found.end())
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = block(body, pin.end())
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            pins[pin[1]] = (direction[1] if direction else None, function[1] if function else None)
        cells[found[1]] = pins
    return cells


def block(text, start):
    depth, index = 1, start
    while depth:
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return text[start:index]


def read_netlist(path):
    text = Path(path).read_text()
    instances = {}
    for found in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+|ddc_chan)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", found[3]):
            if pin[2]:
                pins[pin[1]] = pin[2].strip().lstrip("\\")
        instances[found[2].lstrip("\\")] = (found[1], pins)
    return instances


def read_layout(path):
    """Each placed instance's master and origin, and the routing layers of each net."""
    places = {}
    text = Path(path).read_text()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        raise PatchError(f"{path}: no COMPONENTS section")
    for found in re.finditer(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             components[1], re.S):
        places[found[1].replace("\\", "")] = (found[2], int(found[3]), int(found[4]))
    routed = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not routed:
        raise PatchError(f"{path}: no NETS section")
    layers = {}
    for net in re.split(r"\n\s*- ", routed[1])[1:]:
        layers[net.split()[0].replace("\\", "")] = set(re.findall(r"\b(Metal\d|TopMetal\d)\b", net))
    return places, layers


def python_expression(function):
    expression = function.replace("!", " ~ ").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    return expression.strip()


class Netlist:
    def __init__(self, liberty, instances):
        self.liberty = liberty
        self.instances = instances
        self.compiled = {}
        self.index()

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def driver_pin(self, name):
        cell, pins = self.instances[name]
        outputs = [pin for pin in pins if self.direction(cell, pin) == "output"]
        if len(outputs) != 1:
            raise PatchError(f"{name} has {len(outputs)} outputs")
        return outputs[0]

    def direction(self, cell, pin):
        return self.liberty.get(cell, {}).get(pin, (None, None))[0]

    def sequential(self, cell):
        return cell not in self.liberty or any(word in cell for word in ("dfrbp", "sdfrbp", "dll", "dlh", "lgcp"))

    def combinational(self, net):
        if net not in self.driver:
            return False
        cell = self.instances[self.driver[net][0]][0]
        return not self.sequential(cell) and "tie" not in cell

    def cone(self, roots):
        order, seen, leaves = [], set(), set()
        for root in roots:
            stack = [(root, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    order.append(net)
                    continue
                if net in seen:
                    continue
                seen.add(net)
                if not self.combinational(net):
                    leaves.add(net)
                    continue
                stack.append((net, True))
                name, _ = self.driver[net]
                cell, pins = self.instances[name]
                for pin, source in pins.items():
                    if self.direction(cell, pin) == "input":
                        stack.append((source, False))
        return order, leaves

    def evaluate(self, order, values):
        for net in order:
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            key = (cell, pin)
            if key not in self.compiled:
                self.compiled[key] = compile(python_expression(self.liberty[cell][pin][1]), cell, "eval")
            inputs = {p: values[n] for p, n in pins.items() if self.direction(cell, p) == "input"}
            values[net] = eval(self.compiled[key], {}, inputs) & MASK
        return values


def register(netlist, pattern):
    found = [name for name in netlist.instances if re.fullmatch(pattern, name)]
    if len(found) != 1:
        raise PatchError(f"register {pattern}: {len(found)} matches")
    return found[0]


def clock_enable(netlist, name):
    net = netlist.instances[name][1]["CLK"]
    for _ in range(32):
        if net not in netlist.driver:
            return None
        source, _ = netlist.driver[net]
        cell, pins = netlist.instances[source]
        if cell == "sg13g2_slgcp_1":
            return pins["GATE"]
        if not re.match(r"sg13g2_(buf|inv)_", cell):
            return None
        net = pins["A"]
    return None


def targets_of(netlist):
    names = [register(netlist, re.escape(QUEUE) + rf"count\[{b}\]\S*") for b in range(4)]
    names += [register(netlist, re.escape(QUEUE) + rf"valid\[{i}\]\S*") for i in range(DEPTH)]
    for i in range(DEPTH):
        names += sorted(n for n in netlist.instances if re.fullmatch(re.escape(QUEUE) + rf"(quad|sector)\[{i}\]\[\d+\]\S*", n))
    counter = sorted((n for n in netlist.instances if re.fullmatch(r"u_regs\.counts\[(\d+)\]\S*", n)
                      and 96 <= int(re.search(r"\[(\d+)\]", n)[1]) < 112), key=lambda n: int(re.search(r"\[(\d+)\]", n)[1]))
    if len(counter) != 16:
        raise PatchError(f"POSQ counter: {len(counter)} of 16 registers found")
    names += counter
    targets = {}
    for name in names:
        pins = netlist.instances[name][1]
        targets[name] = (pins["D"], clock_enable(netlist, name), pins["Q"])
    return targets


def next_state(values, target):
    data, enable, output = target
    if enable is None:
        return values[data]
    return (values[enable] & values[data]) | (~values[enable] & values[output] & MASK)


class Queue:
    """The queue's registers as numbers, one entry per random vector."""

    def __init__(self, values, counter_nets, running_net):
        def word(pattern, width):
            return [sum(((values[pattern % b] >> k) & 1) << b for b in range(width)) for k in range(VECTORS)]

        def bit(net):
            return [(values[net] >> k) & 1 for k in range(VECTORS)]

        self.clear = bit(ARBITER + "pq_clear")
        self.push_valid = [bit(ARBITER + "pq_valid[0]"), bit(ARBITER + "pq_valid[1]")]
        self.push_sector = [word(ARBITER + "pq_sector0[%d]", 4), word(ARBITER + "pq_sector1[%d]", 4)]
        self.push_quad = [word(ARBITER + "pq_quad0[%d]", 10), word(ARBITER + "pq_quad1[%d]", 10)]
        self.have_last = bit(QUEUE + "have_last")
        self.last = word(QUEUE + "last[%d]", 4)
        self.count = word(QUEUE + "count[%d]", 4)
        self.valid = [bit(QUEUE + f"valid[{i}]") for i in range(DEPTH)]
        self.quad = [word(QUEUE + f"quad[{i}][%d]", 10) for i in range(DEPTH)]
        self.sector = [word(QUEUE + f"sector[{i}][%d]", 4) for i in range(DEPTH)]
        self.sweep = word(SWEEP + "sp[%d]", 10)
        self.posq = [sum(((values[net] >> k) & 1) << b for b, net in enumerate(counter_nets)) for k in range(VECTORS)]
        self.running = bit(running_net)

    def step(self, k, fixed):
        clear = self.clear[k]
        count = self.count[k]
        pop = int(not clear and self.valid[0][k] and not ((self.sweep[k] - self.quad[0][k]) & 0x3FF) >> 9)
        sectors = [self.push_sector[0][k], self.push_sector[1][k]]
        fresh = clear or not self.have_last[k]
        new0 = int(self.push_valid[0][k] and (fresh or sectors[0] != self.last[k]))
        if self.push_valid[0][k]:
            new1 = int(self.push_valid[1][k] and sectors[1] != sectors[0])
        else:
            new1 = int(self.push_valid[1][k] and (fresh or sectors[1] != self.last[k]))
        kept = 0 if clear else (count - pop) & 15
        if fixed:
            keep0 = int(new0 and (clear or pop or count != DEPTH))
            keep1 = int(new1 and (clear or (kept + keep0) & 15 < DEPTH))
        else:
            keep0 = int(new0 and (clear or count != DEPTH))
            keep1 = int(new1 and (clear or (count + keep0) & 15 < DEPTH))
        state = {"count": (kept + keep0 + keep1) & 15, "valid": [], "quad": [], "sector": []}
        for i in range(DEPTH):
            if clear:
                entry = (0, self.quad[i][k], self.sector[i][k])
            elif pop and i + 1 < DEPTH:
                entry = (self.valid[i + 1][k], self.quad[i + 1][k], self.sector[i + 1][k])
            elif pop:
                entry = (0, self.quad[i][k], self.sector[i][k])
            else:
                entry = (self.valid[i][k], self.quad[i][k], self.sector[i][k])
            if keep0 and i == kept:
                entry = (1, self.push_quad[0][k], sectors[0])
            if keep1 and i == (kept + keep0) & 15:
                entry = (1, self.push_quad[1][k], sectors[1])
            for field, value in zip(("valid", "quad", "sector"), entry):
                state[field].append(value)
        lost = (new0 and not keep0) + (new1 and not keep1)
        posq = self.posq[k]
        if lost or not self.running[k]:
            posq = min(posq + lost, 0xFFFF)
        state["posq"] = posq
        signals = {"pop": pop, "new0": new0, "new1": new1, "clear": clear, "keep0": keep0, "keep1": keep1,
                   "lost0": int(new0 and not keep0)}
        return state, signals


def expected(queue, targets, fixed):
    vectors = defaultdict(int)
    signals = defaultdict(int)
    for k in range(VECTORS):
        state, named = queue.step(k, fixed)
        for name in targets:
            field = re.search(r"\.(count|valid|quad|sector|counts)\[(\d+)\](?:\[(\d+)\])?", name)
            kind, first, second = field[1], int(field[2]), field[3]
            if kind == "count":
                value = state["count"] >> first
            elif kind == "valid":
                value = state["valid"][first]
            elif kind == "counts":
                value = state["posq"] >> (first - 96)
            else:
                value = state[kind][first] >> int(second)
            vectors[name] |= (value & 1) << k
        for name, value in named.items():
            signals[name] |= value << k
    return vectors, signals


def random_leaves(leaves, netlist, seed):
    generator = random.Random(seed)
    values = {}
    for net in sorted(leaves):
        source = netlist.driver.get(net)
        cell = netlist.instances[source[0]][0] if source else ""
        if "tiehi" in cell:
            values[net] = MASK
        elif "tielo" in cell:
            values[net] = 0
        else:
            values[net] = generator.getrandbits(VECTORS)

    def biased(net, probability):
        values[net] = sum(1 << k for k in range(VECTORS) if generator.random() < probability)

    # the corner states of the rule: a queue near full, a pop, pushes of both lanes
    counts = [generator.choice([6, 7, 8, 8, 9, generator.randrange(16)]) for _ in range(VECTORS)]
    for b in range(4):
        values[QUEUE + f"count[{b}]"] = sum(((c >> b) & 1) << k for k, c in enumerate(counts))
    biased(ARBITER + "pq_clear", 0.1)
    biased(QUEUE + "valid[0]", 0.8)
    biased(ARBITER + "pq_valid[0]", 0.7)
    biased(ARBITER + "pq_valid[1]", 0.7)
    biased("u_regs.core_running", 0.9)
    return values


def find_nets(order, leaves, values, signature):
    return [net for net in sorted(leaves) + order if values.get(net) == signature]


def find_gate_input(netlist, order, values, output_signatures, input_signature):
    """A gate whose output has one of the functions given and one input pin of which has another."""
    for net in order:
        if values[net] not in output_signatures:
            continue
        name, _ = netlist.driver[net]
        cell, pins = netlist.instances[name]
        for pin, source in sorted(pins.items()):
            if netlist.direction(cell, pin) == "input" and values.get(source) == input_signature:
                return name, pin, source
    return None


def logic_depth(netlist, order):
    depth = {}
    for net in order:
        name, _ = netlist.driver[net]
        cell, pins = netlist.instances[name]
        inputs = [depth.get(source, 0) for pin, source in pins.items() if netlist.direction(cell, pin) == "input"]
        depth[net] = 1 + max(inputs, default=0)
    return depth


def spares_in(edits):
    return {instance for instance, _, _ in edits if instance.startswith("spare_")}


def pick_spares(placement, near, kinds, used=None):
    """The nearest unused spare instance of each kind."""
    chosen = []
    used = set(used or ())
    for kind, point in zip(kinds, near):
        best = None
        for name, (cell, x, y) in placement.items():
            if not name.startswith("spare_") or cell != kind or name in used:
                continue
            distance = abs(x - point[0]) + abs(y - point[1])
            if best is None or distance < best[0]:
                best = (distance, name)
        if best is None:
            raise PatchError(f"no spare {kind}")
        used.add(best[1])
        chosen.append(best[1])
    return chosen


def apply_edits(netlist, edits):
    for instance, pin, net in edits:
        if net is None:
            netlist.instances[instance][1].pop(pin, None)
        else:
            netlist.instances[instance][1][pin] = net
    netlist.index()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="the base top's routed netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="the base top's routed layout")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    netlist = Netlist(liberty, read_netlist(args.netlist))
    placement, layers = read_layout(args.def_path)
    targets = targets_of(netlist)
    roots = [net for target in targets.values() for net in target if net]
    order, leaves = netlist.cone(roots)
    values = netlist.evaluate(order, random_leaves(leaves, netlist, args.seed))
    counter_nets = [targets[name][2] for name in targets if ".counts[" in name]
    queue = Queue(values, counter_nets, "u_regs.core_running")
    old, signals = expected(queue, targets, fixed=False)
    new, _ = expected(queue, targets, fixed=True)

    wrong = [name for name in targets if next_state(values, targets[name]) != old[name]]
    if wrong:
        raise PatchError(f"the netlist does not follow the queue's current rule at {len(wrong)} registers, "
                         f"first {wrong[0]}")
    changed = [name for name in targets if old[name] != new[name]]

    # the terms that change, by function
    counts = queue.count
    clear = signals["clear"]
    full = sum(int(counts[k] == DEPTH) << k for k in range(VECTORS)) & ~clear & MASK
    carry = ~(signals["new0"] & sum(int(counts[k] & 7 == 7) << k for k in range(VECTORS))) & MASK
    room = sum(int((counts[k] + ((signals["new0"] >> k) & 1)) & 15 < DEPTH) << k for k in range(VECTORS))
    summed = find_gate_input(netlist, order, values, [room, ~room & MASK], carry)
    if summed is None:
        raise PatchError("the room test of the queue was not found as a gate with the carry as an input")

    # The new terms read pop, which arrives late from the queue's distance compare, and feed the POSQ counter's
    # carry chain, so each signal is taken from the net that carries it after the fewest gates; of equal ones, a net
    # that the base wires on Metal1 to Metal3 alone comes first, so that its upper wiring needs no branch.
    def upper(net):
        return bool(layers.get(net, set()) & UPPER_LAYERS)

    depth = logic_depth(netlist, order)

    def carriers(name, signature):
        found = find_nets(order, leaves, values, signature)
        if not found:
            raise PatchError(f"no net carries {name}")
        return sorted(found, key=lambda net: (depth.get(net, 0), upper(net)))

    pop = carriers("pop", signals["pop"])[0]
    not_pop = carriers("not pop", ~signals["pop"] & MASK)[0]
    new0 = carriers("new0", signals["new0"])[0]
    keep0 = carriers("keep0", signals["keep0"])[0]
    lost0 = carriers("lost0", signals["lost0"])[0]
    count_bits = [carriers(f"count[{b}]", values[QUEUE + f"count[{b}]"])[0] for b in range(3)]
    not_new0 = sorted(find_nets(order, leaves, values, ~signals["new0"] & MASK),
                      key=lambda net: (depth.get(net, 0), upper(net)))[:1]
    room_old = netlist.instances[summed[0]][1][netlist.driver_pin(summed[0])]

    def place_of(instance):
        if instance not in placement:
            raise PatchError(f"{instance} is not placed in {args.def_path}")
        return placement[instance][1:]

    # Push 0 is kept also when new and a pop frees its place, and lost only without that pop: the full test that
    # both terms read takes "and no pop". The pop arrives late and the loss feeds the POSQ counter's carry chain,
    # so where "not pop" is an OR of two nets, the spare OAI takes those two and skips the OR.
    full_net = carriers("the full test", full)[0]
    pop_gate, _ = netlist.driver[not_pop]
    pop_cell, pop_pins = netlist.instances[pop_gate]
    pop_terms = [pop_pins[pin] for pin in ("A", "B")] if re.fullmatch(r"sg13g2_or2_\d", pop_cell) else []
    points = [place_of(load) for load, _ in netlist.loads[full_net]] + [place_of(pop_gate), place_of(summed[0])]
    centre = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
    # the later of the two terms last, by logic depth
    pop_terms.sort(key=lambda net: depth.get(net, 0))
    kinds = ["sg13g2_o21ai_1" if pop_terms else "sg13g2_nand2_1", "sg13g2_inv_4", "sg13g2_nor3_1", "sg13g2_nand2_1",
             netlist.instances[summed[0]][0], "sg13g2_mux2_1"]
    kinds += ["sg13g2_mux2_1"] if pop_terms else []
    kinds += [] if not_new0 else ["sg13g2_inv_1"]
    spares = pick_spares(placement, [centre] * len(kinds), kinds)
    hold, hold_out, empty, carry_pop, room_pop, merge = spares[:6]
    rest = spares[6:]
    if pop_terms:
        inner, rest = rest[0], rest[1:]
    edits = []
    if not not_new0:
        not_new0 = ["eco_posq_new0_n"]
        edits += [(rest[0], "A", new0), (rest[0], "Y", not_new0[0])]
    if pop_terms:
        edits += [(hold, "A1", pop_terms[0]), (hold, "A2", pop_terms[1]), (hold, "B1", full_net)]
    else:
        edits += [(hold, "A", full_net), (hold, "B", not_pop)]
    edits += [(hold, "Y", "eco_posq_full_n"), (hold_out, "A", "eco_posq_full_n"), (hold_out, "Y", "eco_posq_full")]
    edits += [(load, pin, "eco_posq_full") for load, pin in netlist.loads[full_net]]

    # push 1 takes its room from the count after the pop: with a pop, the carry into the count's top bit comes
    # from an empty low count without push 0 instead of a full one with it, through a copy of the room test
    edits += [(empty, "A", count_bits[0]), (empty, "B", count_bits[1]), (empty, "C", count_bits[2]),
              (empty, "Y", "eco_posq_empty"),
              (carry_pop, "A", "eco_posq_empty"), (carry_pop, "B", not_new0[0]), (carry_pop, "Y", "eco_posq_carry_pop")]
    test_cell, test_pins = netlist.instances[summed[0]]
    for pin, net in sorted(test_pins.items()):
        if pin == netlist.driver_pin(summed[0]):
            edits.append((room_pop, pin, "eco_posq_room_pop"))
        elif netlist.direction(test_cell, pin) == "input":
            edits.append((room_pop, pin, "eco_posq_carry_pop" if pin == summed[1] else net))
    # With a pop the room test takes the new carry. Where "not pop" is an OR of two nets, the early one selects
    # in a first mux and the late one in the second, so that the pop's path skips the OR here too.
    if pop_terms:
        edits += [(inner, "S", pop_terms[0]), (inner, "A0", "eco_posq_room_pop"), (inner, "A1", room_old),
                  (inner, "X", "eco_posq_room_early"),
                  (merge, "S", pop_terms[1]), (merge, "A0", "eco_posq_room_early"), (merge, "A1", room_old)]
    else:
        edits += [(merge, "S", not_pop), (merge, "A0", "eco_posq_room_pop"), (merge, "A1", room_old)]
    edits += [(merge, "X", "eco_posq_room")]
    edits += [(load, pin, "eco_posq_room") for load, pin in netlist.loads[room_old]]
    before = {netlist.instances[instance][1].get(pin) for instance, pin, _ in edits}
    touched = sorted(({net for _, _, net in edits} | before) - {None})
    upper_touched = [net for net in touched if upper(net)]
    apply_edits(netlist, edits)
    patched_order, patched_leaves = netlist.cone(roots)
    missing = [net for net in patched_leaves if net not in values]
    if missing:
        raise PatchError(f"the patch reads {missing[0]}, which the cone does not hold")
    patched = netlist.evaluate(patched_order, dict(values))
    wrong = [name for name in targets if next_state(patched, targets[name]) != new[name]]
    if wrong:
        raise PatchError(f"the patched netlist misses the new rule at {len(wrong)} registers, first {wrong[0]}")

    spares = sorted({instance for instance, _, _ in edits if instance.startswith("spare_")})
    lines = [f"# generated by scripts/eco_posq_patch.py from {args.netlist} and {args.def_path}, seed {args.seed}",
             f"# {len(changed)} registers change their next state; the patched cone follows the new rule on "
             f"{VECTORS} random states",
             f"# spares: {' '.join(spares)}",
             f"# nets wired above Metal3 in the base: {' '.join(upper_touched) or 'none'}",
             "# connect\tinstance\tpin\tnet, or disconnect\tinstance\tpin"]
    lines += [f"connect\t{instance}\t{pin}\t{net}" if net else f"disconnect\t{instance}\t{pin}"
              for instance, pin, net in edits]
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"eco_posq_patch: {len(spares)} spares ({', '.join(spares)}); {len(changed)} registers change; "
          f"patched cone matches the new rule on {VECTORS} states; nets wired above Metal3: "
          f"{', '.join(upper_touched) or 'none'}")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        sys.exit(f"FAIL eco_posq_patch: {error}")
