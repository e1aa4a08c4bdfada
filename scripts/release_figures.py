#!/usr/bin/env python3
# Pupuke-DBF release figures
import json
import os
import re
import statistics
import sys
import tomllib

SIGNOFF = "signoff/pupuke_dbf"
LOGS = "flow/logs/asap7/pupuke_dbf/base"
REPORTS = "flow/reports/asap7/pupuke_dbf/base"
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CLOCK_CHECK_CORNERS = (("SS", "slow"), ("FF", "fast"))
LIMITS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pupuke_dbf.limits.toml")

INTERFACES = (
    ("recon_", r"recon_"),
    ("filt_", r"filt_"),
    ("param_", r"param_"),
    ("ls_", r"ls_"),
    ("ring_in_, ring_out_", r"ring_(in|out)_"),
    ("scan_in, scan_out", r"scan_(in|out)$"),
)
PIN_GROUPS = (
    ("recon_", "west", r"recon_"),
    ("param_", "west", r"param_"),
    ("ls_rd_", "west", r"ls_rd_"),
    ("ls_rdata", "west", r"ls_rdata"),
    ("ls_wr_", "west", r"ls_wr_"),
    ("filt_", "west", r"filt_"),
    ("ring, reset and scan", "south", r"(?!core_clk$)"),
    ("core_clk", "south", r"core_clk$"),
)

build = ""
rows = []
sources = set()


def fail(message):
    sys.exit(f"release_figures: {message}")


def say(message):
    print(f"release_figures: {message}", file=sys.stderr, flush=True)


def add(section, figure, value, source):
    rows.append((section, figure, value, source))


def read(relative):
    path = os.path.join(build, relative)
    if not os.path.isfile(path):
        fail(f"{relative} is missing")
    with open(path, errors="replace") as handle:
        text = handle.read()
    if not text.strip():
        fail(f"{relative} is empty")
    sources.add(relative)
    say(f"reading {relative}")
    return text


def find(pattern, text, source, what):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        fail(f"{source}: no {what}")
    return match


def ps(seconds_ns):
    return f"{seconds_ns * 1000:,.1f} ps"


def base_name(port):
    return re.sub(r"\[.*", "", port)


def interface_of(port):
    for name, pattern in INTERFACES:
        if re.match(pattern, base_name(port)):
            return name
    return None


# Report of the sign-off command

class Report:
    def __init__(self):
        self.source = f"{SIGNOFF}/report.json"
        try:
            self.data = json.loads(read(self.source))
        except json.JSONDecodeError as error:
            fail(f"{self.source} is not JSON: {error}")
        for key in ("verdict", "figures", "checks"):
            if key not in self.data:
                fail(f"{self.source}: no '{key}'")

    def figure(self, name):
        if name not in self.data["figures"]:
            fail(f"{self.source}: no figure '{name}'")
        return self.data["figures"][name]

    def check(self, name):
        if name not in self.data["checks"]:
            fail(f"{self.source}: no check '{name}'")
        return self.data["checks"][name]

    def item(self, check, name, pattern):
        for entry in self.check(check).get("items", []):
            if entry.get("name") == name:
                match = re.match(pattern, entry.get("text", ""))
                if not match:
                    fail(f"{self.source}: item '{check}/{name}' does not read as expected: {entry.get('text')}")
                return entry["status"], match
        fail(f"{self.source}: no item '{name}' in check '{check}'")


# Timing facts of one mode and corner

class Timing:
    def __init__(self, mode, corner):
        self.source = f"{SIGNOFF}/timing/{mode}/{corner}/sta.tsv"
        self.periods = {}
        self.sinks = {}
        self.ports = {}
        self.slacks = []
        for line in read(self.source).splitlines():
            fields = line.split("\t")
            kind = fields[0]
            try:
                if kind == "clock":
                    self.periods[fields[1]] = float(fields[2])
                elif kind == "sink":
                    self.sinks.setdefault(fields[1], []).append((fields[2], float(fields[3])))
                elif kind == "port":
                    self.ports[fields[1]] = fields[2]
                elif kind == "slack":
                    self.slacks.append((fields[2], float(fields[4]), fields[5], fields[6]))
            except (IndexError, ValueError):
                fail(f"{self.source}: unreadable line: {line[:120]}")
        for what, found in (("clock", self.periods), ("sink", self.sinks), ("port", self.ports), ("slack", self.slacks)):
            if not found:
                fail(f"{self.source}: no '{what}' lines")

    # Keep the worst endpoint path at each input or output port
    def port_paths(self):
        worst = {}
        for check, slack, end, start in self.slacks:
            if check in ("setup", "hold") and self.ports.get(start) == "input":
                key = (check, "in", start)
            elif check in ("output setup", "output hold") and self.ports.get(end) == "output":
                key = (check.split()[1], "out", end)
            else:
                continue
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, end, start)
        return worst


