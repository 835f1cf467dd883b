#!/usr/bin/env python3
# =============================================================================
# handoff.py : collect the hand-off views of both revisions
# =============================================================================
import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "scan")


def views(revision, level):
    slice_build = "build/sse_slice" if revision == "A" else "build/sse_slice_revb"
    config = level if revision == "A" else level + "_revb"
    signoff = f"build/signoff/{config}"
    files = []

    # Layout and netlists; revision B's top is revision A's database
    if level == "sse_slice":
        files += [("gds", f"{slice_build}/6_final.gds"),
                  ("netlist_final", f"{slice_build}/6_final.v"),
                  ("netlist_synth", f"{slice_build}/1_synth.v")]
    else:
        top_build = "build/sse_top" if revision == "A" else "build/sse_top_revb"
        files += [("gds", f"{top_build}/6_final.gds"),
                  ("netlist_final", "build/sse_top/6_final.v"),
                  ("netlist_synth", "build/sse_top/1_synth.v")]

    files += [(f"spef_{corner}", f"{signoff}/parasitics/{corner}.spef") for corner in CORNERS]
    files += [(f"sdc_{mode}", f"constraints/{level}.{mode}.sdc") for mode in MODES]

    if level == "sse_slice":
        files.append(("lef", f"{slice_build}/views/sse_slice.lef"))
        files += [(f"lib_{corner}", f"{slice_build}/views/sse_slice_{corner}.lib") for corner in CORNERS]
    return config, files


def file_name(level, kind):
    names = {"gds": ".gds", "netlist_final": ".v", "netlist_synth": "_synth.v", "lef": ".lef"}
    if kind in names:
        return level + names[kind]
    prefix, suffix = kind.split("_")
    if prefix == "sdc":
        return f"{level}.{suffix}.sdc"
    return f"{level}_{suffix}.{prefix}"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                            capture_output=True, text=True)
    if head.returncode != 0 or status.returncode != 0:
        return None
    return head.stdout.strip() + (" (with uncommitted changes)" if status.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser(prog="handoff.py")
    parser.add_argument("--out", default="build/handoff")
    args = parser.parse_args()
    out = ROOT / args.out

    revision_commit = commit()
    if revision_commit is None:
        print("handoff: FAIL, no git commit found")
        return 1

    if out.exists():
        shutil.rmtree(out)
    # A file is judged by every sign-off run that read it: the slice's views by the top's
    reports = {}
    for config in ("sse_slice", "sse_top", "sse_slice_revb", "sse_top_revb"):
        try:
            reports[config] = json.loads((ROOT / "build" / "signoff" / config / "report.json").read_text())
        except (OSError, ValueError) as error:
            print(f"handoff: FAIL, no sign-off report for {config}: {error}")
            return 1

    rows = []
    missing = []
    for revision in ("A", "B"):
        for level in ("sse_slice", "sse_top"):
            config, files = views(revision, level)
            report = reports[config]
            folder = out / f"rev{revision.lower()}" / level
            folder.mkdir(parents=True)

            for kind, name in files:
                source = ROOT / name
                if not source.is_file():
                    missing.append(name)
                    continue

                # Hard links where the file system allows, since the views are large
                target = folder / file_name(level, kind)
                try:
                    os.link(source, target)
                except OSError:
                    shutil.copy2(source, target)
                digest = sha256(target)
                readers = [name_ for name_, run in reports.items() if name in run.get("inputs", {})]
                changed = [name_ for name_ in readers if reports[name_]["inputs"][name] != digest]
                if changed:
                    judged = "CHANGED since read by " + ",".join(changed)
                elif readers:
                    judged = "read by " + ",".join(readers)
                elif name.startswith(f"build/signoff/{config}/"):
                    judged = "written by " + config
                else:
                    judged = "not read by sign-off"
                rows.append((revision, level, kind, str(target.relative_to(out)), target.stat().st_size, digest,
                             name, f"{config} {report.get('verdict')}", judged))

    if missing:
        for name in missing:
            print(f"handoff: missing {name}")
        print(f"handoff: FAIL, {len(missing)} files missing")
        return 1
    changed = [row for row in rows if row[-1].startswith("CHANGED")]

    with open(out / "MANIFEST.txt", "w") as handle:
        handle.write(f"commit      {revision_commit}\n")
        handle.write("columns     revision level kind file bytes sha256 source signoff judged\n\n")
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")
    print(f"handoff: {len(rows)} files in {out}, manifest {out / 'MANIFEST.txt'}")
    for revision, level, kind, name, size, digest, source, verdict, judged in rows:
        print(f"  rev{revision.lower()} {level:10s} {kind:14s} {size:>11d}  {verdict:20s} {judged}")
    if changed:
        print(f"handoff: FAIL, {len(changed)} files differ from what sign-off read")
        return 1
    return 0


sys.exit(main())
