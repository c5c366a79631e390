#!/usr/bin/env python3
# ==========================================================================
# report_current.py   is a whole sign-off report still current
# ==========================================================================
# report_current.py REPORT.json exits 0 when the report covers every check
# and each input that it lists still has the content that it judged.

import hashlib
import json
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"{path}: no report ({error})")
        return 1
    if report.get("not_run") or report.get("verdict") not in ("PASS", "OPEN", "FAIL"):
        print(f"{path}: not a whole run (verdict {report.get('verdict')}, not run {report.get('not_run')})")
        return 1
    inputs = report.get("inputs") or {}
    if not inputs:
        print(f"{path}: lists no inputs")
        return 1
    for name, judged in sorted(inputs.items()):
        try:
            now = sha256(name)
        except OSError:
            print(f"{path}: {name} is missing")
            return 1
        if now != judged:
            print(f"{path}: {name} has changed")
            return 1
    print(f"{path}: whole run of {len(inputs)} unchanged inputs, verdict {report['verdict']}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: report_current.py REPORT.json")
    sys.exit(main(sys.argv[1]))