def worst_of(paths, check, side, accept):
    chosen = None
    for (path_check, path_side, port), path in paths.items():
        if path_check == check and path_side == side and accept(port):
            if chosen is None or path[0] < chosen[0]:
                chosen = path
    return chosen


def path_text(path):
    if path is None:
        return "no register's worst path starts or ends here"
    slack, end, start = path
    return f"{ps(slack)}, {start} to {end}"


# Sign-off verdict

def verdict(report):
    say("sign-off verdict")
    log = "signoff_run.log"
    line = find(r"^SIGNOFF (PASS|FAIL) .*$", read(log), log, "SIGNOFF line")
    add("sign-off", "verdict line", line.group(0), log)
    add("sign-off", "verdict, release bars", f"{report.data['verdict']}, release {report.data.get('release')}", report.source)


# Outline, cells and area

def outline(report):
    say("outline, cells and area")
    for name, unit in (("die_width_um", "um"), ("die_height_um", "um"), ("die_area_um2", "um2"),
                       ("core_width_um", "um"), ("core_height_um", "um"), ("synth_cells", "cells"),
                       ("placed_cells", "cells"), ("registers", "registers"), ("cell_area_um2", "um2"),
                       ("macro_area_um2", "um2"), ("utilisation_pct", "%")):
        value = report.figure(name)
        text = f"{int(value):,}" if float(value).is_integer() else f"{value:,.3f}"
        add("outline", name, f"{text} {unit}", report.source)


# Pins of the LEF view

def pins():
    say("pins of the LEF view")
    source = "views/pupuke_dbf.lef"
    text = read(source)
    width, height = map(float, find(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, source, "SIZE").groups())
    found = []
    for block in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.MULTILINE | re.DOTALL):
        name, body = block.groups()
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        layer = find(r"LAYER (\S+) ;", body, source, f"layer of pin {name}").group(1)
        left, bottom, right, top = map(float, find(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", body, source,
                                                   f"rectangle of pin {name}").groups())
        if left == 0:
            found.append((name, "west", (bottom + top) / 2, layer))
        elif bottom == 0:
            found.append((name, "south", (left + right) / 2, layer))
        else:
            fail(f"{source}: pin {name} is on neither the west nor the south edge")
    if not found:
        fail(f"{source}: no signal pins")
    add("pins", "outline", f"{width} x {height} um", source)
    for edge in ("west", "south"):
        edge_pins = sorted(pin for pin in found if pin[1] == edge)
        positions = sorted(pin[2] for pin in edge_pins)
        # Leave out the gaps between interfaces, because pins snap to the track grid.
        pitch = statistics.fmean(gap for gap in (b - a for a, b in zip(positions, positions[1:])) if gap < 1.0)
        layers = sorted({pin[3] for pin in edge_pins})
        add("pins", f"{edge} edge", f"{len(edge_pins)} pins, mean pitch {pitch:.3f} um, layers {', '.join(layers)}", source)
    for label, edge, pattern in PIN_GROUPS:
        group = [pin for pin in found if pin[1] == edge and re.match(pattern, pin[0])]
        if not group:
            fail(f"{source}: no pins of group {label}")
        positions = [pin[2] for pin in group]
        axis = "y" if edge == "west" else "x"
        span = f"{min(positions):.1f}" if len(group) == 1 else f"{min(positions):.1f} to {max(positions):.1f}"
        add("pins", f"{label} ({edge})", f"{len(group)} pins, {axis} = {span}", source)


# Clock periods, insertion delay, port registers and clock pin slew

