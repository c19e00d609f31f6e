#!/usr/bin/env python3
"""Clock controller simulation of the netlist through shift, capture and back.

Exit status: 0 pass, 1 fail, 2 the simulation could not be run.
"""
import argparse
import json
import os
import re
import subprocess
import time
from collections import defaultdict
from pathlib import Path

from scan_shift_sim import (CELL_MODELS, INSTANCE, PIN, RESULTS, ROOT,
                            SRAM_MODELS, CannotRun, Netlist, icarus_build, icarus_run,
                            plain_name, run_tool, show)

DOMAINS = ("core", "adc", "apb")
# A capture pulse is full width when its high time at a node is within this
# of the free-running clock's high time at the same node (measured at the end
# with test_mode low), since both take the same path through the tree.
TOLERANCE_NS = 0.05
MAX_INSERTION_NS = 10.0     # scan_clk edge to a tree node in shift
WATCHED_SINKS = 3           # clock pins behind each tree

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
SRAM_KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram"
MACROS = ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist",
          "RM_IHPSG13_1P_256x32_c2_bm_bist")
CORNERS = {
    "typ": ("sg13g2_stdcell_typ_1p20V_25C.lib", "typ_1p20V_25C"),
    "slow": ("sg13g2_stdcell_slow_1p08V_125C.lib", "slow_1p08V_125C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C.lib", "fast_1p32V_m55C"),
}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "Z", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
TREE_CELL = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$")
IOPATH = re.compile(r"\(IOPATH\s+(\([^)]*\)|\S+)\s+(\S+)\s+\(([^)]*)\)\s*\(([^)]*)\)")


# NETLIST PATCH
def apply_patch(text, path):
    """Rewire or replace controller cells as a patch file asks, for bad cases."""
    try:
        faults = json.loads(Path(path).read_text())["faults"]
    except (OSError, ValueError, KeyError) as error:
        raise CannotRun(f"patch {path} not understood: {error!r}")
    for fault in faults:
        found = [match for match in INSTANCE.finditer(text)
                 if plain_name(match.group(2)) == fault["instance"]]
        if len(found) != 1:
            raise CannotRun(f"patch: instance {fault['instance']} not found")
        match = found[0]
        connections = dict(PIN.findall(match.group(3)))
        for pin, net in fault.get("connect", {}).items():
            if pin not in connections:
                raise CannotRun(f"patch: {fault['instance']} has no pin {pin}")
            connections[pin] = net if re.fullmatch(r"[\w\[\]]+", net) else "\\" + net
        cell = fault.get("cell", match.group(1))
        renamed = {fault.get("pins", {}).get(pin, pin): net for pin, net in connections.items()}
        body = ", ".join(f".{pin}({net} )" for pin, net in renamed.items())
        text = (text[:match.start()] + f" {cell} {match.group(2).strip()} ({body});"
                + text[match.end():])
        print(f"PATCH {fault['instance']}: {fault['fault']}")
    return text


