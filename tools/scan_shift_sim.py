#!/usr/bin/env python3
"""Scan shift simulation of the netlist through every chain, in Icarus Verilog.

Exit status: 0 pass, 1 fail, 2 the simulation could not be run.
"""
import argparse
import json
import os
import random
import re
import shlex
import subprocess
import sys
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
RESULTS = ROOT / "build/flow/results/ihp-sg13g2/orvieto_bag/base"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
CELL_MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
               KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v"]
SRAM_MODELS = [KIT / "sg13g2_sram/verilog" / name for name in (
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
TOP = "orvieto_bag"

# The kit's models have zero delays. Behind a clock tree a flop then changes Q
# in the same time step in which a later flop of the tree still sees its clock
# edge, and that flop takes the new value. The simulation copy of the netlist
# therefore delays every flop output by a small clock-to-Q delay. An SDF would
# do the same, but Icarus runs about twenty times slower with specify paths
# and cannot annotate instance names that contain dots.
CLOCK_TO_Q_NS = 0.1
FLOP_OUTPUTS = ("Q", "Q_N")

# Lines of the kit's models that Icarus reports on every compile
KNOWN_NOISE = ("sorry: ifnone with an edge-sensitive path is not supported",
               "warning: Timing checks are not supported")


class CannotRun(Exception):
    pass


def plain_name(name):
    """Instance or net name without Verilog or database escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


# NETLIST
# This and the simulator section are shared with xstate_sim.py and clock_ctrl_sim.py.
INSTANCE = re.compile(
    r"^[ \t]*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;",
    re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")


class Netlist:
    def __init__(self, path, text=None):
        self.path = Path(path)
        if text is None:
            if not self.path.is_file():
                raise CannotRun(f"netlist {self.path} not found")
            text = self.path.read_text()
        self.text = text
        modules = re.findall(r"^\s*module\s+(\\\S+|\w+)", self.text, re.M)
        if modules != [TOP]:
            raise CannotRun(f"{self.path}: expected one flat module {TOP}, found {modules}")
        self.cells = {}
        self.sim_names = {}
        used = set()
        for match in INSTANCE.finditer(self.text):
            name = plain_name(match.group(2))
            self.cells[name] = match.group(1)
            simple = re.sub(r"\W", "_", name)
            if simple[0].isdigit():
                simple = "i" + simple
            candidate, index = simple, 1
            while candidate in used:
                candidate, index = f"{simple}_{index}", index + 1
            used.add(candidate)
            self.sim_names[name] = candidate
        if not self.cells:
            raise CannotRun(f"{self.path}: no kit cells found")

    def pins(self):
        """Pin to net map of every instance, nets without escapes."""
        result = {}
        for match in INSTANCE.finditer(self.text):
            result[plain_name(match.group(2))] = {
                pin: plain_name(net) for pin, net in PIN.findall(match.group(3))}
        return result

    def write_sim_copy(self, path, delays=None):
        """Copy with plain instance names and delays on chosen output pins.

        delays maps an instance to {pin: (rise ns, fall ns)}. The pin is moved
        to a new wire, which drives the old net through a delayed assignment.
        """
        delays = delays or {}
        wires = []
        assigns = []

        def rewrite(match):
            name = plain_name(match.group(2))
            sim_name = self.sim_names[name]
            body = match.group(3)
            for pin, (rise, fall) in sorted(delays.get(name, {}).items()):
                connection = re.search(r"\.%s\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)" % pin, body)
                if connection is None or not connection.group(1).strip():
                    continue
                wire = f"{sim_name}__{pin}"
                body = body[:connection.start()] + f".{pin}({wire})" + body[connection.end():]
                wires.append(f"  wire {wire};\n")
                assigns.append(f"  assign #({rise:.4f}, {fall:.4f}) "
                               f"{connection.group(1).strip()} = {wire};\n")
            return f"{match.group(1)} {sim_name} ({body});"

        text = INSTANCE.sub(rewrite, self.text)
        header = text.index(";", text.index("module")) + 1
        body = text.rindex("endmodule")
        text = ("`timescale 1ns/1ps\n" + text[:header] + "\n" + "".join(wires)
                + text[header:body] + "".join(assigns) + text[body:])
        Path(path).write_text(text)

    def flops(self):
        return [name for name, cell in self.cells.items() if re.match(r"sg13g2_s?df", cell)]

    def clock_to_q(self, delay=CLOCK_TO_Q_NS):
        return {name: {pin: (delay, delay) for pin in FLOP_OUTPUTS} for name in self.flops()}


# SIMULATOR
def show(command):
    print("RUN", " ".join(shlex.quote(str(part)) for part in command), flush=True)


def icarus_build(work, top, sources, include_dirs=(), timeout=1800):
    for source in sources:
        if not Path(source).is_file():
            raise CannotRun(f"{source} not found")
    image = Path(work) / f"{top}.vvp"
    log = Path(work) / f"{top}.compile.log"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", str(image)]
    for directory in include_dirs:
        command += ["-I", str(directory)]
    command += [str(source) for source in sources]
    show(command)
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CannotRun("iverilog not found")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"iverilog took longer than {timeout} s")
    output = result.stdout + result.stderr
    log.write_text(output)
    lines = [line for line in output.splitlines() if not any(n in line for n in KNOWN_NOISE)]
    noise = len(output.splitlines()) - len(lines)
    for line in lines[:40]:
        print("  " + line)
    print(f"  compile {time.monotonic() - start:.1f} s, exit {result.returncode}, "
          f"{noise} known model warnings not shown (log {log})")
    if result.returncode != 0 or not image.is_file():
        raise CannotRun(f"iverilog failed, see {log}")
    return image


def icarus_run(work, image, plusargs, timeout):
    log = Path(work) / (Path(image).stem + ".run.log")
    command = ["vvp", "-n", str(image)] + list(plusargs)
    show(command)
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except FileNotFoundError:
        raise CannotRun("vvp not found")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"simulation took longer than {timeout} s (log {log})")
    output = log.read_text()
    print(f"  simulation {time.monotonic() - start:.1f} s, exit {result.returncode} (log {log})")
    warnings = [line for line in output.splitlines() if "WARNING" in line]
    for line in warnings[:10]:
        print("  " + line)
    for line in output.splitlines():
        if "ERROR" in line:
            raise CannotRun(f"simulator reported: {line}")
    if result.returncode != 0:
        raise CannotRun(f"vvp exit {result.returncode}")
    return output


def run_tool(main):
    """Exit 2 on any failure to run, so that it never reads as a pass."""
    start = time.monotonic()
    try:
        status = main()
    except CannotRun as error:
        print(f"CANNOT RUN: {error}")
        status = 2
    except Exception:
        traceback.print_exc()
        print("CANNOT RUN: internal error")
        status = 2
    print(f"wall time {time.monotonic() - start:.1f} s")
    sys.exit(status)


# SCAN SHIFT
MARGIN_CYCLES = 100     # shifted beyond the longest chain
PEEKS = 32              # last cycles in which every chain flop is read
SCAN_PORTS = 8
CHAIN_PORT = re.compile(r"^(scan_in|scan_out)\[(\d)\]$")


def read_chains(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"chain file {path} not found")
    try:
        data = json.loads(path.read_text())
        chains = data["chains"]
        missing = [key for chain in chains for key in ("name", "domain", "scan_in", "scan_out", "flops")
                   if key not in chain]
    except (ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"chain file {path} not understood: {error!r}")
    if missing or not chains:
        raise CannotRun(f"chain file {path}: no chains, or entries without {sorted(set(missing))}")
    if data.get("scan_enable") != "scan_en" or data.get("test_mode") != "test_mode":
        raise CannotRun(f"chain file {path}: scan enable or test mode is not the block's port")
    return chains


def make_patterns(count, cycles, seed):
    """Random bits per chain whose last PEEKS-bit windows are all distinct."""
    generator = random.Random(seed)
    patterns = []
    for _ in range(count):
        while True:
            bits = [generator.randint(0, 1) for _ in range(cycles)]
            windows = {tuple(bits[cycles - PEEKS - k:cycles - k]) for k in range(cycles - PEEKS + 1)}
            if len(windows) == cycles - PEEKS + 1:
                break
        patterns.append(bits)
    return patterns


def write_peek(path, netlist, chains):
    lines = ["// Generated by tools/scan_shift_sim.py; do not edit",
             "task automatic peek_chains(input int fd, input int edges);"]
    for index, chain in chains:
        terms = ", ".join(f"dut.{netlist.sim_names[plain_name(flop)]}.Q" for flop in chain["flops"])
        lines.append(f'  $fdisplay(fd, "P %0d {index} %b", edges, {{{terms}}});')
    lines.append("endtask")
    Path(path).write_text("\n".join(lines) + "\n")


def check_chain(index, chain, pattern, outputs, contents, cycles):
    """Seen length, output mismatches and misplaced flops of one chain."""
    length = len(chain["flops"])
    seen = [delay for delay in range(1, cycles - PEEKS)
            if all(outputs[cycle][index] == str(pattern[cycle - delay])
                   for cycle in range(delay, cycles))]
    mismatches = sum(1 for cycle in range(length, cycles)
                     if outputs[cycle][index] != str(pattern[cycle - length]))
    position = {}
    for k in range(cycles - PEEKS + 1):
        position[tuple(pattern[cycles - PEEKS - k:cycles - k])] = k
    misplaced = []
    for k, flop in enumerate(chain["flops"]):
        signature = []
        for edges in range(cycles - PEEKS + 1, cycles + 1):
            bit = contents[edges][index][k]
            signature.append(int(bit) if bit in "01" else None)
        found = position.get(tuple(signature))
        if found != k:
            misplaced.append((k, flop, found))
    return seen, mismatches, misplaced


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", default=RESULTS / "6_final.v")
    parser.add_argument("--chains", default=RESULTS / "scan_chains.json")
    parser.add_argument("--work", default=ROOT / "build/netlist_sim/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per tool run")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    print(f"scan shift simulation: netlist {args.netlist}, chains {args.chains}")

    chains = read_chains(args.chains)
    netlist = Netlist(args.netlist)
    failed = 0

    # CHAIN FILE AGAINST THE NETLIST
    indexed = []
    listed = set()
    for chain in chains:
        scan_in = CHAIN_PORT.match(chain["scan_in"])
        scan_out = CHAIN_PORT.match(chain["scan_out"])
        if not (scan_in and scan_out and scan_in.group(1) == "scan_in"
                and scan_out.group(1) == "scan_out" and scan_in.group(2) == scan_out.group(2)):
            print(f"FAIL {chain['name']}: ports {chain['scan_in']}, {chain['scan_out']} "
                  "are not one scan_in and scan_out pair")
            failed += 1
            continue
        bad = [flop for flop in chain["flops"]
               if not netlist.cells.get(plain_name(flop), "").startswith("sg13g2_sdf")]
        twice = []
        for flop in chain["flops"]:
            if plain_name(flop) in listed:
                twice.append(flop)
            listed.add(plain_name(flop))
        if bad or twice or not chain["flops"]:
            print(f"FAIL {chain['name']}: {len(bad)} flops are not scan flops of the netlist "
                  f"{bad[:3]}, {len(twice)} are listed twice, {len(chain['flops'])} in all")
            failed += 1
            continue
        indexed.append((int(scan_in.group(2)), chain))
    ports = sorted(index for index, _ in indexed)
    if not failed and ports != list(range(SCAN_PORTS)):
        print(f"FAIL ports: chains on scan_in {ports}, one chain per port 0 to {SCAN_PORTS - 1} expected")
        failed += 1
    if failed:
        return 1
    outside = [name for name, cell in netlist.cells.items()
               if cell.startswith("sg13g2_sdf") and name not in listed]
    print(f"{len(indexed)} chains, {len(listed)} flops")
    if outside:
        print(f"NOTE {len(outside)} scan flops of the netlist are in no chain, for example {outside[0]}")

    # STIMULUS
    longest = max(len(chain["flops"]) for _, chain in indexed)
    cycles = longest + MARGIN_CYCLES
    patterns = make_patterns(len(indexed), cycles, args.seed)
    words = []
    for cycle in range(cycles):
        word = ["0"] * 8
        for (index, _), bits in zip(indexed, patterns):
            word[7 - index] = str(bits[cycle])
        words.append("".join(word))
    (work / "patterns.mem").write_text("\n".join(words) + "\n")
    write_peek(work / "scan_chain_peek.svh", netlist, indexed)
    netlist.write_sim_copy(work / "netlist.v", netlist.clock_to_q())

    # SIMULATION
    image = icarus_build(work, "scan_shift_tb",
                         [ROOT / "tb/netlist/scan_shift_tb.sv", work / "netlist.v"]
                         + CELL_MODELS + SRAM_MODELS, [work], args.timeout)
    trace = work / "scan_trace.txt"
    output = icarus_run(work, image, [
        f"+patterns={work / 'patterns.mem'}", f"+trace={trace}", f"+cycles={cycles}",
        f"+peeks={PEEKS}"], args.timeout)
    if f"SHIFT DONE {cycles} cycles" not in output or not trace.is_file():
        raise CannotRun("the testbench did not finish its shift")

    outputs = {}
    contents = {}
    ended = False
    for line in trace.read_text().splitlines():
        fields = line.split() or [""]
        if fields[0] == "O" and len(fields) == 3 and len(fields[2]) == 8:
            outputs[int(fields[1])] = fields[2][::-1]
        elif fields[0] == "P" and len(fields) == 4:
            contents.setdefault(int(fields[1]), {})[int(fields[2])] = fields[3]
        elif fields[0] == "END" and fields[1:] == [str(cycles)]:
            ended = True
        else:
            raise CannotRun(f"unparsed trace line: {line[:80]}")
    if not ended or len(outputs) != cycles or len(contents) != PEEKS:
        raise CannotRun(f"trace incomplete: {len(outputs)} outputs, {len(contents)} peeks")

    # CHECKS
    print(f"shifted {cycles} cycles at 40 ns, test_mode 1, scan_en 1, functional clocks stopped")
    print(f"{'chain':8} {'domain':6} {'port':7} {'file':>6} {'seen':>6} {'out errors':>10} "
          f"{'misplaced':>9}  result")
    faults = []
    for (index, chain), pattern in zip(indexed, patterns):
        seen, mismatches, misplaced = check_chain(index, chain, pattern, outputs, contents, cycles)
        length = len(chain["flops"])
        name = chain["name"]
        if seen != [length]:
            faults.append(f"FAIL {name}: seen length {','.join(map(str, seen)) or 'none'}, "
                          f"chain file {length}")
        if mismatches:
            faults.append(f"FAIL {name}: {mismatches} of {cycles - length} bits on "
                          f"{chain['scan_out']} differ from {chain['scan_in']} {length} cycles earlier")
        if misplaced:
            faults.append(f"FAIL {name}: {len(misplaced)} flops out of place")
        for k, flop, found in misplaced[:6]:
            where = f"position {found}" if found is not None else "no position"
            faults.append(f"    position {k} {flop} holds the bit of {where}")
        ok = seen == [length] and not mismatches and not misplaced
        failed += not ok
        seen_text = ",".join(map(str, seen)) if seen else "none"
        print(f"{name:8} {chain['domain']:6} {index:>3}    {length:>6} {seen_text:>6} "
              f"{mismatches:>10} {len(misplaced):>9}  {'PASS' if ok else 'FAIL'}")
    for fault in faults:
        print(fault)
    print(f"{len(indexed) - failed} of {len(indexed)} chains pass")
    return 1 if failed else 0


if __name__ == "__main__":
    run_tool(main)
