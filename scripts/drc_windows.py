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
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb


# --------------------------------------------------------------- windows
def window_grid(top, columns, rows):
    box = top.bbox()
    for row in range(rows):
        for column in range(columns):
            left = box.left + (box.width() * column) // columns
            right = box.left + (box.width() * (column + 1)) // columns
            bottom = box.bottom + (box.height() * row) // rows
            top_edge = box.bottom + (box.height() * (row + 1)) // rows
            yield f"window_{row:02d}_{column:02d}", db.Box(left, bottom, right, top_edge)


def window_entry(name, core, out_dir):
    return {"name": name, "gds": os.path.join(out_dir, name + ".gds"), "core": core,
            "report": os.path.join(out_dir, name + ".lyrdb"),
            "log": os.path.join(out_dir, name + ".log")}


def plan_windows(layout, top, columns, rows, out_dir):
    return [window_entry(name, core, out_dir) for name, core in window_grid(top, columns, rows)]


def make_windows(layout, top, columns, rows, halo_um, out_dir, only):
    box = top.bbox()
    halo = int(round(halo_um / layout.dbu))
    windows = []

    for name, core in window_grid(top, columns, rows):
        window = window_entry(name, core, out_dir)
        if only and name not in only:
            continue
        clip_box = core.enlarged(halo, halo) & box
        clip_index = layout.clip(top.cell_index(), clip_box)
        layout.rename_cell(clip_index, name)

        options = db.SaveLayoutOptions()
        options.format = "GDS2"
        options.select_cell(clip_index)
        layout.write(window["gds"], options)
        layout.prune_cell(clip_index, -1)
        windows.append(window)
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
def value_box(value):
    if value.is_box():
        return value.box()
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_path():
        return value.path().bbox()
    return db.DBox()


def item_box(item):
    box = db.DBox()
    for value in item.each_value():
        box += value_box(value)
    return box


def to_top(report, cell, top_name):
    """Transformation from a report cell into the window's top cell, along
    the example reference that the report keeps for each cell."""
    trans = db.DCplxTrans()
    for _depth in range(64):
        if cell.name() == top_name:
            return trans
        references = list(cell.each_reference())
        if not references:
            return None
        trans = references[0].trans * trans
        cell = report.cell_by_id(references[0].parent_cell_id)
    return None


def inside_core(center, core, dbu, die):
    x = int(round(center.x / dbu))
    y = int(round(center.y / dbu))
    in_x = core.left <= x < core.right or (core.right == die.right and x == die.right)
    in_y = core.bottom <= y < core.top or (core.top == die.top and y == die.top)
    return in_x and in_y


# A deep run reports a marker in the cell where it lies, in that cell's
# coordinates. In a cell of the original layout (or an orientation variant of
# one, $VAR) it holds for every placement of the cell, so it is counted once
# per cell over all windows. A cell made by the clip exists only at a window
# edge, so its marker is placed by the report's reference and must lie in the
# window's core, as must every marker of the top cell.
def merge_reports(windows, dbu, die, merged_path, top_name, original_cells):
    merged = rdb.ReportDatabase("DRC over every window")
    merged.top_cell_name = top_name
    merged_top = merged.create_cell(top_name)
    merged_cells = {}
    categories = {}
    counts = {}
    in_cells = {}
    seen = set()
    dropped = 0

    for window in windows:
        report = rdb.ReportDatabase("")
        report.load(window["report"])
        for category in report.each_category():
            name = category.name()
            if name not in categories:
                categories[name] = merged.create_category(name)
                categories[name].description = category.description
                counts[name] = 0
                in_cells[name] = 0
            for item in report.each_item_per_category(category.rdb_id()):
                cell = report.cell_by_id(item.cell_id())
                box = item_box(item)
                if box.empty():
                    raise SystemExit(f"marker without geometry in {window['report']} ({name})")
                base = re.sub(r"\$VAR\d+$", "", cell.layout_name() or cell.name())

                if cell.name() != window["name"] and base in original_cells:
                    key = (name, base, tuple(v.to_s() for v in item.each_value()))
                    if key in seen:
                        continue
                    seen.add(key)
                    in_cells[name] += 1
                    if base not in merged_cells:
                        merged_cells[base] = merged.create_cell(base)
                    target = merged_cells[base]
                    values = list(item.each_value())
                else:
                    trans = to_top(report, cell, window["name"])
                    if trans is None:
                        raise SystemExit(f"no reference from {cell.name()} to {window['name']} "
                                         f"in {window['report']}")
                    placed = trans * box
                    if not inside_core(placed.center(), window["core"], dbu, die):
                        dropped += 1
                        continue
                    counts[name] += 1
                    target = merged_top
                    values = [rdb.RdbItemValue(trans * value_box(v)) for v in item.each_value()]

                new_item = merged.create_item(target.rdb_id(), categories[name].rdb_id())
                for value in values:
                    new_item.add_value(value)

    merged.save(merged_path)
    return counts, in_cells, dropped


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
    parser.add_argument("--merge-only", action="store_true",
                        help="merge the reports of an earlier run in out_dir")
    parser.add_argument("--windows", default="",
                        help="comma-separated windows to run again; the rest keep their reports")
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
    original_cells = {cell.name for cell in layout.each_cell()}

    only = set(name for name in args.windows.split(",") if name)
    windows = plan_windows(layout, top, args.columns, args.rows, args.out_dir)
    unknown = only - {window["name"] for window in windows}
    if unknown:
        raise SystemExit(f"no such windows: {sorted(unknown)}")
    if args.merge_only:
        windows_to_run = []
    else:
        windows_to_run = make_windows(layout, top, args.columns, args.rows, args.halo,
                                      args.out_dir, only)
    print(f"WINDOWS {len(windows)} of {die.width() * layout.dbu / args.columns:.1f} x "
          f"{die.height() * layout.dbu / args.rows:.1f} um, halo {args.halo} um, "
          f"{args.jobs} at a time", flush=True)
    dbu = layout.dbu
    del layout

    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = [pool.submit(run_deck, window, args.deck, args.klayout) for window in windows_to_run]
        for run in concurrent.futures.as_completed(runs):
            name, code, seconds = run.result()
            print(f"RUN {name} exit {code} in {seconds:.0f} s", flush=True)
            if code != 0:
                failed.append(name)

    missing = [w["name"] for w in windows if not os.path.isfile(w["report"])]
    if failed or missing:
        raise SystemExit(f"deck failed in {failed}, no report from {missing}")

    merged_path = os.path.join(args.out_dir, "drc_windows.lyrdb")
    counts, in_cells, dropped = merge_reports(windows, dbu, die, merged_path, top_name,
                                              original_cells)
    for name in sorted(counts):
        if counts[name] or in_cells[name]:
            print(f"RULE {name:24s} {counts[name]:8d} {in_cells[name]:8d}")
    print(f"MARKERS {sum(counts.values())} in window cores, {sum(in_cells.values())} in cells "
          f"(once a cell), {dropped} in halos dropped, report {merged_path}")


if __name__ == "__main__":
    main()
