"""Compares a metal-only change's DEF with its base: all but the touched nets must be the same text, and the
touched nets may change their wiring only on the layers given."""
import argparse
import re
import sys
from collections import Counter

KEYWORDS = {"(", ")", "*", "RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE",
            "N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def read_def(path):
    """Returns the DEF as lines outside the NETS section and the net entries by name."""
    with open(path) as source:
        lines = source.readlines()
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    except StopIteration:
        sys.exit(f"{path}: no NETS section")
    nets = {}
    entry = []
    for line in lines[start + 1:end]:
        if not entry and not line.lstrip().startswith("- "):
            sys.exit(f"{path}: a net entry must start with '- ': {line.strip()}")
        entry.append(line)
        if line.rstrip().endswith(";"):
            nets[entry[0].split()[1].replace("\\", "")] = "".join(entry)
            entry = []
    if entry:
        sys.exit(f"{path}: the last net entry has no end")
    return lines[:start] + lines[end:], nets


def via_layers(lef_paths, def_lines):
    """Layers of each via of the technology LEFs and of the DEF's VIAS section."""
    vias = {}
    for path in lef_paths:
        name = None
        with open(path) as source:
            for line in source:
                words = line.split()
                # the kit's LEF writes its keywords in mixed case
                words[:1] = [word.upper() for word in words[:1]]
                if len(words) >= 2 and words[0] == "VIA":
                    name = words[1]
                    vias[name] = set()
                elif name and words[:1] == ["LAYER"]:
                    vias[name].add(words[1])
                elif name and words[:1] == ["END"] and words[1:2] == [name]:
                    name = None
    inside = False
    for line in def_lines:
        if line.startswith("VIAS "):
            inside = True
        elif line.startswith("END VIAS"):
            inside = False
        elif inside and line.lstrip().startswith("- "):
            name = line.split()[1]
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
            vias[name] = set(layers.groups()) if layers else set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", line))
    return vias


def shapes(name, entry, vias):
    """The net's wiring as shapes (layers, key), with the points of each path resolved."""
    found = []
    routing = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", entry, maxsplit=1)
    if len(routing) < 2:
        return found
    for statement in re.split(r"\bNEW\b", routing[1]):
        words = statement.replace(";", " ").split()
        if not words:
            continue
        if words[0].startswith("+"):
            break
        layer = words[0]
        point = None
        position = 1
        while position < len(words):
            word = words[position]
            if word.startswith("+"):
                break
            if word == "(":
                close = words.index(")", position)
                values = words[position + 1:close]
                rectangle = words[position - 1] == "RECT"
                position = close + 1
                if rectangle:
                    found.append(({layer}, ("rect", layer, tuple(point or ()), tuple(values))))
                    continue
                if point is not None and len(values) >= 2:
                    values = [point[index] if value == "*" else value for index, value in enumerate(values[:2])] + values[2:]
                if len(values) not in (2, 3) or "*" in values:
                    sys.exit(f"net {name}: cannot read the point ( {' '.join(values)} ) in its wiring")
                if point is not None:
                    found.append(({layer}, ("wire", layer, tuple(sorted([tuple(point[:2]), tuple(values[:2])])))))
                point = values
                continue
            if word in KEYWORDS or re.fullmatch(r"-?\d+", word):
                position += 1
                continue
            if word not in vias:
                sys.exit(f"net {name}: cannot read '{word}' in its wiring")
            found.append((vias[word], ("via", word, tuple(point or ()))))
            others = [item for item in vias[word] if item != layer and not item.startswith("Via")]
            if len(others) == 1:
                layer = others[0]
            position += 1
        if point is None:
            sys.exit(f"net {name}: a path without a point in its wiring")
    return found


def pins(entry):
    return set(re.findall(r"\( (\S+) (\S+) \)", re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", entry, maxsplit=1)[0]))


parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("result")
parser.add_argument("--touched", required=True, help="file with the names of the touched nets, one a line")
parser.add_argument("--lef", action="append", default=[], help="technology LEF with the vias")
parser.add_argument("--layers", required=True, help="comma-separated layers that the touched nets may use")
args = parser.parse_args()

with open(args.touched) as source:
    touched = {line.strip() for line in source if line.strip()}
allowed = set(args.layers.split(","))
base_lines, base_nets = read_def(args.base)
result_lines, result_nets = read_def(args.result)
failures = []

# everything outside NETS: placement, pins, supplies, rows and tracks
if base_lines != result_lines:
    for number, (old, new) in enumerate(zip(base_lines, result_lines), 1):
        if old != new:
            failures.append(f"outside NETS, line {number} of that part differs: {old.strip()!r} against {new.strip()!r}")
            break
    else:
        failures.append(f"outside NETS, {len(base_lines)} lines against {len(result_lines)}")

held = set(base_nets) - touched
changed = sorted(name for name in held if result_nets.get(name) != base_nets[name])
extra = sorted(set(result_nets) - set(base_nets) - touched)
for name in changed[:10]:
    failures.append(f"held net {name} differs" if name in result_nets else f"held net {name} is missing")
if len(changed) > 10:
    failures.append(f"{len(changed) - 10} more held nets differ")
for name in extra:
    failures.append(f"net {name} is new but not touched")

# A touched net's shapes on held layers must be those of the base. A net with such shapes keeps its base
# wiring, and all of it where it only gains pins, whereas a net wired below them may be routed again whole.
vias = via_layers(args.lef, result_lines)
used = set()
kept = 0
for name in sorted(touched):
    if name not in result_nets:
        failures.append(f"touched net {name} is missing")
        continue
    new = shapes(name, result_nets[name], vias)
    old = shapes(name, base_nets[name], vias) if name in base_nets else []
    used |= set().union(*(layers for layers, _ in new))
    upper_new = Counter(key for layers, key in new if layers - allowed)
    upper_old = Counter(key for layers, key in old if layers - allowed)
    if upper_new != upper_old:
        differing = (upper_new - upper_old) + (upper_old - upper_new)
        layers = set().union(*(layers - allowed for layers, key in new + old if key in differing))
        failures.append(f"touched net {name} differs from the base on {', '.join(sorted(layers))}")
    if upper_old and pins(base_nets[name]) <= pins(result_nets[name]):
        lost = Counter(key for _, key in old) - Counter(key for _, key in new)
        if lost:
            failures.append(f"touched net {name} only gains pins but lost {sum(lost.values())} of its base shapes")
    if upper_old:
        kept += 1

print(f"held nets: {len(held)}, {len(held) - len(changed)} the same as in the base")
print(f"touched nets: {len(touched)}, on {', '.join(sorted(used)) or 'no layer'}, "
      f"{kept} with their shapes above {args.layers.split(',')[-1]} kept")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print("PASS placement, pins, supplies and held nets unchanged; touched nets changed on allowed layers only")
