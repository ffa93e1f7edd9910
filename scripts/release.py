"""Assembles a release of the chip from a whole sign-off and its hand-off views.

    python3 scripts/release.py --version 1.1 --run signoff_skew --root . \
        --signoff build/signoff --views build/views --out build/release/laoag_dp-1.1 \
        [--record runs/release_1.1.rst]

A release is the sealed and filled GDS that a whole sign-off judged, the hand-off
views written from the same routed database, the sign-off's report, the
integration and interface notes, a README and a list of SHA-256 sums. The
script stops with an error, and writes nothing, unless all of these hold:

- the sign-off report gives the verdict PASS or OPEN;
- every step of the sign-off target passed, but for the sign-off command's own
  step, which fails exactly when the verdict is not PASS;
- each source file that the sign-off read (every input outside build/) has the
  same SHA-256 in the checkout at --root, which has no uncommitted change in
  them;
- the views' GDS is the GDS that the sign-off read, and the views' read-back
  ended with no fault;
- every file of the release exists and is not empty.

The README of a release whose verdict is not PASS says that the chip is not
signed off and gives each open check with the sign-off's text and the
project's pending reason. With --record the list of files and sums is also
written as a reStructuredText record, which is generated and says so.
"""
import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys

TOP = "laoag_dp"
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
VIEWS = ([f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}.pg.v", f"{TOP}_func.sdc", f"{TOP}_shift.sdc"]
         + [f"{TOP}_{corner}.lib" for corner in CORNERS]
         + [f"{TOP}_{corner}.spef" for corner in CORNERS])
DOCS = ["doc/integration.rst", "doc/interface.rst", "doc/pads.rst"]
SIGNOFF_STEP = "signoff-run"
READ_BACK_PASSED = "Views read back: no faults"


