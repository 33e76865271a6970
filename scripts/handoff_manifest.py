#!/usr/bin/env python3
import csv
import hashlib
import pathlib
import sys

LEVELS = ("bsa_slice", "bsa_top")
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")

# views that a hand-off may carry, listed when present
OPTIONAL = (
    ("bsa_slice_budgets.txt", "bsa_slice", "all", "tclsh scripts/slice_budgets.tcl"),
)


def expected():
    rows = []
    for level in LEVELS:
        final = f"LEVEL={level} openroad -no_init -exit flow/final.tcl"
        rows.append((f"{level}.gds", level, "all", f"klayout -zz -r flow/stream.py -rd design={level}"))
        rows.append((f"{level}.lef", level, "all", f"LEVEL={level} CORNER=slow openroad -no_init -exit flow/views.tcl"))
        for corner in CORNERS:
            rows.append((f"{level}_{corner}.lib", level, corner,
                         f"LEVEL={level} CORNER={corner} openroad -no_init -exit flow/views.tcl"))
        rows.append((f"{level}.v", level, "all", final))
        rows.append((f"{level}_spares.csv", level, "all", f"LEVEL={level} openroad -no_init -exit scripts/spare_map.tcl"))
        for corner in CORNERS:
            rows.append((f"{level}_{corner}.spef", level, corner, final))
        for mode in MODES:
            rows.append((f"{level}_{mode}.sdc", level, "all", f"cp constraints/{level}_{mode}.sdc"))
    for corner in ("slow", "fast"):
        rows.append((f"core_clk_{corner}.txt", "flat", corner,
                     f"CORNER={corner} sta -no_init -exit scripts/clock_report.tcl"))
    return rows


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    folder = pathlib.Path(sys.argv[1])
    (folder / "manifest.csv").unlink(missing_ok=True)
    rows = expected()
    missing = [row[0] for row in rows if not (folder / row[0]).is_file() or (folder / row[0]).stat().st_size == 0]
    rows += [row for row in OPTIONAL if (folder / row[0]).is_file()]
    names = {row[0] for row in rows}
    unlisted = sorted(path.name for path in folder.iterdir()
                      if path.is_file() and path.name not in names and path.name != "manifest.csv")
    for name in missing:
        print(f"Error: {folder / name} is missing or empty")
    for name in unlisted:
        print(f"Error: {folder / name} is no hand-off view; remove it")
    if missing or unlisted:
        return 1

    with open(folder / "manifest.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(("file", "level", "corner", "command", "sha256"))
        for name, level, corner, command in rows:
            writer.writerow((name, level, corner, command, sha256(folder / name)))
    print(f"{folder / 'manifest.csv'}: {len(rows)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
