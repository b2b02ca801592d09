#!/usr/bin/env python3
# ============================================================================
# release_tables.py    Release document tables from a sign-off build
# ============================================================================
import argparse
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap

LEVELS    = ("nbic_port", "nbic_top")
PARTITION = "nbic_port"
TOP       = "nbic_top"
CORNERS   = ("SS", "TT", "FF")
MODES     = ("func", "shift")
STATUSES  = ("pass", "open", "fail", "n/a")
ROOT      = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

SLACK_CHECKS = {
    "setup":        "setup",
    "hold":         "hold",
    "output_setup": "output setup",
    "output_hold":  "output hold",
    "recovery":     "recovery",
    "pulse_width":  "pulse width",
    "min_period":   "minimum period",
}


class ReportError(Exception):
    pass


def fail(path, message):
    raise ReportError(f"{path}: {message}")


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def read_lines(path):
    if not os.path.isfile(path):
        fail(path, "missing")
    with open(path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not any(line.strip() for line in lines):
        fail(path, "empty")
    return lines


def read_report(path):
    if not os.path.isfile(path):
        fail(path, "missing")
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            fail(path, f"cannot be parsed ({error})")
    for key in ("name", "verdict", "figures", "checks", "inputs"):
        if key not in report:
            fail(path, f"has no {key}")
    return report


def figure(report, path, name):
    value = report["figures"].get(name)
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        fail(path, f"has no figure {name}")
    return value


def check(report, path, name):
    entry = report["checks"].get(name)
    if not isinstance(entry, dict) or "status" not in entry or "items" not in entry:
        fail(path, f"has no check {name}")
    return entry


def items(report, path, name):
    found = {}
    for item in check(report, path, name)["items"]:
        if not {"name", "status", "text"} <= item.keys():
            fail(path, f"has an item of the check {name} without name, status or text")
        found[item["name"]] = item
    return found


def item(report, path, name, item_name):
    found = items(report, path, name)
    if item_name not in found:
        fail(path, f"check {name} has no item {item_name}")
    return found[item_name]


def clocks_of(report, path):
    names = []
    for key in report["figures"]:
        match = re.fullmatch(r"period_(\w+)_ns", key)
        if match and match.group(1) != "scan_clk":
            names.append(match.group(1))
    if not names:
        fail(path, "has no clock period figure")
    return names


# ----------------------------------------------------------------------------
# check_targets report
# ----------------------------------------------------------------------------
TARGET_ROW = re.compile(
    r"(?P<item>\S.*?)\s{2,}(?P<ss>-?[\d.]+ (?:ps|%))"
    r"(?:\s+(?P<ff>-?[\d.]+ (?:ps|%)))?"
    r"\s+(?P<limit>\S.*?)\s{2,}(?P<verdict>PASS|FAIL|info)")


def read_targets(path, level):
    lines = [line for line in read_lines(path) if line.strip()]
    if not lines[0].startswith(f"check_targets: {level}, "):
        fail(path, f"does not begin with the check_targets line of {level}")
    if len(lines) < 3 or not lines[1].startswith("item "):
        fail(path, "has no column header")
    last = lines[-1]
    if last == f"check_targets: {level} passed":
        failures = 0
    else:
        match = re.fullmatch(rf"check_targets: {level}, (\d+) failures?", last)
        if not match:
            fail(path, "does not end with the check_targets verdict (cut short?)")
        failures = int(match.group(1))
    rows = []
    for line in lines[2:-1]:
        match = TARGET_ROW.fullmatch(line)
        if not match:
            fail(path, f"cannot parse the line '{line.strip()}'")
        rows.append(match.groupdict())
    failed = [row for row in rows if row["verdict"] == "FAIL"]
    if len(failed) != failures:
        fail(path, f"counts {failures} failures but has {len(failed)} FAIL lines")
    return {"path": path, "rows": rows, "failures": failures}


def target_row(targets, name):
    for row in targets["rows"]:
        if row["item"] == name or re.fullmatch(re.escape(name) + r" \(\d+ sinks\)", row["item"]):
            return row
    fail(targets["path"], f"has no line for {name}")


def number(text, path):
    match = re.fullmatch(r"(-?[\d.]+) (?:ps|%)", text)
    if not match:
        fail(path, f"cannot read the value '{text}'")
    return match.group(1)


def limit_of(text):
    text = re.sub(r" (ps|%)$", "", text)
    return "none" if text == "-" else text


# ----------------------------------------------------------------------------
# Other reports
# ----------------------------------------------------------------------------
def read_partition_count(path):
    counts = []
    for line in read_lines(path):
        match = re.fullmatch(rf"\s+(\d+)\s+\S+\s+{PARTITION}", line)
        if match:
            counts.append(int(match.group(1)))
    if len(counts) != 1:
        fail(path, f"has no single cell count of {PARTITION}")
    return counts[0]


def read_sweep(path):
    for line in read_lines(path):
        match = re.fullmatch(r"sweep cycles: measured (\d+), SWEEP_CYCLES (\d+)", line.strip())
        if match:
            return int(match.group(1)), int(match.group(2))
    fail(path, "has no 'sweep cycles' line")


def read_handoff_offsets(path):
    lines = [line for line in read_lines(path) if line.strip()]
    if not lines[0].startswith(f"handoff offsets: {TOP}, "):
        fail(path, f"does not begin with the hand-off offsets line of {TOP}")
    if not re.fullmatch(rf"handoff offsets: {TOP} passed|handoff offsets: {TOP}, \d+ failures?", lines[-1]):
        fail(path, "does not end with the hand-off offsets verdict (cut short?)")
    entries = []
    for line in lines[1:-1]:
        fields = line.split()
        entry = re.fullmatch(r"(\S+\*\S*), .+", line)
        if entry:
            entries.append({"pattern": entry.group(1), "pins": []})
        elif len(fields) == 8 and fields[7] in ("PASS", "FAIL") and entries:
            try:
                values = [float(field) for field in fields[2:7]]
            except ValueError:
                fail(path, f"cannot parse the line '{line.strip()}'")
            entries[-1]["pins"].append((fields[0], values, fields[7]))
        elif not (line.startswith(("clock pin ", "Offsets in ps", "Slacks in ps"))):
            fail(path, f"cannot parse the line '{line.strip()}'")
    if not entries or not all(entry["pins"] for entry in entries):
        fail(path, "has a schedule entry without pins")
    return entries


def read_liberty_checks(path):
    results = []
    subject = None
    for line in read_lines(path):
        header = re.fullmatch(r"liberty_check: (\S+) against (\S+), \S+ \S+", line)
        result = re.fullmatch(
            r"liberty_check: (\S+) (passed|\d+ failures?), (\d+) arcs compared, "
            r"largest difference ([\d.]+) ps", line)
        if header:
            subject = header.groups()
        elif result:
            if not subject or subject[0] != result.group(1):
                fail(path, f"has a result for {result.group(1)} without its header")
            failures = 0 if result.group(2) == "passed" else int(result.group(2).split()[0])
            results.append({"model": subject[0], "against": subject[1], "arcs": int(result.group(3)),
                            "failures": failures, "difference": result.group(4)})
            subject = None
    if subject:
        fail(path, f"ends before the result for {subject[0]} (cut short?)")
    if not results:
        fail(path, "has no liberty_check result")
    return results


def require_models(path, results):
    compared = {result["model"] for result in results}
    for level in LEVELS:
        for corner in CORNERS:
            if f"{level}_{corner}.lib" not in compared:
                fail(path, f"has no result for {level}_{corner}.lib")


def check_revision(revision, reports):
    known = subprocess.run(["git", "-C", ROOT, "rev-parse", "--verify", "--quiet", f"{revision}^{{commit}}"],
                           capture_output=True)
    if known.returncode != 0:
        raise ReportError(f"revision {revision} is not in the repository at {ROOT}")
    for level, (path, report) in reports.items():
        for name, digest in sorted(report["inputs"].items()):
            if name.startswith("build/"):
                continue
            shown = subprocess.run(["git", "-C", ROOT, "show", f"{revision}:{name}"],
                                   capture_output=True)
            if shown.returncode != 0:
                fail(path, f"input {name} is not in revision {revision}")
            if hashlib.sha256(shown.stdout).hexdigest() != digest:
                fail(path, f"input {name} differs from revision {revision}")


# ----------------------------------------------------------------------------
# Formatting
# ----------------------------------------------------------------------------
def table(header, rows):
    for row in rows:
        if len(row) != len(header) or not all(str(cell).strip() for cell in row):
            raise ReportError(f"table row {row} is incomplete")
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    lines.append("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def paragraph(text):
    return textwrap.wrap(text, width=78, break_on_hyphens=False, break_long_words=False)


def section(name, sentence, header=None, rows=None):
    lines = [f".. section {name} begin", ""] + paragraph(sentence) + [""]
    if header:
        lines += table(header, rows) + [""]
    return lines + [f".. section {name} end", ""]


def literal(text):
    return f"``{text}``"


def picoseconds(seconds_ns, signed=True):
    value = seconds_ns * 1000.0
    return f"{value:+.1f}" if signed else f"{value:.1f}"


def count(value):
    return f"{int(value):,}"


def slack_value(text, path, name):
    match = re.match(r"(-?[\d.eE+-]+) ns \(at least ", text)
    if not match:
        fail(path, f"cannot read the slack of {name}")
    return float(match.group(1))


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def size_sections(run, reports, partitions):
    port_path, port = reports[PARTITION]
    top_path, top = reports[TOP]
    port_synth = figure(port, port_path, "synth_cells")
    port_placed = figure(port, port_path, "placed_cells")
    top_synth = figure(top, top_path, "synth_cells")
    top_placed = figure(top, top_path, "placed_cells")
    cells = [
        [f"{PARTITION}, each of {partitions}", count(port_synth), count(port_placed)],
        [TOP, count(top_synth), count(top_placed)],
        ["all levels", count(partitions * port_synth + top_synth),
         count(partitions * port_placed + top_placed)],
    ]
    outlines = []
    for level in LEVELS:
        path, report = reports[level]
        outlines.append([
            level,
            f"{figure(report, path, 'die_width_um'):.3f} x {figure(report, path, 'die_height_um'):.3f}",
            f"{figure(report, path, 'die_area_um2'):,.1f}",
            f"{figure(report, path, 'core_width_um'):.3f} x {figure(report, path, 'core_height_um'):.3f}",
            f"{figure(report, path, 'core_area_um2'):,.1f}",
            f"{figure(report, path, 'utilisation_pct'):.1f}%",
        ])
    return (section("cells",
                    f"The cell counts of run {run} at synthesis and after placement are listed below. "
                    f"The top's counts leave out the cells inside its partitions.",
                    ["Level", "Cells, synthesis", "Cells, placed"], cells)
            + section("outline",
                      f"The outlines of both levels in run {run} are listed below, with the "
                      f"utilization of the core that sign-off measured.",
                      ["Level", "Die (um)", "Die area (um2)", "Core (um)", "Core area (um2)", "Utilization"],
                      outlines))


def sweep_section(run, reports, workload_path):
    top_path, top = reports[TOP]
    measured, register = read_sweep(workload_path)
    if measured != figure(top, top_path, "bench_sweep_cycles"):
        fail(workload_path, "measures another sweep than the report's bench_sweep_cycles")
    rows = [["SWEEP_CYCLES", count(register)], ["testbench measurement", count(measured)]]
    return section("sweep",
                   f"One default sweep of the top testbench (test workload) in the sign-off of run {run} "
                   f"gave the counts below.",
                   ["Item", "clk_core cycles"], rows)


def verdict_section(run, reports):
    rows = []
    version = None
    for level in LEVELS:
        path, report = reports[level]
        version = report.get("version", version)
        tally = dict.fromkeys(STATUSES, 0)
        missed = []
        for name, entry in report["checks"].items():
            status = check(report, path, name)["status"]
            if status not in tally:
                fail(path, f"check {name} has the unknown status {status}")
            tally[status] += 1
            if status in ("open", "fail"):
                names = [entry_item["name"] for entry_item in entry["items"] if entry_item["status"] != "pass"]
                missed.append(f"{name} ({', '.join(names)})" if names else name)
        rows.append([level, report["verdict"], tally["pass"], tally["open"], tally["fail"], tally["n/a"],
                     ", ".join(missed) or "none"])
    if not version:
        fail(reports[TOP][0], "has no version")
    return section("verdict",
                   f"The verdicts of sign-off {version} on both levels in run {run} are listed below, "
                   f"with the checks that did not pass.",
                   ["Level", "Verdict", "Passed", "Open", "Failed", "Not applicable", "Not passed"], rows)


def is_clock_row(row):
    return re.match(r"\S+ (insertion \(\d+ sinks\)|skew)$", row["item"]) is not None


def target_sections(run, targets):
    summary = []
    cells = []
    for level in LEVELS:
        report = targets[level]
        judged = [row for row in report["rows"] if row["verdict"] in ("PASS", "FAIL")]
        failed = [re.sub(r" \(\d+ sinks\)$", "", row["item"]) for row in judged if row["verdict"] == "FAIL"]
        summary.append([level, len(judged), len(failed), ", ".join(failed) or "none",
                        "FAIL" if failed else "PASS"])
        for row in report["rows"]:
            if is_clock_row(row) or row["item"].startswith(("schedule ", "offset ")):
                continue
            value = row["ss"] if not row["ff"] else f"{row['ss']} (SS), {row['ff']} (FF)"
            cells.append([level, row["item"], value, row["limit"], row["verdict"]])
    return (section("targets",
                    f"The verdicts of make targets on the finished levels of run {run} are listed below.",
                    ["Level", "Items judged", "Failed", "Failed items", "Verdict"], summary)
            + section("cell_targets",
                      f"The cell targets that make targets checked in run {run} are listed below.",
                      ["Level", "Item", "Value", "Limit", "Verdict"], cells))


def clock_section(run, reports, targets):
    rows = []
    for level in LEVELS:
        path, report = reports[level]
        report_targets = targets[level]
        for clock in clocks_of(report, path):
            insertion = target_row(report_targets, f"{clock} insertion")
            skew = target_row(report_targets, f"{clock} skew")
            sinks = re.search(r"\((\d+) sinks\)", insertion["item"]).group(1)
            for row in (insertion, skew):
                if not row["ff"]:
                    fail(report_targets["path"], f"has no FF value for {row['item']}")
            verdicts = {insertion["verdict"], skew["verdict"]}
            if len(verdicts) == 1:
                verdict = insertion["verdict"]
            else:
                verdict = f"insertion {insertion['verdict']}, skew {skew['verdict']}"
            source = report_targets["path"]
            rows.append([level, clock, sinks,
                         number(insertion["ss"], source), number(insertion["ff"], source),
                         limit_of(insertion["limit"]),
                         number(skew["ss"], source), number(skew["ff"], source), limit_of(skew["limit"]),
                         verdict])
    return section("clocks",
                   f"The clock trees as make targets measured them on the finished levels of run {run} "
                   f"are listed below, in ps.",
                   ["Level", "Clock", "Sinks", "Insertion SS", "Insertion FF", "Insertion limit",
                    "Skew SS", "Skew FF", "Skew limit", "Verdict"], rows)


PORT_SKEW = re.compile(
    r"(?P<spread>[\d.eE+-]+) ns \(at most (?P<limit>[\d.]+)\), \S+ at [\d.]+, "
    r"mean (?P<mean>[\d.]+); \d+ of (?P<registers>\d+) port registers over")


def port_clock_section(run, reports):
    rows = []
    for level in LEVELS:
        path, report = reports[level]
        found = items(report, path, "clocks")
        for mode, clocks in (("func", clocks_of(report, path)), ("shift", ["scan_clk"])):
            for clock in clocks:
                cells = []
                limits = set()
                registers = set()
                for corner in CORNERS:
                    name = f"port_skew/{mode}/{corner}/{clock}"
                    if name not in found:
                        fail(path, f"check clocks has no item {name}")
                    match = PORT_SKEW.fullmatch(found[name]["text"])
                    if not match:
                        fail(path, f"cannot parse the clocks item {name}")
                    cells += [picoseconds(float(match.group("mean")), signed=False),
                              picoseconds(float(match.group("spread")), signed=False)]
                    limits.add(picoseconds(float(match.group("limit")), signed=False))
                    registers.add(match.group("registers"))
                rows.append([level, mode, clock, " / ".join(sorted(registers))] + cells
                            + [" / ".join(sorted(limits))])
    return section("port_clocks",
                   f"The clock arrival at the port registers of each level, as sign-off measured it in "
                   f"run {run}, is listed below in ps. The spread is the largest distance of a port "
                   f"register's arrival from the mean.",
                   ["Level", "Mode", "Clock", "Registers", "Mean SS", "Spread SS", "Mean TT", "Spread TT",
                    "Mean FF", "Spread FF", "Spread limit"], rows)


def slew_section(run, reports):
    rows = []
    for level in LEVELS:
        path, report = reports[level]
        slews = {name: entry for name, entry in items(report, path, "clocks").items() if name.startswith("slew/")}
        if not slews:
            fail(path, "check clocks has no slew item")
        for name, entry in slews.items():
            match = re.fullmatch(r"([\d.]+) ps \(at most ([\d.]+)\), (\S+); \d+ of \d+ pins over", entry["text"])
            parts = name.split("/")
            if not match or len(parts) != 3:
                fail(path, f"cannot parse the clocks item {name}")
            rows.append([level, parts[1], parts[2], f"{float(match.group(1)):.1f}", match.group(2),
                         literal(match.group(3))])
    return section("slew",
                   f"The worst clock pin slew of each level in run {run} is listed below, in ps.",
                   ["Level", "Mode", "Corner", "Slew", "Limit", "Pin"], rows)


def offset_sections(run, targets):
    schedules = []
    pins = []
    for level in LEVELS:
        report = targets[level]
        entries = []
        for row in report["rows"]:
            match = re.fullmatch(r"schedule (\S+) \((\d+)\)", row["item"])
            if match:
                entries.append((match.group(1), int(match.group(2)), row))
        offsets = [row for row in report["rows"] if row["item"].startswith("offset ")]
        for pattern, expected, row in entries:
            matched = [offset for offset in offsets if fnmatch.fnmatchcase(offset["item"][7:], pattern)]
            if len(matched) != expected:
                fail(report["path"], f"schedules {expected} pins on {pattern} but measures {len(matched)}")
            scheduled = number(row["ss"], report["path"])
            schedules.append([pattern, expected, scheduled, limit_of(row["limit"]), row["verdict"]])
            for offset in matched:
                if not offset["ff"]:
                    fail(report["path"], f"has no FF value for {offset['item']}")
                pins.append([offset["item"][7:], scheduled, number(offset["ss"], report["path"]),
                             number(offset["ff"], report["path"]), limit_of(offset["limit"]), offset["verdict"]])
        if len(offsets) != sum(expected for _, expected, _ in entries):
            fail(report["path"], "measures an offset that no schedule entry names")
    if not schedules:
        fail(targets[TOP]["path"], "has no offset schedule")
    return (section("schedule",
                    f"The offset schedule that make targets checked in run {run} is listed below, in ps.",
                    ["Clock pins", "Pins", "Scheduled", "Limit", "Verdict"], schedules)
            + section("offsets",
                      f"The offset of each SRAM clock pin from the mean arrival at the registers of its "
                      f"clock, as make targets measured it in run {run}, is listed below in ps with the "
                      f"window that the schedule allows.",
                      ["Clock pin", "Scheduled", "SS", "FF", "Window", "Verdict"], pins))


def handoff_sections(run, offsets_path, liberty_paths):
    rows = []
    for entry in read_handoff_offsets(offsets_path):
        pins = entry["pins"]
        slow = [values[1] for _, values, _ in pins]
        fast = [values[2] for _, values, _ in pins]
        failed = sum(1 for _, _, verdict in pins if verdict == "FAIL")
        rows.append([entry["pattern"], len(pins),
                     f"{min(slow):.1f} to {max(slow):.1f}", f"{min(fast):.1f} to {max(fast):.1f}",
                     f"{min(values[3] for _, values, _ in pins):.1f}",
                     f"{min(values[4] for _, values, _ in pins):.1f}",
                     f"{failed} FAIL" if failed else "PASS"])
    models = []
    for case, path in liberty_paths:
        results = read_liberty_checks(path)
        if case == "hand-off":
            require_models(path, results)
        for result in results:
            models.append([case, result["model"], result["against"], result["arcs"], result["failures"],
                           f"{result['difference']} ps"])
    return (section("handoff_offsets",
                    f"The offset report of the hand-off in run {run} is summarized below by schedule "
                    f"entry, in ps, with the worst slack of each entry's pins.",
                    ["Clock pins", "Pins", "SS offset", "FF offset", "Setup SS", "Hold FF", "Verdict"], rows)
            + section("models",
                      f"The timing model checks of the hand-off in run {run} are listed below, the bad "
                      f"inputs of make handoff-bad last.",
                      ["Case", "Model", "Compared with", "Arcs", "Failures", "Largest difference"], models))


def timing_sections(run, reports):
    rows = []
    paths = []
    for level in LEVELS:
        path, report = reports[level]
        found = items(report, path, "slack")
        for mode in MODES:
            for kind, label in SLACK_CHECKS.items():
                names = [f"{kind}/{mode}/{corner}" for corner in CORNERS]
                present = [name for name in names if name in found]
                if not present and kind not in ("setup", "hold"):
                    continue
                for name in names:
                    if name not in found:
                        fail(path, f"check slack has no item {name}")
                rows.append([level, mode, label]
                            + [picoseconds(slack_value(found[name]["text"], path, name)) for name in names])
            for kind, corner in (("setup", "SS"), ("hold", "FF")):
                name = f"{kind}/{mode}/{corner}"
                match = re.fullmatch(r"\S+ ns \(at least \S+\), (\S+) to (\S+)", found[name]["text"])
                if not match:
                    fail(path, f"cannot parse the path of the slack item {name}")
                paths.append([level, mode, f"{kind} {corner}",
                              picoseconds(slack_value(found[name]["text"], path, name)),
                              literal(match.group(1)), literal(match.group(2))])
    return (section("timing",
                    f"The worst slack of every timing check of sign-off in run {run} is listed below by "
                    f"level, mode and check, in ps.",
                    ["Level", "Mode", "Check", "SS", "TT", "FF"], rows)
            + section("paths",
                      f"The worst setup path at SS and the worst hold path at FF of each level and mode "
                      f"in run {run} are listed below, with their slack in ps.",
                      ["Level", "Mode", "Check", "Slack", "From", "To"], paths))


def power_section(run, reports, partitions):
    rows = []
    port_path, port = reports[PARTITION]
    for level in LEVELS:
        path, report = reports[level]
        total_text = item(report, path, "power", "total")["text"]
        match = re.fullmatch(r"[\d.]+ mW on the run (\S+), mode (\S+), corner (\S+)", total_text)
        if not match:
            fail(path, "cannot parse the power item total")
        workload, mode, corner = match.groups()
        parts = [figure(report, path, f"{name}_power_mw")
                 for name in ("clock", "sequential", "combinational", "macro", "pad")]
        total = figure(report, path, "power_mw")
        if abs(sum(parts) - total) > 0.01:
            fail(path, "power groups do not add up to power_mw")
        if parts[4] != 0:
            fail(path, "has pad power, which the power table has no column for")
        if check(report, path, "macros")["status"] == "n/a":
            if parts[3] != 0:
                fail(path, "has macro power but no macros")
            macros = inside = "none"
        else:
            inside_mw = partitions * figure(port, port_path, "power_mw") if level == TOP else 0.0
            if inside_mw > parts[3]:
                fail(path, "holds less macro power than its partitions")
            macros = f"{parts[3] - inside_mw:.2f}"
            inside = f"{inside_mw:.2f}" if level == TOP else "none"
        rows.append([level, literal(workload), mode, corner,
                     f"{parts[0]:.2f}", f"{parts[1]:.2f}", f"{parts[2]:.2f}", macros, inside, f"{total:.2f}"])
    return section("power",
                   f"The power of each level on its sign-off workload in run {run} is listed below in mW. "
                   f"The top counts each partition with the power of the partition's own sign-off.",
                   ["Level", "Workload", "Mode", "Corner", "Clock network", "Registers", "Combinational",
                    "SRAM macros", "Partitions", "Total"], rows)


def ir_section(run, reports):
    rows = []
    sums = {}
    for level in LEVELS:
        path, report = reports[level]
        drops = {name: entry for name, entry in items(report, path, "ir").items() if name.startswith("drop/")}
        if not drops:
            fail(path, "check ir has no drop item")
        for name in sorted(drops):
            rail = name.split("/", 1)[1]
            match = re.fullmatch(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)",
                                 drops[name]["text"])
            if not match:
                fail(path, f"cannot parse the ir item {name}")
            percent, limit, millivolts = (float(match.group(index)) for index in (1, 2, 3))
            rows.append([level, rail, f"{percent:.2f}%", f"{millivolts:.2f}", f"{limit:g}%",
                         f"{literal(match.group(4))} at ({match.group(5)}, {match.group(6)})"])
            total = sums.setdefault(rail, [0.0, 0.0, 0.0, 0])
            total[0] += percent
            total[1] += millivolts
            total[2] += limit
            total[3] += 1
    for rail, (percent, millivolts, limit, levels) in sorted(sums.items()):
        if levels != len(LEVELS):
            fail(reports[TOP][0], f"the rail {rail} is not solved at every level")
        rows.append(["both levels", rail, f"{percent:.2f}%", f"{millivolts:.2f}", f"{limit:g}%", "sum of the levels"])
    return section("ir",
                   f"The static IR drop of each level in run {run} is listed below as a share of the "
                   f"supply and in mV, with its worst point. The rows for both levels add the drops of "
                   f"the two levels, whose limits share the budget of the block.",
                   ["Level", "Rail", "Drop", "Drop (mV)", "Limit", "Worst point"], rows)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def generate(build, run, revision):
    reports = {}
    for level in LEVELS:
        path = os.path.join(build, "signoff", level, "report.json")
        reports[level] = (path, read_report(path))
        if reports[level][1]["name"] != level:
            fail(path, f"is the report of {reports[level][1]['name']}, not of {level}")
    check_revision(revision, reports)
    targets = {level: read_targets(os.path.join(build, level, "targets.rpt"), level) for level in LEVELS}
    partitions = read_partition_count(os.path.join(build, TOP, "synth_stat.txt"))
    workload = os.path.join(build, "signoff", TOP, "bench", "run.test=workload.log")
    handoff = os.path.join(build, "handoff")
    bad = os.path.join(handoff, "bad")
    bad_reports = sorted(name for name in os.listdir(bad) if name.endswith(".rpt")) if os.path.isdir(bad) else []
    if not bad_reports:
        fail(bad, "holds no report of make handoff-bad")
    liberty = [("hand-off", os.path.join(handoff, "liberty_check.rpt"))]
    liberty += [(name[:-4], os.path.join(bad, name)) for name in bad_reports]

    title = f"greylock-nbic Release Tables, run {run}"
    lines = [
        f".. Generated by tools/release_tables.py from run {run} (revision {revision}).",
        ".. Do not edit this file by hand. make release-tables writes it again.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
    ]
    lines += section("run",
                     f"The tables of the current release are taken from the reports of run {run}, "
                     f"a make signoff of revision {revision}.")
    lines += size_sections(run, reports, partitions)
    lines += sweep_section(run, reports, workload)
    lines += verdict_section(run, reports)
    lines += target_sections(run, targets)
    lines += clock_section(run, reports, targets)
    lines += port_clock_section(run, reports)
    lines += slew_section(run, reports)
    lines += offset_sections(run, targets)
    lines += timing_sections(run, reports)
    lines += power_section(run, reports, partitions)
    lines += ir_section(run, reports)
    lines += handoff_sections(run, os.path.join(handoff, "offsets.rpt"), liberty)
    return "\n".join(lines).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser(prog="release_tables.py")
    parser.add_argument("build", help="build folder of a make signoff run")
    parser.add_argument("run", help="run name, as in the run table (T17)")
    parser.add_argument("revision", help="revision that the run built (git short hash)")
    parser.add_argument("--out", default=os.path.join(ROOT, "doc", "release_tables.rst"))
    arguments = parser.parse_args()
    if not re.fullmatch(r"[PT]\d+[a-z]*", arguments.run):
        sys.exit(f"release_tables: '{arguments.run}' is not a run name")
    if not re.fullmatch(r"[0-9a-f]{7,40}", arguments.revision):
        sys.exit(f"release_tables: '{arguments.revision}' is not a revision")

    try:
        text = generate(arguments.build, arguments.run, arguments.revision)
    except (ReportError, OSError) as error:
        sys.exit(f"release_tables: {error}")

    # Write beside the target and rename, so that a failed run leaves the
    # committed tables as they were.
    temporary = arguments.out + ".new"
    try:
        with open(temporary, "w") as handle:
            handle.write(text)
        os.replace(temporary, arguments.out)
    except OSError as error:
        sys.exit(f"release_tables: cannot write {arguments.out} ({error})")
    print(f"release_tables: {arguments.out} written from run {arguments.run}")


if __name__ == "__main__":
    main()