# CLOCK NETWORK
class ClockNetwork:
    def __init__(self, netlist):
        self.netlist = netlist
        self.pins = netlist.pins()
        self.loads = defaultdict(list)
        for instance, connections in sorted(self.pins.items()):
            for pin, net in connections.items():
                if net and pin not in OUTPUT_PINS and not net.startswith(("1'b", "{")):
                    self.loads[net].append((instance, pin))
        self.controllers = {domain: self.controller(domain) for domain in DOMAINS}

    def controller(self, domain):
        cells = self.netlist.cells
        prefix = f"u_clock_ctrl_{domain}."
        muxes = [name for name in cells if name.startswith(prefix) and cells[name].startswith("sg13g2_mux2")]
        gates = [name for name in cells if name.startswith(prefix + "u_clock_gate.")]
        if len(muxes) != 1 or len(gates) != 1:
            raise CannotRun(f"controller {domain}: {len(muxes)} muxes and {len(gates)} gates found")
        mux, gate = muxes[0], gates[0]
        root = self.pins[mux].get("X")
        if not root or not self.loads.get(root):
            raise CannotRun(f"controller {domain}: mux {mux} drives nothing")
        tree, sinks = self.fanout(root)
        return {"mux": mux, "gate": gate, "root": root, "tree": tree, "sinks": sinks}

    def fanout(self, net):
        """Buffers and inverters behind a net, and the clock pins they end in."""
        tree, sinks = [], []
        stack = [(net, 0, False)]
        while stack:
            current, depth, inverted = stack.pop()
            for instance, pin in self.loads.get(current, []):
                cell = self.netlist.cells[instance]
                output = self.pins[instance].get("X") or self.pins[instance].get("Y")
                if TREE_CELL.match(cell) and pin == "A" and output:
                    tree.append(instance)
                    stack.append((output, depth + 1, inverted ^ cell.startswith("sg13g2_inv")))
                else:
                    sinks.append((instance, pin, depth, inverted))
        return tree, sinks

    def cells(self):
        """Every cell that carries a clock edge, from the clock ports to the sinks."""
        result = set()
        for port in ("core_clk", "adc_clk", "apb_clk", "scan_clk"):
            result.update(self.fanout(port)[0])
        for controller in self.controllers.values():
            result.update([controller["mux"], controller["gate"]] + controller["tree"])
        return result

    def watched(self, domain):
        """Nodes to watch: gate output at the mux, tree root, a few sinks."""
        controller = self.controllers[domain]
        sim = self.netlist.sim_names
        nodes = [(f"{domain}.gate", f"dut.{sim[controller['mux']]}.A0", False)]
        first = self.loads[controller["root"]][0]
        nodes.append((f"{domain}.root", f"dut.{sim[first[0]]}.{first[1]}", False))
        sinks = controller["sinks"]
        flops = sorted((s for s in sinks if s[1] == "CLK"), key=lambda s: (s[2], s[0]))
        chosen = []
        if flops:
            chosen += [flops[-1], flops[0]]
        chosen += sorted(s for s in sinks if self.netlist.cells[s[0]].startswith("RM_"))[:1]
        unique = []
        for sink in chosen:
            if sink not in unique:
                unique.append(sink)
        for number, (instance, pin, depth, inverted) in enumerate(unique[:WATCHED_SINKS]):
            nodes.append((f"{domain}.sink{number}", f"dut.{sim[instance]}.{pin}", inverted))
        return nodes, unique[:WATCHED_SINKS]


# DELAYS
def write_sdf(work, netlist_path, corner, spef, timeout):
    library, macro_corner = CORNERS[corner]
    script = Path(work) / "write_sdf.tcl"
    sdf = Path(work) / f"netlist_{corner}.sdf"
    lines = [f"read_lef {PLATFORM / 'lef/sg13g2_tech.lef'}",
             f"read_lef {PLATFORM / 'lef/sg13g2_stdcell.lef'}"]
    lines += [f"read_lef {SRAM_KIT / 'lef' / (macro + '.lef')}" for macro in MACROS]
    lines.append(f"read_liberty {PLATFORM / 'lib' / library}")
    lines += [f"read_liberty {SRAM_KIT / 'lib' / f'{macro}_{macro_corner}.lib'}" for macro in MACROS]
    lines += [f"read_verilog {netlist_path}", "link_design orvieto_bag"]
    if spef:
        lines.append(f"read_spef {spef}")
    lines.append(f"write_sdf -divider . -no_timestamp -no_version {sdf}")
    script.write_text("\n".join(lines) + "\n")
    command = ["openroad", "-no_init", "-no_splash", "-exit", str(script)]
    show(command)
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CannotRun("openroad not found")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"openroad took longer than {timeout} s")
    (Path(work) / "write_sdf.log").write_text(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if "ERROR" in line]
    print(f"  SDF {time.monotonic() - start:.1f} s, exit {result.returncode}")
    if result.returncode != 0 or errors or not sdf.is_file():
        raise CannotRun(f"SDF not written: {errors[:2]}")
    return sdf


def number(text):
    values = [float(part) for part in text.split(":") if part.strip()]
    return max(values) if values else 0.0


