#!/usr/bin/env python3
"""Tables of the 240 Hz grade's integration notes: scan chains through both levels, clock arrival through both
levels, and power with the drop per rail at both workloads. Each reads the report of one check and stops on
any line or figure that it cannot find."""
import argparse
import json
import re
import sys

CORNERS = [("slow", "SS"), ("typical", "TT"), ("fast", "FF")]
SHIFT_MHZ = 100.0           # the scan shift clock of both clocks
SUPPLY_MV = 700.0
DROP_LIMIT_PCT = 3.0        # the specification's limit per rail at 1.25 times the workload's power
PEAK_FACTOR = 1.25


def table(caption, header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {caption}", "", rule,
             "   " + "  ".join(word.ljust(width) for word, width in zip(header, widths)).rstrip(), rule]
    lines += ["   " + "  ".join(word.ljust(width) for word, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule, ""])


def read(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        sys.exit(f"grade figures: {error}")


def chain_rows(chains_path, log_path):
    log = read(log_path)
    if not re.search(r"^SCAN PASS \d+ chains$", log, re.M):
        sys.exit(f"{log_path} does not end in a pass")
    rows = []
    longest = 0
    for line in read(chains_path).splitlines():
        found = re.match(r"chain (\d+) (\w+) (\d+) flops, (\d+) in (\w+)( through \w+)?$", line)
        if not found:
            sys.exit(f"{chains_path}: cannot read '{line}'")
        chain, clock, length, inside, block, through = found.groups()
        passed = re.search(rf"^SCAN chain {chain} {clock} {length} flops (not )?inverting: load ok, unload ok "
                           rf"\(\d+ bits\) PASS$", log, re.M)
        if not passed:
            sys.exit(f"{log_path}: no pass for chain {chain}")
        length = int(length)
        longest = max(longest, length)
        rows.append([chain, f"``scan_in[{chain}]``", f"``scan_out[{chain}]``", f"``{clock}``", str(length),
                     inside if through else "0", "no" if passed.group(1) else "yes",
                     f"{length / SHIFT_MHZ:.2f}"])
    if not rows:
        sys.exit(f"{chains_path} names no chain")
    return rows, longest


def clock_rows(folder):
    rows = []
    for corner, process in CORNERS:
        path = f"{folder}/flat_{corner}_func.txt"
        text = read(path)
        if not re.search(rf"^HIER_CLOCK {corner} func PASS$", text, re.M):
            sys.exit(f"{path} does not end in a pass")
        for clock in ("core_clk", "fabric_clk"):
            found = re.search(rf"^{clock}\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+(\d+)\s+([\d.]+)\s+(\d+)\s+([\d.]+)\s+"
                              rf"([\d.]+)\s+([\d.]+)$", text, re.M)
            if not found:
                sys.exit(f"{path} has no line for {clock}")
            sinks, low, high, memories, memory, ports, mean, spread, slew = found.groups()
            block = re.search(rf"^{clock}\s+block\s+(\d+)\s+[\d.]+\s+[\d.]+\s+(\d+)\s+[\d.]+$", text, re.M)
            rows.append([f"``{clock}``", process, sinks, block.group(1) if block else "0",
                         f"{float(low):.0f} to {float(high):.0f}", f"{float(memory):.0f}" if int(memories) else "none",
                         f"{ports} ({block.group(2)})" if block else ports, f"{float(mean):.0f}",
                         f"{float(spread):.1f}", f"{float(slew):.0f}"])
    return rows


def signoff_figures(path):
    """Power and the drop per rail at the top's worst point, with whether a pending row holds it."""
    try:
        report = json.loads(read(path))
    except ValueError as error:
        sys.exit(f"{path}: {error}")
    checks = report["checks"]
    if checks.get("power", {}).get("status") != "pass":
        sys.exit(f"{path}: the check power did not pass")
    figures = checks["power"]["figures"]
    drops = {}
    for item in checks.get("ir", {}).get("items", []):
        found = re.match(r"drop/(\w+)$", item["name"])
        value = re.match(r"([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV(?: at (\S+))?", item["text"])
        if found and value:
            pending = item.get("pending", "")
            drops[found.group(1)] = (float(value.group(2)), value.group(3) or "",
                                     item["status"], pending.startswith("tool:"))
    if set(drops) != {"VDD", "VSS"}:
        sys.exit(f"{path}: no drop for each of VDD and VSS")
    return figures["power_mw"]["value"], figures["macro_power_mw"]["value"], drops


def flat_figures(path, workload):
    """The flat analysis's worst drop per rail at the pass's cells and at the top's."""
    text = read(path)
    if not re.search(r"^IR_FLAT PASS", text, re.M):
        sys.exit(f"{path} does not end in a pass")
    power = re.search(r"^POWER total ([\d.]+) mW, ([\d.]+) mW in u_pass", text, re.M)
    if not power:
        sys.exit(f"{path} has no power line")
    drops = {}
    for rail in ("VDD", "VSS"):
        for level, name in (("pass", "u_pass"), ("top", "the top")):
            found = re.search(rf"^PASS {rail} cells of {name}: worst drop ([\d.]+) mV", text, re.M)
            if not found:
                sys.exit(f"{path} has no drop of {rail} at the cells of {name} for the {workload} workload")
            drops[(rail, level)] = float(found.group(1))
    return float(power.group(1)), float(power.group(2)), drops


def calibration_figures(path, workload):
    """Sign-off's own worst drop at the top's cells, from the calibration of the flat analysis."""
    text = read(path)
    part = re.search(rf"^=== calibration at workload {workload}$(.*?)^IR_FLAT_CALIBRATE PASS", text, re.M | re.S)
    if not part:
        sys.exit(f"{path}: no passed calibration at the {workload} workload")
    drops = {}
    for rail in ("VDD", "VSS"):
        found = re.search(rf"^{rail} cells of the top: own [\d.]+ mV at \S+, sign-off ([\d.]+) mV at (\S+),",
                          part.group(1), re.M)
        if not found:
            sys.exit(f"{path}: no sign-off drop of {rail} at the top's cells for the {workload} workload")
        drops[rail] = float(found.group(1))
    return drops


def percent(millivolts):
    return millivolts / SUPPLY_MV * 100.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--scan-log", required=True)
    parser.add_argument("--clock-dir", required=True)
    parser.add_argument("--pass-report", required=True)
    parser.add_argument("--solve-report", required=True)
    parser.add_argument("--flat-dir", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("chains_output")
    parser.add_argument("clocks_output")
    parser.add_argument("power_output")
    args = parser.parse_args()

    rows, longest = chain_rows(args.chains, args.scan_log)
    header = ["chain", "scan input", "scan output", "clock", "length", "in the pass", "inverts",
              f"shift (us at {SHIFT_MHZ:g} MHz)"]
    with open(args.chains_output, "w") as output:
        output.write(".. Generated by flow/grade_figures.py (make grade-tables) from the scan check of both\n")
        output.write(".. levels' final netlists. Not edited by hand.\n\n")
        output.write(table(f"Scan chains of the 240 Hz grade through both levels, {args.run}", header, rows))

    header = ["clock", "corner", "sinks", "in the pass", "insertion (ps)", "SRAM pins (ps)",
              "port registers (in the pass)", "mean (ps)", "spread (ps)", "slew (ps)"]
    with open(args.clocks_output, "w") as output:
        output.write(".. Generated by flow/grade_figures.py (make grade-tables) from the flat clock check of both\n")
        output.write(".. levels' final layouts. Not edited by hand.\n\n")
        output.write(table(f"Clock arrival of the 240 Hz grade through both levels in the functional mode, {args.run}",
                           header, clock_rows(args.clock_dir)))

    rows = []
    calibration = f"{args.flat_dir}/report.txt"
    workloads = {}
    for workload, path in (("pass", args.pass_report), ("solve", args.solve_report)):
        workloads[workload] = (signoff_figures(path), flat_figures(f"{args.flat_dir}/{workload}/report.txt", workload),
                               calibration_figures(calibration, workload))
    largest = max(workloads, key=lambda workload: workloads[workload][0][0])
    for workload, ((power, macro_power, drops), (flat_power, pass_power, flat), top_cells) in workloads.items():
        if abs(flat_power - power) > 0.05:
            sys.exit(f"{workload}: the flat analysis's power {flat_power:.2f} mW is not sign-off's {power:.2f} mW")
        for rail in ("VDD", "VSS"):
            millivolts, where, status, tool = drops[rail]
            worst = max(flat[(rail, "pass")], flat[(rail, "top")])
            rows.append([workload + (" (larger)" if workload == largest and rail == "VDD" else ""),
                         f"{power:.1f}" if rail == "VDD" else "", f"{pass_power:.1f}" if rail == "VDD" else "",
                         f"{macro_power:.1f}" if rail == "VDD" else "", rail,
                         f"{top_cells[rail]:.1f} ({percent(top_cells[rail]):.2f})",
                         f"{millivolts:.1f} ({percent(millivolts):.2f})" + (", tool: row" if tool else ""),
                         f"{flat[(rail, 'top')]:.1f}", f"{flat[(rail, 'pass')]:.1f}",
                         f"{percent(worst) * PEAK_FACTOR:.2f}",
                         "met" if percent(worst) * PEAK_FACTOR <= DROP_LIMIT_PCT else "MISSED"])
    header = ["workload", "power (mW)", "in the pass (mW)", "macros (mW)", "rail", "sign-off, top cells: mV (%)",
              "sign-off at u_pass: mV (%)", "flat, top cells (mV)", "flat, pass cells (mV)",
              "flat worst at 1.25 x power (%)", f"limit {DROP_LIMIT_PCT:g} %"]
    with open(args.power_output, "w") as output:
        output.write(".. Generated by flow/grade_figures.py (make grade-tables) from both of the top's sign-off runs\n")
        output.write(".. and the flat drop analysis of both levels. Not edited by hand.\n\n")
        output.write(table(f"Power at TT and static drop per rail of the 240 Hz grade, {args.run}", header, rows))
    print(f"FIGURES written to {args.chains_output}, {args.clocks_output} and {args.power_output}; "
          f"the {largest} draws more; longest chain {longest} registers, {longest / SHIFT_MHZ:.2f} us a load")


if __name__ == "__main__":
    main()