def clocks(report, timing):
    say("clock periods and insertion delay")
    for mode in MODES:
        for clock, period in sorted(timing[mode, "SS"].periods.items()):
            add("clocks", f"period {clock}, {mode}", f"{period:.3f} ns", timing[mode, "SS"].source)
    for mode in MODES:
        for corner in CORNERS:
            facts = timing[mode, corner]
            for clock in ("core_clk", "ring_clk"):
                if clock not in facts.sinks:
                    fail(f"{facts.source}: no sinks of {clock}")
                arrivals = [arrival for _, arrival in facts.sinks[clock]]
                add("insertion", f"{clock} {mode} {corner}, registers / min / mean / max",
                    f"{len(arrivals):,} / {ps(min(arrivals))} / {ps(statistics.fmean(arrivals))} / {ps(max(arrivals))}",
                    facts.source)

    say("port registers and clock pin slew")
    for mode in MODES:
        for corner in CORNERS:
            for clock in ("core_clk", "ring_clk"):
                status, match = report.item("clocks", f"port_skew/{mode}/{corner}/{clock}",
                                            r"([\d.e-]+) ns \(at most ([\d.]+)\), (\S+) at ([\d.]+), mean ([\d.]+); "
                                            r"(\d+) of (\d+) port registers over")
                add("port skew", f"{clock} {mode} {corner}",
                    f"{ps(float(match.group(1)))} (limit {ps(float(match.group(2)))}) at {match.group(3)}, "
                    f"{match.group(6)} of {match.group(7)} over, {status}", report.source)
    for mode in MODES:
        status, match = report.item("clocks", f"slew/{mode}/TT", r"([\d.]+) ps \(at most ([\d.]+)\), (\S+); (\d+) of (\d+) pins over")
        add("clock slew", f"register clock pins {mode} TT",
            f"{match.group(1)} ps (limit {match.group(2)}) at {match.group(3)}, {match.group(4)} of {match.group(5)} over, {status}",
            report.source)


# Own clock check on the final database

def clock_check():
    say("own clock check")
    for mode in MODES:
        for corner, role in CLOCK_CHECK_CORNERS:
            source = f"{LOGS}/clock_check_{mode}_{role}.log"
            text = read(source)
            for clock in ("core_clk", "ring_clk"):
                match = find(rf"^clock_check: {clock} (\d+) tree pins, (\d+) sinks, port slew ([\d.]+) ps, "
                             rf"worst slew ([\d.]+) ps at (\S+)$", text, source, f"tree line of {clock}")
                skew = find(rf"^clock_check: {clock} (\d+) flops, insertion delay ([\d.]+) to ([\d.]+) ps, "
                            rf"mean ([\d.]+) ps, skew ([\d.]+) ps$", text, source, f"skew line of {clock}")
                pin = match.group(5).replace("\\", "")
                add("own clock check", f"{clock} {mode} {corner}",
                    f"{int(match.group(1)):,} tree pins, worst {match.group(4)} ps at {pin}, skew {skew.group(5)} ps",
                    source)
            result = find(r"^clock_check: (passed|failed.*)$", text, source, "verdict")
            add("own clock check", f"verdict {mode} {corner}", result.group(1), source)


# Setup, hold and data slew

def timing_summary(report):
    say("setup, hold and data slew")
    for check in ("setup", "hold"):
        for mode in MODES:
            for corner in CORNERS:
                status, match = report.item("slack", f"{check}/{mode}/{corner}", r"([-\d.e]+) ns \(at least 0\), (\S+) to (\S+)")
                add("slack", f"worst {check} {mode} {corner}",
                    f"{ps(float(match.group(1)))}, {match.group(2)} to {match.group(3)}, {status}", report.source)
    for mode in MODES:
        for corner in CORNERS:
            status, match = report.item("electrical", f"slew/{mode}/{corner}",
                                        r"(\d+) pins over; worst (\S+) ([\d.]+) ns \(at most ([\d.]+)\)")
            add("data slew", f"worst {mode} {corner}",
                f"{ps(float(match.group(3)))} at {match.group(2)} (limit {ps(float(match.group(4)))}), "
                f"{match.group(1)} pins over, {status}", report.source)


# Port budgets

