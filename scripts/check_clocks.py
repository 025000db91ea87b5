#!/usr/bin/env python3
"""Clock targets of a routed layout"""

import argparse
import os
import sys
import tempfile

# Window of each SRAM clock ahead of its registers at the slow corner (R8), for both grades.
# At 7.5 ns the lower edge leaves the read-data registers at least +0.44 ns, and the upper
# edge leaves setup into the SRAM inputs at least +1.21 ns and read-data hold at fast at
# least +1.57 ns (run 24, doc/physical.rst).
ADVANCE_MIN_NS = 0.6
ADVANCE_MAX_NS = 1.1

# Largest gap between the mean register arrivals of clk and cfg_clk at any corner (R15).
# It stays inside the 0.15 ns of hold uncertainty that the constraints give between them.
INSERTION_GAP_NS = 0.15

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
SLACK_GROUPS = ("address", "data", "enable", "read_registers", "gate_enables")


def read_table(path):
    lines = [line.split() for line in open(path) if line.strip()]
    if len(lines) < 2:
        raise ValueError(f"{path} has no rows")
    header = lines[0]
    rows = []
    for number, fields in enumerate(lines[1:], start=2):
        if len(fields) < len(header):
            raise ValueError(f"{path} line {number} has {len(fields)} fields, expected {len(header)}")
        row = dict(zip(header, fields))
        row["rest"] = " ".join(fields[len(header):])
        rows.append(row)
    return rows


