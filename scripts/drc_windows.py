#!/usr/bin/env python3
# ==========================================================================
# drc_windows.py : a DRC deck over a whole GDS, window by window
# ==========================================================================
"""Run a KLayout DRC deck over every window of a GDS and merge the markers.

The die is cut into a grid of windows. Each window is clipped with a halo,
written as a GDS of its own and checked by the unchanged deck in a KLayout
process of its own, several at a time. A marker counts only in the window
whose core holds its centre, so that markers made by the cut inside the halo
and markers seen twice in the overlap drop out. The merged report lists every
rule that fired, with its count, and the script fails when a window's run
fails or leaves no report.
"""

import argparse
import concurrent.futures
import os
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb


# --------------------------------------------------------------- windows
def make_windows(layout, top, columns, rows, halo_um, out_dir):
    box = top.bbox()
    halo = int(round(halo_um / layout.dbu))
    windows = []

    for row in range(rows):
        for column in range(columns):
            left = box.left + (box.width() * column) // columns
            right = box.left + (box.width() * (column + 1)) // columns
            bottom = box.bottom + (box.height() * row) // rows
            top_edge = box.bottom + (box.height() * (row + 1)) // rows
            core = db.Box(left, bottom, right, top_edge)
            clip_box = core.enlarged(halo, halo) & box

            name = f"window_{row:02d}_{column:02d}"
            path = os.path.join(out_dir, name + ".gds")
            clip_index = layout.clip(top.cell_index(), clip_box)
            layout.rename_cell(clip_index, name)

            options = db.SaveLayoutOptions()
            options.format = "GDS2"
            options.select_cell(clip_index)
            layout.write(path, options)
            layout.prune_cell(clip_index, -1)

            windows.append({"name": name, "gds": path, "core": core,
                            "report": os.path.join(out_dir, name + ".lyrdb"),
                            "log": os.path.join(out_dir, name + ".log")})
    return windows


# --------------------------------------------------------------- deck runs
def run_deck(window, deck, klayout):
    started = time.time()
    if os.path.exists(window["report"]):
        os.remove(window["report"])
    command = [klayout, "-b", "-rd", f"in_gds={window['gds']}",
               "-rd", f"report_file={window['report']}", "-r", deck]
    with open(window["log"], "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)

    # The deck can end with exit 0 after an error, so its log is read too
    code = result.returncode
    with open(window["log"]) as log:
        if any(line.startswith("ERROR") for line in log):
            code = code or 1
    return window["name"], code, time.time() - started


# --------------------------------------------------------------- markers
def item_box(item, dbu):
    box = db.DBox()
    for value in item.each_value():
        if value.is_box():
            box += value.box()
        elif value.is_polygon():
            box += value.polygon().bbox()
        elif value.is_edge_pair():
            box += value.edge_pair().bbox()
        elif value.is_edge():
            box += value.edge().bbox()
        elif value.is_path():
            box += value.path().bbox()
    return box


def inside_core(center, core, dbu, die):
    x = int(round(center.x / dbu))
    y = int(round(center.y / dbu))
    in_x = core.left <= x < core.right or (core.right == die.right and x == die.right)
    in_y = core.bottom <= y < core.top or (core.top == die.top and y == die.top)
    return in_x and in_y


def merge_reports(windows, dbu, die, merged_path, top_name):
    merged = rdb.ReportDatabase("DRC over every window")
    merged.top_cell_name = top_name
    merged_cell = merged.create_cell(top_name)
    categories = {}
    counts = {}
    dropped = 0

    for window in windows:
        report = rdb.ReportDatabase("")
        report.load(window["report"])
        for category in report.each_category():
            name = category.name()
            if name not in categories:
                categories[name] = merged.create_category(name)
                categories[name].description = category.description
                counts.setdefault(name, 0)
            for item in report.each_item_per_category(category.rdb_id()):
                box = item_box(item, dbu)
                if box.empty():
                    raise SystemExit(f"marker without geometry in {window['report']} ({name})")
                if not inside_core(box.center(), window["core"], dbu, die):
                    dropped += 1
                    continue
                counts[name] += 1
                new_item = merged.create_item(merged_cell.rdb_id(), categories[name].rdb_id())
                for value in item.each_value():
                    new_item.add_value(value)

    merged.save(merged_path)
    return counts, dropped


# --------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("deck")
    parser.add_argument("out_dir")
    parser.add_argument("--columns", type=int, default=6)
    parser.add_argument("--rows", type=int, default=4)
    parser.add_argument("--halo", type=float, default=2.0, help="um")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    # The deck resolves a relative report path from the GDS's folder
    args.out_dir = os.path.abspath(args.out_dir)
    os.makedirs(args.out_dir, exist_ok=True)
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"{args.gds}: {len(tops)} top cells, expected one")
    top = tops[0]
    die = top.bbox()
    top_name = top.name

    windows = make_windows(layout, top, args.columns, args.rows, args.halo, args.out_dir)
    print(f"WINDOWS {len(windows)} of {die.width() * layout.dbu / args.columns:.1f} x "
          f"{die.height() * layout.dbu / args.rows:.1f} um, halo {args.halo} um, "
          f"{args.jobs} at a time", flush=True)
    dbu = layout.dbu
    del layout

    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = [pool.submit(run_deck, window, args.deck, args.klayout) for window in windows]
        for run in concurrent.futures.as_completed(runs):
            name, code, seconds = run.result()
            print(f"RUN {name} exit {code} in {seconds:.0f} s", flush=True)
            if code != 0:
                failed.append(name)

    missing = [w["name"] for w in windows if not os.path.isfile(w["report"])]
    if failed or missing:
        raise SystemExit(f"deck failed in {failed}, no report from {missing}")

    merged_path = os.path.join(args.out_dir, "drc_windows.lyrdb")
    counts, dropped = merge_reports(windows, dbu, die, merged_path, top_name)
    for name in sorted(counts):
        if counts[name]:
            print(f"RULE {name:24s} {counts[name]:8d}")
    print(f"MARKERS {sum(counts.values())} in window cores, {dropped} in halos dropped, "
          f"report {merged_path}")


if __name__ == "__main__":
    main()
