#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

COLUMNS = ["port", "direction", "check", "clock", "slack_ps", "arrival_ps", "crpr_ps", "arc_ps", "far_end"]
ALLOWED_COLUMNS = ["corner", "ports", "check", "difference_ps", "cause"]


class Failures(list):
    def add(self, message):
        self.append(message)
        print(f"FAIL {message}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        sys.exit(f"handoff_top_compare: {where}: '{text}' is not a number")


def read_view(path):
    if not Path(path).is_file():
        sys.exit(f"handoff_top_compare: {path} is missing")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or any(column not in reader.fieldnames for column in COLUMNS):
            sys.exit(f"handoff_top_compare: {path} does not have the columns {' '.join(COLUMNS)}")
        rows = {}
        for line, row in enumerate(reader, start=2):
            if None in row.values() or None in row:
                sys.exit(f"handoff_top_compare: {path}:{line}: unparsed row")
            key = (row["port"], row["check"])
            if key in rows:
                sys.exit(f"handoff_top_compare: {path}:{line}: {row['port']} {row['check']} is given twice")
            if row["slack_ps"] != "untimed":
                row["value"] = number(row["slack_ps"], f"{path}:{line}")
            rows[key] = row
    if not rows:
        sys.exit(f"handoff_top_compare: {path} holds no port")
    return rows


# An entry names a difference that is known and explained. Its ports are names, where '*' stands for
# any text and brackets are literal.
def read_allowed(path, corner, optimism, failures):
    if not Path(path).is_file():
        sys.exit(f"handoff_top_compare: {path} is missing")
    entries = []
    with open(path, newline="") as handle:
        lines = [(place, text) for place, text in enumerate(handle, start=1) if text.strip() and not text.startswith("#")]
    if not lines or lines[0][1].rstrip("\n").split("\t") != ALLOWED_COLUMNS:
        sys.exit(f"handoff_top_compare: {path} must begin with the header {' '.join(ALLOWED_COLUMNS)}")
    for line, text in lines[1:]:
        fields = text.rstrip("\n").split("\t")
        if len(fields) != len(ALLOWED_COLUMNS):
            sys.exit(f"handoff_top_compare: {path}:{line}: {len(fields)} fields, not {len(ALLOWED_COLUMNS)}")
        entry = dict(zip(ALLOWED_COLUMNS, fields), line=line, used=0)
        if not entry["cause"].strip():
            sys.exit(f"handoff_top_compare: {path}:{line}: no cause is given")
        if entry["difference_ps"] != "untimed":
            entry["difference"] = number(entry["difference_ps"], f"{path}:{line}")
            if entry["difference"] > optimism:
                failures.add(f"line {line} of {Path(path).name} lists {entry['ports']} {entry['check']} as "
                             f"optimistic by {entry['difference']:+.1f} ps, which no cause allows")
        entry["patterns"] = [re.compile(re.escape(name).replace(r"\*", ".*") + "$") for name in entry["ports"].split()]
        if not entry["patterns"]:
            sys.exit(f"handoff_top_compare: {path}:{line}: no port is named")
        if entry["corner"] in (corner, "*"):
            entries.append(entry)
    return entries


def find_entries(entries, port, check):
    return [entry for entry in entries
            if entry["check"] in (check, "*") and any(pattern.match(port) for pattern in entry["patterns"])]


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Compares the port timing of the block under a top with the block's own.")
    parser.add_argument("--layout", required=True, help="port figures of the block's final database")
    parser.add_argument("--model", required=True, help="port figures of the hand-off views under the top")
    parser.add_argument("--allowed", required=True, help="known differences, each with its cause")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--optimism", type=float, required=True,
                        help="ps of more slack in the top than in the block at which a check fails, listed or not")
    parser.add_argument("--table", required=True, help="TSV of every port and check")
    parser.add_argument("--report", required=True)
    parser.add_argument("--draft", help="writes the unlisted differences in the form of the allowed list, without causes")
    args = parser.parse_args()

    layout = read_view(args.layout)
    model = read_view(args.model)
    failures = Failures()
    entries = read_allowed(args.allowed, args.corner, args.optimism, failures)

    for key in sorted(set(layout) ^ set(model)):
        side = "model" if key in model else "layout"
        failures.add(f"{key[0]} {key[1]} is only in the {side} view")

    rows = []
    draft = []
    for key in sorted(set(layout) & set(model), key=lambda key: (layout[key]["direction"], key)):
        block, top = layout[key], model[key]
        port, check = key
        if block["direction"] != top["direction"]:
            failures.add(f"{port} is {block['direction']} in the layout and {top['direction']} in the model")
            continue
        matches = find_entries(entries, port, check)
        if len(matches) > 1:
            failures.add(f"{port} {check} is listed on lines {' '.join(str(entry['line']) for entry in matches)}")
            continue
        entry = matches[0] if matches else None
        timed = [view for view, row in (("layout", block), ("model", top)) if "value" in row]
        listed = cause = ""
        difference = arrival_difference = None
        if len(timed) == 1:
            verdict = "NO FIGURE"
            failures.add(f"{port} {check} has no figure in the {'model' if timed == ['layout'] else 'layout'} view")
        elif not timed:
            if entry and entry["difference_ps"] == "untimed":
                verdict, listed, cause = "untimed", "untimed", entry["cause"]
                entry["used"] += 1
            else:
                verdict = "NO FIGURE"
                failures.add(f"{port} {check} has no path in either view and is not listed as untimed")
                draft.append([args.corner, port, check, "untimed", ""])
        else:
            difference = top["value"] - block["value"]
            if block["direction"] != "clock" and block["clock"] != top["clock"]:
                failures.add(f"{port} {check} is clocked by {block['clock']} in the layout and {top['clock']} in the model")
            if block["arrival_ps"] != "-" and top["arrival_ps"] != "-":
                arrival_difference = number(top["arrival_ps"], args.model) - number(block["arrival_ps"], args.layout)
            if entry and "difference" in entry:
                listed, cause = f"{entry['difference']:+.1f}", entry["cause"]
            if difference > args.optimism:
                verdict = "OPTIMISTIC"
                if entry:
                    entry["used"] += 1
                failures.add(f"{port} {check} is optimistic by {difference:+.3f} ps, over the {args.optimism:g} ps "
                             f"that no listed cause can excuse")
            elif entry and "difference" in entry:
                if abs(difference - entry["difference"]) <= args.tolerance:
                    verdict = "listed"
                    entry["used"] += 1
                else:
                    verdict = "DIFFERS"
                    failures.add(f"{port} {check} differs by {difference:+.3f} ps, listed at {entry['difference']:+.1f} ps "
                                 f"(line {entry['line']})")
            elif entry:
                verdict = "DIFFERS"
                failures.add(f"{port} {check} is timed, but listed as untimed on line {entry['line']}")
            elif abs(difference) <= args.tolerance:
                verdict = "same"
            else:
                verdict = "DIFFERS"
                failures.add(f"{port} {check} differs by {difference:+.3f} ps and is not listed")
                draft.append([args.corner, port, check, f"{difference:+.1f}", ""])
        rows.append({
            "port": port, "direction": block["direction"], "check": check, "clock": block["clock"],
            "block_ps": block["slack_ps"], "top_ps": top["slack_ps"],
            "difference_ps": "-" if difference is None else f"{difference:+.3f}",
            "block_crpr_ps": block["crpr_ps"] if block["crpr_ps"] == "-" else f"{abs(number(block['crpr_ps'], args.layout)):.3f}",
            "arrival_difference_ps": "-" if arrival_difference is None else f"{arrival_difference:+.3f}",
            "model_arc_ps": top["arc_ps"], "listed_ps": listed, "verdict": verdict, "cause": cause,
            "value": difference, "untimed": not timed})

    # A listed difference that no longer occurs is taken out of the list, so that the list stays the
    # record of what the model gets wrong.
    for entry in entries:
        if not entry["used"]:
            failures.add(f"line {entry['line']} of {Path(args.allowed).name} ({entry['ports']} {entry['check']}) "
                         f"matches no difference at {args.corner}")

    # TABLE OF EVERY PORT
    columns = ["port", "direction", "check", "clock", "block_ps", "top_ps", "difference_ps", "block_crpr_ps",
               "arrival_difference_ps", "model_arc_ps", "listed_ps", "verdict", "cause"]
    Path(args.table).parent.mkdir(parents=True, exist_ok=True)
    with open(args.table, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join(str(row[column]) for column in columns) + "\n")

    # SUMMARY
    groups = {}
    for row in rows:
        if row["value"] is not None and row["direction"] != "clock":
            groups.setdefault((row["direction"], row["check"], row["clock"]), []).append(row)
    summary = []
    for (direction, check, clock), members in sorted(groups.items()):
        worst = max(members, key=lambda row: abs(row["value"]))
        summary.append([direction, check, clock, len(members), f"{min(row['value'] for row in members):+.3f}",
                        f"{max(row['value'] for row in members):+.3f}", worst["port"],
                        sum(abs(row["value"]) > args.tolerance for row in members),
                        sum(row["value"] > args.optimism for row in members)])
    data_ports = {row["port"] for row in rows if row["direction"] != "clock"}
    untimed = [row for row in rows if row["untimed"]]
    over = [row for row in rows if row["value"] is not None and (abs(row["value"]) > args.tolerance
                                                                  or row["value"] > args.optimism)]
    text = [f"Run {args.run}, corner {args.corner}: {len(data_ports)} data ports, "
            f"{sum(row['value'] is not None for row in rows if row['direction'] != 'clock')} checks with a figure in both "
            f"views, {len(untimed)} checks without a path in either, tolerance {args.tolerance:g} ps, "
            f"optimism at most {args.optimism:g} ps.",
            "Differences are the top's slack less the block's own (ps), so a positive one is optimistic. Each check"
            " also gives the block's CRPR credit,"
            " the top's arrival at the port less the block's, and the model's own arc: the setup or hold check of an"
            " input, the clock-to-output delay of an output.", "",
            table(["direction", "check", "clock", "checks", "lowest", "highest", "largest at", f"over {args.tolerance:g}",
                   f"over +{args.optimism:g}"], summary), ""]
    if over:
        text += [f"Checks that differ by more than {args.tolerance:g} ps or are optimistic by more than {args.optimism:g} ps:", "",
                 table(["port", "check", "block", "top", "difference", "block CRPR", "arrival", "model arc", "listed",
                        "verdict", "cause"],
                       [[row["port"], row["check"], row["block_ps"], row["top_ps"], row["difference_ps"],
                         row["block_crpr_ps"], row["arrival_difference_ps"], row["model_arc_ps"], row["listed_ps"],
                         row["verdict"], row["cause"]] for row in sorted(over, key=lambda row: -abs(row["value"]))]), ""]
    if untimed:
        text += ["Checks without a path in either view: " + ", ".join(f"{row['port']} {row['check']}" for row in untimed), ""]
    text.append(f"{len(failures)} failures" + (":" if failures else "."))
    text += [f"  {failure}" for failure in failures]
    Path(args.report).write_text("\n".join(text) + "\n")
    print("\n".join(text[:4] + [text[-len(failures) - 1]]))

    if args.draft:
        with open(args.draft, "w") as handle:
            handle.write("\t".join(ALLOWED_COLUMNS) + "\n")
            for line in draft:
                handle.write("\t".join(line) + "\n")
    if failures:
        print(f"handoff_top_compare: {len(failures)} failures at {args.corner}, see {args.report}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
