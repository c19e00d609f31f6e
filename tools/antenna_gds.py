#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The kit's antenna deck counts a diode on every layer of its net once any
# layer joins it, and a driver's drain the same way. The strict copy counts
# a diode or drain only from the layer that joins it to the gate, and holds
# every gate to the ratio without a diode (Ant.b, 200). It has no limit for
# a gate once a diode joins, so the kit's deck runs beside it for the limits
# with a diode (Ant.e, Ant.f). Both read the macros' own metal and gates.
STRICT_EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    ("{ var =>", '{ "d" => diode, var =>', 1),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]

# Every category of the deck, so that a run cut short is seen
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CATEGORIES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
              + [f"Ant.{rule}_{layer}" for rule in "be" for layer in LAYERS]
              + [f"Ant.{rule}_{via}" for rule in "df" for via in VIAS])


class CannotRun(Exception):
    pass


def kit_deck():
    return os.path.join(os.environ.get("PDK_ROOT", ""),
                        "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")


def write_deck(path, edits):
    source = kit_deck()
    if not os.path.isfile(source):
        raise CannotRun(f"no antenna deck {source}")
    with open(source) as handle:
        text = handle.read()
    for old, new, count in edits:
        found = text.count(old)
        if found != count:
            raise CannotRun(f"{source}: '{old}' found {found} times, expected {count}")
        text = text.replace(old, new)
    text, count = re.subn(r"(?m)^ *script_dir = .*$",
                          f"script_dir = '{os.path.dirname(source)}'", text)
    if count != 1:
        raise CannotRun(f"{source}: {count} script_dir lines, expected 1")
    with open(path, "w") as handle:
        handle.write(text)


def polygon_center(value):
    match = re.match(r"polygon: \((.*)\)$", value.strip())
    if not match:
        return None
    points = [tuple(float(number) for number in point.split(",")) for point in match.group(1).split(";")]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_report(path):
    """Violations by rule family and gate, with the first layer and the worst ratio."""
    if not os.path.isfile(path):
        raise CannotRun(f"no report {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CannotRun(f"{path}: {error}")
    categories = root.find("categories")
    names = {entry.findtext("name") for entry in categories} if categories is not None else set()
    missing = [name for name in CATEGORIES if name not in names]
    if missing:
        raise CannotRun(f"{path}: categories missing, e.g. {missing[0]} ({len(missing)} in all)")
    faults = {}
    items = root.find("items")
    for item in items if items is not None else []:
        category = (item.findtext("category") or "").strip("'")
        if category not in CATEGORIES:
            raise CannotRun(f"{path}: unknown category {category!r}")
        values = [value.text or "" for value in item.find("values")]
        center = next((polygon_center(value) for value in values if value.startswith("polygon:")), None)
        if center is None:
            raise CannotRun(f"{path}: an item of {category} has no polygon")
        family, _, layer = category.partition("_")
        ratio = None
        if layer:
            prefix = {"Metal": "m", "TopMetal": "tm", "Via": "v", "TopVia": "tv"}
            short = re.sub(r"^(TopMetal|Metal|TopVia|Via)(\d)$",
                           lambda match: prefix[match.group(1)] + match.group(2), layer)
            key = f"sum_m1_{short}" if short != "m1" and family in ("Ant.b", "Ant.e") else f"{short}_ratio"
            for value in values:
                match = re.match(r"\[#(\w+)\] float: (\S+)", value)
                if match and match.group(1) == key:
                    ratio = float(match.group(2))
        spot = (family, round(center[0], 2), round(center[1], 2))
        entry = faults.setdefault(spot, {"layers": [], "ratio": None})
        entry["layers"].append(layer or family)
        if ratio is not None and (entry["ratio"] is None or ratio > entry["ratio"]):
            entry["ratio"] = ratio
    return faults


def main():
    parser = argparse.ArgumentParser(description="Antenna ratios on the GDS with the kit's deck and a strict "
                                                 "copy that counts diodes and drains only from the layer "
                                                 "that joins them")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--topcell", required=True)
    parser.add_argument("--out", required=True, help="folder for the decks, their reports and logs")
    parser.add_argument("--threads", type=int, default=8, help="shared by the two decks")
    parser.add_argument("--timeout", type=int, default=10800, help="seconds")
    args = parser.parse_args()
    decks = {"strict": STRICT_EDITS, "kit": []}
    try:
        if not os.path.isfile(args.gds):
            raise CannotRun(f"no GDS {args.gds}")
        out = os.path.abspath(args.out)
        os.makedirs(out, exist_ok=True)
        runs = {}
        for name, edits in decks.items():
            deck = os.path.join(out, f"antenna_{name}.drc")
            report = os.path.join(out, f"antenna_{name}.lyrdb")
            log = os.path.join(out, f"antenna_{name}.log")
            write_deck(deck, edits)
            if os.path.exists(report):
                os.remove(report)
            command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
                       "-rd", f"topcell={args.topcell}", "-rd", f"report={report}",
                       "-rd", f"threads={max(1, args.threads // len(decks))}"]
            handle = open(log, "w")
            runs[name] = (subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT), handle, report, log)
        faults = {}
        for name, (process, handle, report, log) in runs.items():
            try:
                status = process.wait(timeout=args.timeout)
            except subprocess.TimeoutExpired:
                for other in runs.values():
                    other[0].kill()
                raise CannotRun(f"klayout ({name} deck) ran past {args.timeout} s, log {log}")
            finally:
                handle.close()
            if status != 0:
                raise CannotRun(f"klayout ({name} deck) exit {status}, log {log}")
            for (family, x, y), entry in read_report(report).items():
                faults[(name, family, x, y)] = entry
    except CannotRun as error:
        print(f"ERROR {error}")
        return 2
    order = {name: index for index, name in enumerate(LAYERS + VIAS)}
    for (name, family, x, y), entry in sorted(faults.items()):
        entry["layers"].sort(key=lambda layer: order.get(layer, -1))
        ratio = f"ratio {entry['ratio']:.1f}" if entry["ratio"] is not None else "ratio not given"
        print(f"FAIL {name} {family} at ({x:.2f}, {y:.2f}): {ratio}, over from {entry['layers'][0]} "
              f"({len(entry['layers'])} categories)")
    if faults:
        print(f"{len(faults)} antenna violations")
        return 1
    print(f"PASS no antenna violation in {len(CATEGORIES)} categories of either deck")
    return 0


if __name__ == "__main__":
    sys.exit(main())
