#!/usr/bin/env python3
"""Fail unless a signoff run's report gives SIGNOFF PASS."""

import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: signoff_verdict.py RUN_FOLDER")
    report = Path(sys.argv[1]) / "report.json"
    try:
        verdict = json.loads(report.read_text())["verdict"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"signoff_verdict: no verdict in {report}: {error}")
    print(f"signoff_verdict: {report.parent.name}: SIGNOFF {verdict}")
    # OPEN and PARTIAL exit 0 from signoff, but neither is signed off
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