def fail(message):
    sys.exit(f"release: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_report(path):
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        fail(f"cannot read the sign-off report {path}: {error}")
    for key in ("verdict", "inputs", "checks", "version"):
        if key not in report:
            fail(f"the sign-off report {path} has no {key}")
    if report["verdict"] not in ("PASS", "OPEN"):
        fail(f"the sign-off verdict is {report['verdict']}, so there is no signed-off layout")
    return report


def check_steps(path, verdict):
    try:
        with open(path) as source:
            rows = [line.rstrip("\n").split("\t") for line in source if line.strip()]
    except OSError as error:
        fail(f"cannot read the sign-off target's steps {path}: {error}")
    if not rows or rows[0][:2] != ["step", "result"]:
        fail(f"{path} is not a table of steps")
    steps = {}
    for row in rows[1:]:
        if len(row) != 3 or row[1] not in ("passed", "failed"):
            fail(f"{path}: unparsed line {row}")
        steps[row[0]] = row[1]
    if SIGNOFF_STEP not in steps:
        fail(f"{path} has no step {SIGNOFF_STEP}")
    for step, result in steps.items():
        if step == SIGNOFF_STEP:
            expected = "passed" if verdict == "PASS" else "failed"
            if result != expected:
                fail(f"step {step} {result} with the verdict {verdict}")
        elif result != "passed":
            fail(f"step {step} failed")
    return steps


def check_sources(report, root):
    checked = 0
    for name, signed in sorted(report["inputs"].items()):
        if name.startswith("build/"):
            continue
        path = os.path.join(root, name)
        if not os.path.isfile(path):
            fail(f"{name}, which the sign-off read, is not in the checkout")
        if sha256(path) != signed:
            fail(f"{name} differs from the file that the sign-off read")
        checked += 1
    if checked == 0:
        fail("the sign-off report names no source file")
    names = [name for name in report["inputs"] if not name.startswith("build/")]
    changed = subprocess.run(["git", "-C", root, "status", "--porcelain", "--"] + names,
                             capture_output=True, text=True)
    if changed.returncode != 0:
        fail(f"git status failed in {root}: {changed.stderr.strip()}")
    if changed.stdout.strip():
        fail(f"the checkout has uncommitted changes in the sign-off's sources: {changed.stdout.split()}")
    return checked


def check_views(report, views):
    for name in VIEWS:
        path = os.path.join(views, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"the view {path} is missing or empty")
    gds = [name for name in report["inputs"] if name.endswith("_sealed.gds")]
    if len(gds) != 1:
        fail(f"the sign-off report names {len(gds)} sealed GDS files, not one")
    if sha256(os.path.join(views, f"{TOP}.gds")) != report["inputs"][gds[0]]:
        fail(f"the views' GDS is not the {gds[0]} that the sign-off read")
    try:
        with open(os.path.join(views, "read.log")) as source:
            lines = [line.strip() for line in source if line.strip()]
    except OSError as error:
        fail(f"cannot read the views' read-back log: {error}")
    if not lines or not lines[-1].startswith(READ_BACK_PASSED):
        fail("the views' read-back did not pass (its log does not end with its pass line)")
    return lines[-1]


def open_checks(report):
    checks = report["checks"]
    items = checks.items() if isinstance(checks, dict) else [(c.get("name"), c) for c in checks]
    found = []
    for name, check in items:
        status = check.get("status")
        if status is None:
            fail(f"check {name} has no status in the sign-off report")
        if status not in ("pass", "n/a"):
            texts = [item.get("text", "") for item in check.get("items", []) if item.get("status") != "pass"]
            found.append((name, status, texts))
    return found


def pending_reasons(root):
    reasons = {}
    path = os.path.join(root, "signoff", "pending")
    if os.path.isfile(path):
        with open(path) as source:
            for line in source:
                if line.strip() and not line.startswith("#"):
                    key, _, reason = line.strip().partition(" ")
                    reasons[key.split(":")[-1]] = reason.strip()
    return reasons


def commit_of(root):
    result = subprocess.run(["git", "-C", root, "rev-parse", "--short=7", "HEAD"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git rev-parse failed in {root}: {result.stderr.strip()}")
    return result.stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--version", required=True)
    parser.add_argument("--run", required=True, help="the name of the whole sign-off run in runs/")
    parser.add_argument("--root", required=True)
    parser.add_argument("--signoff", required=True, help="the sign-off folder of make signoff")
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--record")
    args = parser.parse_args()

    report = read_report(os.path.join(args.signoff, TOP, "report.json"))
    verdict = report["verdict"]
    steps = check_steps(os.path.join(args.signoff, "steps.tsv"), verdict)
    sources = check_sources(report, args.root)
    read_back = check_views(report, args.views)
    opened = open_checks(report)
    checks = report["checks"]
    unjudged = sorted(name for name, check in checks.items() if check.get("status") == "n/a") \
        if isinstance(checks, dict) else []
    if verdict == "PASS" and opened:
        fail(f"the verdict is PASS with checks open: {[name for name, _, _ in opened]}")
    if verdict == "OPEN" and not opened:
        fail("the verdict is OPEN with no open check in the report")
    for doc in DOCS:
        if not os.path.isfile(os.path.join(args.root, doc)):
            fail(f"{doc} is not in the checkout")
    commit = commit_of(args.root)
    print(f"release: verdict {verdict}, {len(steps)} steps as required, {sources} sources as signed, "
          f"{read_back}")

    # COPIES
    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    files = []
    for name in VIEWS:
        shutil.copyfile(os.path.join(args.views, name), os.path.join(args.out, name))
        files.append(name)
    shutil.copyfile(os.path.join(args.signoff, TOP, "report.json"), os.path.join(args.out, "signoff_report.json"))
    files.append("signoff_report.json")
    for doc in DOCS:
        shutil.copyfile(os.path.join(args.root, doc), os.path.join(args.out, os.path.basename(doc)))
        files.append(os.path.basename(doc))

    pending = pending_reasons(args.root)
    lines = [f"{TOP} release {args.version}", "=" * len(f"{TOP} release {args.version}"), "",
             f"Packed at commit {commit} from the layout that the whole sign-off run {args.run} judged "
             f"(sign-off command version {report['version']}, verdict {verdict}). Each of the {sources} "
             f"source files that the sign-off read has the same SHA-256 at commit {commit}.", ""]
    if verdict == "PASS":
        lines += ["The chip is signed off: every check of the sign-off passed or had nothing to judge.", ""]
    else:
        lines += ["The chip is NOT signed off. These checks of the sign-off are open:", ""]
        for name, status, texts in opened:
            lines.append(f"- {name} ({status}): {'; '.join(texts) if texts else 'no item text'}")
            if name in pending:
                lines.append(f"  Pending reason: {pending[name]}")
        lines.append("")
    if unjudged:
        lines += [f"Not applicable to this run (nothing to judge): {', '.join(unjudged)}.", ""]
    lines += ["Files (SHA-256 in SHA256SUMS):", ""]
    lines += [f"- {name}" for name in files]
    lines += ["", "The GDS is sealed and filled; the views were written from the routed database that it",
              "was streamed from, and read back with no fault.", ""]
    with open(os.path.join(args.out, "README.rst"), "w") as sink:
        sink.write("\n".join(lines))
    files.append("README.rst")

    sums = []
    for name in files:
        path = os.path.join(args.out, name)
        if os.path.getsize(path) == 0:
            fail(f"{path} is empty")
        sums.append((name, os.path.getsize(path), sha256(path)))
    with open(os.path.join(args.out, "SHA256SUMS"), "w") as sink:
        for name, _, digest in sums:
            sink.write(f"{digest}  {name}\n")
    print(f"release: {len(sums)} files in {args.out}")

    if args.record:
        title = f"release_{args.version}: {TOP} release {args.version} from run {args.run}"
        record = [f".. Generated by scripts/release.py (make release); not edited by hand.", "",
                  title, "=" * len(title), "",
                  f"``make release RELEASE={args.version} RELEASE_RUN={args.run}`` on commit ``{commit}`` "
                  f"packed the layout that the whole sign-off run ``{args.run}`` judged, with the hand-off views "
                  f"written from its database. Sign-off verdict: **{verdict}**"
                  + ("." if verdict == "PASS" else ", so the chip is not signed off; open: "
                     + ", ".join(name for name, _, _ in opened) + "."), "",
                  f"Each of the {sources} source files that the sign-off read has the same SHA-256 in "
                  f"this checkout; every step of the sign-off target passed"
                  + ("" if verdict == "PASS" else " but the sign-off command's own step, which fails "
                     "on a verdict that is not PASS") + "; the views' read-back ended with: "
                  f"``{read_back}``.", "",
                  ".. list-table::", "   :header-rows: 1", "",
                  "   * - File", "     - Bytes", "     - SHA-256"]
        for name, size, digest in sums:
            record += [f"   * - ``{name}``", f"     - {size:,}", f"     - ``{digest}``"]
        with open(args.record, "w") as sink:
            sink.write("\n".join(record) + "\n")
        print(f"release: record {args.record}")


if __name__ == "__main__":
    main()
