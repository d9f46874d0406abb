#!/usr/bin/env python3
"""Sign-off parasitics of a level"""

import argparse
import hashlib
import json
import sys
from pathlib import Path


def fail(message):
    print(f"signoff_parasitics: {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing or empty {path}")
    return path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="print sign-off's SPEF of a level when sign-off judged its database")
    parser.add_argument("--level", required=True, help="design name, as in build/signoff/NAME")
    parser.add_argument("--odb", required=True, help="the level's final database")
    parser.add_argument("--signoff", default="build/signoff", help="sign-off's output folder")
    parser.add_argument("--corner", required=True, choices=["SS", "FF", "TT"])
    arguments = parser.parse_args()

    # Match the database by content
    # Sign-off's report lists every input with its SHA-256, and its parasitics are extracted from the database
    # that it judged, so they serve only a database with the same content.
    folder = Path(arguments.signoff) / arguments.level
    report_path = need(folder / "report.json")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{report_path} does not parse: {error}")
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        fail(f"{report_path} lists no inputs")
    judged = [path for path in inputs if path.endswith(".odb")]
    if not judged:
        fail(f"{report_path} names no database")
    database = digest(need(arguments.odb))
    if not any(inputs[path] == database for path in judged):
        fail(f"{report_path} judged {', '.join(judged)} with other content than {arguments.odb}, "
             "so its parasitics belong to another database")

    print(need(folder / "parasitics" / f"{arguments.corner}.spef"))


if __name__ == "__main__":
    main()
