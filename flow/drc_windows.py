# DRC window coverage of several draws

import math
import sys
from pathlib import Path

import klayout.db as db

# Window grid of the sign-off DRC. The die is cut into equal columns and
# lines of at most 10 um, and each window is written out with every shape
# within 0.6 um of it.
WINDOW_UM = 10.0
MARGIN_UM = 0.6
DIE_LAYER = (235, 0)

# Read a window's box from its vias of V2 to V8. Each of them touches the
# margin, so it stands out of it by at most its own size. V1 is left out
# because the flops hold V1 of their own, and a flop that touches the
# margin is written whole.
VIA_LAYERS = [(25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)]
VIA_REACH_UM = 0.2


def fail(text):
    print(f"FAIL drc_windows: {text}")
    sys.exit(1)


def read_window(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"{path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    top = tops[0]

    def layer_box(number, datatype):
        index = layout.find_layer(number, datatype)
        if index is None:
            return db.DBox()
        return top.dbbox_per_layer(index)

    die = layer_box(*DIE_LAYER)
    vias = db.DBox()
    for layer in VIA_LAYERS:
        vias += layer_box(*layer)
    return die, vias


def grid(die):
    columns = math.ceil(round(die.width(), 6) / WINDOW_UM)
    lines = math.ceil(round(die.height(), 6) / WINDOW_UM)
    xs = [die.left + die.width() * i / columns for i in range(columns + 1)]
    ys = [die.bottom + die.height() * j / lines for j in range(lines + 1)]
    return columns, lines, xs, ys


def candidates(edges, low, high):
    found = []
    for i in range(len(edges) - 1):
        if edges[i] - MARGIN_UM - VIA_REACH_UM <= low and high <= edges[i + 1] + MARGIN_UM + VIA_REACH_UM:
            found.append(i)
    return found


def read_draw(folder, die_seen):
    if not folder.is_dir():
        fail(f"there is no folder {folder}")
    commands = sorted(folder.glob("window*.log.cmd"))
    if not commands:
        fail(f"{folder} holds no window*.log.cmd")
    if not (folder / "violations.txt").is_file():
        fail(f"{folder} holds no violations.txt")
    windows = set()
    for command in commands:
        stem = command.name[:-len(".log.cmd")]
        log = folder / f"{stem}.log"
        report = folder / f"{stem}.lyrdb"
        gds = folder / f"{stem}.gds"

        # Count a window only if the deck ran to its end on it
        if not log.is_file() or "DECK FINISHED" not in log.read_text(errors="replace"):
            fail(f"{log} does not say DECK FINISHED")
        if not report.is_file() or report.stat().st_size == 0:
            fail(f"{report} is missing or empty")
        if gds.name not in command.read_text(errors="replace"):
            fail(f"{command} does not run on {gds.name}")
        if not gds.is_file():
            fail(f"{gds} is missing, so the box of {stem} cannot be read")

        # Find the one window whose margin holds every via
        die, vias = read_window(gds)
        if die.empty():
            fail(f"{gds} has no die area on layer {DIE_LAYER[0]}/{DIE_LAYER[1]}")
        if die_seen and die != die_seen[0]:
            fail(f"{gds} has the die {die}, where the other windows have {die_seen[0]}")
        die_seen[:] = [die]
        if vias.empty():
            fail(f"{gds} holds no via, so its box cannot be read")
        columns, lines, xs, ys = grid(die)
        column = candidates(xs, vias.left, vias.right)
        line = candidates(ys, vias.bottom, vias.top)
        if len(column) != 1 or len(line) != 1:
            fail(f"the vias of {gds} ({vias}) fit columns {column} and lines {line}, not exactly one window")
        window = (column[0], line[0])
        if window in windows:
            fail(f"{gds} repeats window {window} of the same draw")
        windows.add(window)

    # Check that every marker of the draw touches one of its windows, as
    # sign-off counts a marker only there. The 10 nm allow for the rounding
    # of the report.
    columns, lines, xs, ys = grid(die_seen[0])
    boxes = [db.DBox(xs[i], ys[j], xs[i + 1], ys[j + 1]).enlarged(0.01, 0.01) for i, j in windows]
    markers = 0
    for number, text in enumerate((folder / "violations.txt").read_text().splitlines(), 1):
        words = text.split()
        try:
            if len(words) != 5:
                raise ValueError
            marker = db.DBox(*map(float, words[1:]))
        except ValueError:
            fail(f"line {number} of {folder / 'violations.txt'} is no marker: {text}")
        if not any(marker.touches(box) for box in boxes):
            fail(f"marker {text} of {folder} lies in none of its {len(windows)} windows")
        markers += 1
    return windows, markers


if len(sys.argv) < 2:
    fail("give one or more DRC report folders")

die_seen = []
covered = set()
draws = []
for argument in sys.argv[1:]:
    folder = Path(argument)
    windows, markers = read_draw(folder, die_seen)
    new = len(windows - covered)
    covered |= windows
    draws.append((folder, windows))
    print(f"drc_windows: {folder}: {len(windows)} windows, {markers} markers inside them, "
          f"{new} windows not in an earlier folder, {len(covered)} so far")

columns, lines, xs, ys = grid(die_seen[0])
total = columns * lines
print(f"drc_windows: grid of {columns} x {lines} windows of {xs[1] - xs[0]:.3f} x {ys[1] - ys[0]:.3f} um")
for line in reversed(range(lines)):
    print("  " + "".join("#" if (column, line) in covered else "." for column in range(columns)))
print(f"PASS drc_windows: {len(draws)} folders cover {len(covered)} of the {total} windows "
      f"({100.0 * len(covered) / total:.1f}%)")
