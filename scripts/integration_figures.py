#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import sys

NUMBER = r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?"
CHECKS = ("slack", "clocks", "power", "ir", "corners", "placement")
RAN = ("pass", "fail", "open")
CORNERS = ("slow", "typ", "fast")
MARKERS = ("outline", "timing", "clocks", "power", "drop")


class Fault(Exception):
    pass


def table(title, header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "   " + " ".join("=" * width for width in widths)
    line = lambda cells: ("   " + " ".join(cell.ljust(width) for cell, width in zip(cells, widths))).rstrip()
    return [f".. table:: {title}", "", rule, line(header), rule, *map(line, rows), rule, ""]


def number(text, unit, where):
    match = re.match(rf"({NUMBER}) {re.escape(unit)}(?![A-Za-z])", text)
    if not match:
        raise Fault(f"{where}: no figure in {unit} at the start of '{text}'")
    return float(match.group(1))


def limit(text, where):
    match = re.search(rf"\(at (?:most|least) ({NUMBER})\)", text)
    if not match:
        raise Fault(f"{where}: no limit in '{text}'")
    return float(match.group(1))


class Report:
    def __init__(self, level, path, commit):
        try:
            with open(path) as file:
                self.data = json.load(file)
        except (OSError, ValueError) as error:
            raise Fault(f"{level}: report {path} not read ({error})")
        self.level = level
        self.path = path
        if self.data.get("name") != level:
            raise Fault(f"{level}: {path} is the report of {self.data.get('name')}")
        not_run = self.data.get("not_run") or []
        checks = self.data.get("checks") or {}
        for name in CHECKS:
            check = checks.get(name)
            if check is None:
                raise Fault(f"{level}: check {name} is absent from {path}")
            if name in not_run or check.get("status") not in RAN:
                raise Fault(f"{level}: check {name} was not run ({check.get('status')}) in {path}")
            if not check.get("items"):
                raise Fault(f"{level}: check {name} has no items in {path}")
        self.checks = checks
        self.commit = commit or (self.data.get("inputs") or {}).get("commit")
        if not self.commit:
            raise Fault(f"{level}: no commit in the inputs of {path}, so it must be given")
        self.verdict = self.data.get("verdict", "")
        if self.verdict not in ("PASS", "OPEN", "FAIL"):
            raise Fault(f"{level}: verdict '{self.verdict}' in {path}")

    def items(self, check):
        found = {}
        for item in self.checks[check]["items"]:
            if not isinstance(item, dict) or not all(isinstance(item.get(key), str) for key in ("name", "text")):
                raise Fault(f"{self.level}: an item of check {check} not parsed: {item}")
            found[item["name"]] = (item.get("status", ""), item["text"])
        return found

    def figure(self, name):
        value = (self.data.get("figures") or {}).get(name)
        if not isinstance(value, (int, float)):
            raise Fault(f"{self.level}: figure {name} missing from {self.path}")
        return float(value)

    def source(self):
        return f"sign-off run ``{self.path}``, verdict {self.verdict}, commit {self.commit}"

    def typical(self):
        status, text = self.items("power").get("total", ("", ""))
        match = re.search(r"corner (\S+)$", text)
        if not match:
            raise Fault(f"{self.level}: power item 'total' names no corner: '{text}'")
        return match.group(1)

    def rc_notes(self):
        return [note for note in self.checks["corners"].get("notes", []) if "RC" in note]

    def not_passed(self):
        return [f"{name} ({check['status']})" for name, check in self.checks.items()
                if check.get("status") in ("fail", "open")]


class Power:
    def __init__(self, level, path):
        try:
            with open(path) as file:
                lines = file.read().splitlines()
        except OSError as error:
            raise Fault(f"{level}: power figures {path} not read ({error})")
        self.level = level
        self.path = path
        self.figures = {}
        self.sources = {}
        for line in lines:
            words = line.split(maxsplit=2)
            if words[:1] == ["FAIL"]:
                raise Fault(f"{level}: {path} holds a failure: {line}")
            if words[:1] == ["FIGURE"]:
                if len(words) != 3 or not re.fullmatch(NUMBER, words[2]):
                    raise Fault(f"{level}: figure line not parsed in {path}: '{line}'")
                self.figures[words[1]] = float(words[2])
            elif words[:1] == ["SOURCE"]:
                if len(words) != 3:
                    raise Fault(f"{level}: source line not parsed in {path}: '{line}'")
                self.sources[words[1]] = words[2]
        if f"power_corners: {level}, 3 corners" not in lines:
            raise Fault(f"{level}: {path} is not the output of a finished power_corners.sh run on {level}")
        keys = ("database", "database_sha256", "commit", "workload_window", "idle_window")
        for key in (*keys, *(f"corner_{corner}" for corner in CORNERS)):
            if key not in self.sources:
                raise Fault(f"{level}: SOURCE {key} missing from {path}")
        for corner in CORNERS:
            for name in ("power_{}_workload_mw", "power_{}_idle_mw", "leakage_{}_workload_mw", "leakage_{}_idle_mw"):
                if name.format(corner) not in self.figures:
                    raise Fault(f"{level}: FIGURE {name.format(corner)} missing from {path}")

    def corner(self, corner):
        text = self.sources[f"corner_{corner}"]
        words = text.split()
        values = dict(zip(words[1::2], words[2::2]))
        keys = ("nom_voltage", "nom_temperature", "wire_factor")
        if len(words) != 7 or any(not re.fullmatch(NUMBER, values.get(key, "")) for key in keys):
            raise Fault(f"{self.level}: corner line not parsed in {self.path}: '{text}'")
        return (words[0], *(float(values[key]) for key in keys))


def outline(reports):
    rows = []
    for report in reports:
        value = report.figure
        rows.append([report.level, f"{value('die_width_um'):,.3f} x {value('die_height_um'):,.3f}",
                     f"{value('die_area_um2'):,.1f}", f"{value('core_width_um'):,.3f} x {value('core_height_um'):,.3f}",
                     f"{value('core_area_um2'):,.1f}", f"{value('placed_cells'):,.0f}",
                     f"{value('utilisation_pct'):.1f}"])
    lines = table("Outline and area after routing", ["Level", "Die (um)", "Die area (um2)", "Core (um)",
                                                     "Core area (um2)", "Placed cells", "Utilization (%)"], rows)
    lines += [f"From the {report.source()}." for report in reports]
    return lines + [""]


def timing(report):
    items = report.items("slack")
    order = []
    for name in items:
        parts = name.split("/")
        if len(parts) == 3 and (parts[1], parts[2]) not in order:
            order.append((parts[1], parts[2]))
    if not order:
        raise Fault(f"{report.level}: no slack items by mode and corner")
    typical = report.typical()
    estimate = bool(report.rc_notes())
    rows = []
    for mode, corner in order:
        slack = {}
        for kind in ("setup", "hold"):
            found = []
            for name in (f"{kind}/{mode}/{corner}", f"output_{kind}/{mode}/{corner}"):
                if name in items:
                    found.append((number(items[name][1], "ns", f"{report.level} {name}"), items[name][0]))
            if not found or f"{kind}/{mode}/{corner}" not in items:
                raise Fault(f"{report.level}: slack item {kind}/{mode}/{corner} missing")
            worst = min(found)
            figure = (report.data.get("figures") or {}).get(f"{kind}_slack_{mode}_{corner}_ns")
            if isinstance(figure, (int, float)) and abs(figure - worst[0]) > 1e-4:
                raise Fault(f"{report.level}: {kind} slack {mode} {corner} is {worst[0]} in the items, "
                            f"{figure} in the figures")
            slack[kind] = worst
        marker = " (estimate)" if estimate and corner != typical else ""
        failed = [kind for kind in ("setup", "hold") if slack[kind][1] != "pass"]
        rows.append([mode, corner + marker, f"{slack['setup'][0]:+.4f}", f"{slack['hold'][0]:+.4f}",
                     " and ".join(failed) + " not passed" if failed else "pass"])
    lines = table(f"{report.level} worst slack", ["Mode", "Corner", "Setup (ns)", "Hold (ns)", "Status"], rows)
    lines += [f"From the {report.source()}. Setup includes the paths to output ports, hold likewise."]
    if estimate:
        lines += ["Estimates rest on the nominal extraction rules. The sign-off command notes: "
                  + "; ".join(report.rc_notes()) + "."]
    return lines + [""]


def clocks(report):
    items = report.items("clocks")
    rows = []
    for name, (status, text) in items.items():
        parts = name.split("/")
        if parts[0] != "port_skew" or len(parts) != 4 or parts[1] != "func":
            continue
        where = f"{report.level} {name}"
        match = re.search(rf"mean ({NUMBER}); (\d+) of (\d+) port registers over", text)
        if not match:
            raise Fault(f"{report.level}: clock item {name} not parsed: '{text}'")
        rows.append([parts[3], parts[2], f"{float(match.group(1)):.3f}", f"{number(text, 'ns', where):.3f}",
                     f"{limit(text, where):.3f}", match.group(3), status])
    if not rows:
        raise Fault(f"{report.level}: no port_skew items of the func mode")
    rows.sort(key=lambda row: row[0])
    slews = [(name, text) for name, (status, text) in items.items() if name.startswith("slew/func/")]
    if not slews:
        raise Fault(f"{report.level}: no slew item of the func mode")
    header = ["Clock", "Corner", "Mean arrival (ns)", "Largest offset (ns)", "Limit (ns)", "Port registers", "Status"]
    lines = table(f"{report.level} clock arrival at the port registers, functional mode", header, rows)
    name, text = slews[0]
    where = f"{report.level} {name}"
    lines += [f"From the {report.source()}. The worst clock-pin slew at {name.split('/')[2]} is "
              f"{number(text, 'ps', where):.1f} ps (at most {limit(text, where):g} ps).", ""]
    return lines


def power(report, corners):
    items = report.items("power")
    status, text = items.get("total", ("", ""))
    run = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", text)
    if not run:
        raise Fault(f"{report.level}: power item 'total' not parsed: '{text}'")
    value = report.figure
    rows = [[name, f"{value(key):.3f}"] for name, key in (
        ("total", "power_mw"), ("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
        ("leakage", "leakage_power_mw"), ("clock network", "clock_power_mw"), ("sequential", "sequential_power_mw"),
        ("combinational", "combinational_power_mw"))]
    lines = table(f"{report.level} power on the workload, sign-off", ["Part", "Power (mW)"], rows)
    lines += [f"From the {report.source()}, on the bench run {run.group(1)} in mode {run.group(2)} at corner "
              f"{run.group(3)}.", ""]

    rows = []
    estimates = []
    for corner in CORNERS:
        library, voltage, temperature, factor = corners.corner(corner)
        figure = lambda name: corners.figures[name.format(corner)]
        workload = figure("power_{}_workload_mw")
        idle = figure("power_{}_idle_mw")
        marker = ""
        if corner != "typ":
            marker = " (estimate)"
            estimates.append(f"{corner} {factor:g}")
        rows.append([f"{corner}{marker}", f"{voltage:g} V, {temperature:g} C", f"{workload:.3f}", f"{idle:.3f}",
                     f"{100.0 * idle / workload:.1f}", f"{figure('leakage_{}_workload_mw'):.4f}",
                     f"{figure('leakage_{}_idle_mw'):.4f}"])
    header = ["Corner", "Supply, temperature", "Workload (mW)", "Idle (mW)", "Idle share (%)",
              "Leakage, workload (mW)", "Leakage, idle (mW)"]
    lines += table(f"{corners.level} power by corner", header, rows)
    sources = corners.sources
    lines += [f"From ``scripts/power_corners.sh`` on ``{sources['database']}`` at commit {sources['commit']}, over the "
              f"workload window {sources['workload_window']} and the idle window {sources['idle_window']}. Wire "
              f"capacitance over the nominal extraction: {', '.join(estimates)}. The slow and fast rows are estimates, "
              "because the kit's extraction rules hold one corner. At the typical corner the workload takes "
              f"{corners.figures['power_typ_workload_mw']:.3f} mW here and {value('power_mw'):.3f} mW in sign-off.", ""]
    return lines


def drop(reports):
    rows = []
    for report in reports:
        notes = " ".join(report.checks["ir"].get("notes", []))
        feeds = dict((net, points) for net, points in re.findall(r"(\w+) at the (\d+) points of power\.sources", notes))
        for name, (status, text) in sorted(report.items("ir").items()):
            if not name.startswith("drop/"):
                continue
            net = name.split("/", 1)[1]
            where = f"{report.level} {name}"
            match = re.search(rf"({NUMBER}) mV at (\S+) \(({NUMBER}), ({NUMBER})\)", text)
            if not match:
                raise Fault(f"{report.level}: ir item {name} not parsed: '{text}'")
            if net not in feeds:
                raise Fault(f"{report.level}: no feed points of {net} in the ir notes: '{notes}'")
            place = f"{float(match.group(3)):.1f}, {float(match.group(4)):.1f}"
            rows.append([report.level, net, f"{float(match.group(1)):.2f}", f"{number(text, '%', where):.2f}",
                         f"{limit(text, where):g}", feeds[net], place, status])
        if not any(row[0] == report.level for row in rows):
            raise Fault(f"{report.level}: no drop items in the ir check")
    header = ["Level", "Net", "Drop (mV)", "Drop (%)", "Limit (%)", "Feed points", "Worst at (um)", "Status"]
    lines = table("Static drop at the typical corner on the workload", header, rows)
    lines += [f"From the {report.source()}." for report in reports]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Writes the run figures of the integration notes.")
    parser.add_argument("--output", required=True, help="the reStructuredText file to write")
    parser.add_argument("--level", action="append", nargs="+", required=True, metavar="ARGUMENT",
                        help="NAME REPORT POWER [COMMIT]: the level, its report.json, the output of "
                             "power_corners.sh on its routed database, and the commit of the sign-off run "
                             "(default: the report's inputs)")
    arguments = parser.parse_args()
    try:
        reports = []
        corners = []
        for values in arguments.level:
            if len(values) not in (3, 4):
                raise Fault(f"--level takes NAME REPORT POWER [COMMIT], not {' '.join(values)}")
            level, report_path, power_path = values[:3]
            reports.append(Report(level, report_path, values[3] if len(values) == 4 else None))
            corners.append(Power(level, power_path))
            inputs = reports[-1].data.get("inputs") or {}
            databases = [digest for path, digest in inputs.items() if path.endswith(".odb")]
            if databases and corners[-1].sources["database_sha256"] not in databases:
                raise Fault(f"{level}: {power_path} comes from another database than the sign-off run in {report_path}")

        parts = {"outline": outline(reports), "timing": [], "clocks": [], "power": [], "drop": drop(reports)}
        for report, power_figures in zip(reports, corners):
            parts["timing"] += timing(report)
            parts["clocks"] += clocks(report)
            parts["power"] += power(report, power_figures)
        for report in reports:
            left = report.not_passed()
            parts["outline"] += [f"The sign-off run of {report.level} gave {report.verdict}"
                                 + (f", with these checks not passed: {', '.join(left)}." if left else "."), ""]
    except Fault as fault:
        print(f"integration_figures: {fault}", file=sys.stderr)
        return 1

    command = " ".join(shlex.quote(word) for word in ["scripts/integration_figures.py", *sys.argv[1:]])
    lines = [f".. generated by scripts/integration_figures.py, not to be edited: {command}", ""]
    for marker in MARKERS:
        lines += [f".. figures {marker}", "", *parts[marker]]
    lines += [".. figures end", ""]
    temporary = arguments.output + ".new"
    with open(temporary, "w") as file:
        file.write("\n".join(lines))
    os.replace(temporary, arguments.output)
    print(f"integration_figures: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