def read_slack(path):
    """Rows of sram_slack.txt: group, mode, corner, pins, slack (or none), worst pin"""
    rows = []
    lines = [line for line in open(path) if line.strip()]
    if len(lines) != 1 + 2 * len(SLACK_GROUPS):
        raise ValueError(f"{path} has {len(lines) - 1} rows, expected {2 * len(SLACK_GROUPS)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split(None, 5)
        if len(fields) != 6:
            raise ValueError(f"{path} line {number} cannot be read")
        group, mode, corner, pins, slack, pin = fields
        if slack != "none":
            slack = float(slack)
        rows.append({"group": group, "mode": mode, "corner": corner, "pins": int(pins),
                     "slack": slack, "pin": pin.strip()})
    return rows


def check_advance(reports, failures):
    """SRAM clock advance: the window at slow, printed at fast"""
    for corner in CORNERS:
        rows = read_table(os.path.join(reports, f"func_{corner}", "sram_clocks.txt"))
        advances = [float(row["advance_ns"]) for row in rows]
        if corner == "slow":
            for row in rows:
                advance = float(row["advance_ns"])
                inside = ADVANCE_MIN_NS <= advance <= ADVANCE_MAX_NS
                print(f"  {row['pin']:46s} advance {advance:6.3f} ns {'pass' if inside else 'FAIL'}")
                if not inside:
                    failures.append(f"{row['pin']} advance {advance:.3f} ns at slow, "
                                    f"outside {ADVANCE_MIN_NS} to {ADVANCE_MAX_NS} ns")
        print(f"Clocks: {corner} corner, {len(rows)} SRAM clock pins, advance {min(advances):.3f} "
              f"to {max(advances):.3f} ns{'' if corner == 'slow' else ' (window judged at slow)'}")


def check_insertion(reports, failures):
    """Mean insertion delay of the two trees, and the register gap at the ports"""
    for corner in CORNERS:
        means = {row["clock"]: float(row["mean_ns"])
                 for row in read_table(os.path.join(reports, f"func_{corner}", "clocks.txt"))}
        if set(means) != {"clk", "cfg_clk"}:
            raise ValueError(f"clocks.txt of the {corner} corner lacks clk or cfg_clk")
        gap = means["cfg_clk"] - means["clk"]
        inside = abs(gap) <= INSERTION_GAP_NS
        print(f"Clocks: {corner} clk {means['clk']:.3f} ns, cfg_clk {means['cfg_clk']:.3f} ns, "
              f"gap {gap:+.3f} ns {'pass' if inside else 'FAIL'}")
        if not inside:
            failures.append(f"{corner} insertion gap {gap:+.3f} ns over {INSERTION_GAP_NS} ns")
        fields = open(os.path.join(reports, f"func_{corner}", "port_registers.txt")).read().split()
        figures = dict(zip(fields[0::2], fields[1::2]))
        if "largest_gap_ns" not in figures or int(figures.get("port_registers", 0)) == 0:
            raise ValueError(f"port_registers.txt of the {corner} corner cannot be read")
        print(f"Clocks: {corner} port registers {figures['port_registers']}, largest gap from their "
              f"clock's mean {float(figures['largest_gap_ns']):.3f} ns (judged by the sign-off port skew check)")


def check_slack(reports, failures):
    """Slack that the SRAM clock advance trades: every group must be timed in func and met"""
    print(f"Clocks: SRAM pin slack (ns), setup / hold")
    for mode in MODES:
        for corner in CORNERS:
            rows = read_slack(os.path.join(reports, f"{mode}_{corner}", "sram_slack.txt"))
            line = []
            for group in SLACK_GROUPS:
                setup = next(row for row in rows if row["group"] == f"{group}_setup")
                hold = next(row for row in rows if row["group"] == f"{group}_hold")
                if setup["pins"] == 0:
                    raise ValueError(f"no {group} pins found in {mode} {corner}")
                for row in (setup, hold):
                    if row["slack"] == "none":
                        if mode == "func":
                            failures.append(f"{row['group']} has no timed path in {mode} at {corner}")
                    elif row["slack"] < 0:
                        failures.append(f"{row['group']} slack {row['slack']:.3f} ns in {mode} at {corner} "
                                        f"({row['pin']})")
                text = lambda value: "none" if value == "none" else f"{value:+.3f}"
                line.append(f"{group} {text(setup['slack'])} / {text(hold['slack'])}")
            print(f"  {mode:5s} {corner:4s} " + ", ".join(line))


def check_router(reports):
    """The router's own extraction, printed beside the sign-off style figures"""
    path = os.path.join(reports, "sram_clocks.txt")
    rows = [row for row in read_table(path) if row["corner"] == "slow"]
    advances = [float(row["advance_ns"]) for row in rows]
    print(f"Clocks: router's extraction, slow corner, advance {min(advances):.3f} to {max(advances):.3f} ns "
          f"(not judged)")


def check(reports, router_reports=None):
    failures = []
    check_advance(reports, failures)
    check_insertion(reports, failures)
    check_slack(reports, failures)
    if router_reports:
        check_router(router_reports)
    return failures


def write_bad_reports(folder):
    """A late SRAM clock, a short cfg_clk tree and a negative setup slack at the data pins"""
    for mode in MODES:
        for corner in CORNERS:
            run = os.path.join(folder, f"{mode}_{corner}")
            os.makedirs(run)
            with open(os.path.join(run, "sram_slack.txt"), "w") as handle:
                handle.write("group mode corner pins slack_ns worst_pin\n")
                for group in SLACK_GROUPS:
                    setup = "-0.020" if group == "data" and mode == "func" and corner == "slow" else "1.000"
                    handle.write(f"{group}_setup {mode} {corner} 10 {setup} u_bank0/A_DIN[0]\n")
                    handle.write(f"{group}_hold {mode} {corner} 10 0.200 u_bank0/A_DIN[0]\n")
            if mode != "func":
                continue
            with open(os.path.join(run, "sram_clocks.txt"), "w") as handle:
                handle.write("pin corner arrival_ns registers_ns advance_ns\n")
                handle.write(f"u_bank0/A_CLK {corner} 1.500 2.000 0.500\n")
                handle.write(f"u_bank1/A_CLK {corner} 1.200 2.000 0.800\n")
            with open(os.path.join(run, "clocks.txt"), "w") as handle:
                handle.write("clock corner mean_ns first_ns last_ns spread_ns\n")
                short = "1.650" if corner == "slow" else "1.950"
                handle.write(f"clk {corner} 2.000 1.900 2.100 0.200\ncfg_clk {corner} {short} 1.640 1.660 0.020\n")
            with open(os.path.join(run, "port_registers.txt"), "w") as handle:
                handle.write(f"corner {corner} port_registers 12 largest_gap_ns 0.100\n")


def self_test():
    with tempfile.TemporaryDirectory() as folder:
        write_bad_reports(folder)
        failures = check(folder)
    expected = 3
    if len(failures) != expected:
        print(f"Self-test: FAIL, {len(failures)} failures on the bad reports, expected {expected}")
        return False
    print("Self-test: the check fails on a late SRAM clock, a short cfg_clk tree and a setup miss at an "
          "SRAM pin, as it should")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", help="clock report folder of the extracted layout")
    parser.add_argument("--router-reports", help="route step's report folder, printed only")
    parser.add_argument("--self-test", action="store_true", help="run on bad reports first")
    arguments = parser.parse_args()

    if arguments.self_test and not self_test():
        return 1
    if not arguments.reports:
        return 0
    try:
        failures = check(arguments.reports, arguments.router_reports)
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"Clocks: FAIL, {error!r}")
        return 1
    for failure in failures:
        print(f"Clocks: {failure}")
    print(f"Clocks: {'PASS' if not failures else 'FAIL'}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