def read_sdf(path, wanted):
    """Largest rise and fall delay into each output pin of the wanted cells."""
    delays = {}
    for block in Path(path).read_text().split("(CELL")[1:]:
        match = re.search(r"\(INSTANCE\s+([^)]*?)\s*\)", block)
        if not match:
            continue
        name = plain_name(match.group(1))
        if name not in wanted:
            continue
        for _, output, rise, fall in IOPATH.findall(block):
            old = delays.setdefault(name, {}).get(output, (0.0, 0.0))
            delays[name][output] = (max(old[0], number(rise)), max(old[1], number(fall)))
    return delays


# TRACE ANALYSIS
def phases(events, inverted):
    """High and low phases (value, start, stop) of one node, and unknown times."""
    result, unknown = [], []
    value, since = None, 0.0
    for time_ns, bit in events:
        if bit not in "01":
            unknown.append(time_ns)
            bit = "x"
        elif inverted:
            bit = "1" if bit == "0" else "0"
        if bit != value:
            if value is not None:
                result.append((value, since, time_ns))
            value, since = bit, time_ns
    return result, unknown, (value, since)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", default=RESULTS / "6_final.v")
    parser.add_argument("--work", default=ROOT / "build/netlist_sim/clock_ctrl")
    parser.add_argument("--delays", choices=("sdf", "none"), default="sdf",
                        help="clock cell delays from an SDF of the netlist, or none")
    parser.add_argument("--corner", choices=sorted(CORNERS), default="typ")
    parser.add_argument("--spef", help="parasitics for the SDF (without it, pin loads only)")
    parser.add_argument("--patch", help="faults to plant in the controllers (bad case)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per tool run")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    print(f"clock controller simulation: netlist {args.netlist}, delays {args.delays}"
          + (f" ({args.corner} corner{', ' + args.spef if args.spef else ', no parasitics'})"
             if args.delays == "sdf" else ""))

    # NETLIST AND CLOCK NETWORK
    netlist_path = Path(args.netlist)
    if not netlist_path.is_file():
        raise CannotRun(f"netlist {netlist_path} not found")
    text = netlist_path.read_text()
    if args.patch:
        text = apply_patch(text, args.patch)
        netlist_path = work / "patched.v"
        netlist_path.write_text(text)
    netlist = Netlist(netlist_path, text)
    network = ClockNetwork(netlist)
    clock_cells = network.cells()
    for domain in DOMAINS:
        controller = network.controllers[domain]
        depths = [sink[2] for sink in controller["sinks"]]
        print(f"{domain}: root {controller['root']} from {controller['mux']}, "
              f"{len(controller['tree'])} tree cells, {len(depths)} sinks "
              f"at depth {min(depths)} to {max(depths)}")

    # DELAYS
    delays = netlist.clock_to_q()
    if args.delays == "sdf":
        sdf = write_sdf(work, netlist_path, args.corner, args.spef, args.timeout)
        timed = read_sdf(sdf, clock_cells | set(delays))
        missing = sorted(clock_cells - set(timed))
        if missing:
            raise CannotRun(f"{len(missing)} clock cells have no delay in {sdf}: {missing[:3]}")
        for name, pins in timed.items():
            delays[name] = {pin: value for pin, value in pins.items() if pin in OUTPUT_PINS}
        for domain in DOMAINS:
            controller = network.controllers[domain]
            cells = [(role, controller[role]) for role in ("gate", "mux")]
            print(f"  {domain} rise/fall: " + ", ".join(
                f"{role} {pin} {rise:.3f}/{fall:.3f} ns" for role, name in cells
                for pin, (rise, fall) in sorted(delays[name].items())))
    netlist.write_sim_copy(work / "netlist.v", delays)

    # WATCHED NODES
    nodes = {}
    lines = ["// Generated by tools/clock_ctrl_sim.py; do not edit"]
    for domain in DOMAINS:
        watched, sinks = network.watched(domain)
        for (node, reference, inverted), sink in zip(watched[2:], sinks):
            print(f"  {node}: {sink[0]} pin {sink[1]}, {sink[2]} cells behind the root"
                  + (", inverted" if inverted else ""))
        for node, reference, inverted in watched:
            nodes[node] = (domain, inverted)
            lines.append(f"always @({reference}) if ($realtime > 0.0) "
                         f"$fdisplay(trace, \"E %0.4f {node} %b\", $realtime, {reference});")
            lines.append(f"initial #0.001 $fdisplay(trace, \"E %0.4f {node} %b\", $realtime, {reference});")
    (work / "clock_ctrl_watch.svh").write_text("\n".join(lines) + "\n")

    # SIMULATION
    image = icarus_build(work, "clock_ctrl_tb",
                         [ROOT / "tb/netlist/clock_ctrl_tb.sv", work / "netlist.v"]
                         + CELL_MODELS + SRAM_MODELS, [work], args.timeout)
    trace = work / "clock_trace.txt"
    output = icarus_run(work, image, [f"+trace={trace}"], args.timeout)
    if "RUN DONE" not in output or not trace.is_file():
        raise CannotRun("the testbench did not finish")

    events = defaultdict(list)
    markers = []
    for line in trace.read_text().splitlines():
        fields = line.split() or [""]
        if fields[0] == "E" and len(fields) == 4:
            events[fields[2]].append((float(fields[1]), fields[3]))
        elif fields[0] == "M" and len(fields) >= 3:
            markers.append((float(fields[1]), " ".join(fields[2:])))
        else:
            raise CannotRun(f"unparsed trace line: {line[:80]}")
    if not markers or markers[-1][1] != "end" or any(node not in events for node in nodes):
        raise CannotRun("trace incomplete")
    end = markers[-1][0]

    # SEGMENTS
    # shift: scan_en high; idle: scan_en low before a trigger; capture: from a
    # trigger on; func: test_mode low, the reference at the end
    segments = []
    for (start, text), (stop, _) in zip(markers, markers[1:]):
        kind = {"shift": "shift", "capture": "idle", "func": "func"}.get(text, "capture")
        segments.append((kind, text.split()[-1] if kind == "capture" else None, start, stop))
    first_capture = min(start for kind, _, start, _ in segments if kind != "shift")
    func_start = [start for kind, _, start, _ in segments if kind == "func"]
    if len(func_start) != 1:
        raise CannotRun("trace has no functional reference")
    func_start = func_start[0]

    ports = {}
    for domain, port in (("core", "core_clk"), ("adc", "adc_clk"), ("apb", "apb_clk"),
                         ("scan", "scan_clk")):
        port_phases = phases(events[f"port.{port}"], False)[0][1:]
        high = [stop - start for value, start, stop in port_phases if value == "1"]
        low = [stop - start for value, start, stop in port_phases if value == "0"]
        if not high or not low:
            raise CannotRun(f"{port} never toggled")
        ports[domain] = (sum(high) / len(high), min(low), sum(high + low) / len(high))
    scan_pulses = [(start, stop) for value, start, stop in phases(events["port.scan_clk"], False)[0]
                   if value == "1"]

    # CHECKS
    failed = 0
    failures = []
    print(f"functional clock high time at the ports: "
          + ", ".join(f"{domain} {ports[domain][0]:.3f} ns" for domain in DOMAINS)
          + f"; scan_clk {ports['scan'][0]:.3f} ns")
    print(f"full width: within {TOLERANCE_NS} ns of the free-running clock's high time at the same "
          f"node (test_mode 0 after {func_start:.0f} ns); a runt is any shorter high or low time")
    print(f"{'node':11} {'shift':>7} {'captures':>12} {'reference':>10} {'capture high':>15} "
          f"{'shortest high/low':>18}  result")
    for node, (domain, inverted) in nodes.items():
        node_phases, unknown, last = phases(events[node], inverted)
        node_phases.append((last[0], last[1], end))
        period = ports[domain][2]
        settled = func_start + 4 * ports["apb"][2]
        reference = [(start, stop) for value, start, stop in node_phases
                     if value == "1" and start > settled and stop < end]
        reference_low = [stop - start for value, start, stop in node_phases
                         if value == "0" and start > settled and stop < end]
        faults = []
        if len(reference) >= 3 and reference_low:
            high_ref = sorted(stop - start for start, stop in reference)[len(reference) // 2]
            low_ref = sorted(reference_low)[len(reference_low) // 2]
        else:
            faults.append("no free-running clock here with test_mode 0, port times used instead")
            high_ref, low_ref = ports[domain][:2]
        distortion = high_ref - ports[domain][0]

        tested = [(value, start, stop) for value, start, stop in node_phases if start < func_start]
        pulses = [(start, stop) for value, start, stop in tested if value == "1"]
        late_unknown = [t for t in unknown if t < func_start
                        and t > (first_capture if node.endswith(".gate") else 1.0)]
        if late_unknown:
            faults.append(f"unknown at {late_unknown[0]:.2f} ns")

        shift_seen = shift_expected = 0
        capture_counts, capture_widths = [], []
        for kind, trigger, start, stop in segments:
            inside = [pulse for pulse in pulses if start <= pulse[0] < stop]
            if kind == "func":
                continue
            if kind == "shift" and not node.endswith(".gate"):
                expected = [pulse for pulse in scan_pulses if start <= pulse[0] < stop]
                shift_expected += len(expected)
                shift_seen += len(inside)
                if len(inside) != len(expected):
                    faults.append(f"{len(inside)} pulses in a shift with {len(expected)} scan_clk pulses")
                for scan, seen in zip(expected, inside):
                    width = seen[1] - seen[0]
                    if not scan[0] <= seen[0] <= scan[0] + MAX_INSERTION_NS:
                        faults.append(f"shift pulse at {seen[0]:.2f} ns does not follow scan_clk")
                        break
                    if abs(width - (scan[1] - scan[0] + distortion)) > TOLERANCE_NS:
                        faults.append(f"shift pulse at {seen[0]:.2f} ns is {width:.3f} ns wide")
                        break
            elif kind == "capture" and trigger == domain:
                capture_counts.append(len(inside))
                capture_widths += [pulse[1] - pulse[0] for pulse in inside]
                if len(inside) != 2:
                    faults.append(f"{len(inside)} pulses after the trigger at {start:.2f} ns")
                elif abs(inside[1][0] - inside[0][1] - low_ref) > TOLERANCE_NS:
                    faults.append(f"capture pulses at {start:.2f} ns are not in consecutive cycles")
                elif inside[0][0] - start > 6 * period:
                    faults.append(f"capture pulses start {inside[0][0] - start:.2f} ns after the trigger")
            elif inside:
                what = f"trigger {trigger}" if kind == "capture" else kind
                faults.append(f"{len(inside)} pulses during {what} at {start:.2f} ns")
        narrow = [width for width in capture_widths if abs(width - high_ref) > TOLERANCE_NS]
        if narrow:
            faults.append(f"capture pulse {narrow[0]:.3f} ns wide, reference {high_ref:.3f} ns")

        # Runts: every high and low time before the reference, wherever it falls.
        highs = [stop - start for value, start, stop in tested[1:] if value == "1"]
        lows = [stop - start for value, start, stop in tested[1:] if value == "0"]
        shortest_high = min(highs, default=None)
        shortest_low = min(lows, default=None)
        if shortest_high is not None and shortest_high < high_ref - TOLERANCE_NS:
            faults.append(f"runt: high for {shortest_high:.3f} ns")
        if shortest_low is not None and shortest_low < low_ref - TOLERANCE_NS:
            faults.append(f"runt: low for {shortest_low:.3f} ns")

        ok = not faults
        failed += not ok
        shift_text = "-" if node.endswith(".gate") else f"{shift_seen}/{shift_expected}"
        counts = ",".join(map(str, capture_counts)) or "none"
        width_text = (f"{min(capture_widths):.3f}-{max(capture_widths):.3f}"
                      if capture_widths else "-")
        short_text = (f"{shortest_high:.3f}/{shortest_low:.3f}"
                      if shortest_high is not None and shortest_low is not None else "-")
        print(f"{node:11} {shift_text:>7} {counts:>12} {high_ref:>10.3f} {width_text:>15} "
              f"{short_text:>18}  {'PASS' if ok else 'FAIL'}")
        failures += [f"FAIL {node}: {fault}" for fault in faults]
    for failure in failures:
        print(failure)
    print(f"{len(nodes) - failed} of {len(nodes)} nodes pass")
    return 1 if failed else 0


if __name__ == "__main__":
    run_tool(main)
