#!/usr/bin/env python3
import argparse
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="run a check on a bad input; it must fail with the given message")
    parser.add_argument("--message", required=True, help="text that a line of the check's output must contain")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        raise SystemExit("error: no command given")

    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = [line for line in result.stdout.splitlines() if args.message in line]
    if result.returncode == 0:
        print(result.stdout, end="")
        print(f"FAIL the check passed a bad input: {' '.join(command)}")
        return 1
    if not lines:
        print(result.stdout, end="")
        print(f"FAIL the check failed (exit {result.returncode}) without the message '{args.message}'")
        return 1
    print(f"failed as expected (exit {result.returncode}): {lines[0].strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
