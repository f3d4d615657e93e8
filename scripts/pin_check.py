#!/usr/bin/env python3
import argparse
import sys

from pin_plan import PlanError, read_lef
from pin_table import PinError, natural, read_def, read_plan, signal_pins


def centre(rect):
    return ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)


def size(rect):
    return (rect[2] - rect[0], rect[3] - rect[1])


def text(values):
    return "(" + ", ".join(str(int(value)) if value == int(value) else str(value) for value in values) + ")"


def compare(found, plan, where):
    """FAIL lines for the pins of one view against the plan; found maps a port to its (layer, rect) shapes."""
    failures = []
    for name in sorted(set(plan) | set(found), key=natural):
        if name not in found:
            failures.append(f"FAIL {where} pin {name}: missing, planned on {plan[name]['layer']} at "
                            f"{text(centre(plan[name]['rect']))}")
            continue
        if name not in plan:
            shapes = ", ".join(f"{layer} at {text(centre(rect))}" for layer, rect in found[name]) or "no shape"
            failures.append(f"FAIL {where} pin {name}: extra, not in the plan ({shapes})")
            continue
        if len(found[name]) != 1:
            failures.append(f"FAIL {where} pin {name}: {len(found[name])} shapes, planned as one")
            continue
        layer, rect = found[name][0]
        want = plan[name]
        if layer != want["layer"]:
            failures.append(f"FAIL {where} pin {name}: layer {layer}, planned {want['layer']}")
        if size(rect) != size(want["rect"]):
            failures.append(f"FAIL {where} pin {name}: shape {text(size(rect))}, planned {text(size(want['rect']))}")
        if centre(rect) != centre(want["rect"]):
            failures.append(f"FAIL {where} pin {name}: moved to {text(centre(rect))}, planned "
                            f"{text(centre(want['rect']))}")
    return failures


def abstract_pins(lef_path, macro_name, unit):
    macros = read_lef(lef_path)
    if macro_name not in macros:
        raise PinError(f"{lef_path}: no macro {macro_name}")
    found = {}
    for name, pin in macros[macro_name]["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        found[name] = sorted((layer, tuple(round(value * unit) for value in rect)) for layer, rect in pin["shapes"])
    return found


def main():
    parser = argparse.ArgumentParser(description="a level's pins in a layout, and its abstract, against its pin plan")
    parser.add_argument("def_path", help="the level's placed or routed DEF")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", help="the level's abstract, checked as well")
    args = parser.parse_args()
    try:
        plan = read_plan(args.plan)
        design = read_def(args.def_path)
        if design["unit"] != plan["unit"]:
            raise PinError(f"{args.def_path}: {design['unit']} units a micron, the plan {plan['unit']}")
        failures = []
        if design["die"] != plan["die"]:
            failures.append(f"FAIL {args.def_path}: die {text(design['die'])}, planned {text(plan['die'])}")
        failures += compare(signal_pins(design), plan["pins"], args.def_path)
        if args.lef:
            failures += compare(abstract_pins(args.lef, design["design"], plan["unit"]), plan["pins"], args.lef)
    except (PinError, PlanError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL {error or type(error).__name__}")
        return 1
    for line in failures:
        print(line)
    if failures:
        return 1
    views = args.def_path + (f" and {args.lef}" if args.lef else "")
    print(f"PASS {len(plan['pins'])} pins of {design['design']} as planned in {args.plan} ({views})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
