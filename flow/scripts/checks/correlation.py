#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# correlation.py  Post-CTS setup slack against the extracted route
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

SLACK_MARGIN_PS = 25.0

# The routed layout as extracted before the repair stage's threshold swaps,
# which drive the final slack to just above 0 ps
ROUTED_DATABASE = "5_route.odb"
DATABASE_LINE = re.compile(r"^DATABASE (\S+)$")

# Lines that carry a worst setup slack in ps: this folder's own measurement
# and the flow's reports
SLACK_LINES = [
    re.compile(r"^FIGURE setup_slack_ps (-?\d+(?:\.\d+)?)$"),
    re.compile(r"^worst slack max (-?\d+(?:\.\d+)?)$"),
]


def slack_of(source):
    try:
        return float(source), "given", None
    except ValueError:
        pass
    path = pathlib.Path(source)
    if not path.is_file():
        raise ValueError(f"{source} is neither a number nor a readable file")
    found = []
    databases = []
    for line in path.read_text(errors="replace").splitlines():
        match = DATABASE_LINE.match(line.strip())
        if match:
            databases.append(match.group(1))
        for pattern in SLACK_LINES:
            match = pattern.match(line.strip())
            if match:
                found.append(float(match.group(1)))
        if "slack" in line.lower() and line.strip().startswith(("FIGURE", "worst")) and not any(
                pattern.match(line.strip()) for pattern in SLACK_LINES):
            raise ValueError(f"{path.name}: unparsed line: {line.strip()}")
    if len(found) != 1:
        raise ValueError(f"{path.name} holds {len(found)} worst setup slack lines, not one")
    if len(databases) > 1:
        raise ValueError(f"{path.name} names {len(databases)} databases, not one")
    return found[0], path.name, databases[0] if databases else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cts", required=True, help="post-CTS slack in ps, or a log that holds it")
    parser.add_argument("--route", required=True, help="log of the extracted routed layout before repair")
    args = parser.parse_args()

    try:
        cts, cts_from, _ = slack_of(args.cts)
        route, route_from, route_database = slack_of(args.route)
        if route_database != ROUTED_DATABASE:
            raise ValueError(f"{route_from} measures {route_database or 'no named database'}, "
                             f"not the routed layout before repair ({ROUTED_DATABASE})")
    except ValueError as error:
        print(f"FAIL inputs: {error}")
        print("correlation: FAIL (1 of 1 items)")
        return 1

    difference = cts - route
    passed = abs(difference) <= SLACK_MARGIN_PS
    print(f"{'PASS' if passed else 'FAIL'} setup_slack_correlation: post-CTS {cts:.2f} ps ({cts_from}), "
          f"extracted post-route {route:.2f} ps ({route_from}), difference {difference:+.2f} ps, "
          f"limit {SLACK_MARGIN_PS:.0f} ps")
    print(f"correlation: {'PASS (1 items)' if passed else 'FAIL (1 of 1 items)'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
