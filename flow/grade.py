#!/usr/bin/env python3
# Long-life grade for the ASAP7 Liberty

import argparse
import gzip
import os
import re
import sys
import time
from concurrent.futures import ProcessPoolExecutor

DATA_LIMIT_PS = 75.0
CLOCK_LIMIT_PS = 45.0

FLAVOURS = ("R", "L", "SL")
CORNERS = ("SS", "TT", "FF")
FAMILIES = (
    "asap7sc7p5t_AO_{flavour}VT_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{flavour}VT_{corner}_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{flavour}VT_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{flavour}VT_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{flavour}VT_{corner}_nldm_220123.lib",
)
MACROS = ("fakeram7_2048x39.lib", "fakeram_256x64.lib")

TIME_UNITS_PS = {"1ps": 1.0, "1ns": 1000.0}
PIN_GROUPS = ("pin", "bus", "bundle")

GROUP_OPEN = re.compile(r"^\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*(\\)?\s*$")
LIMIT_VALUE = re.compile(r"(max_transition\s*:\s*)([^;\s]+)")
STRING = re.compile(r'"[^"]*"')
LIMIT_LINE = re.compile(r"^\s*(default_)?max_transition\s*:")
HEADER_LINE = "/* Long-life grade"


class LibertyError(Exception):
    pass


def library_files(kit):
    names = [family.format(flavour=flavour, corner=corner)
             for flavour in FLAVOURS for corner in CORNERS for family in FAMILIES]
    return [os.path.join(kit, name) for name in names + list(MACROS)]


def read_lines(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="utf-8", newline="") as handle:
        return handle.read().splitlines(keepends=True)


def write_lines(path, lines):
    partial = path + ".partial"
    data = "".join(lines).encode("utf-8")
    if path.endswith(".gz"):
        # Fix the gzip header so that two runs give the same bytes
        with open(partial, "wb") as raw:
            with gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0, compresslevel=6) as packed:
                packed.write(data)
    else:
        with open(partial, "wb") as raw:
            raw.write(data)
    os.replace(partial, path)


def survey(lines, path):
    """Time unit, library default and every pin group with its own limit and clock flags."""
    unit = None
    default = None
    pins = []
    stack = []
    in_comment = False

    for index, line in enumerate(lines):
        # Skip table rows quickly
        if not in_comment and "{" not in line and "}" not in line and ":" not in line and "/*" not in line:
            continue

        # Drop comments and strings before counting braces
        text = line
        if in_comment:
            end = text.find("*/")
            if end < 0:
                continue
            text = text[end + 2:]
            in_comment = False
        while "/*" in text:
            start = text.find("/*")
            end = text.find("*/", start + 2)
            if end < 0:
                text = text[:start]
                in_comment = True
                break
            text = text[:start] + " " + text[end + 2:]
        bare = STRING.sub('""', text)

        # Read attributes of the innermost group
        attribute = ATTRIBUTE.match(text)
        if attribute and "{" not in bare:
            name, value = attribute.group(1), attribute.group(2).strip('"')
            owner = stack[-1] if stack else None
            if name == "time_unit" and len(stack) == 1:
                unit = value
            elif name == "default_max_transition" and len(stack) == 1:
                default = {"line": index, "value": float(value)}
            elif owner and owner["kind"] in PIN_GROUPS:
                pin = owner["pin"]
                if name == "max_transition":
                    pin["limit"] = float(value)
                    pin["limit_line"] = index
                elif name == "clock" and value == "true":
                    pin["clock"] = True
                elif name == "clock_gate_out_pin" and value == "true":
                    pin["gated_clock"] = True

        # Follow the group nesting
        opened = GROUP_OPEN.match(bare)
        for brace in re.findall(r"[{}]", bare):
            if brace == "{":
                kind = opened.group(1) if opened else ""
                label = opened.group(2).strip('"') if opened else ""
                opened = None
                frame = {"kind": kind, "label": label, "pin": None}
                if kind in PIN_GROUPS:
                    cells = [entry["label"] for entry in stack if entry["kind"] == "cell"]
                    parent = next((entry["pin"] for entry in reversed(stack) if entry["pin"]), None)
                    names = [entry["label"] for entry in stack if entry["kind"] in PIN_GROUPS] + [label]
                    frame["pin"] = {
                        "cell": cells[-1] if cells else "",
                        "name": "/".join(names),
                        "line": index,
                        "limit": None,
                        "limit_line": None,
                        "clock": False,
                        "gated_clock": False,
                        "parent": parent,
                    }
                    pins.append(frame["pin"])
                stack.append(frame)
            else:
                if not stack:
                    raise LibertyError(f"{path}:{index + 1}: unbalanced brace")
                stack.pop()

    if stack:
        raise LibertyError(f"{path}: {len(stack)} groups left open")
    if unit not in TIME_UNITS_PS:
        raise LibertyError(f"{path}: time unit {unit!r} is not one the grade knows")
    if default is None:
        raise LibertyError(f"{path}: no default_max_transition")
    return {"unit": unit, "scale": TIME_UNITS_PS[unit], "default": default, "pins": pins}


