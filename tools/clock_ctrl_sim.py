#!/usr/bin/env python3
"""Clock controller simulation of the netlist through shift, capture and back.

Exit status: 0 pass, 1 fail, 2 the simulation could not be run.
"""
import argparse
import bisect
import json
import math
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

# The controller opens the gate for the third and fourth clock edge after the
# edge at which the synchronizer's first flop samples a rising trigger.
PULSE_EDGES = (3, 4)
# A trigger that rises again during the second pulse of its own domain is
# sampled at the next edge, so its pair follows after three edges without a
# pulse. Cycles count from the first pulse of the capture.
RETRIGGER_CYCLES = (0, 1, 5, 6)
TIE_NS = 0.0005             # a trigger this close to a sampling edge may be taken at either

# CASES OF THE TESTBENCH
# Every one must be found in the trace.
SCAN_EN_LEADS_NS = (-0.25, 0.0, 0.25)   # trigger against the fall of scan_en
HANDOVERS = (("core", "adc"), ("adc", "apb"), ("apb", "core"))
EXCERPT_CASE = "handover core adc"
EXCERPT_STEP_NS = 0.5
# The sweep (sweep in the testbench): per domain one trigger per case across
# one whole period of its clock, in steps of at most this at the first
# synchronizer flop, with one trigger at the fall of the mux select at that
# flop and one at the port.
SWEEP_STEP_NS = 0.1
SWEEP_EXCERPT = ("core", "0")

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
SRAM_KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram"
MACROS = ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist",
          "RM_IHPSG13_1P_256x32_c2_bm_bist")
# The kit's SRAM Liberty has its fast corner at -55 C, the cells' at -40 C.
CORNERS = {
    "typ": ("sg13g2_stdcell_typ_1p20V_25C.lib", "typ_1p20V_25C"),
    "slow": ("sg13g2_stdcell_slow_1p08V_125C.lib", "slow_1p08V_125C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C.lib", "fast_1p32V_m55C"),
}
# The flow's RC corners (flow/rc_corner.tcl): maximum RC at the slow corner,
# minimum at the fast one, from the nominal extraction; typical is nominal.
RC_CORNER_TCL = ROOT / "flow/rc_corner.tcl"
RC_CORNERS = {"slow": "maximum", "fast": "minimum"}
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
        self.drivers = {net: instance for instance, connections in self.pins.items()
                        for pin, net in connections.items() if pin in OUTPUT_PINS and net}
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
        return {"mux": mux, "gate": gate, "root": root, "tree": tree, "sinks": sinks,
                "sampler": self.sampler(domain)}

    def sampler(self, domain):
        """First flop of the trigger synchronizer: its D is no other stage's Q."""
        prefix = f"u_clock_ctrl_{domain}.u_trigger_sync."
        flops = [name for name in self.netlist.flops() if name.startswith(prefix)]
        stages = {self.pins[name].get("Q") for name in flops}
        first = [name for name in flops if self.pins[name].get("D") not in stages]
        if len(flops) != 2 or len(first) != 1:
            raise CannotRun(f"controller {domain}: synchronizer of {len(flops)} flops, "
                            f"{len(first)} first stages")
        return first[0]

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

    def select_cells(self):
        """Cells from the ports to the select pins of the muxes."""
        drivers = self.drivers
        result = set()
        nets = [self.pins[controller["mux"]].get("S") for controller in self.controllers.values()]
        while nets:
            instance = drivers.get(nets.pop())
            if instance is None or instance in result:
                continue
            if re.match(r"sg13g2_s?df", self.netlist.cells[instance]) or len(result) > 20:
                raise CannotRun(f"mux select driven through {instance}, not from the ports")
            result.add(instance)
            nets += [net for pin, net in self.pins[instance].items()
                     if pin not in OUTPUT_PINS and not net.startswith(("1'b", "{"))]
        return result

    def enable_cone(self, domain):
        """Cells from the flops (or ports) to the GATE pin of a controller's
        gate, with any hold repair on that path, and the flops and ports that
        the cone starts at."""
        gate = self.controllers[domain]["gate"]
        flops = set(self.netlist.flops())
        cells, starts = set(), set()
        # A bad case may put another cell in the gate's place; its enable
        # input is then not traced.
        nets = [self.pins[gate].get("GATE")]
        while nets:
            net = nets.pop()
            if not net or net.startswith(("1'b", "{")):
                continue
            instance = self.drivers.get(net)
            if instance is None:
                starts.add(net)
                continue
            if instance in cells or instance in starts:
                continue
            cell = self.netlist.cells[instance]
            if instance in flops or re.match(r"sg13g2_(dl[hl]|sdl)|RM_", cell):
                starts.add(instance)
                continue
            cells.add(instance)
            if len(cells) > 60:
                raise CannotRun(f"controller {domain}: enable cone of over 60 cells")
            nets += [net for pin, net in self.pins[instance].items()
                     if pin not in OUTPUT_PINS and not net.startswith(("1'b", "{"))]
        return cells, starts

    def trigger_path(self, domain):
        """Buffers and inverters from a port to the D pin of the synchronizer's
        first flop, in order from the port, and the port or net they start at."""
        path = []
        net = self.pins[self.controllers[domain]["sampler"]].get("D")
        while net in self.drivers and len(path) < 20:
            instance = self.drivers[net]
            if not TREE_CELL.match(self.netlist.cells[instance]) or "A" not in self.pins[instance]:
                break
            path.insert(0, instance)
            net = self.pins[instance]["A"]
        return path, net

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

    def probes(self, domain):
        """Mux select, the clock pin of the synchronizer's first flop and the
        mux's scan clock input."""
        controller = self.controllers[domain]
        sim = self.netlist.sim_names
        return [(f"{domain}.select", f"dut.{sim[controller['mux']]}.S"),
                (f"{domain}.sample", f"dut.{sim[controller['sampler']]}.CLK"),
                (f"{domain}.scan", f"dut.{sim[controller['mux']]}.A1")]


def path_delays(netlist, path, delays):
    """Delays (rise, fall) of an edge at the port to the end of a path of
    buffers and inverters, for a rising and a falling edge at the port."""
    result = []
    for start in ("rise", "fall"):
        edge, total = start, 0.0
        for instance in path:
            pins = delays.get(instance, {})
            value = next(iter(pins.values()), (0.0, 0.0))
            total += value[0 if edge == "rise" else 1]
            if netlist.cells[instance].startswith("sg13g2_inv"):
                edge = "fall" if edge == "rise" else "rise"
        if edge != start:
            raise CannotRun(f"trigger path {path} inverts the trigger")
        result.append(total)
    return tuple(result)


