import argparse
import hashlib
import pathlib
import re
import subprocess
import sys

import klayout.db

BANKS = 8
MACROS_PER_BANK = 4

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, type=pathlib.Path)
parser.add_argument("--run", action="append", required=True, help="LEVEL=run name")
parser.add_argument("--source", action="append", default=[], help="LEVEL=results folder")
parser.add_argument("--view", action="append", default=[], type=pathlib.Path)
arguments = parser.parse_args()

problems = []


def head(path, size=200000):
    with open(path, "rb") as file:
        return file.read(size).decode(errors="replace")


def grep(path, pattern):
    expression = re.compile(pattern)
    with open(path, errors="replace") as file:
        return any(expression.search(line) for line in file)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# GDS CONTENT
# The top's final GDS must hold the banks' layout, not an abstract: eight references to a bank cell
# that holds its four macros and its standard cells.
def check_gds(path, level):
    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        return f"top cells {tops}, expected {level}", None
    top = layout.cell(level)
    bank = layout.cell("tmem_bank")
    if bank is None:
        return "no tmem_bank cell", None
    macros = sum(1 for instance in bank.each_inst() if layout.cell(instance.cell_index).name == "fakeregfile_128x64")
    if macros != MACROS_PER_BANK:
        return f"tmem_bank holds {macros} macro references, expected {MACROS_PER_BANK}", None
    if bank.child_instances() < 1000:
        return f"tmem_bank holds {bank.child_instances()} instances, an abstract rather than its layout", None
    if level == "tmem":
        banks = sum(1 for instance in top.each_inst() if instance.cell_index == bank.cell_index())
        if banks != BANKS:
            return f"{banks} references to tmem_bank, expected {BANKS}", None
        return None, f"{banks} tmem_bank references, a cell of {bank.child_instances()} instances and {macros} macros"
    return None, f"{bank.child_instances()} instances, {macros} macros"


# CONTENT BY KIND
def inspect(path, level):
    name = path.name
    if name == f"{level}.gds":
        problem, note = check_gds(path, level)
        if note:
            print(f"handoff: {path}: {note}")
        return "gds", "", "", problem
    if name == f"{level}.lef":
        return "lef", "", "", None if re.search(rf"^MACRO {level}\s*$", head(path), re.M) else f"no MACRO {level}"
    if name == f"{level}.spef":
        text = head(path, 4000)
        return "spef", "slow typical fast", "", None if f'*DESIGN "{level}"' in text else f"no *DESIGN {level}"
    if name in (f"{level}.v", f"{level}_physical.v"):
        physical = name.endswith("_physical.v")
        kind = "netlist with physical cells" if physical else "netlist"
        if not grep(path, rf"^module {level}\s"):
            return kind, "", "", f"no module {level}"
        has_physical = grep(path, r"^\s*(TAPCELL|FILLER|DECAP)\w* ")
        if has_physical != physical:
            return kind, "", "", "physical cells " + ("missing" if physical else "present")
        if physical and not grep(path, r"\.VDD\("):
            return kind, "", "", "no supply connections"
        return kind, "", "", None
    match = re.fullmatch(rf"{level}_(slow|typical|fast)(_min)?\.lib", name)
    if match:
        text = head(path)
        fine = re.search(rf"^\s*cell\s*\(\s*\"?{level}\"?\s*\)", text, re.M) and "timing_type : setup_rising" in open(path).read()
        kind = "liberty min" if match[2] else "liberty"
        return kind, match[1], "func", None if fine else f"no cell {level} with setup arcs"
    match = re.fullmatch(rf"{level}_(func|shift)_(slow|typical|fast)\.sdc", name)
    if match:
        text = head(path)
        fine = "create_clock" in text and re.search(r"^# port reference clk \S+ early \S+ late \S+$", text, re.M)
        return "sdc", match[2], match[1], None if fine else "no clock or no port reference"
    return None, "", "", f"unexpected view {name}"


# RUN AND COMMIT
commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                         check=True).stdout.strip()
commit_label = commit + ("-dirty" if changed else "")
sources = dict(entry.split("=", 1) for entry in arguments.source)
runs = dict(entry.split("=", 1) for entry in arguments.run)

rows = []
for view in arguments.view:
    level = view.parent.name
    if not view.is_file() or view.stat().st_size == 0:
        problems.append(f"{view}: missing or empty")
        continue
    kind, corner, mode, finding = inspect(view, level)
    if kind is None or finding:
        problems.append(f"{view}: {finding}")
        continue
    rows.append([level, kind, corner, mode, str(view.relative_to(arguments.out)), str(view.stat().st_size),
                 sha256(view), runs.get(level, ""), commit_label, sources.get(level, "")])

for level in sources:
    database = arguments.out / level / "source" / "6_final.odb"
    if database.is_file() and database.stat().st_size:
        rows.append([level, "source database", "", "", str(database.relative_to(arguments.out)),
                     str(database.stat().st_size), sha256(database), runs.get(level, ""), commit_label, sources[level]])
    else:
        problems.append(f"{database}: missing or empty")

manifest = arguments.out / "manifest.tsv"
if problems:
    manifest.unlink(missing_ok=True)
    for problem in problems:
        print(f"handoff: FAIL {problem}")
    print(f"HANDOFF FAIL: {len(problems)} of {len(arguments.view)} views missing or wrong, no manifest written")
    sys.exit(1)

header = ["level", "kind", "corner", "mode", "file", "bytes", "sha256", "run", "commit", "source"]
with open(manifest, "w") as file:
    file.write("# Generated by scripts/handoff_manifest.py\n")
    for row in [header] + rows:
        file.write("\t".join(row) + "\n")
print(f"HANDOFF PASS: {len(rows)} files of runs {', '.join(arguments.run)} at {commit_label} in {manifest}")