def pin_kind(pin):
    if pin["clock"]:
        return "clock pin"
    if pin["gated_clock"]:
        return "gated clock output"
    return "data pin"


def target_ps(pin):
    return CLOCK_LIMIT_PS if pin["clock"] or pin["gated_clock"] else DATA_LIMIT_PS


def effective(pin, default):
    while pin is not None:
        if pin["limit"] is not None:
            return pin["limit"]
        pin = pin["parent"]
    return default


def number(value):
    text = f"{value:.6f}".rstrip("0").rstrip(".")
    return text or "0"


def grade(lines, found):
    """Graded copy of the lines: tighter limits written in the library's own time unit."""
    scale = found["scale"]
    graded = list(lines)
    inserts = []

    # Tighten the library default
    default = found["default"]
    new_default = min(default["value"], DATA_LIMIT_PS / scale)
    if new_default != default["value"]:
        line = graded[default["line"]]
        graded[default["line"]] = re.sub(r"(default_max_transition\s*:\s*)([^;\s]+)",
                                         lambda match: match.group(1) + number(new_default), line, count=1)

    # Tighten pin limits, adding one to clock pins that only inherit
    for pin in found["pins"]:
        target = target_ps(pin) / scale
        if pin["limit"] is not None:
            if target < pin["limit"]:
                line = graded[pin["limit_line"]]
                graded[pin["limit_line"]] = LIMIT_VALUE.sub(lambda match: match.group(1) + number(target),
                                                             line, count=1)
        elif target < DATA_LIMIT_PS / scale and target < effective(pin["parent"], default["value"]):
            opening = lines[pin["line"]]
            indent = re.match(r"\s*", opening).group(0) + "  "
            newline = "\r\n" if opening.endswith("\r\n") else "\n"
            inserts.append((pin["line"] + 1, f"{indent}max_transition : {number(target)};{newline}"))

    for position, text in sorted(inserts, reverse=True):
        graded.insert(position, text)
    graded.insert(0, "/* Long-life grade: transition limits tightened by flow/grade.py from the stock kit */\n")
    return graded


