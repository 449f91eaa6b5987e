#!/usr/bin/env python3
# Negative case runner

import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--expect", required=True, help="regular expression for the reason in the output")
    parser.add_argument("--log", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command

    # Run the check on its bad input and keep what it printed
    print(f"-- {arguments.name}", flush=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(arguments.log, "w") as log:
        log.write(result.stdout)

    # The check must fail, and say why
    if result.returncode == 0:
        print(f"FAIL {arguments.name}: the check passed on its bad input (log {arguments.log})")
        return 1
    reason = re.search(arguments.expect, result.stdout)
    if not reason:
        print(f"FAIL {arguments.name}: the check failed without '{arguments.expect}' (log {arguments.log})")
        return 1
    line = result.stdout[:reason.start()].count("\n")
    print(f"PASS {arguments.name}: failed with '{result.stdout.splitlines()[line].strip()}'")
    return 0


if __name__ == "__main__":
    sys.exit(main())
