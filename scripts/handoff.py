#!/usr/bin/env python3
import argparse
import hashlib
import os
import pathlib
import shutil
import subprocess
import sys

# VIEWS OF A LEVEL
# Source under the level's build folder, name in the hand-off folder.
LEVEL_VIEWS = [
    ("database", "9_final.odb", "{name}.odb"),
    ("GDS", "final/{name}.gds", "{name}.gds"),
    ("LEF", "final/{name}.lef", "{name}.lef"),
    ("Liberty SS", "final/{name}_SS.lib", "{name}_SS.lib"),
    ("Liberty TT", "final/{name}_TT.lib", "{name}_TT.lib"),
    ("Liberty FF", "final/{name}_FF.lib", "{name}_FF.lib"),
    ("netlist", "final/{name}.v", "{name}.v"),
    ("DEF", "final/{name}.def", "{name}.def"),
    ("SPEF SS", "final/{name}_SS.spef", "{name}_SS.spef"),
    ("SPEF TT", "final/{name}_TT.spef", "{name}_TT.spef"),
    ("SPEF FF", "final/{name}_FF.spef", "{name}_FF.spef"),
    ("SDC func", "final/{name}.sdc", "{name}_func.sdc"),
]


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(checkout, *args):
    result = subprocess.run(["git", "-C", str(checkout), *args], capture_output=True)
    if result.returncode != 0:
        raise HandoffError(f"git {' '.join(args)}: {result.stderr.decode(errors='replace').strip()}")
    return result.stdout


# BUILD COMMIT
def stamped_inputs(stamps, stages):
    """Path to sha256 of every file that the level's stage stamps list."""
    inputs = {}
    missing = []
    for stage in stages:
        path = stamps / stage
        if not path.is_file():
            missing.append(stage)
            continue
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if line.startswith("value "):
                continue
            digest, _, name = line.partition("  ")
            if len(digest) != 64 or not name:
                raise HandoffError(f"{path}:{number}: unread stamp line {line!r}")
            if name in inputs and inputs[name] != digest:
                raise HandoffError(f"{name} is stamped with two contents in {stamps}")
            inputs[name] = digest
    if missing:
        raise HandoffError(f"{stamps} has no stamp of {', '.join(missing)}, so the commit cannot be told")
    return inputs


def build_commit(checkout, inputs):
    """The newest commit whose files match every stamped input that the repository holds.

    Stamped files that no commit holds, such as earlier stamps and the engine's views, are
    outputs of the build and are left out."""
    sources = {name: digest for name, digest in inputs.items()
               if not pathlib.Path(name).is_absolute() and not name.startswith("../")
               and git(checkout, "rev-list", "-1", "HEAD", "--", name).strip()}
    if not sources:
        raise HandoffError("no stamped input is a file of the repository")
    blob_digests = {}
    for commit in git(checkout, "rev-list", "HEAD").decode().split():
        listing = git(checkout, "ls-tree", "-r", commit, "--", *sources).decode().splitlines()
        blobs = {}
        for line in listing:
            meta, _, name = line.partition("\t")
            blobs[name] = meta.split()[2]
        if set(blobs) != set(sources):
            continue
        matched = True
        for name, blob in blobs.items():
            if blob not in blob_digests:
                blob_digests[blob] = hashlib.sha256(git(checkout, "cat-file", "blob", blob)).hexdigest()
            if blob_digests[blob] != sources[name]:
                matched = False
                break
        if matched:
            return commit, len(sources)
    raise HandoffError(f"no commit holds all {len(sources)} stamped inputs as they were built")


def checkout_commit(checkout, paths):
    """HEAD, marked where the working tree's copy of a generator differs from it."""
    head = git(checkout, "rev-parse", "HEAD").decode().strip()
    changed = git(checkout, "status", "--porcelain", "--", *paths).decode().strip()
    return head + ("+changes" if changed else "")