def compare(stock, graded, library):
    """Rows for every limit that differs, and the faults found."""
    rows = []
    faults = []
    if stock["unit"] != graded["unit"]:
        faults.append(f"{library}: time unit changed from {stock['unit']} to {graded['unit']}")
        return rows, faults
    scale = stock["scale"]
    unit = stock["unit"][1:]

    # Check the library default
    old, new = stock["default"]["value"], graded["default"]["value"]
    if old != new:
        rows.append((library, "(library)", "default_max_transition", "default", old, new, unit, new < old))
    if new * scale > DATA_LIMIT_PS:
        faults.append(f"{library}: default_max_transition {number(new)} {unit} is above {number(DATA_LIMIT_PS)} ps")

    # Pair the pins and check each own and inherited limit
    if len(stock["pins"]) != len(graded["pins"]):
        faults.append(f"{library}: {len(stock['pins'])} pin groups in stock, {len(graded['pins'])} graded")
        return rows, faults
    for before, after in zip(stock["pins"], graded["pins"]):
        key = f"{before['cell']}/{before['name']}"
        if (before["cell"], before["name"], before["clock"], before["gated_clock"]) != \
                (after["cell"], after["name"], after["clock"], after["gated_clock"]):
            faults.append(f"{library}: pin {key} does not match its graded copy")
            continue
        old_limit = effective(before, old)
        new_limit = effective(after, new)
        if before["limit"] != after["limit"]:
            kind = pin_kind(before) + (" (added)" if before["limit"] is None else "")
            rows.append((library, before["cell"], before["name"], kind,
                         old_limit, new_limit, unit, new_limit < old_limit))
        if new_limit > old_limit:
            faults.append(f"{library}: {key} limit {number(new_limit)} {unit} is looser than stock {number(old_limit)}")
        if new_limit * scale > target_ps(after):
            faults.append(f"{library}: {key} limit {number(new_limit)} {unit} is above {number(target_ps(after))} ps")

    for row in rows:
        if not row[7]:
            faults.append(f"{library}: {row[1]}/{row[2]} changed from {number(row[4])} to {number(row[5])}, not tighter")
    return rows, faults


def process(job):
    source, target, check_only = job
    library = os.path.basename(source)
    started = time.monotonic()
    stock_lines = read_lines(source)
    stock = survey(stock_lines, source)
    if not check_only:
        write_lines(target, grade(stock_lines, stock))
    if not os.path.exists(target):
        raise LibertyError(f"{library}: no graded copy at {target}")
    graded_lines = read_lines(target)
    graded = survey(graded_lines, target)
    rows, faults = compare(stock, graded, library)
    kept = sum(1 for pin in stock["pins"]
               if pin["limit"] is not None and pin["limit"] * stock["scale"] <= target_ps(pin))

    # Audit the text line by line, so that no change escapes the table
    changed, added, others = audit(stock_lines, graded_lines)
    if others:
        faults.append(f"{library}: lines differing from stock beside the limits: {len(others)}, first at graded "
                      f"line {others[0][0]}: {others[0][1].strip()[:80]}")
    if changed + added != len(rows):
        faults.append(f"{library}: {changed} limit lines changed and {added} added, but {len(rows)} limits listed")
    summary = {"unit": stock["unit"], "pins": len(stock["pins"]), "kept": kept,
               "lines_changed": changed, "lines_added": added, "other_lines": len(others)}
    return library, rows, faults, time.monotonic() - started, summary


def audit(stock_lines, graded_lines):
    """Walk both texts: limit lines changed, limit lines added, and any other difference."""
    changed = added = 0
    others = []
    stock_index = graded_index = 0
    while stock_index < len(stock_lines) or graded_index < len(graded_lines):
        before = stock_lines[stock_index] if stock_index < len(stock_lines) else None
        after = graded_lines[graded_index] if graded_index < len(graded_lines) else None
        if before == after:
            stock_index += 1
            graded_index += 1
        elif after is not None and after.startswith(HEADER_LINE) and graded_index == 0:
            graded_index += 1
        elif before is not None and after is not None and LIMIT_LINE.match(before) and LIMIT_LINE.match(after):
            changed += 1
            stock_index += 1
            graded_index += 1
        elif after is not None and LIMIT_LINE.match(after):
            added += 1
            graded_index += 1
        else:
            # Step both sides past an edit; a deleted or inserted line shows as a run of these
            others.append((graded_index + 1, after if after is not None else before))
            stock_index += before is not None
            graded_index += after is not None
    return changed, added, others


