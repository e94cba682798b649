#!/usr/bin/env python3
"""Result line of a simulation log: sim_result.py CHECK LOG"""
import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: sim_result.py CHECK LOG")
    check, log = sys.argv[1], sys.argv[2]
    if not os.path.exists(log):
        print(f"{check}: FAIL, missing: {log}")
        sys.exit(1)
    lines = [line.rstrip() for line in open(log, errors="replace")]
    errors = [line for line in lines if line.startswith(("ERROR", "Error", "BENCH FAIL", "FATAL", "Fatal"))]
    summary = [line for line in lines if line.startswith(("summary:", "note:"))]
    passed = "BENCH PASS" in lines and not errors
    detail = "; ".join(summary[-1:] + errors[:2]) or (lines[-1] if lines else "empty log")
    print(f"{check}: {'pass' if passed else 'FAIL'}, {detail} ({log})")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
