#!/usr/bin/env python3
"""Time of the detailed router by pass and by region of the floorplan.

Reads a detailed-route log written with flow/common/route_worker_times.tcl (one line per router
worker: its box, its time and its violations before and after) and sums the workers' times by pass,
split into workers that lie mostly over a macro block (the banks at the top, the SRAM macros in a
bank) and the others, and by whether the worker had violations to repair.

    openroad -python -no_init -exit scripts/route_worker_times.py LOG [--database ODB] [--top N]

Without --database every worker counts as outside the blocks. The script fails when the log has no
pass header or no worker line, when a worker line does not parse, or when a pass has no worker.
"""

import argparse
import re
import sys

PASS_RE = re.compile(r"\[INFO DRT-0195\] Start (\d+)(?:st|nd|rd|th) [a-z ]*iteration")
WORKER_RE = re.compile(
    r"\[DEBUG DRT-autotuner\] worker \(([-\d.]+) ([-\d.]+)\) \(([-\d.]+) ([-\d.]+)\) "
    r"time ([\d.eE+-]+) prev_#DRVs (\d+) curr_#DRVs (\d+)\s*$")
ELAPSED_RE = re.compile(r"\[INFO DRT-0267\] cpu time = (\d+):(\d+):(\d+), elapsed time = (\d+):(\d+):(\d+)")


def block_boxes(database):
    import odb  # only under openroad -python
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    boxes = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            boxes.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    if not boxes:
        sys.exit(f"route_worker_times: FAIL no macro block in {database}")
    return boxes


def overlap(a, b):
    w = min(a[2], b[2]) - max(a[0], b[0])
    h = min(a[3], b[3]) - max(a[1], b[1])
    return w * h if w > 0 and h > 0 else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log")
    parser.add_argument("--database")
    parser.add_argument("--top", type=int, default=5, help="slowest workers listed per pass")
    parser.add_argument("--west", type=float, help="also sum the workers whose box ends west of this x (um)")
    args = parser.parse_args()

    boxes = block_boxes(args.database) if args.database else []
    passes = {}
    order = []
    current = None
    with open(args.log, errors="replace") as log:
        for number, line in enumerate(log, 1):
            header = PASS_RE.search(line)
            if header:
                current = int(header.group(1))
                passes[current] = {"workers": [], "elapsed": None, "cpu": None}
                order.append(current)
                continue
            if "DRT-autotuner" in line:
                match = WORKER_RE.search(line)
                if not match:
                    sys.exit(f"route_worker_times: FAIL line {number} does not parse: {line.strip()}")
                if current is None:
                    sys.exit(f"route_worker_times: FAIL worker line {number} before any pass header")
                x0, y0, x1, y1, seconds = (float(v) for v in match.groups()[:5])
                passes[current]["workers"].append(
                    ((x0, y0, x1, y1), seconds, int(match.group(6)), int(match.group(7))))
                continue
            elapsed = ELAPSED_RE.search(line)
            if elapsed and current is not None and passes[current]["elapsed"] is None:
                h, m, s = (int(v) for v in elapsed.groups()[3:])
                passes[current]["elapsed"] = h * 3600 + m * 60 + s
                h, m, s = (int(v) for v in elapsed.groups()[:3])
                passes[current]["cpu"] = h * 3600 + m * 60 + s
    if not order:
        sys.exit(f"route_worker_times: FAIL no pass header in {args.log}")
    if not any(passes[p]["workers"] for p in order):
        sys.exit(f"route_worker_times: FAIL no worker line in {args.log} (route_worker_times.tcl not sourced?)")

    print(f"route_worker_times: {args.log}, {len(boxes)} macro blocks")
    print("pass  workers  busy  worker-s  over-blocks-s (workers)  outside-s (workers)  "
          "with-DRVs-s (workers)  cpu-s  elapsed-s" + ("  west-s (workers)" if args.west is not None else ""))
    failed = False
    for p in order:
        workers = passes[p]["workers"]
        if not workers:
            print(f"route_worker_times: FAIL pass {p} has no worker line")
            failed = True
            continue
        over = [w for w in workers if boxes and
                sum(overlap(w[0], b) for b in boxes) >= 0.5 * (w[0][2] - w[0][0]) * (w[0][3] - w[0][1])]
        over_ids = {id(w) for w in over}
        outside = [w for w in workers if id(w) not in over_ids]
        busy = [w for w in workers if w[2] > 0 or p == 0]
        repaired = [w for w in workers if w[2] > 0]
        total = sum(w[1] for w in workers)
        west = [w for w in workers if args.west is not None and w[0][2] <= args.west]
        print(f"{p:4d} {len(workers):8d} {len(busy):5d} {total:9.0f} "
              f"{sum(w[1] for w in over):14.0f} ({len(over)}) {sum(w[1] for w in outside):12.0f} ({len(outside)}) "
              f"{sum(w[1] for w in repaired):14.0f} ({len(repaired)}) "
              f"{passes[p]['cpu'] if passes[p]['cpu'] is not None else '-':>6} "
              f"{passes[p]['elapsed'] if passes[p]['elapsed'] is not None else '-':>9}"
              + (f" {sum(w[1] for w in west):9.0f} ({len(west)})" if args.west is not None else ""))
        for box, seconds, before, after in sorted(workers, key=lambda w: -w[1])[:args.top]:
            print(f"      slow worker ({box[0]:.1f} {box[1]:.1f}) ({box[2]:.1f} {box[3]:.1f}) "
                  f"{seconds:.1f} s, violations {before} -> {after}")
    if failed:
        sys.exit(1)


main()