# COLLECTION
def check_file(path, kind, problems):
    if not path.is_file():
        problems.append(f"missing {kind}: {path}")
        return False
    if path.stat().st_size == 0:
        problems.append(f"empty {kind}: {path}")
        return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="hand-off folder, emptied first")
    parser.add_argument("--checkout", default=".")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "DIR", "STAGES"),
                        help="a level's design, build folder and the stages whose stamps tell its commit")
    parser.add_argument("--sdc", nargs=3, action="append", default=[], metavar=("NAME", "MODE", "FILE"),
                        help="an SDC written from a level's final database")
    parser.add_argument("--sdc-source", nargs=2, action="append", default=[], metavar=("NAME", "FILE"),
                        help="a constraint file that such an SDC was read from")
    parser.add_argument("--generated", nargs=2, action="append", default=[], metavar=("FOLDER", "PATH"),
                        help="a file that the checkout generated, or a folder of them, for a subfolder of the hand-off")
    parser.add_argument("--generator", action="append", default=[], help="a script that wrote them")
    parser.add_argument("--budgets", help="folder of the per-slot budget files that the top's flow reads")
    parser.add_argument("--top", help="the level whose build read the budget files")
    args = parser.parse_args()

    checkout = pathlib.Path(args.checkout).resolve()
    out = pathlib.Path(args.out)
    problems = []

    # VIEWS
    copies = []
    levels = {}
    for name, folder, stages in args.level:
        levels[name] = pathlib.Path(folder)
        for kind, source, target in LEVEL_VIEWS:
            path = levels[name] / source.format(name=name)
            if check_file(path, f"{kind} of {name}", problems):
                copies.append((name, path, pathlib.Path(name) / target.format(name=name)))
    for name, mode, source in args.sdc:
        if name not in levels:
            problems.append(f"SDC {mode} of {name}, a level that was not given")
        elif check_file(pathlib.Path(source), f"SDC {mode} of {name}", problems):
            copies.append((name, pathlib.Path(source), pathlib.Path(name) / f"{name}_{mode}.sdc"))
    if args.budgets and args.top not in levels:
        problems.append("the budget files need --top, one of the levels given")
    elif args.budgets:
        budgets = sorted(pathlib.Path(args.budgets).glob("*.tcl"))
        if not budgets:
            problems.append(f"no budget files in {args.budgets}")
        for path in budgets:
            if check_file(path, "budget", problems):
                copies.append((args.top, path, pathlib.Path("budgets") / path.name))
    for folder, source in args.generated:
        source = pathlib.Path(source)
        files = sorted(path for path in source.iterdir() if path.is_file()) if source.is_dir() else [source]
        if not files:
            problems.append(f"no generated files in {source}")
        for path in files:
            if check_file(path, f"generated file for {folder}", problems):
                copies.append(("checkout", path, pathlib.Path(folder) / path.name))
    targets = [target for _, _, target in copies]
    repeated = sorted({str(target) for target in targets if targets.count(target) > 1})
    if repeated:
        problems.append(f"two files for {', '.join(repeated)}")

    # COMMITS
    commits = {}
    for name, folder, stages in args.level:
        try:
            inputs = stamped_inputs(pathlib.Path(folder) / "stamps", stages.split())
            for level, source in args.sdc_source:
                if level == name:
                    inputs[source] = sha256(checkout / source)
            commits[name] = build_commit(checkout, inputs)
            if name == args.top and args.budgets:
                for path in sorted(pathlib.Path(args.budgets).glob("*.tcl")):
                    if inputs.get(os.path.normpath(path)) != sha256(path):
                        problems.append(f"{path} is not the budget file that {name} was built with")
        except (HandoffError, OSError) as error:
            problems.append(f"{name}: {error}")
    try:
        commits["checkout"] = (checkout_commit(checkout, args.generator or ["."]), 0)
    except HandoffError as error:
        problems.append(str(error))

    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        print("hand-off failed")
        return 1

    # COPY AND MANIFEST
    if out.exists():
        shutil.rmtree(out)
    rows = []
    for owner, source, target in copies:
        destination = out / target
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, destination)
        size = destination.stat().st_size
        if size != source.stat().st_size:
            print(f"FAIL {destination} is {size} bytes after copying, {source} {source.stat().st_size}")
            return 1
        rows.append((str(target), size, sha256(destination), commits[owner][0]))

    with open(out / "MANIFEST.txt", "w") as handle:
        handle.write("Generated by scripts/handoff.py. Do not edit.\n\n")
        for name, (commit, count) in commits.items():
            if name == "checkout":
                handle.write(f"generated files: written by the checkout at {commit}\n")
            else:
                handle.write(f"{name}: built from {commit} (the newest commit that matches all {count} "
                             f"stamped inputs)\n")
        handle.write("\n")
        width = max(len(row[0]) for row in rows)
        handle.write(f"{'file':{width}}  {'bytes':>12}  {'sha256':64}  commit\n")
        for target, size, digest, commit in sorted(rows):
            handle.write(f"{target:{width}}  {size:12d}  {digest}  {commit}\n")
    total = sum(row[1] for row in rows)
    print(f"hand-off: {len(rows)} files, {total / 1e6:.1f} MB, in {out}")
    for name, (commit, _) in commits.items():
        print(f"{name}: {commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