def port_budgets(report, timing):
    say("port budget slacks")
    setup = timing["func", "SS"].port_paths()
    hold = timing["func", "FF"].port_paths()
    for name, _ in INTERFACES:
        for label, paths, check in (("setup SS", setup, "setup"), ("hold FF", hold, "hold")):
            for side in ("in", "out"):
                path = worst_of(paths, check, side, lambda port: interface_of(port) == name)
                add("port budget", f"{name} func {label} {side}", path_text(path),
                    timing["func", "SS" if check == "setup" else "FF"].source)

    # Name each input pin, because a register lists only its own worst path.
    clock_ports = set(timing["func", "SS"].periods)
    inputs = sorted({base_name(port) for port, direction in timing["func", "SS"].ports.items()
                     if direction == "input" and port not in clock_ports})
    for corner in CORNERS:
        paths = timing["func", corner].port_paths()
        for port in inputs:
            path = worst_of(paths, "setup", "in", lambda start: base_name(start) == port)
            add("port inputs", f"{port} func setup {corner}", path_text(path), timing["func", corner].source)
    ls_other = worst_of(setup, "setup", "in", lambda port: interface_of(port) == "ls_" and port != "ls_wr_ready")
    add("port inputs", "ls_ without ls_wr_ready, func setup SS", path_text(ls_other), timing["func", "SS"].source)

    for mode in MODES:
        for corner in CORNERS:
            paths = timing[mode, corner].port_paths()
            for side in ("in", "out"):
                path = worst_of(paths, "hold", side, lambda port: True)
                add("port hold", f"every port {mode} {corner} {side}", path_text(path), timing[mode, corner].source)
    reset = worst_of(timing["shift", "FF"].port_paths(), "hold", "in", lambda port: port == "core_rst_n")
    add("port hold", "core_rst_n shift FF", path_text(reset), timing["shift", "FF"].source)


# Power on the workload and the macro adders

def power(report):
    say("power on the workload")
    for name in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                 "leakage_power_mw", "internal_power_mw", "switching_power_mw"):
        add("power", name, f"{report.figure(name):.3f} mW", report.source)
    add("power", "supply current at 0.7 V", f"{report.figure('power_mw') / 0.7:.1f} mA", report.source)
    add("power", "workload", f"{report.figure('workload_ns'):,.1f} ns, {report.figure('workload_energy_nj'):,.1f} nJ",
        report.source)
    status, match = report.item("power", "total", r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)")
    add("power", "run, mode and corner", f"{match.group(2)}, {match.group(3)}, {match.group(4)}", report.source)

    source = f"{SIGNOFF}/power/instances.tsv"
    liberty = {}
    for line in read(source).splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{source}: unreadable line: {line[:120]}")
        if fields[1].startswith("fakeram7_"):
            count, total = liberty.get(fields[1], (0, 0.0))
            liberty[fields[1]] = (count + 1, total + float(fields[5]) * 1000)
    try:
        with open(LIMITS, "rb") as handle:
            adders = tomllib.load(handle)["power"]["macro_mw"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"{LIMITS}: no [power] macro_mw table ({error})")
    added_total = 0.0
    for cell in ("fakeram7_64x256", "fakeram7_256x32"):
        if cell not in liberty:
            fail(f"{source}: no {cell} instances")
        if cell not in adders:
            fail(f"{LIMITS}: no macro_mw.{cell}")
        count, total = liberty[cell]
        added = count * adders[cell]
        added_total += added
        add("power", f"{count} x {cell}, Liberty / added / sum",
            f"{total:.3f} / {added:.3f} / {total + added:.3f} mW", f"{source}, signoff/pupuke_dbf.limits.toml")

    # Check that the adders account for the rest of the reported macro power.
    liberty_total = sum(total for _, total in liberty.values())
    if abs(liberty_total + added_total - report.figure("macro_power_mw")) > 0.01:
        fail(f"{source}: macro Liberty power {liberty_total:.3f} mW and adders {added_total:.3f} mW "
             f"do not make up macro_power_mw {report.figure('macro_power_mw'):.3f} mW")


# Vt mix and leakage at SS

def vt_mix():
    say("Vt mix")
    source = f"{LOGS}/vt_mix_6_final.log"
    text = read(source)
    for group in ("SLVT", "LVT", "RVT", "standard cells"):
        match = find(rf"^vt_mix: {group}\s+(\d+)\s+([\d.]+)%.*?([\d.]+)\s+([\d.]+)$", text, source, f"{group} row")
        add("vt mix", group, f"{int(match.group(1)):,} cells, {match.group(2)}%, {match.group(3)} mW at SS", source)
    match = find(r"^vt_mix: macros\s+(\d+)\s+([\d.]+)\s+([\d.]+)$", text, source, "macros row")
    add("vt mix", "macros", f"{match.group(1)} macros, {match.group(2)} mW at SS", source)
    match = find(r"^vt_mix: total\s+([\d.]+)\s+([\d.]+)$", text, source, "total row")
    add("vt mix", "total leakage", f"{match.group(1)} mW at SS, {match.group(2)} mW at TT", source)
    add("vt mix", "verdict", find(r"^vt_mix: (passed|failed.*)$", text, source, "verdict").group(1), source)