def table(header, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(),
             "  ".join("-" * width for width in widths)]
    lines += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def report(path, results, kit):
    summary_rows = []
    change_rows = []
    total_changed = 0
    for library, rows, faults, seconds, summary in results:
        tighter = sum(1 for row in rows if row[7])
        total_changed += len(rows)
        values = sorted({(number(row[4]), number(row[5])) for row in rows})
        summary_rows.append((library, summary["unit"], summary["pins"], len(rows), tighter,
                             summary["kept"], summary["lines_changed"], summary["lines_added"],
                             summary["other_lines"], ", ".join(f"{old}->{new}" for old, new in values)))
        for row in rows:
            change_rows.append((row[0], row[1], row[2], row[3], number(row[4]), number(row[5]), row[6],
                                "yes" if row[7] else "NO"))

    lines = ["Long-life grade of the ASAP7 Liberty", "",
             f"Stock kit: {kit}",
             f"Limits: maximum transition {number(DATA_LIMIT_PS)} ps on data pins, "
             f"{number(CLOCK_LIMIT_PS)} ps on clock pins and gated clock outputs",
             "Pins without a limit of their own take the library default. "
             "Kept counts stock limits already at or below the grade.",
             "The line audit walks the stock and graded text side by side: limit lines changed, limit lines "
             "added, and other lines that differ, which must be none.",
             f"Libraries: {len(results)}, limits changed: {total_changed}, "
             f"all tighter: {'yes' if all(row[7] == 'yes' for row in change_rows) else 'NO'}, "
             f"other lines changed: {sum(row[8] for row in summary_rows)}",
             "", "Summary by library", ""]
    lines += table(("library", "unit", "pins", "changed", "tighter", "kept", "lines_changed", "lines_added",
                    "other_lines", "stock->graded"), summary_rows)
    lines += ["", "Every changed limit", ""]
    lines += table(("library", "cell", "pin", "kind", "stock", "graded", "unit", "tighter"), change_rows)
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    return total_changed


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Write the graded ASAP7 Liberty and its report.")
    parser.add_argument("--out", default=os.path.join(root, "build", "grade"))
    parser.add_argument("--kit", default=None, help="stock NLDM folder (default $FLOW_HOME/platforms/asap7/lib/NLDM)")
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1))
    parser.add_argument("--check", action="store_true", help="check the graded copies already written")
    options = parser.parse_args()

    # Find the stock kit
    kit = options.kit
    if kit is None:
        if "FLOW_HOME" not in os.environ:
            sys.exit("grade: FLOW_HOME is not set")
        kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    sources = library_files(kit)
    missing = [source for source in sources if not os.path.exists(source)]
    if missing:
        sys.exit("grade: missing stock Liberty:\n  " + "\n  ".join(missing))

    # Grade and check each library
    folder = os.path.join(options.out, "lib")
    os.makedirs(folder, exist_ok=True)
    jobs = [(source, os.path.join(folder, os.path.basename(source)), options.check) for source in sources]
    action = "checking" if options.check else "grading"
    print(f"grade: {action} {len(jobs)} libraries from {kit} with {options.jobs} jobs", flush=True)
    results = []
    faults = []
    try:
        with ProcessPoolExecutor(max_workers=options.jobs) as pool:
            for result in pool.map(process, jobs):
                library, rows, library_faults, seconds, summary = result
                results.append(result)
                faults += library_faults
                print(f"grade: {library}: {len(rows)} limits changed ({seconds:.1f} s)", flush=True)
    except (LibertyError, OSError, ValueError) as error:
        sys.exit(f"grade: FAIL {error}")

    # Write the report
    report_path = os.path.join(options.out, "grade_report.txt")
    changed = report(report_path, results, kit)
    print(f"grade: {changed} limits changed in {len(results)} libraries, report in {report_path}")
    if faults:
        for fault in faults:
            print(f"grade: FAIL {fault}", file=sys.stderr)
        sys.exit(1)
    print("grade: every changed limit is tighter than stock")


if __name__ == "__main__":
    main()
