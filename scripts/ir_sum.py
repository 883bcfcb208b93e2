#!/usr/bin/env python3
"""Static IR drop of the bank and the top added on each rail, from their sign-off reports."""

import argparse
import json
import re
import sys

LIMIT_PCT = 2.5
SHARES_PCT = {"bank": 0.5, "top": 2.0}
RAILS = ("VDD", "VSS")


class ReportError(Exception):
    pass


def rail_drops(path):
    """Each rail's worst drop in % and the supply in V, from the ir check of one report."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError:
        raise ReportError(f"{path} is missing")
    except ValueError as error:
        raise ReportError(f"{path} is no JSON: {error}")
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise ReportError(f"{path} has no ir check")
    if ir.get("status") not in ("pass", "fail"):
        raise ReportError(f"{path}: the ir check did not run ({ir.get('status')})")

    # The items give each rail's drop, as "0.24222 % (at most 2.5), 1.53 mV
    # at CELL (x, y)". The mV there are rounded, so the supply is taken from
    # the check's unrounded figures for the worst rail.
    drops = {}
    for item in ir.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        text = re.match(r"([0-9.eE+-]+) % \(at most [0-9.]+\), ([0-9.eE+-]+) mV", item.get("text", ""))
        if not text:
            raise ReportError(f"{path}: cannot read {item['name']}: {item.get('text')}")
        drops[match.group(1)] = {"pct": float(text.group(1)), "mv": float(text.group(2))}
    for rail in RAILS:
        if rail not in drops:
            raise ReportError(f"{path}: the ir check gives no drop for {rail}")
    figures = ir.get("figures", {})
    try:
        worst_mv = float(figures["ir_drop_mv"]["value"])
        worst_pct = float(figures["ir_drop_pct"]["value"])
    except (KeyError, TypeError, ValueError):
        raise ReportError(f"{path}: the ir check has no ir_drop_mv and ir_drop_pct")
    if worst_pct <= 0:
        raise ReportError(f"{path}: ir_drop_pct is {worst_pct}, so no supply can be read")
    supply = worst_mv / worst_pct / 10.0
    for rail, drop in drops.items():
        if abs(drop["pct"] * 10.0 * supply - drop["mv"]) > 0.01 + 0.01 * drop["mv"]:
            raise ReportError(f"{path}: {rail} reads {drop['pct']}% and {drop['mv']} mV, which disagree with {supply:.4f} V")

    corner = None
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        found = re.search(r"corner (\S+)$", item.get("text", ""))
        if item.get("name") == "total" and found:
            corner = found.group(1)
    return {"rails": drops, "supply": supply, "corner": corner}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank", required=True, help="report.json of the bank's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    arguments = parser.parse_args()

    try:
        levels = {"bank": rail_drops(arguments.bank), "top": rail_drops(arguments.top)}
    except ReportError as error:
        print(f"FAIL {error}")
        return 1

    # Supply
    # Both levels must have judged their drop against the same supply.
    supplies = {level: found["supply"] for level, found in levels.items()}
    if min(supplies.values()) < 0.99 * max(supplies.values()):
        print("FAIL the reports use different supplies: " +
              ", ".join(f"{level} {volts:.3f} V" for level, volts in supplies.items()))
        return 1
    supply = supplies["top"]
    corners = sorted({found["corner"] or "unknown" for found in levels.values()})
    print(f"supply {supply:.3f} V at corner {'/'.join(corners)}, as each report's ir check used it")

    # Sum
    failures = []
    print(f"{'rail':5} {'bank mV':>8} {'bank %':>7} {'top mV':>8} {'top %':>7} {'sum mV':>8} {'sum %':>7} {'limit %':>8}")
    for rail in RAILS:
        bank = levels["bank"]["rails"][rail]["pct"]
        top = levels["top"]["rails"][rail]["pct"]
        total = bank + top
        print(f"{rail:5} {bank * 10 * supply:8.2f} {bank:7.3f} {top * 10 * supply:8.2f} {top:7.3f} "
              f"{total * 10 * supply:8.2f} {total:7.3f} {arguments.limit_pct:8.2f}")
        if total > arguments.limit_pct:
            failures.append(f"{rail}: {total * 10 * supply:.2f} mV is {total:.3f}% of {supply:.3f} V, over {arguments.limit_pct}%")

    # Shares
    # The plan gives 0.5% to the bank and 2.0% to the top. Only the sum is
    # the specification's limit, so a level over its share is reported and
    # does not fail.
    for level, share in SHARES_PCT.items():
        for rail in RAILS:
            pct = levels[level]["rails"][rail]["pct"]
            verdict = "within" if pct <= share else "over"
            print(f"{level} {rail}: {pct:.3f}%, {verdict} its share of {share}%")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"ir_sum passed: both rails within {arguments.limit_pct}% of {supply:.3f} V")
    return 0


if __name__ == "__main__":
    sys.exit(main())
