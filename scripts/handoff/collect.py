import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib


def fail(text):
    print(f"handoff: FAIL, {text}")
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def git(*words):
    run = subprocess.run(["git", *words], capture_output=True, text=True)
    if run.returncode != 0:
        fail(f"git {' '.join(words)}: {run.stderr.strip()}")
    return run.stdout


def mode_constraints(config):
    with open(config, "rb") as handle:
        modes = tomllib.load(handle).get("mode", [])
    if not modes:
        fail(f"{config} names no [[mode]]")
    return [(mode["name"], path) for mode in modes for path in mode["sdc"]]


def extraction_corners(report, level):
    items = report["checks"].get("parasitics", {}).get("items", [])
    corners = [item["name"] for item in items]
    if not corners:
        fail(f"the sign-off report of {level} lists no extraction corner")
    return corners


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True, help="the top's release folder")
    parser.add_argument("--signoff", required=True, help="the sign-off output folder of both levels")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--trunks", required=True, help="the clock trunk report of the top")
    parser.add_argument("--pins", required=True, help="the generated pin order")
    parser.add_argument("--file", action="append", default=[], help="DESTINATION=SOURCE")
    arguments = parser.parse_args()
    top = arguments.levels[0]

    # CHECKOUT
    # The hand-off names one commit, so tracked files must be unchanged.
    changed = git("status", "--porcelain", "--untracked-files=no").strip()
    if changed:
        fail(f"the checkout has uncommitted changes ({changed.splitlines()[0].strip()} ...); commit them first")
    commit = git("rev-parse", "HEAD").strip()

    # FILES
    files = []
    reports = {}
    for level in arguments.levels:
        report_path = os.path.join(arguments.signoff, level, "report.json")
        if not os.path.isfile(report_path):
            fail(f"{report_path} is missing")
        reports[level] = json.load(open(report_path))
        files.append((f"netlist/{level}.v", os.path.join(arguments.signoff, level, "layout", "final.v")))
        for corner in extraction_corners(reports[level], level):
            files.append((f"spef/{level}_{corner}.spef",
                          os.path.join(arguments.signoff, level, "parasitics", f"{corner}.spef")))
        files.append((f"reports/signoff_{level}.json", report_path))
    files.append((f"gds/{top}.gds", os.path.join(arguments.top, "6_final.gds")))
    files.append((f"lef/{top}.lef", os.path.join(arguments.top, "routed", f"{top}.lef")))
    for corner in ("slow", "typ", "fast"):
        files.append((f"lib/{top}_{corner}.lib", os.path.join(arguments.top, "routed", f"{top}_{corner}.lib")))
    for _, path in mode_constraints(f"signoff/{top}.toml"):
        files.append((path, path))
    files.append(("flow/grade.tcl", "flow/grade.tcl"))
    files.append(("doc/integration.rst", "doc/integration.rst"))
    files.append(("pin_order.rst", arguments.pins))
    files.append((f"reports/clock_trunks_{top}.log", arguments.trunks))
    for pair in arguments.file:
        destination, _, source = pair.partition("=")
        files.append((destination, source))
    missing = [source for _, source in files if not os.path.isfile(source)]
    if missing:
        fail(f"{len(missing)} inputs are missing: {', '.join(missing[:5])}")

    # SIGN-OFF INPUTS
    # Each level's sign-off must have read the files that are handed off or
    # that they were made from, as they are now.
    verdicts = []
    for level, report in reports.items():
        if report.get("verdict") != "PASS":
            fail(f"the sign-off of {level} says {report.get('verdict')}, not PASS")
        for path, recorded in sorted(report["inputs"].items()):
            if not os.path.isfile(path):
                fail(f"{path}, an input of {level}'s sign-off, is missing")
            if digest(path) != recorded:
                fail(f"{path} has changed since {level}'s sign-off read it")
        verdicts.append(f"sign-off of {level}: {report['verdict']} (version {report.get('version')}, "
                        f"{len(report['inputs'])} inputs unchanged)")

    # CLOCK TRUNKS
    # The report goes along whatever its verdict, but it must have one.
    trunks = re.findall(rf"^clock_trunks {top}: ((?:PASS|FAIL)\b.*)$", open(arguments.trunks).read(), re.M)
    if len(trunks) != 1:
        fail(f"{arguments.trunks} gives no verdict, so the clock trunk check did not run")
    verdicts.append(f"clock trunk report of {top}: {trunks[0]}")

    # COPY AND MANIFEST
    if os.path.exists(arguments.out):
        shutil.rmtree(arguments.out)
    rows = []
    for destination, source in files:
        target = os.path.join(arguments.out, destination)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        rows.append((destination, os.path.getsize(target), digest(target), commit[:12], source))
    widths = [max(len(str(row[column])) for row in rows) for column in range(5)]
    with open(os.path.join(arguments.out, "MANIFEST"), "w") as out:
        out.write(f"Hand-off of {top}, built from commit {commit}\n\n")
        for line in verdicts:
            out.write(f"{line}\n")
        out.write("\n")
        header = ("file", "bytes", "sha256", "commit", "source")
        out.write("  ".join(str(word).ljust(width) for word, width in zip(header, widths)).rstrip() + "\n")
        for row in rows:
            cells = [row[0].ljust(widths[0]), str(row[1]).rjust(widths[1])] + \
                    [str(cell).ljust(width) for cell, width in zip(row[2:], widths[2:])]
            out.write("  ".join(cells).rstrip() + "\n")
    total = sum(row[1] for row in rows)
    for line in verdicts:
        print(f"handoff: {line}")
    print(f"handoff: PASS, {len(rows)} files, {total / 1e6:.1f} MB, commit {commit[:12]}, in {arguments.out}")


if __name__ == "__main__":
    main()