# DELAYS
def write_sdf(work, netlist_path, corner, spef, spef_at_corner, timeout):
    library, macro_corner = CORNERS[corner]
    script = Path(work) / "write_sdf.tcl"
    sdf = Path(work) / f"netlist_{corner}.sdf"
    lines = [f"read_lef {PLATFORM / 'lef/sg13g2_tech.lef'}",
             f"read_lef {PLATFORM / 'lef/sg13g2_stdcell.lef'}"]
    lines += [f"read_lef {SRAM_KIT / 'lef' / (macro + '.lef')}" for macro in MACROS]
    lines.append(f"read_liberty {PLATFORM / 'lib' / library}")
    lines += [f"read_liberty {SRAM_KIT / 'lib' / f'{macro}_{macro_corner}.lib'}" for macro in MACROS]
    lines += [f"read_verilog {netlist_path}", "link_design orvieto_bag"]
    if spef and corner in RC_CORNERS and not spef_at_corner:
        # A copy at the corner's capacitance scale, deleted once read; the
        # procedure stops unless the SPEF is nominal (*C_UNIT 1 PF).
        lines.append(f"source {RC_CORNER_TCL}")
        lines.append(f"read_rc_corner_spef {spef} {corner} {Path(work) / f'rc_{corner}.spef'}")
        lines.append(f'puts "RC corner {corner}: [rc_corner_scale {corner}] x nominal capacitance"')
    elif spef:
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
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if "ERROR" in line or line.startswith("Error")]
    print(f"  SDF {time.monotonic() - start:.1f} s, exit {result.returncode}")
    if result.returncode != 0 or errors or not sdf.is_file():
        raise CannotRun(f"SDF not written: {errors[:2]}")
    return sdf


def number(text):
    values = [float(part) for part in text.split(":") if part.strip()]
    return max(values) if values else 0.0


TIMINGCHECK = re.compile(r"\((SETUP|HOLD)\s+\(posedge D\)\s+\(posedge CLK\)\s+\(([^)]*)\)\)")


def read_sdf(path, wanted, flops=(), earliest=()):
    """Largest rise and fall delay into each output pin of the wanted cells
    (the smallest for the cells in earliest), and the setup and hold time of a
    rising D of the chosen flops."""
    delays, checks = {}, {}
    for block in Path(path).read_text().split("(CELL")[1:]:
        match = re.search(r"\(INSTANCE\s+([^)]*?)\s*\)", block)
        if not match:
            continue
        name = plain_name(match.group(1))
        if name in flops:
            checks[name] = {kind.lower(): number(value) for kind, value in TIMINGCHECK.findall(block)}
        if name not in wanted:
            continue
        for _, output, rise, fall in IOPATH.findall(block):
            if name in earliest:
                old = delays.setdefault(name, {}).get(output, (math.inf, math.inf))
                delays[name][output] = (min(old[0], smallest(rise)), min(old[1], smallest(fall)))
            else:
                old = delays.setdefault(name, {}).get(output, (0.0, 0.0))
                delays[name][output] = (max(old[0], number(rise)), max(old[1], number(fall)))
    return delays, checks


def smallest(text):
    values = [float(part) for part in text.split(":") if part.strip()]
    return min(values) if values else 0.0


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


def rises(events):
    result, value = [], None
    for time_ns, bit in events:
        if bit == "1" and value != "1":
            result.append(time_ns)
        value = bit
    return result


def value_before(events, time_ns):
    value = "0"
    for event_time, bit in events:
        if event_time >= time_ns:
            break
        value = bit
    return value


def edge_index(clock_rises, time_ns, period):
    """The clock edge that a pulse or a sampling edge comes from."""
    index = bisect.bisect_right(clock_rises, time_ns) - 1
    if index < 0 or time_ns - clock_rises[index] >= period / 2:
        raise CannotRun(f"no clock edge within half a cycle before {time_ns:.3f} ns")
    return index


def rtl_gate_edges(samples, trigger, clock_rises, period):
    """Clock edges that the controller's RTL lets through, from the trigger
    at its first synchronizer flop as that flop samples it: the edges that it
    must let through and those that it may. A trigger change within TIE_NS of
    a sampling edge may be taken at that edge or the next, so either pair is
    allowed there, and only the edge common to both is required."""
    changes = [time_ns for time_ns, _ in trigger]
    values, ties = [], 0
    for sample in samples:
        if any(abs(time_ns - sample) < TIE_NS for time_ns in changes):
            values.append((False, True))
            ties += 1
        else:
            values.append((value_before(trigger, sample) == "1",))
    required, allowed = set(), set()
    for index in range(1, len(values)):
        sampled = edge_index(clock_rises, samples[index], period)
        pair = {sampled + count for count in PULSE_EDGES}
        outcomes = [now and not before for now in values[index] for before in values[index - 1]]
        if any(outcomes):
            allowed.update(pair)
        if all(outcomes):
            required.update(pair)
    return required, allowed, ties


