"""Runs the kit's DRC deck on one window of a GDS and counts the markers by rule."""
import argparse
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db


def clip(gds, top, box, out):
    layout = db.Layout()
    layout.read(str(gds))
    cell = layout.cell(top)
    if cell is None:
        raise ValueError(f"no cell {top} in {gds}")
    window = db.DBox(*box).to_itype(layout.dbu)
    clipped = layout.clip(cell.cell_index(), window)

    # Only the clipped cell and what it references are written
    options = db.SaveLayoutOptions()
    options.select_cell(clipped)
    layout.write(str(out), options)


def markers(report):
    counts = {}
    root = ElementTree.parse(report).getroot()
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        counts[category] = counts.get(category, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--box", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--deck", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    window = folder / "window.gds"
    report = folder / "window.lyrdb"
    report.unlink(missing_ok=True)
    try:
        clip(args.gds, args.top, args.box, window)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"FAIL drc_window could not read {args.gds}: {error}")
        return 1
    run = subprocess.run(["klayout", "-b", "-r", args.deck, "-rd", f"in_gds={window}", "-rd", f"report_file={report}"],
                         capture_output=True, text=True)
    (folder / "deck.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not report.exists():
        print(f"FAIL drc_window: the deck did not finish on {window} (see {folder / 'deck.log'})")
        return 1
    counts = markers(report)
    lines = [f"window {args.box[0]} {args.box[1]} {args.box[2]} {args.box[3]} of {args.gds}"]
    lines += [f"{rule}\t{count}" for rule, count in sorted(counts.items())]
    lines.append(f"total\t{sum(counts.values())}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
