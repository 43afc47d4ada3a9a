#!/usr/bin/env python3
"""Plausibility check of a Liberty timing model written by flow/views.tcl.

OpenSTA's write_timing_model has been seen to write one table of a model with every entry at
6.2e25 (the out_clk arc of a fast-corner model, once in two writes from the same database), so
each model is read back before it is handed off: every number in a values(...) table must be
finite and no larger in size than LIMIT (library units, ns and pF). A file with no table, or an
entry that does not parse, fails too.
"""
import math
import re
import sys

LIMIT = 1000.0


def main():
    if len(sys.argv) < 2:
        print("usage: check_lib.py FILE.lib ...")
        return 1
    status = 0
    for path in sys.argv[1:]:
        try:
            text = open(path).read()
        except OSError as error:
            print(f"FAIL: {path}: {error}")
            status = 1
            continue
        tables = re.findall(r'values\s*\(([^)]*)\)', text)
        bad = []
        count = 0
        largest = 0.0
        for table in tables:
            for entry in re.findall(r'[^",\s\\]+', table):
                try:
                    value = float(entry)
                except ValueError:
                    bad.append(f"unparsed entry '{entry}'")
                    continue
                count += 1
                if not math.isfinite(value) or abs(value) > LIMIT:
                    bad.append(f"value {entry}")
                else:
                    largest = max(largest, abs(value))
        if not tables or count == 0:
            print(f"FAIL: {path}: no values table")
            status = 1
        elif bad:
            print(f"FAIL: {path}: {len(bad)} entries not finite or over {LIMIT:g}, first {bad[0]}")
            status = 1
        else:
            print(f"PASS: {path}: {len(tables)} tables, {count} entries, largest size {largest:g}")
    return status


if __name__ == "__main__":
    sys.exit(main())
