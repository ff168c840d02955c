#!/usr/bin/env python3
import argparse
import re
import sys

from summary import write_summary


# Each simulation log must hold exactly one result line, and every figure line must read as a key and a value.
def read_log(path):
    figures = []
    results = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("figure "):
                if not re.fullmatch(r"figure [a-z0-9_]+ \S+", line):
                    raise ValueError(f"{path}: unparsed figure line {line!r}")
                figures.append(line)
            elif line.startswith("result "):
                results.append(line)
    if len(results) != 1:
        raise ValueError(f"{path}: {len(results)} result lines, the simulation did not finish normally")
    if not re.fullmatch(r"result (PASS|FAIL .+)", results[0]):
        raise ValueError(f"{path}: unparsed result line {results[0]!r}")
    return figures, results[0]


# The verdict names the first failure, and the others follow it on the console.
def finish(path, lines, failures):
    verdict = write_summary(path, lines, failures[:1])
    print("\n".join(lines + [verdict]))
    for failure in failures[1:]:
        print(f"also: {failure}")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True)
    parser.add_argument("--figure", action="append", default=[], help="extra KEY=VALUE")
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()

    lines = [f"figure {item.replace('=', ' ', 1)}" for item in arguments.figure]
    failures = []
    for path in arguments.logs:
        try:
            figures, result = read_log(path)
        except (OSError, ValueError) as error:
            failures.append(str(error))
            continue
        lines += figures
        if result != "result PASS":
            failures.append(result[len("result FAIL "):])

    finish(arguments.summary, lines, failures)


if __name__ == "__main__":
    main()