# Static IR drop

def ir_drop(report):
    say("IR drop")
    for rail in ("VDD", "VSS"):
        status, match = report.item("ir", f"drop/{rail}", r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)")
        percent, limit, millivolts = (float(match.group(index)) for index in (1, 2, 3))
        supply = millivolts / percent * 100
        left = limit / 100 * supply - millivolts
        add("ir drop", rail,
            f"{millivolts:.2f} mV ({percent:.2f}%) at {match.group(4)} ({match.group(5)}, {match.group(6)}), "
            f"left to the top {left:.1f} mV ({limit - percent:.2f}%) of {limit * supply / 100:.0f} mV, {status}",
            report.source)
    notes = report.check("ir").get("notes", [])
    if not notes:
        fail(f"{report.source}: no notes in check 'ir'")
    add("ir drop", "supplies", notes[0], report.source)


# Scan chains of the final netlist

def scan(report, timing):
    say("scan chains")
    source = "checks/scan_shift/trace.log"
    text = read(source)
    chains = re.findall(r"^scan_trace: chain (\d+): (\d+) flops, \d+ inversions, \d+ buffers or inverters, (\d+) lockup latches$",
                        text, re.MULTILINE)
    if len(chains) != 8:
        fail(f"{source}: {len(chains)} chain lines, not 8")
    for chain, flops, latches in chains:
        add("scan", f"chain {chain}", f"{int(flops):,} flops, {latches} lockup latches", source)

    source = "checks/scan_shift/scan_shift.log"
    text = read(source)
    cycles = find(r"^scan_shift: (\d+) shift cycles through chains", text, source, "shift cycle line").group(1)
    errors = find(r"^scan_shift: \d+ bits checked per chain at least, (\d+) errors$", text, source, "error count").group(1)
    result = find(r"^scan_shift: (passed|failed.*)$", text, source, "verdict").group(1)
    add("scan", "shift simulation", f"{cycles} shift cycles, {errors} errors, {result}", source)

    source = f"{REPORTS}/scan_chains.txt"
    entries = []
    for line in read(source).splitlines():
        fields = line.split()
        if len(fields) != 3:
            fail(f"{source}: unreadable line: {line[:120]}")
        entries.append((int(fields[0]), int(fields[1]), fields[2].replace("\\", "")))
    add("scan", "flops in the stitching list", f"{len(entries):,} (registers {report.figure('registers'):,})", source)

    # Split chain 7 by clock domain, with the ring_clk registers of the sign-off timing.
    ring = {re.sub(r"/CLK$", "", pin) for pin, _ in timing["func", "SS"].sinks.get("ring_clk", [])}
    last = sorted((position, name) for chain, position, name in entries if chain == 7)
    domains = ["ring_clk" if name in ring else "core_clk" for _, name in last]
    core = domains.count("core_clk")
    order = "core_clk first, then ring_clk" if domains == sorted(domains) else "interleaved"
    add("scan", "chain 7 by clock", f"{core:,} core_clk flops, {len(domains) - core:,} ring_clk flops, {order}",
        f"{source}, {timing['func', 'SS'].source}")


def main():
    global build
    if len(sys.argv) != 2:
        sys.exit("usage: release_figures.py BUILD_DIR")
    build = sys.argv[1]
    if not os.path.isdir(build):
        fail(f"{build} is not a folder")

    report = Report()
    timing = {(mode, corner): Timing(mode, corner) for mode in MODES for corner in CORNERS}
    verdict(report)
    outline(report)
    pins()
    clocks(report, timing)
    clock_check()
    timing_summary(report)
    port_budgets(report, timing)
    power(report)
    vt_mix()
    ir_drop(report)
    scan(report, timing)

    # Print the table
    header = ("Section", "Figure", "Value", "Source")
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(3)]
    print(f"Figures of {os.path.abspath(build)}")
    print()
    for row in [header, tuple("-" * width for width in widths) + ("-" * 6,)] + rows:
        print("  ".join(cell.ljust(widths[index]) if index < 3 else cell for index, cell in enumerate(row)).rstrip())
    say(f"{len(rows)} figures from {len(sources)} files")


if __name__ == "__main__":
    main()