def ascii_row(events, start, stop, inverted=False):
    row = []
    for step in range(int((stop - start) / EXCERPT_STEP_NS)):
        bit = value_before(events, start + (step + 0.5) * EXCERPT_STEP_NS)
        if inverted and bit in "01":
            bit = "1" if bit == "0" else "0"
        row.append({"0": "_", "1": "#"}.get(bit, "x"))
    return "".join(row)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", default=RESULTS / "6_final.v")
    parser.add_argument("--work", default=ROOT / "build/netlist_sim/clock_ctrl")
    parser.add_argument("--delays", choices=("sdf", "none"), default="sdf",
                        help="clock cell delays from an SDF of the netlist, or none")
    parser.add_argument("--corner", choices=sorted(CORNERS), default="typ")
    parser.add_argument("--spef", help="nominal parasitics for the SDF, taken at the corner's RC "
                        "scale (without it, pin loads only)")
    parser.add_argument("--spef-at-corner", action="store_true",
                        help="the SPEF is already at the corner's RC (a sign-off corner SPEF)")
    parser.add_argument("--patch", help="faults to plant in the controllers (bad case)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per tool run")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    print(f"clock controller simulation: netlist {args.netlist}, delays {args.delays}"
          + (f" ({args.corner} corner{', ' + args.spef if args.spef else ', no parasitics'}"
             + (f", {RC_CORNERS[args.corner]} RC" if args.spef and args.corner in RC_CORNERS else "")
             + ")" if args.delays == "sdf" else ""))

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
    # The select cone is timed with the tree, so that the muxes switch as late
    # after scan_en as in the layout.
    select_cells = network.select_cells()
    # The trigger's buffers ahead of the first synchronizer flop are timed too,
    # so that the trigger reaches that flop as late after the port as in the
    # layout (cell delays only, as everywhere here).
    trigger_paths = {domain: network.trigger_path(domain) for domain in DOMAINS}
    trigger_cells = {cell for path, _ in trigger_paths.values() for cell in path}
    # The enable cone of each controller's gate, from the window flops to the
    # GATE pin, decides in which cycle the gate opens for a capture pair. Its
    # cells take their smallest delay, so that the enable changes as early
    # after the window flops' clock edge as in the layout, against a gate
    # whose clock edge takes the tree's largest delays.
    enable_cones = {domain: network.enable_cone(domain) for domain in DOMAINS}
    enable_cells = {cell for cells, _ in enable_cones.values() for cell in cells}
    clock_cells = network.cells() | select_cells | trigger_cells | enable_cells
    print(f"mux select: {len(select_cells)} cells from the ports ({', '.join(sorted(select_cells))})")
    for domain, (path, source) in trigger_paths.items():
        print(f"{domain} trigger: {source} through {', '.join(path) or 'no cell'} "
              f"to {network.controllers[domain]['sampler']} pin D")
    for domain, (cells, starts) in enable_cones.items():
        gate = network.controllers[domain]["gate"]
        if "GATE" not in network.pins[gate]:
            print(f"{domain} enable: {gate} ({netlist.cells[gate]}) has no GATE pin, no enable cone timed")
            continue
        print(f"{domain} enable: {len(cells)} cells from {', '.join(sorted(starts)) or 'nothing'} "
              f"to {gate} pin GATE ({', '.join(sorted(cells)) or 'no cell'})")
    for domain in DOMAINS:
        controller = network.controllers[domain]
        depths = [sink[2] for sink in controller["sinks"]]
        print(f"{domain}: root {controller['root']} from {controller['mux']}, "
              f"{len(controller['tree'])} tree cells, {len(depths)} sinks "
              f"at depth {min(depths)} to {max(depths)}")

    # DELAYS
    delays = netlist.clock_to_q()
    samplers = {network.controllers[domain]["sampler"] for domain in DOMAINS}
    checks = {}
    if args.delays == "sdf":
        sdf = write_sdf(work, netlist_path, args.corner, args.spef, args.spef_at_corner, args.timeout)
        timed, checks = read_sdf(sdf, clock_cells | set(delays), samplers, enable_cells)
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
            cone = enable_cones[domain][0]
            print(f"  {domain} enable cone, smallest delays: " + (", ".join(
                f"{name} {pin} {rise:.3f}/{fall:.3f} ns" for name in sorted(cone)
                for pin, (rise, fall) in sorted(delays[name].items())) or "no cell"))
    # Rise and fall delay from each trigger port to its first flop's D; none if
    # that flop is fed from elsewhere (a bad case), and the RTL then still
    # follows the domain's own trigger.
    trigger_delays = {}
    for domain, (path, source) in trigger_paths.items():
        trigger_delays[domain] = (path_delays(netlist, path, delays)
                                  if source == f"test_trig_{domain}" else (0.0, 0.0))
        window = checks.get(network.controllers[domain]["sampler"], {})
        print(f"  {domain} trigger to its first flop: rise {trigger_delays[domain][0]:.3f} ns, "
              f"fall {trigger_delays[domain][1]:.3f} ns"
              + (f"; that flop's setup {window['setup']:.3f} ns, hold {window['hold']:.3f} ns "
                 f"for a rising D" if {"setup", "hold"} <= set(window) else ""))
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
        probes = network.probes(domain)
        print(f"  {domain}.sample: {network.controllers[domain]['sampler']} pin CLK")
        for probe, reference in probes:
            lines.append(f"always @({reference}) if ($realtime > 0.0) "
                         f"$fdisplay(trace, \"E %0.4f {probe} %b\", $realtime, {reference});")
            lines.append(f"initial #0.001 $fdisplay(trace, \"E %0.4f {probe} %b\", $realtime, {reference});")
        lines.append(f"wire select_{domain} = {probes[0][1]};")
        root = next(reference for node, reference, inverted in watched if node == f"{domain}.root")
        lines.append(f"wire root_{domain} = {root};")
        lines.append(f"localparam real TRIGGER_DELAY_{domain.upper()} = {trigger_delays[domain][0]:.4f};")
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
    required = list(nodes) + [f"{domain}.{probe}" for domain in DOMAINS for probe in ("select", "sample", "scan")]
    required += ["port.scan_en"] + [f"port.test_trig_{domain}" for domain in DOMAINS]
    missing = [name for name in required if name not in events]
    if not markers or markers[-1][1] != "end" or missing:
        raise CannotRun(f"trace incomplete{': no ' + ', '.join(missing[:3]) if missing else ''}")
    end = markers[-1][0]

    # MODES, CAPTURES AND CASES
    # A capture of a domain runs from its trigger to its next trigger or the
    # next change to shift or func, across the captures of other domains. A
    # retrigger stays in the capture it falls in. A case runs to the next case
    # or the next change to shift or func.
    shifts, captures, cases = [], [], {}
    open_captures, shift_start, case = {}, None, None
    for time_ns, text in markers:
        kind, *words = text.split()
        if kind in ("shift", "func", "end"):
            for capture in open_captures.values():
                capture["stop"] = time_ns
            open_captures = {}
        if kind in ("shift", "func", "end", "case") and case:
            case["stop"], case = time_ns, None
        if kind == "shift":
            shift_start = time_ns if shift_start is None else shift_start
        elif kind in ("capture", "func", "end"):
            if shift_start is not None:
                shifts.append((shift_start, time_ns))
            shift_start = None
        elif kind == "trigger" and words and words[0] in DOMAINS:
            if words[0] in open_captures:
                open_captures[words[0]]["stop"] = time_ns
            capture = {"domain": words[0], "start": time_ns, "stop": None, "retriggers": []}
            captures.append(capture)
            open_captures[words[0]] = capture
        elif kind == "retrigger" and words and words[0] in open_captures:
            open_captures[words[0]]["retriggers"].append(time_ns)
        elif kind == "case" and words:
            case = {"start": time_ns, "stop": None}
            cases[" ".join(words)] = case
        else:
            raise CannotRun(f"marker at {time_ns:.2f} ns not understood: {text}")
    if any(capture["stop"] is None or len(capture["retriggers"]) > 1 for capture in captures):
        raise CannotRun("a capture without end or with more than one retrigger")
    captured = [time_ns for time_ns, text in markers if text == "capture"]
    func_start = [time_ns for time_ns, text in markers if text == "func"]
    if len(func_start) != 1 or not captured:
        raise CannotRun("trace has no capture or no functional reference")
    first_capture, func_start = captured[0], func_start[0]
    labels = [(time_ns, "idle" if text == "capture" else text) for time_ns, text in markers
              if not text.startswith("case")]

    def in_shift(time_ns):
        return any(start <= time_ns < stop for start, stop in shifts)

    def label(time_ns):
        return [entry for entry in labels if entry[0] <= time_ns][-1]

    ports = {}
    clock_rises = {}
    for domain, port in (("core", "core_clk"), ("adc", "adc_clk"), ("apb", "apb_clk"),
                         ("scan", "scan_clk")):
        port_phases = phases(events[f"port.{port}"], False)[0][1:]
        high = [stop - start for value, start, stop in port_phases if value == "1"]
        low = [stop - start for value, start, stop in port_phases if value == "0"]
        if not high or not low:
            raise CannotRun(f"{port} never toggled")
        ports[domain] = (sum(high) / len(high), min(low), sum(high) / len(high) + sum(low) / len(low))
        clock_rises[domain] = rises(events[f"port.{port}"])
    scan_pulses = [(start, stop) for value, start, stop in phases(events["port.scan_clk"], False)[0]
                   if value == "1"]

    # RTL OF THE CONTROLLERS
    # The trigger at the first synchronizer flop: at the port, delayed by its path.
    arrivals = {domain: [(time_ns + trigger_delays[domain][0 if bit == "1" else 1], bit)
                         for time_ns, bit in events[f"port.test_trig_{domain}"]]
                for domain in DOMAINS}
    expected_edges, allowed_edges, ties = {}, {}, {}
    for domain in DOMAINS:
        required, allowed, ties[domain] = rtl_gate_edges(
            rises(events[f"{domain}.sample"]), arrivals[domain], clock_rises[domain], ports[domain][2])
        expected_edges[domain], allowed_edges[domain] = (
            {index for index in edges if first_capture <= clock_rises[domain][index] < func_start}
            for edges in (required, allowed))
    if any(ties.values()):
        print("triggers at a sampling edge of their first flop (either pair allowed): "
              + ", ".join(f"{domain} {count}" for domain, count in ties.items()))

    # NODES
    failed = 0
    failures = []
    marks = []          # (time, text) of every fault, to judge the cases
    records = {}
    print(f"functional clock high time at the ports: "
          + ", ".join(f"{domain} {ports[domain][0]:.3f} ns" for domain in DOMAINS)
          + f"; scan_clk {ports['scan'][0]:.3f} ns")
    print(f"full width: within {TOLERANCE_NS} ns of the free-running clock's high time at the same "
          f"node (test_mode 0 after {func_start:.0f} ns); a runt is any shorter high or low time")
    # A shift pulse takes the scan clock's own path to the mux, whose buffers
    # and delay cells stretch or shrink its high time differently from the
    # functional clock's path to the gate: its expected width at a node is its
    # high time at the mux's scan input plus what the node adds after the mux
    # (its reference less the gate's, both in the free-running clock).
    scan_distortion = {}
    for domain in DOMAINS:
        highs = sorted(stop - start for value, start, stop in phases(events[f"{domain}.scan"], False)[0]
                       if value == "1" and in_shift(start))
        scan_distortion[domain] = (highs[len(highs) // 2] - ports["scan"][0]) if highs else 0.0
    print("shift: pulses seen/expected, each as wide as scan_clk's high time, plus the scan path "
          "to the mux (" + ", ".join(f"{domain} {scan_distortion[domain]:+.3f} ns" for domain in DOMAINS)
          + "), plus what the node adds after the mux, within the same tolerance")
    print("captures: count x pulses seen in each; a capture with a retrigger has 4 pulses")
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

        def fault(time_ns, text):
            faults.append(text)
            marks.append((time_ns, f"{node}: {text}"))

        if len(reference) >= 3 and reference_low:
            high_ref = sorted(stop - start for start, stop in reference)[len(reference) // 2]
            low_ref = sorted(reference_low)[len(reference_low) // 2]
        else:
            fault(None, "no free-running clock here with test_mode 0, port times used instead")
            high_ref, low_ref = ports[domain][:2]
        gate = records.get(f"{domain}.gate")
        after_mux = high_ref - (gate["high"] if gate else ports[domain][0])
        distortion = scan_distortion[domain] + after_mux

        tested = [(value, start, stop) for value, start, stop in node_phases if start < func_start]
        pulses = [(start, stop) for value, start, stop in tested if value == "1"]
        late_unknown = [t for t in unknown if t < func_start
                        and t > (first_capture if node.endswith(".gate") else 1.0)]
        if late_unknown:
            fault(late_unknown[0], f"unknown at {late_unknown[0]:.2f} ns")

        # Shift
        shift_seen = shift_expected = 0
        if not node.endswith(".gate"):
            for start, stop in shifts:
                inside = [pulse for pulse in pulses if start <= pulse[0] < stop]
                expected = [pulse for pulse in scan_pulses if start <= pulse[0] < stop]
                shift_expected += len(expected)
                shift_seen += len(inside)
                if len(inside) != len(expected):
                    fault(start, f"{len(inside)} pulses in a shift with {len(expected)} scan_clk pulses")
                for scan, seen in zip(expected, inside):
                    width = seen[1] - seen[0]
                    if not scan[0] <= seen[0] <= scan[0] + MAX_INSERTION_NS:
                        fault(seen[0], f"shift pulse at {seen[0]:.2f} ns does not follow scan_clk")
                        break
                    if abs(width - (scan[1] - scan[0] + distortion)) > TOLERANCE_NS:
                        fault(seen[0], f"shift pulse at {seen[0]:.2f} ns is {width:.3f} ns wide")
                        break

        # Own captures
        capture_counts, capture_pulses, covered = [], [], set()
        for capture in (entry for entry in captures if entry["domain"] == domain):
            start, stop = capture["start"], capture["stop"]
            inside = [pulse for pulse in pulses if start <= pulse[0] < stop]
            cycles = RETRIGGER_CYCLES if capture["retriggers"] else (0, 1)
            capture_counts.append(len(inside))
            capture_pulses += inside
            covered.update(inside)
            if len(inside) != len(cycles):
                fault(start, f"{len(inside)} pulses after the trigger at {start:.2f} ns"
                      + (f", {len(cycles)} expected with its retrigger" if capture["retriggers"] else ""))
            elif any(abs(pulse[0] - inside[0][0] - cycle * period) > TOLERANCE_NS
                     for pulse, cycle in zip(inside, cycles)):
                fault(start, f"capture pulses at {start:.2f} ns are not in consecutive cycles"
                      if len(cycles) == 2 else
                      f"capture pulses at {start:.2f} ns are not at cycles "
                      + ",".join(map(str, cycles)))
            elif inside[0][0] - start > 6 * period:
                fault(start, f"capture pulses start {inside[0][0] - start:.2f} ns after the trigger")

        # Pulses outside own captures and shifts
        stray = defaultdict(int)
        for pulse in pulses:
            if pulse not in covered and (node.endswith(".gate") or not in_shift(pulse[0])):
                stray[label(pulse[0])] += 1
                marks.append((pulse[0], f"{node}: pulse at {pulse[0]:.2f} ns outside its captures"))
        for (start, what), count in sorted(stray.items()):
            faults.append(f"{count} pulses during {what} at {start:.2f} ns")

        narrow = [pulse for pulse in capture_pulses
                  if abs(pulse[1] - pulse[0] - high_ref) > TOLERANCE_NS]
        for pulse in narrow:
            marks.append((pulse[0], f"{node}: capture pulse {pulse[1] - pulse[0]:.3f} ns wide"))
        if narrow:
            faults.append(f"capture pulse {narrow[0][1] - narrow[0][0]:.3f} ns wide, "
                          f"reference {high_ref:.3f} ns")

        # Runts: every high and low time before the reference, wherever it falls.
        runts = [(start, value, stop - start) for value, start, stop in tested[1:]
                 if value in "01" and stop - start
                 < (high_ref if value == "1" else low_ref) - TOLERANCE_NS]
        for start, value, width in runts:
            marks.append((start, f"{node}: runt {'high' if value == '1' else 'low'} "
                                 f"for {width:.3f} ns at {start:.2f} ns"))
        highs = [stop - start for value, start, stop in tested[1:] if value == "1"]
        lows = [stop - start for value, start, stop in tested[1:] if value == "0"]
        shortest_high = min(highs, default=None)
        shortest_low = min(lows, default=None)
        for value, text in (("1", "high"), ("0", "low")):
            shortest = min((run for run in runts if run[1] == value), key=lambda run: run[2],
                           default=None)
            if shortest:
                faults.append(f"runt: {text} for {shortest[2]:.3f} ns at {shortest[0]:.2f} ns")

        # Gate against the RTL
        if node.endswith(".gate"):
            rises_here = clock_rises[domain]
            seen = {edge_index(rises_here, start, period) for start, _ in pulses
                    if start >= first_capture}
            for extra, text in ((sorted(seen - allowed_edges[domain]), "that the RTL does not give"),
                                (sorted(expected_edges[domain] - seen), "missing, the RTL gives it")):
                for index in extra:
                    marks.append((rises_here[index], f"{node}: pulse of the clock edge at "
                                                     f"{rises_here[index]:.2f} ns {text}"))
                if extra:
                    faults.append(f"{len(extra)} pulses {text}, first of the clock edge at "
                                  f"{rises_here[extra[0]]:.2f} ns")

        records[node] = {"pulses": pulses, "high": high_ref}
        ok = not faults
        failed += not ok
        shift_text = "-" if node.endswith(".gate") else f"{shift_seen}/{shift_expected}"
        counts = " ".join(f"{capture_counts.count(count)}x{count}"
                          for count in sorted(set(capture_counts))) or "none"
        widths = [stop - start for start, stop in capture_pulses]
        width_text = f"{min(widths):.3f}-{max(widths):.3f}" if widths else "-"
        short_text = (f"{shortest_high:.3f}/{shortest_low:.3f}"
                      if shortest_high is not None and shortest_low is not None else "-")
        print(f"{node:11} {shift_text:>7} {counts:>12} {high_ref:>10.3f} {width_text:>15} "
              f"{short_text:>18}  {'PASS' if ok else 'FAIL'}")
        failures += [f"FAIL {node}: {text}" for text in faults]
    for failure in failures:
        print(failure)
    print(f"{len(nodes) - failed} of {len(nodes)} nodes pass")

    # CASES
    def first_change(name, bit, start, stop):
        return next((time_ns for time_ns, value in events[name]
                     if value == bit and start <= time_ns < stop), None)

    def root_pulses(domain, start, stop):
        return [pulse for pulse in records[f"{domain}.root"]["pulses"] if start <= pulse[0] < stop]

    def capture_of(domain, time_ns):
        found = [capture for capture in captures
                 if capture["domain"] == domain and abs(capture["start"] - time_ns) < 1e-3]
        if len(found) != 1:
            raise CannotRun(f"no {domain} capture marked at the trigger of {time_ns:.2f} ns")
        return found[0]

    def cycles_of(domain, pulses):
        return ",".join(str(round((pulse[0] - pulses[0][0]) / ports[domain][2])) for pulse in pulses)

    def judge(name, span, problems):
        if span is not None:
            problems += [text for time_ns, text in marks
                         if time_ns is not None and span["start"] <= time_ns < span["stop"]]
        if problems:
            case_failures.append(f"FAIL {name}: {problems[0]}"
                                 + (f" ({len(problems) - 1} more)" if len(problems) > 1 else ""))
        return "PASS" if not problems else "FAIL"

    case_failures = []
    results = defaultdict(list)

    print()
    print("trigger at the fall of scan_en: the trigger path does not use scan_en, and the "
          "synchronizer holds the first pulse back to the fourth clock edge after the trigger, "
          "by when the mux has long switched to the gate. Expected in every case: a full pair "
          "at every node of the domain, no pulse elsewhere, no runt anywhere.")
    print("lead: trigger after scan_en at the ports; select: fall of the mux select after "
          "scan_en; first pulse: at the root after the trigger; edge: clock edge after the "
          "trigger that the first pulse comes from")
    print(f"{'case':20} {'lead':>7} {'select':>7} {'root pulses':>17} {'first pulse':>12} "
          f"{'edge':>5}  result")
    for domain in DOMAINS:
        for lead in SCAN_EN_LEADS_NS:
            name = f"scan_en {domain} {lead:.3f}"
            span = cases.get(name)
            problems = []
            row = ["-"] * 5
            if span is None:
                problems.append("not in the trace")
            else:
                fall = first_change("port.scan_en", "0", span["start"], span["stop"])
                rise = first_change(f"port.test_trig_{domain}", "1", span["start"], span["stop"])
                select = first_change(f"{domain}.select", "0", span["start"], span["stop"])
                for value, text in ((fall, "scan_en does not fall"), (rise, "no trigger"),
                                    (select, f"{domain} mux select does not fall")):
                    if value is None:
                        problems.append(f"{text} in the case")
                if not problems:
                    row[0] = f"{rise - fall:+.3f}"
                    row[1] = f"{select - fall:+.3f}"
                    if abs(rise - fall - lead) > 0.001:
                        problems.append(f"trigger {rise - fall:+.3f} ns from the fall of scan_en")
                    capture = capture_of(domain, rise)
                    pulses = root_pulses(domain, capture["start"], capture["stop"])
                    row[2] = f"{len(pulses)} " + (
                        f"{min(b - a for a, b in pulses):.3f}-{max(b - a for a, b in pulses):.3f}"
                        if pulses else "")
                    if pulses:
                        row[3] = f"+{pulses[0][0] - rise:.2f}"
                        gate = [pulse for pulse in records[f"{domain}.gate"]["pulses"]
                                if capture["start"] <= pulse[0] < capture["stop"]]
                        if gate:
                            row[4] = str(sum(rise < edge <= gate[0][0]
                                             for edge in clock_rises[domain]))
                    if len(pulses) != 2:
                        problems.append(f"{len(pulses)} pulses at {domain}.root")
            result = judge(name, span, problems)
            results["scan_en"].append(result)
            print(f"{name:20} {row[0]:>7} {row[1]:>7} {row[2]:>17} {row[3]:>12} {row[4]:>5}  {result}")

    print()
    print("trigger during the second pulse of a capture of its own domain: the trigger fell "
          "before and rises again inside the second pulse at the root. Expected: the new rise is "
          "sampled at the next edge and gives a second full pair three edges after the first "
          "pair, at cycles " + ",".join(map(str, RETRIGGER_CYCLES)) + ", no runt.")
    print("into pulse 2: new trigger after the start of the second pulse at the root (ns)")
    print(f"{'case':20} {'into pulse 2':>13} {'root cycles':>12} {'widths':>15}  result")
    for domain in DOMAINS:
        name = f"retrigger {domain}"
        span = cases.get(name)
        problems = []
        row = ["-"] * 3
        capture = next((entry for entry in captures if entry["retriggers"]
                        and entry["domain"] == domain and span
                        and span["start"] <= entry["start"] < span["stop"]), None)
        if capture is None:
            problems.append("not in the trace")
        else:
            again = capture["retriggers"][0]
            pulses = root_pulses(domain, capture["start"], capture["stop"])
            if len(pulses) >= 2:
                row[0] = f"{again - pulses[1][0]:.3f}"
                if not pulses[1][0] < again < pulses[1][1]:
                    problems.append(f"retrigger at {again:.2f} ns is not inside the second pulse "
                                    f"at the root")
            row[1] = cycles_of(domain, pulses) if pulses else "none"
            if pulses:
                row[2] = f"{min(b - a for a, b in pulses):.3f}-{max(b - a for a, b in pulses):.3f}"
            if row[1] != ",".join(map(str, RETRIGGER_CYCLES)):
                problems.append(f"root pulses at cycles {row[1]}")
        result = judge(name, span, problems)
        results["retrigger"].append(result)
        print(f"{name:20} {row[0]:>13} {row[1]:>12} {row[2]:>15}  {result}")

    print()
    print("trigger of another domain during the second pulse of a capture: the controllers are "
          "independent. Expected: the first domain keeps exactly its pair, the second gives its "
          "own full pair, which its synchronizer delays until the first pair has ended.")
    print("first, second: root pulses of each domain in cycles of its clock; gap: from the end "
          "of the first pair to the start of the second at the roots (ns)")
    print(f"{'case':20} {'into pulse 2':>13} {'first':>7} {'second':>7} {'gap at roots':>13}  result")
    for first, second in HANDOVERS:
        name = f"handover {first} {second}"
        span = cases.get(name)
        problems = []
        row = ["-"] * 4
        if span is None:
            problems.append("not in the trace")
        else:
            start = first_change(f"port.test_trig_{first}", "1", span["start"], span["stop"])
            rise = first_change(f"port.test_trig_{second}", "1", span["start"], span["stop"])
            if None in (start, rise):
                problems.append("a trigger is missing in the case")
            else:
                one = capture_of(first, start)
                two = capture_of(second, rise)
                head = root_pulses(first, one["start"], one["stop"])
                tail = root_pulses(second, two["start"], two["stop"])
                row[1] = cycles_of(first, head) if head else "none"
                row[2] = cycles_of(second, tail) if tail else "none"
                if len(head) >= 2:
                    row[0] = f"{rise - head[1][0]:.3f}"
                    if not head[1][0] < rise < head[1][1]:
                        problems.append(f"{second} trigger at {rise:.2f} ns is not inside the "
                                        f"second pulse at {first}.root")
                if head and tail:
                    row[3] = f"{tail[0][0] - head[-1][1]:.3f}"
                    if tail[0][0] <= head[-1][1]:
                        problems.append(f"{second}.root pulses at {tail[0][0]:.2f} ns before "
                                        f"{first}.root ends its pair")
                for domain, text in ((first, row[1]), (second, row[2])):
                    if text != "0,1":
                        problems.append(f"{domain}.root pulses at cycles {text}")
        result = judge(name, span, problems)
        results["handover"].append(result)
        print(f"{name:20} {row[0]:>13} {row[1]:>7} {row[2]:>7} {row[3]:>13}  {result}")

    # SWEEP
    print()
    print(f"sweep: per domain one trigger per case from shift, across one whole period of its "
          f"clock in steps of at most {SWEEP_STEP_NS} ns at its first synchronizer flop, around "
          f"the fall of the mux select: scan_en falls a third of a cycle after a clock edge. "
          f"Expected at every point: a full pair at every node of the domain, no runt, no other "
          f"pulse.")
    print("at select: the trigger closest to the fall of the select at the port and at the first "
          "flop (ns); phase gap: largest step between the triggers' phases at the first flop "
          "against its clock (ns); window: triggers inside that flop's setup-hold window for a "
          "rising D, where the simulation's flop has none; pairs: cases with a full pair at "
          "every node; misses: cases with fewer than two pulses at a node; extra: more than two")
    print(f"{'domain':6} {'points':>6} {'from select':>15} {'at select':>13} {'phase gap':>9} "
          f"{'window':>6} {'pairs':>7} {'root pulses':>11} {'node pulses':>11} {'runts':>5} "
          f"{'misses':>6} {'extra':>5} {'narrow':>6}  result")
    sweep_counts = {}
    for domain in DOMAINS:
        period = ports[domain][2]
        domain_nodes = [node for node, (owner, _) in nodes.items() if owner == domain]
        points = [(name.split()[2], span) for name, span in cases.items()
                  if name.split()[:2] == ["sweep", domain]]
        samples = rises(events[f"{domain}.sample"])
        window = checks.get(network.controllers[domain]["sampler"], {})
        count = defaultdict(int)
        leads, at_flop, phases_at_flop, point_failures = [], [], [], []
        for point, span in points:
            problems = []
            fall = first_change("port.scan_en", "0", span["start"], span["stop"])
            rise = first_change(f"port.test_trig_{domain}", "1", span["start"], span["stop"])
            select = (first_change(f"{domain}.select", "0", fall, span["stop"])
                      if fall is not None else None)
            for value, text in ((fall, "scan_en does not fall"), (rise, "no trigger"),
                                (select, f"{domain} mux select does not fall")):
                if value is None:
                    problems.append(f"{text} in the case")
            if rise is not None:
                arrival = rise + trigger_delays[domain][0]
                before = [sample for sample in samples if sample <= arrival]
                after = [sample for sample in samples if sample > arrival]
                if before:
                    phases_at_flop.append((arrival - before[-1]) % period)
                if {"setup", "hold"} <= set(window) and any(
                        -window["hold"] < edge - arrival < window["setup"]
                        for edge in before[-1:] + after[:1]):
                    count["window"] += 1
                if select is not None:
                    leads.append(rise - select)
                    at_flop.append(arrival - select)
                capture = capture_of(domain, rise)
                full, missed = True, {True: False, False: False}
                for node in domain_nodes:
                    inside = [pulse for pulse in records[node]["pulses"]
                              if capture["start"] <= pulse[0] < capture["stop"]]
                    count["node pulses"] += len(inside)
                    if node == f"{domain}.root":
                        count["root pulses"] += len(inside)
                    if len(inside) != 2:
                        problems.append(f"{len(inside)} pulses at {node}")
                        missed[len(inside) < 2] = True
                        full = False
                    narrow = [pulse for pulse in inside if abs(pulse[1] - pulse[0]
                                                               - records[node]["high"]) > TOLERANCE_NS]
                    if narrow:
                        count["narrow"] += len(narrow)
                        problems.append(f"pulse of {narrow[0][1] - narrow[0][0]:.3f} ns at {node}")
                        full = False
                count["pairs"] += full and len(domain_nodes) > 0
                count["misses"] += missed[True]
                count["extra"] += missed[False]
            in_span = [text for time_ns, text in marks
                       if time_ns is not None and span["start"] <= time_ns < span["stop"]]
            count["runts"] += sum(": runt " in text for text in in_span)
            problems += in_span
            if problems:
                point_failures.append((point, leads[-1] if leads and rise is not None
                                       and select is not None else None, problems))
        problems = []
        if not points:
            problems.append("no sweep case in the trace")
        gap = None
        if phases_at_flop:
            ordered = sorted(phases_at_flop)
            gap = max([b - a for a, b in zip(ordered, ordered[1:])] + [ordered[0] + period - ordered[-1]])
            if gap > SWEEP_STEP_NS + TIE_NS:
                problems.append(f"the triggers leave a gap of {gap:.3f} ns in the period at the first flop")
        closest_port = min(leads, key=abs, default=None)
        closest_flop = min(at_flop, key=abs, default=None)
        for value, where in ((closest_port, "port"), (closest_flop, "first flop")):
            if value is None or abs(value) >= TIE_NS:
                problems.append(f"no trigger at the fall of the select at the {where}")
        if point_failures:
            point, lead, texts = point_failures[0]
            problems.append(f"{len(point_failures)} of {len(points)} points fail, first sweep "
                            f"{domain} {point}" + (f" ({lead:+.3f} ns from the select)"
                                                   if lead is not None else "") + f": {texts[0]}")
        result = "PASS" if not problems else "FAIL"
        results["sweep"].append(result)
        case_failures += [f"FAIL sweep {domain}: {text}" for text in problems]
        span_text = f"{min(leads):+.3f} {max(leads):+.3f}" if leads else "-"
        select_text = (f"{closest_port:+.3f}/{closest_flop:+.3f}"
                       if closest_port is not None and closest_flop is not None else "-")
        sweep_counts[domain] = dict(count, points=len(points))
        print(f"{domain:6} {len(points):>6} {span_text:>15} {select_text:>13} "
              f"{(f'{gap:.3f}' if gap is not None else '-'):>9} {count['window']:>6} "
              f"{count['pairs']:>7} {count['root pulses']:>11} {count['node pulses']:>11} "
              f"{count['runts']:>5} {count['misses']:>6} {count['extra']:>5} {count['narrow']:>6}  "
              f"{result}")
    corner = args.corner if args.delays == "sdf" else "no delays"
    totals = {key: sum(counts.get(key, 0) for counts in sweep_counts.values())
              for key in ("points", "pairs", "root pulses", "node pulses", "runts", "misses",
                          "extra", "narrow", "window")}
    print(f"sweep at {corner}: {totals['points']} triggers swept, {totals['pairs']} full pairs, "
          f"{totals['root pulses']} root pulses, {totals['node pulses']} pulses at "
          f"{len(nodes)} nodes, {totals['runts']} runts, {totals['misses']} misses, "
          f"{totals['extra']} with extra pulses, {totals['narrow']} narrow pulses, "
          f"{totals['window']} in the first flop's setup-hold window")

    # DOMAINS IN TURN
    # Root pulses outside shift, with the capture each belongs to. Two domains
    # must never be high at once, and no pulse of another domain may fall
    # between the first and the last pulse of a capture.
    print()
    problems = []
    owned = []
    for capture in captures:
        for pulse in root_pulses(capture["domain"], capture["start"], capture["stop"]):
            owned.append((pulse[0], pulse[1], capture["domain"], capture["start"]))
    known = {entry[:3] for entry in owned}
    loose = [(start, stop, domain, None) for domain in DOMAINS
             for start, stop in records[f"{domain}.root"]["pulses"]
             if not in_shift(start) and start >= first_capture and (start, stop, domain) not in known]
    timeline = sorted(owned + loose)
    for domain in DOMAINS:
        if not any(entry[2] == domain for entry in owned):
            problems.append(f"no capture pulse of {domain} at its root, nothing to order")
    handovers = []
    for number, (start, stop, domain, owner) in enumerate(timeline):
        for later in timeline[number + 1:]:
            if later[0] >= stop:
                break
            if later[2] != domain:
                problems.append(f"{domain}.root and {later[2]}.root high at once at {later[0]:.2f} ns")
        following = timeline[number + 1] if number + 1 < len(timeline) else None
        if following and following[2] != domain and following[0] >= stop:
            handovers.append((following[0] - stop, domain, following[2], stop))
    groups = defaultdict(list)
    for start, stop, domain, owner in owned:
        groups[(domain, owner)].append((start, stop))
    for (domain, owner), pulses in sorted(groups.items(), key=lambda item: item[0][1]):
        intruders = [entry for entry in timeline if entry[2] != domain
                     and pulses[0][0] < entry[0] < pulses[-1][1]]
        if intruders:
            problems.append(f"{intruders[0][2]}.root pulse at {intruders[0][0]:.2f} ns inside "
                            f"the {domain} capture of {owner:.2f} ns")
    closest = min(handovers, default=None)
    order_result = "PASS" if not problems else "FAIL"
    print(f"domains in turn at the tree roots: {len(timeline)} capture pulses in "
          f"{len(groups)} captures, {len(handovers)} changes of domain"
          + (f", closest {closest[0]:.3f} ns ({closest[1]} to {closest[2]} at {closest[3]:.2f} ns)"
             if closest else "")
          + f", {sum('at once' in text for text in problems)} overlaps: {order_result}")
    for text in problems[:5]:
        case_failures.append(f"FAIL domains in turn: {text}")
    if len(problems) > 5:
        case_failures.append(f"FAIL domains in turn: {len(problems) - 5} more")

    # WAVEFORM EXCERPT
    # One file per corner: the handover case and the sweep's trigger at the
    # fall of the select.
    def waveform(title, start, stop, signals):
        lines = [f"{title}, {start:.1f} to {stop:.1f} ns, {EXCERPT_STEP_NS} ns a column "
                 "(# high, _ low, x unknown)"]
        ruler = "".join("|" if step % int(10 / EXCERPT_STEP_NS) == 0 else " "
                        for step in range(int((stop - start) / EXCERPT_STEP_NS)))
        lines.append(f"{'':22}{ruler}")
        for signal, inverted in signals:
            lines.append(f"{signal:22}{ascii_row(events[signal], start, stop, inverted)}")
        lines += ["", "edges in the excerpt (ns):"]
        for signal, inverted in signals:
            edges = []
            for value, edge_start, _ in phases(events[signal], inverted)[0][1:]:
                if start <= edge_start < stop:
                    edges.append(f"{'rise' if value == '1' else 'fall'} {edge_start:.3f}")
            lines.append(f"{signal:22}" + ", ".join(edges))
        return lines, len(signals) + 2

    corner_name = args.corner if args.delays == "sdf" else "nodelay"
    excerpt = work / f"capture_waveform_{corner_name}.txt"
    blocks = []
    span = cases.get(EXCERPT_CASE)
    first, second = EXCERPT_CASE.split()[1:]
    tail = root_pulses(second, span["start"], span["stop"]) if span else []
    start = first_change(f"port.test_trig_{first}", "1", span["start"], span["stop"]) if span else None
    if start is None or len(tail) < 2:
        case_failures.append(f"FAIL waveform excerpt: case {EXCERPT_CASE} not in the trace")
    else:
        signals = []
        for domain in (first, second):
            signals += [(f"port.{domain}_clk", False), (f"port.test_trig_{domain}", False)]
            signals += [(f"{domain}.{role}", nodes[f"{domain}.{role}"][1])
                        for role in ("gate", "root", "sink0")]
        blocks.append(waveform(f"case {EXCERPT_CASE} ({corner})", math.floor(start) - 2.0,
                               math.ceil(tail[-1][1]) + 4.0, signals))
    domain, point = SWEEP_EXCERPT
    span = cases.get(next((name for name in cases if name.split()[:3] == ["sweep", domain, point]), ""))
    fall = first_change("port.scan_en", "0", span["start"], span["stop"]) if span else None
    pulses = root_pulses(domain, fall, span["stop"]) if fall is not None else []
    if fall is None or len(pulses) < 2:
        case_failures.append(f"FAIL waveform excerpt: case sweep {domain} {point} not in the trace")
    else:
        signals = [(f"port.{domain}_clk", False), ("port.scan_en", False), (f"{domain}.select", False),
                   (f"port.test_trig_{domain}", False), (f"{domain}.sample", False)]
        signals += [(f"{domain}.{role}", nodes[f"{domain}.{role}"][1])
                    for role in ("gate", "root", "sink0")]
        blocks.append(waveform(f"case sweep {domain} {point}, the trigger at the first flop as the "
                               f"select falls ({corner})", math.floor(fall) - 4.0,
                               math.ceil(pulses[-1][1]) + 4.0, signals))
    excerpt_result = "PASS" if len(blocks) == 2 else "FAIL"
    if blocks:
        excerpt.write_text("\n\n".join("\n".join(lines) for lines, _ in blocks) + "\n")
        print()
        print(f"waveforms in {excerpt}:")
        for lines, rows in blocks:
            for line in lines[:rows]:
                print("  " + line)

    print()
    for failure in case_failures:
        print(failure)
    summary = {kind: f"{values.count('PASS')} of {len(values)}" for kind, values in results.items()}
    print(f"{len(nodes) - failed} of {len(nodes)} nodes pass; scan_en cases {summary['scan_en']}, "
          f"retriggers {summary['retrigger']}, handovers {summary['handover']}, "
          f"sweeps {summary['sweep']} pass; domains in turn {order_result}; "
          f"waveform excerpt {excerpt_result}")
    bad = failed or case_failures or any("FAIL" in values for values in results.values())
    return 1 if bad else 0

if __name__ == "__main__":
    run_tool(main)
