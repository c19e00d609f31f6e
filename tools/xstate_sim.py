#!/usr/bin/env python3
"""Four-state reset simulation of the netlist in Icarus Verilog.

Exit status: 0 pass, 1 fail, 2 the simulation could not be run.
"""
import argparse
from pathlib import Path

from scan_shift_sim import (CELL_MODELS, RESULTS, ROOT, SRAM_MODELS, CannotRun, Netlist,
                            icarus_build, icarus_run, run_tool)

CONTROL = ["dmd_valid", "apb_pready", "apb_pslverr", "scan_out"]
DATA = ["dmd_i", "dmd_q", "apb_prdata"]


def unknown_spans(changes, end):
    """Intervals (start, stop) in which a value has an x or z bit."""
    spans = []
    for (time, value), following in zip(changes, changes[1:] + [(end, None)]):
        if any(bit in "xXzZ" for bit in value) and following[0] > time:
            if spans and spans[-1][1] == time:
                spans[-1] = (spans[-1][0], following[0])
            else:
                spans.append((time, following[0]))
    return spans


def describe(spans, end):
    if not spans:
        return "never unknown"
    parts = []
    for start, stop in spans[:4]:
        parts.append(f"{start:.1f}-{'end' if stop >= end else f'{stop:.1f}'}")
    more = f" and {len(spans) - 4} more" if len(spans) > 4 else ""
    return "unknown " + ", ".join(parts) + more + " ns"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", default=RESULTS / "6_final.v")
    parser.add_argument("--work", default=ROOT / "build/netlist_sim/xstate")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per tool run")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    print(f"four-state reset simulation: netlist {args.netlist}")

    netlist = Netlist(args.netlist)
    netlist.write_sim_copy(work / "netlist.v", netlist.clock_to_q())
    image = icarus_build(work, "xstate_tb", [ROOT / "tb/netlist/xstate_tb.sv", work / "netlist.v"]
                         + CELL_MODELS + SRAM_MODELS, timeout=args.timeout)
    trace = work / "xstate_trace.txt"
    output = icarus_run(work, image, [f"+trace={trace}"], args.timeout)
    if "RUN DONE" not in output or not trace.is_file():
        raise CannotRun("the testbench did not finish")

    # TRACE
    changes = {name: [] for name in CONTROL + DATA}
    transfers = []
    reset_end = end = None
    for line in trace.read_text().splitlines():
        fields = line.split() or [""]
        if fields[0] == "V" and len(fields) == 5 and fields[2] in changes:
            width = int(fields[3])
            changes[fields[2]].append((float(fields[1]), fields[4][-width:]))
        elif fields[0] == "A":
            transfers.append(" ".join(fields[2:]) + f" at {float(fields[1]):.1f} ns")
        elif fields[0] == "RESET_END" and len(fields) == 2:
            reset_end = float(fields[1])
        elif fields[0] == "END" and len(fields) == 2:
            end = float(fields[1])
        else:
            raise CannotRun(f"unparsed trace line: {line[:80]}")
    if reset_end is None or end is None or any(not values for values in changes.values()):
        raise CannotRun("trace incomplete")

    # CHECKS
    print(f"inputs known from 0 ns, resets released at their minimum lengths "
          f"(last at {reset_end:.1f} ns), run to {end:.1f} ns, test_mode 0")
    faults = []
    print(f"{'output':12} {'kind':8} {'unknown after the resets':>24}  timeline")
    for name in CONTROL + DATA:
        spans = unknown_spans(changes[name], end)
        late = sum(min(stop, end) - max(start, reset_end) for start, stop in spans
                   if stop > reset_end)
        control = name in CONTROL
        verdict = ("FAIL" if late > 0 else "PASS") if control else "REPORT"
        if control and late > 0:
            first = min(start for start, stop in spans if stop > reset_end)
            faults.append(f"FAIL {name}: unknown for {late:.1f} ns after the resets, "
                          f"from {max(first, reset_end):.1f} ns")
        print(f"{name:12} {'control' if control else 'data':8} {late:>21.1f} ns  "
              f"{describe(spans, end)}  {verdict}")
    for transfer in transfers:
        print(f"  APB {transfer}")
    for fault in faults:
        print(fault)
    failed = len(faults)
    checked = len(CONTROL)
    print(f"{checked - failed} of {checked} control outputs known after the resets")
    return 1 if failed else 0


if __name__ == "__main__":
    run_tool(main)
