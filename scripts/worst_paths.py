#!/usr/bin/env python3
# ----------------------------------------------------------------------
# worst_paths.py          Worst sign-off setup and hold path excerpts
# ----------------------------------------------------------------------
"""Worst setup and hold path of each mode and corner, cut from the sign-off reports."""

import argparse
import filecmp
import json
import os
import re
import sys
import textwrap
from decimal import Decimal

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
CHECKS = ("setup", "hold")

DESCRIPTION_COLUMN = 49
KEEP_DATA_LINES = 5
TEXT_WIDTH = 78

PIN_LINE = re.compile(r"\s[\^v]\s(\S+)(?: \(([^)]*)\))?\s*$")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \(")


# ----------------------------------------------------------------------
# Report parsing
# ----------------------------------------------------------------------
def paths(text):
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        lines = block.rstrip("\n").split("\n")
        slack = next((SLACK_LINE.match(line) for line in lines if SLACK_LINE.match(line)), None)
        if slack:
            yield Decimal(slack.group(1)), lines


def worst(report):
    if not os.path.exists(report):
        sys.exit(f"worst_paths: no report {report}")
    with open(report) as handle:
        found = list(paths(handle.read()))
    if not found:
        sys.exit(f"worst_paths: no path in {report}")
    return min(found, key=lambda item: item[0])


def pin(line):
    match = PIN_LINE.search(line)
    return match.group(1) if match else None


def marker(count, what):
    return " " * DESCRIPTION_COLUMN + f"... {count} {what} line{'' if count == 1 else 's'}"


def zero_latency(line):
    return re.search(r"^\s*0\.0+\s+-?\d+\.\d+\s+clock source latency", line) is not None


# ----------------------------------------------------------------------
# Trimming
# ----------------------------------------------------------------------
def clock_part(lines, keep_last_pin):
    """Annotation lines of a clock section, with its tree pins folded into one line."""
    kept, folded = [], 0
    pins = [index for index, line in enumerate(lines) if pin(line)]
    last = pins[-1] if keep_last_pin and pins else None
    for index, line in enumerate(lines):
        if zero_latency(line):
            continue
        if pin(line) and index != last:
            folded += 1
            continue
        if folded:
            kept.append(marker(folded, "clock network"))
            folded = 0
        kept.append(line)
    if folded:
        kept.append(marker(folded, "clock network"))
    return kept


def data_part(lines):
    if len(lines) <= KEEP_DATA_LINES:
        return lines
    return lines[:2] + [marker(len(lines) - 4, "data path")] + lines[-2:]


def excerpt(lines):
    start = lines[0].split()[1]
    rule = next(index for index, line in enumerate(lines) if line.startswith("-----"))
    header = [line for line in lines[:rule + 1] if line.strip() and not line.startswith("Path Type:")]

    arrival = next(index for index, line in enumerate(lines) if line.rstrip().endswith("data arrival time"))
    launch = lines[rule + 1:arrival]
    source = next(index for index, line in enumerate(launch)
                  if pin(line) and (pin(line) == start or pin(line).startswith(start + "/")))
    ending = max(index for index, line in enumerate(launch) if pin(line))

    required = next(index for index, line in enumerate(lines)
                    if index > arrival and line.rstrip().endswith("data required time"))
    capture = [line for line in lines[arrival + 1:required] if line.strip()]
    slack = next(line for line in lines if SLACK_LINE.match(line))

    return (header + clock_part(launch[:source], False) + [launch[source]]
            + data_part(launch[source + 1:ending]) + launch[ending:] + [lines[arrival], ""]
            + clock_part(capture, True) + [lines[required], slack])


# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------
def picoseconds(nanoseconds):
    return f"{nanoseconds * 1000:+.1f}"


def agrees(slack, figure, digits):
    return figure is not None and abs(Decimal(str(figure)) - slack) <= Decimal(5) / Decimal(10) ** (digits + 1)


def digits_of(slack):
    return -slack.as_tuple().exponent


def identity(report):
    name = report["name"]
    revision = "asym" if "asym" in name.split("_") else "base"
    return name, report.get("top", name), revision


def sta_script(folder):
    script = os.path.join(folder, "timing", MODES[0], CORNERS[0], "sta.tcl")
    if not os.path.exists(script):
        return ""
    with open(script) as handle:
        return handle.read()


def report_command(script):
    match = re.search(r"^\s*(report_checks -path_delay \$side[^>\n]*)", script, re.M)
    return match.group(1).strip() if match else None


def reads_partition_view(script):
    match = re.search(r"^set ::so::libs \[list (.*)\]$", script, re.M)
    return match is not None and "/views/" in match.group(1)


def one_extraction(folder):
    spef = [os.path.join(folder, "parasitics", f"{corner}.spef") for corner in CORNERS]
    return all(os.path.exists(path) for path in spef) and all(filecmp.cmp(spef[0], path, shallow=False)
                                                               for path in spef[1:])


# ----------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------
def table(rows, headings):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = " ".join("=" * width for width in widths)
    text = [rule, " ".join(heading.ljust(width) for heading, width in zip(headings, widths)).rstrip(), rule]
    text += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return text + [rule]


def paragraph(text):
    guarded = re.sub(r"``[^`]+``", lambda match: match.group(0).replace(" ", "\0"), text)
    wrapped = textwrap.wrap(guarded, TEXT_WIDTH, break_long_words=False, break_on_hyphens=False)
    return [line.replace("\0", " ") for line in wrapped] + [""]


def title(text, underline, over=False):
    line = underline * len(text)
    return ([line] if over else []) + [text, line, ""]


def collect(folder):
    with open(os.path.join(folder, "report.json")) as handle:
        report = json.load(handle)
    name, top, revision = identity(report)
    script = sta_script(folder)
    found = []
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                path = os.path.join(folder, "timing", mode, corner, f"{check}.rpt")
                slack, lines = worst(path)
                figure = report["figures"].get(f"{check}_slack_{mode}_{corner}_ns")
                found.append(dict(mode=mode, corner=corner, check=check, report=path, slack=slack,
                                  lines=excerpt(lines), figure=figure,
                                  agrees=agrees(slack, figure, digits_of(slack))))
    return dict(name=name, top=top, revision=revision, release=report.get("release"),
                verdict=report.get("verdict"), command=report_command(script),
                partition_view=reads_partition_view(script), one_extraction=one_extraction(folder), paths=found)


def record(arguments, configurations):
    output = os.path.basename(arguments.output) if arguments.output else "paths.rst"
    text = [".. " + "-" * 70, f".. {output:<23} Worst setup and hold paths of Release {arguments.release}",
            ".. " + "-" * 70, ""]
    text += title(f"Release {arguments.release}: Worst Timing Paths of Run {arguments.run}", "=", over=True)

    # What was run
    text += title("1 What was run", "=")
    names = ", ".join(f"``{configuration['name']}``" for configuration in configurations)
    text += paragraph(
        f"The excerpts come from the sign-off folders of run {arguments.run} ({names}). Each is the worst "
        "setup or hold path of one mode and corner, cut from the path report that the timing check of that "
        "configuration's ``signoff run`` wrote (``setup.rpt`` or ``hold.rpt`` in its "
        "``timing/<mode>/<corner>`` folder). That check times the routed database in OpenROAD with "
        "propagated clocks and on-chip variation, and writes each report by the command below, in ns and "
        "fF with five paths per path group.")
    for line in sorted({configuration["command"] for configuration in configurations if configuration["command"]}):
        text += ["::", "", "    " + line, ""]
    if all(configuration["one_extraction"] for configuration in configurations):
        text += paragraph("The SS and FF SPEF files of each folder are the same file, one extraction of the "
                          "routed database that the check reads at both corners.")
    if any(configuration["partition_view"] for configuration in configurations):
        text += paragraph("At the top level the partition is timed as a macro through its slow or fast "
                          "Liberty view, so no path inside it appears in the top's reports.")
    text += paragraph(
        "These reports already hold whole paths, so no timing was run again for this record. The worst "
        "path is the one of lowest slack across all path groups of the report. Its lines are the timer's "
        "own, except that the clock network pins and the middle of a data path longer than "
        f"{KEEP_DATA_LINES} lines are folded into one ``...`` line each. Zero source latency lines, the "
        "path type, blank lines and the closing summary of required and arrival time are left out.")
    text += paragraph("This record was generated by ``scripts/worst_paths.py``, which reads the sign-off "
                      "folders only, with the command below.")
    options = f"python3 scripts/worst_paths.py --release {arguments.release} --run {arguments.run}"
    if arguments.output:
        options += f" --output {arguments.output}"
    text += ["::", "", f"    {options} \\"]
    text += [f"        {folder} \\" for folder in arguments.folders[:-1]] + [f"        {arguments.folders[-1]}", ""]

    # Worst slack
    text += title("2 Worst slack", "=")
    text += paragraph("The worst slack of each report is given below in ps, as the slack line of its "
                      "excerpt shows it.")
    rows = []
    for configuration in configurations:
        for mode in MODES:
            for corner in CORNERS:
                slacks = {item["check"]: item["slack"] for item in configuration["paths"]
                          if item["mode"] == mode and item["corner"] == corner}
                rows.append([f"``{configuration['top']}``", configuration["revision"], f"``{mode}``", corner,
                             picoseconds(slacks["setup"]), picoseconds(slacks["hold"])])
    text += table(rows, ["level", "revision", "mode", "corner", "setup ps", "hold ps"]) + [""]

    mismatches = [(configuration, item) for configuration in configurations for item in configuration["paths"]
                  if not item["agrees"]]
    count = sum(len(configuration["paths"]) for configuration in configurations)
    if not mismatches:
        text += paragraph(f"Each of the {count} slacks equals the figure of the same check, mode and corner "
                          "in the configuration's ``report.json`` (such as ``setup_slack_func_SS_ns``), "
                          "rounded to the report's 0.1 ps.")
    else:
        text += paragraph(f"{len(mismatches)} of the {count} slacks differ from the figure of the same check, "
                          "mode and corner in the configuration's ``report.json``, as listed below.")
        text += table([[f"``{configuration['name']}``", item["check"], f"``{item['mode']}``", item["corner"],
                        f"{item['slack']:.4f}", "--" if item["figure"] is None else f"{item['figure']:.6f}"]
                       for configuration, item in mismatches],
                      ["configuration", "check", "mode", "corner", "report ns", "report.json ns"]) + [""]
    unreleased = [configuration["name"] for configuration in configurations
                  if configuration["release"] is not True or configuration["verdict"] != "PASS"]
    if unreleased:
        states = [f"``{configuration['name']}`` ({'release' if configuration['release'] is True else 'no release'}"
                  f" run, verdict {configuration['verdict']})" for configuration in configurations]
        text += paragraph("Not every ``report.json`` holds ``release: true`` with a ``PASS`` verdict: "
                          + ", ".join(states) + ".")
    else:
        text += paragraph("Every ``report.json`` holds ``release: true`` with a ``PASS`` verdict.")
    text += paragraph("The TT corner and every path but the worst of each report were not extracted.")

    # Excerpts
    text += title("3 Path excerpts", "=")
    for number, configuration in enumerate(configurations, 1):
        text += title(f"3.{number} ``{configuration['name']}``", "-")
        for item in configuration["paths"]:
            text += [f"{item['check'].capitalize()}, ``{item['mode']}``, {item['corner']}, from "
                     f"``{item['report']}``::", ""]
            text += ["    " + line if line else "" for line in item["lines"]] + [""]
    return "\n".join(text).rstrip("\n") + "\n", mismatches


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="sign-off output folders, such as build/signoff/trk")
    parser.add_argument("--release", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--output")
    arguments = parser.parse_args()

    configurations = [collect(folder.rstrip("/")) for folder in arguments.folders]
    text, mismatches = record(arguments, configurations)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)

    for configuration, item in mismatches:
        print(f"worst_paths: {configuration['name']} {item['check']} {item['mode']} {item['corner']}: "
              f"report {item['slack']} ns, report.json {item['figure']} ns", file=sys.stderr)
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
