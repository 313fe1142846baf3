#!/usr/bin/env python3
"""Manifest of the hand-off folder: every view with its level, corner or mode, sign-off run, commit
and sha256, and a failure for any view that is missing, unknown or older than its layout."""

import argparse
import csv
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def fail_inputs(message):
    print(f"FAIL inputs: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")


def verdict(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    return 0 if ok else 1


def expected_files(level, modes, with_pins, with_scan):
    """{relative path: (kind, corner, mode, made by)} of one level's part of the hand-off."""
    files = {
        f"{level}/{level}.gds": ("GDS", "", "", "layout"),
        f"{level}/{level}.v": ("netlist", "", "", "layout"),
        f"{level}/{level}.lef": ("LEF", "", "", "views"),
        f"{level}/reports/lef_check.txt": ("LEF check", "", "", "hand-off"),
        f"{level}/reports/gds_check.txt": ("GDS check", "", "", "hand-off"),
    }
    for name, corner in CORNERS.items():
        files[f"{level}/{level}_{name}.lib"] = ("Liberty", corner, "", "views")
        files[f"{level}/{level}_{corner}.spef"] = ("SPEF", corner, "", "sign-off extraction")
        files[f"{level}/reports/liberty_{name}.csv"] = ("Liberty comparison", corner, "", "project check")
        files[f"{level}/reports/liberty_{name}.log"] = ("Liberty comparison log", corner, "", "project check")
    for mode in modes:
        files[f"{level}/{level}.{mode}.sdc"] = ("SDC", "", mode, "timer")
    if with_pins:
        files[f"{level}/reports/pin_check.txt"] = ("pin check", "", "", "hand-off")
        files[f"{level}/reports/sdc_check.txt"] = ("hand-off SDC check", "", "", "hand-off")
    if with_scan:
        files[f"{level}/reports/scan_chains.txt"] = ("scan trace", "", "", "hand-off")
        files[f"{level}/reports/scan_chains.hex"] = ("scan lengths for simulation", "", "", "hand-off")
    return files


def hand_off_name(input_path, folders):
    """The hand-off file that a sign-off input stands for, if any. folders maps the name of each
    level's final folder to the level."""
    match = re.search(r"(?:^|/)(\w+)/final\.gds$", input_path)
    if match and match.group(1) in folders:
        level = folders[match.group(1)]
        return f"{level}/{level}.gds"
    match = re.search(r"(?:^|/)(\w+)/views/([\w.]+)$", input_path)
    if match and match.group(1) in folders:
        return f"{folders[match.group(1)]}/{match.group(2)}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--handoff", required=True, help="the hand-off folder")
    parser.add_argument("--build", required=True)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=RESULTS",
                        help="level and the flow's results folder that holds its 6_final.odb")
    parser.add_argument("--source", action="append", default=[], metavar="NAME=RUN:FOLDER",
                        help="sign-off run and final folder of a level, where they are not its own name")
    parser.add_argument("--modes", nargs="+", required=True, help="SDC files of each level, by mode")
    parser.add_argument("--pin-level", required=True, help="level whose pin check goes along")
    parser.add_argument("--kit", required=True, help="platform folder of the kit")
    parser.add_argument("--kit-file", nargs="*", default=[], help="kit views that the GDS references by name")
    args = parser.parse_args()

    levels = {}
    for item in args.level:
        name, _, results = item.partition("=")
        if not results:
            fail_inputs(f"--level {item} is not NAME=RESULTS")
        levels[name] = results
    run_names = {level: level for level in levels}
    final_dirs = {level: os.path.join(args.build, level) for level in levels}
    for item in args.source:
        name, _, source = item.partition("=")
        run_name, _, folder = source.partition(":")
        if name not in levels or not run_name or not folder:
            fail_inputs(f"--source {item} is not NAME=RUN:FOLDER of a level")
        run_names[name] = run_name
        final_dirs[name] = folder
    folders = {os.path.basename(os.path.normpath(final_dirs[level])): level for level in levels}
    failures = 0

    # Commit
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        fail_inputs(f"git: {error}")
    dirty = "yes" if status.strip() else "no"
    print(f"commit {commit}, working tree changed: {dirty}")

    # Expected files
    expected = {}
    for level in levels:
        expected.update(expected_files(level, args.modes, level == args.pin_level, level == args.pin_level))
    present = set()
    for root, _, names in os.walk(args.handoff):
        for name in names:
            relative = os.path.relpath(os.path.join(root, name), args.handoff)
            if relative not in ("MANIFEST.csv", "SHA256SUMS"):
                present.add(relative)
    missing = sorted(set(expected) - present)
    unknown = sorted(present - set(expected))
    failures += verdict(not missing and not unknown, "hand-off files",
                        f"{len(set(expected) & present)} of {len(expected)} present" +
                        (f"; missing: {', '.join(missing)}" if missing else "") +
                        (f"; not known: {', '.join(unknown)}" if unknown else ""))
    digests = {name: sha256(os.path.join(args.handoff, name)) for name in sorted(present & set(expected))}

    # Sign-off run of each level
    runs = {}
    read_by = {}
    for level, results in levels.items():
        report_path = os.path.join(args.build, "signoff", run_names[level], "report.json")
        try:
            report = json.load(open(report_path))
            inputs = report["inputs"]
            run = f"{level} sign-off {report['verdict']}, version {report['version']}, " \
                  f"report of {stamp(os.stat(report_path).st_mtime)} (sha256 {sha256(report_path)[:12]})"
        except (OSError, ValueError, KeyError, TypeError) as error:
            failures += verdict(False, f"{level} sign-off run", f"{report_path} not read: {error}")
            runs[level] = "no sign-off report"
            continue
        runs[level] = run
        print(f"RUN {run}; not run: {', '.join(report.get('not_run') or []) or 'none'}")

        layout_def = os.path.join(final_dirs[level], "final.def")
        folder = re.escape(os.path.basename(os.path.normpath(final_dirs[level])))
        judged = {key: value for key, value in inputs.items() if re.search(rf"(?:^|/){folder}/final\.def$", key)}
        same_layout = os.path.exists(layout_def) and list(judged.values()) == [sha256(layout_def)]
        failures += verdict(same_layout, f"{level} layout of the run",
                            f"{layout_def} {'is' if same_layout else 'is not'} the DEF that the run read")
        runs[level] += "" if same_layout else ", of another layout"

        read = []
        differ = []
        for input_path, digest in inputs.items():
            name = hand_off_name(input_path, folders)
            if name is None or name not in digests:
                continue
            read.append(name)
            read_by.setdefault(name, []).append(level)
            if digests[name] != digest:
                differ.append(name)
        failures += verdict(read and not differ, f"{level} run inputs",
                            f"{len(read)} hand-off files that the run read" +
                            (f", {len(differ)} changed since: {', '.join(differ)}" if differ else
                             ", all unchanged since"))

    # Age against the layout
    # The sign-off run extracts the SPEF from the DEF that its report names by sha256, so the SPEF is
    # judged by that. Make may touch a layout after its run, which would make every SPEF look older.
    for level, results in levels.items():
        layout_files = [os.path.join(final_dirs[level], "final.def"), os.path.join(results, "6_final.odb")]
        try:
            layout_time = max(os.stat(path).st_mtime for path in layout_files)
        except OSError as error:
            failures += verdict(False, f"{level} age", f"layout date not read: {error}")
            continue
        stale = []
        checked = 0
        for name, (kind, corner, _, made_by) in expected.items():
            if not name.startswith(f"{level}/") or name not in digests or made_by in ("repository",
                                                                                       "sign-off extraction"):
                continue
            limit = layout_time
            if made_by == "project check":
                view = f"{level}/{level}_{[key for key, value in CORNERS.items() if value == corner][0]}.lib"
                if view in digests:
                    limit = max(limit, os.stat(os.path.join(args.handoff, view)).st_mtime)
            checked += 1
            if os.stat(os.path.join(args.handoff, name)).st_mtime < limit:
                stale.append(name)
        failures += verdict(not stale and checked > 0, f"{level} age",
                            f"{checked - len(stale)} of {checked} views and reports no older than the layout of "
                            f"{stamp(layout_time)} (and each comparison no older than its Liberty view)" +
                            (f"; older: {', '.join(stale)}" if stale else ""))

    # Kit views that the GDS holds by name only
    kit_rows = []
    for name in args.kit_file:
        path = os.path.join(args.kit, name)
        if not os.path.exists(path):
            failures += verdict(False, "kit views", f"{path} missing")
            continue
        kind = {".lef": "LEF", ".lib": "Liberty", ".v": "netlist"}.get(os.path.splitext(name)[1], "kit file")
        kit_rows.append((f"kit:{name}", kind, sha256(path)))

    # Manifest
    with open(os.path.join(args.handoff, "MANIFEST.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["file", "level", "kind", "corner", "mode", "made_by", "run", "read_by_run", "commit",
                         "tree_changed", "sha256"])
        for name in sorted(digests):
            kind, corner, mode, made_by = expected[name]
            level = name.split("/")[0]
            writer.writerow([name, level, kind, corner, mode, made_by, runs.get(level, ""),
                             " ".join(read_by.get(name, [])), commit, dirty, digests[name]])
        for name, kind, digest in kit_rows:
            writer.writerow([name, "", kind, "", "", "kit, not included", "", "", commit, dirty, digest])
    with open(os.path.join(args.handoff, "SHA256SUMS"), "w") as stream:
        for name in sorted(digests):
            stream.write(f"{digests[name]}  {name}\n")
    print(f"manifest of {len(digests)} files and {len(kit_rows)} kit views in {args.handoff}/MANIFEST.csv")

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
