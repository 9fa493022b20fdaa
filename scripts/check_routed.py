#!/usr/bin/env python3
"""Routed layout check"""

import argparse
import re
import sys


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            parts = line.split(maxsplit=1)
            if len(parts) == 2:
                figures[parts[0]] = parts[1].strip()
    return figures


def read_pending(path):
    keys = {}
    try:
        with open(path) as handle:
            for line in handle:
                parts = line.split(maxsplit=1)
                if parts and parts[0].startswith("routed:"):
                    keys[parts[0]] = parts[1].strip() if len(parts) > 1 else ""
    except FileNotFoundError:
        pass
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    figures = read_figures(args.figures)
    pending = read_pending(args.pending)
    misses = []
    listed = []

    # Judge one item
    def judge(key, good, text):
        if good:
            print(f"  ok   {text}")
        elif f"routed:{key}" in pending:
            print(f"  MISS {text}, listed as routed:{key}")
            listed.append(key)
        else:
            print(f"  MISS {text}")
            misses.append(key)

    # Check the router's markers
    for key in ("drc_markers", "wiring_faults", "antenna_violations"):
        if key not in figures:
            print(f"  MISS {key} not reported")
            misses.append(key)
            continue
        value = int(figures[key])
        judge(key, value == 0, f"{key} {value}")
    judge("placement_legal", figures.get("placement_legal") == "1",
          f"placement legal ({figures.get('placement_legal', 'not reported')})")

    # Check the slack of each clock and check
    slack_keys = [key for key in figures if re.fullmatch(r"clk_\w+_(setup|hold|hold_ff)_wns_ps", key)]
    if len(slack_keys) < 6:
        print(f"  MISS slack of both clocks at setup, hold and fast hold not reported ({len(slack_keys)} found)")
        misses.append("slack")
    for key in sorted(slack_keys):
        text = figures[key]
        try:
            value = float(text)
        except ValueError:
            print(f"  MISS {key} unreadable ({text})")
            misses.append(key)
            continue
        judge(key.removesuffix("_wns_ps"), value >= 0.0, f"{key} {value:+.1f}")

    print(f"routed check: {'pass' if not misses else 'FAIL'}, {len(misses)} unlisted and {len(listed)} listed misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
