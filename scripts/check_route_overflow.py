#!/usr/bin/env python3
"""Fail on any global routing overflow left after repair, from the route stage's report and congestion report."""
import argparse
import re
import sys

SUMMARY = re.compile(r"^overflow in gcell edges and tracks: (\d+) and (\d+) before repair, (\d+) and (\d+) after$")
MARKER = re.compile(r"congestion:(\d+)")


def summary(path):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.startswith("overflow in gcell edges")]
    if len(lines) != 1:
        raise ValueError(f"{path}: {len(lines)} overflow lines, one expected")
    match = SUMMARY.match(lines[0])
    if not match:
        raise ValueError(f"{path}: unparsed line: {lines[0]}")
    return [int(value) for value in match.groups()]


def markers(path):
    edges = 0
    tracks = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("\tcomment: "):
                found = MARKER.search(line)
                if not found:
                    raise ValueError(f"{path}: unparsed line: {line.strip()}")
                edges += 1
                tracks += int(found.group(1))
    return edges, tracks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the route stage's report (7_route.rpt)")
    parser.add_argument("--congestion", required=True, help="the congestion report of the last global route")
    args = parser.parse_args()
    try:
        before_edges, before_tracks, after_edges, after_tracks = summary(args.report)
        marked_edges, marked_tracks = markers(args.congestion)
    except (OSError, ValueError) as error:
        print(f"route overflow check: FAIL, {error}")
        return 1
    print(f"before repair: {before_tracks} tracks over on {before_edges} gcell edges")
    print(f"after repair: {after_tracks} tracks over on {after_edges} gcell edges")
    if (marked_edges, marked_tracks) != (after_edges, after_tracks):
        print(f"route overflow check: FAIL, the congestion report marks {marked_tracks} tracks on {marked_edges} edges")
        return 1
    if after_tracks or after_edges:
        print("route overflow check: FAIL, global routing overflows after repair")
        return 1
    print("route overflow check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
