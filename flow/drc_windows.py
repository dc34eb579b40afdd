# DRC window coverage of several draws

import argparse
import bisect
import hashlib
import json
import math
import re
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

# DEF keywords of the sections read
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_VALUES = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "ORIGINAL", "PATTERN", "ESTCAP",
              "FREQUENCY", "SHIELDNET"}
USES = {"SIGNAL", "CLOCK", "POWER", "GROUND", "ANALOG", "RESET", "SCAN", "TIEOFF"}
SUPPLY_USES = {"POWER", "GROUND"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
COMPONENT_VALUES = {"SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
KEYWORDS = {"NEW", "TAPER", "TAPERRULE", "STYLE", "MASK", "RECT", "VIRTUAL"} | WIRING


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


def slot(edges, value):
    return min(bisect.bisect_right(edges, value) - 1, len(edges) - 2)


class DefError(Exception):
    pass


# Name the line of token i of a statement
def bad(numbers, i, text):
    return DefError(f"line {numbers[min(i, len(numbers) - 1)]}: {text}")


# Signal wire length of a routed DEF, summed per window of the grid
class Routing:

    def __init__(self, path, cells_wanted):
        self.path = path
        self.die = None
        self.units = None
        self.layers = set()
        self.cells_wanted = cells_wanted
        self.cells = {}
        self.nets = 0
        self.nets_routed = 0
        self.uses = {}
        self.supply_nets = 0
        self.segments = 0
        self.vias = 0
        self.patches = 0
        self.patch_um = 0.0
        self.total_um = 0.0
        self.outside_um = 0.0
        try:
            data = path.read_bytes()
        except OSError as error:
            fail(f"the DEF {path} cannot be read: {error}")
        self.sha256 = hashlib.sha256(data).hexdigest()
        try:
            text = data.decode("utf-8")
        except UnicodeDecodeError as error:
            fail(f"the DEF {path} is not text: {error}")
        del data
        try:
            self.read(text.splitlines())
        except DefError as error:
            fail(f"{path} {error}")

    def read(self, lines):
        numbered = enumerate(lines, 1)
        sections = set()
        for number, text in numbered:
            words = self.words(text)
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                if len(words) != 5 or words[:3] != ["UNITS", "DISTANCE", "MICRONS"] \
                        or not words[3].isdigit() or words[4] != ";":
                    raise DefError(f"line {number}: cannot parse {text.strip()}")
                self.units = int(words[3])
            elif head == "DIEAREA":
                self.read_die(number, words)
            elif head == "TRACKS":
                if "LAYER" not in words or words[-1] != ";":
                    raise DefError(f"line {number}: cannot parse {text.strip()}")
                self.layers.update(words[words.index("LAYER") + 1:-1])
            elif head == "NETS" or head == "COMPONENTS" and self.cells_wanted:
                if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                    raise DefError(f"line {number}: cannot parse {text.strip()}")
                if self.die is None or self.units is None or not self.layers:
                    raise DefError(f"line {number}: {head} comes before UNITS, DIEAREA or TRACKS")
                self.reserved = self.layers | KEYWORDS
                count = 0
                for numbers, tokens in self.statements(numbered, head):
                    if head == "NETS":
                        self.read_net(numbers, tokens)
                    else:
                        self.read_component(numbers, tokens)
                    count += 1
                if count != int(words[1]):
                    raise DefError(f"line {number}: {head} announces {words[1]} items but holds {count}")
                sections.add(head)
        if "NETS" not in sections:
            raise DefError("has no NETS section")
        if self.cells_wanted and "COMPONENTS" not in sections:
            raise DefError("has no COMPONENTS section")
        if self.segments == 0:
            raise DefError(f"holds no routed signal wire in its {self.nets} nets")

    @staticmethod
    def words(text):
        words = text.split()
        for i, word in enumerate(words):
            if word.startswith("#"):
                return words[:i]
        return words

    def statements(self, numbered, name):
        tokens = []
        numbers = []
        for number, text in numbered:
            words = self.words(text)
            if not tokens and words == ["END", name]:
                return
            for word in words:
                if word == ";":
                    if not tokens:
                        raise DefError(f"line {number}: a ';' ends no statement")
                    yield numbers, tokens
                    tokens = []
                    numbers = []
                elif word.endswith(";"):
                    raise DefError(f"line {number}: the ';' of {word} is not set apart")
                else:
                    tokens.append(word)
                    numbers.append(number)
        raise DefError(f"ends inside {name}, before END {name}")

    @staticmethod
    def number(tokens, i, numbers):
        try:
            return int(tokens[i])
        except (ValueError, IndexError):
            raise bad(numbers, i, f"{' '.join(tokens[i:i + 1]) or 'the end'} is no integer") from None

    def read_die(self, number, words):
        if len(words) != 10 or [words[i] for i in (1, 4, 5, 8, 9)] != ["(", ")", "(", ")", ";"]:
            raise DefError(f"line {number}: cannot parse DIEAREA, which must be one rectangle")
        if self.units is None:
            raise DefError(f"line {number}: DIEAREA comes before UNITS")
        x1, y1, x2, y2 = (self.number(words, i, [number]) / self.units for i in (2, 3, 6, 7))
        self.die = db.DBox(x1, y1, x2, y2)
        self.columns, self.lines, self.xs, self.ys = grid(self.die)
        self.lengths = [[0.0] * self.lines for _ in range(self.columns)]

    # Parse "( x y [extension] )", where * repeats the coordinate before
    def point(self, tokens, i, last, numbers):
        if i >= len(tokens) or tokens[i] != "(":
            raise bad(numbers, i, f"{' '.join(tokens[i - 1:i + 1])} is not followed by a point")
        close = i + 4 if i + 4 < len(tokens) and tokens[i + 4] == ")" else i + 3
        if close >= len(tokens) or tokens[close] != ")":
            raise bad(numbers, i, f"unclosed point {' '.join(tokens[i:i + 5])}")
        values = []
        for axis in (0, 1):
            token = tokens[i + 1 + axis]
            if token == "*":
                if last is None:
                    raise bad(numbers, i, "the first point of a wire holds *")
                values.append(last[axis])
            else:
                values.append(self.number(tokens, i + 1 + axis, numbers))
        if close == i + 4:
            self.number(tokens, i + 3, numbers)
        return (values[0], values[1]), close + 1

    def read_net(self, numbers, tokens):
        if len(tokens) < 2 or tokens[0] != "-":
            raise bad(numbers, 0, f"a net must begin with '- name', not {' '.join(tokens[:3])}")
        name = tokens[1]
        use = "SIGNAL"
        counts = self.vias, self.patches, self.patch_um
        wires = []
        routed = False
        i = 2
        while i < len(tokens):
            if tokens[i] == "(":
                close = i + 3 if i + 3 < len(tokens) and tokens[i + 3] == ")" else i + 5
                if close >= len(tokens) or tokens[close] != ")" \
                        or tokens[i + 3:close] not in ([], ["+", "SYNTHESIZED"]):
                    raise bad(numbers, i, f"net {name} holds the unparsed pin {' '.join(tokens[i:i + 6])}")
                i = close + 1
            elif tokens[i] == "+" and i + 1 < len(tokens) and tokens[i + 1] in WIRING:
                i = self.read_wiring(tokens, i + 2, wires, numbers, name)
                routed = True
            elif tokens[i] == "+" and i + 2 < len(tokens) and tokens[i + 1] in NET_VALUES:
                if tokens[i + 1] == "USE":
                    use = tokens[i + 2]
                    if use not in USES:
                        raise bad(numbers, i, f"net {name} has the unknown use {use}")
                i += 3
            else:
                raise bad(numbers, i, f"net {name} holds the unparsed {' '.join(tokens[i:i + 3])}")
        self.nets += 1
        if use in SUPPLY_USES:
            self.supply_nets += 1
            self.vias, self.patches, self.patch_um = counts
            return
        self.uses[use] = self.uses.get(use, 0) + 1
        if routed:
            self.nets_routed += 1
        for segment in wires:
            self.add(*segment)

    # Parse one wiring statement and its NEW parts into segments of (x1, y1, x2, y2)
    def read_wiring(self, tokens, i, wires, numbers, name):
        while True:
            if i >= len(tokens) or tokens[i] not in self.layers:
                raise bad(numbers, i, f"net {name} routes on the unknown layer {' '.join(tokens[i:i + 1])}")
            i += 1
            if i < len(tokens) and tokens[i] == "TAPER":
                i += 1
            elif i + 1 < len(tokens) and tokens[i] in ("TAPERRULE", "STYLE"):
                i += 2
            if i >= len(tokens) or tokens[i] != "(":
                raise bad(numbers, i, f"net {name} has a wire without a first point")
            last = None
            while i < len(tokens) and tokens[i] not in ("NEW", "+"):
                token = tokens[i]
                if token == "(":
                    first = i
                    here, i = self.point(tokens, i, last, numbers)
                    if last is not None:
                        if here[0] != last[0] and here[1] != last[1]:
                            raise bad(numbers, first, f"net {name} has the diagonal wire {last} {here}")
                        wires.append((last[0], last[1], here[0], here[1]))
                    last = here
                elif token == "MASK" and i + 1 < len(tokens):
                    self.number(tokens, i + 1, numbers)
                    i += 2
                elif token == "RECT":
                    if last is None or i + 6 >= len(tokens) or tokens[i + 1] != "(" or tokens[i + 6] != ")":
                        raise bad(numbers, i, f"net {name} holds the unparsed {' '.join(tokens[i:i + 7])}")
                    x1, y1, x2, y2 = (self.number(tokens, i + k, numbers) for k in range(2, 6))
                    self.patches += 1
                    self.patch_um += max(abs(x2 - x1), abs(y2 - y1)) / self.units
                    i += 7
                elif token == "VIRTUAL":
                    last, i = self.point(tokens, i + 1, last, numbers)
                elif last is not None and token.isidentifier() and token not in self.reserved:
                    self.vias += 1
                    i += 1
                    if i < len(tokens) and tokens[i] in ORIENTS:
                        i += 1
                else:
                    raise bad(numbers, i, f"net {name} holds the unparsed {' '.join(tokens[i:i + 3])}")
            if i < len(tokens) and tokens[i] == "NEW":
                i += 1
                continue
            return i

    # Clip one segment to the windows it crosses
    def add(self, x1, y1, x2, y2):
        x1, y1, x2, y2 = (value / self.units for value in (x1, y1, x2, y2))
        length = abs(x2 - x1) + abs(y2 - y1)
        if length == 0:
            return
        self.segments += 1
        self.total_um += length
        die = self.die
        inside = 0.0
        if y1 == y2 and die.bottom <= y1 <= die.top:
            low, high = max(min(x1, x2), die.left), min(max(x1, x2), die.right)
            line = slot(self.ys, y1)
            for column in range(slot(self.xs, low), slot(self.xs, high) + 1) if low < high else ():
                part = min(high, self.xs[column + 1]) - max(low, self.xs[column])
                self.lengths[column][line] += part
                inside += part
        elif x1 == x2 and die.left <= x1 <= die.right:
            low, high = max(min(y1, y2), die.bottom), min(max(y1, y2), die.top)
            column = slot(self.xs, x1)
            for line in range(slot(self.ys, low), slot(self.ys, high) + 1) if low < high else ():
                part = min(high, self.ys[line + 1]) - max(low, self.ys[line])
                self.lengths[column][line] += part
                inside += part
        self.outside_um += length - inside

    def read_component(self, numbers, tokens):
        if len(tokens) < 3 or tokens[0] != "-":
            raise bad(numbers, 0, f"a component must begin with '- name master', not {' '.join(tokens[:3])}")
        name, master = tokens[1], tokens[2]
        place = None
        i = 3
        while i < len(tokens):
            key = tokens[i + 1] if tokens[i] == "+" and i + 1 < len(tokens) else None
            if key in PLACEMENTS and i + 6 < len(tokens) and tokens[i + 2] == "(" and tokens[i + 5] == ")" \
                    and tokens[i + 6] in ORIENTS:
                place = (self.number(tokens, i + 3, numbers) / self.units,
                         self.number(tokens, i + 4, numbers) / self.units, tokens[i + 6])
                i += 7
            elif key == "UNPLACED":
                i += 2
            elif key in COMPONENT_VALUES and i + 2 < len(tokens):
                i += 3
            elif key == "HALO" and i + 6 < len(tokens):
                i += 7 if tokens[i + 2] == "SOFT" else 6
            elif key == "ROUTEHALO" and i + 4 < len(tokens):
                i += 5
            else:
                raise bad(numbers, i, f"component {name} holds the unparsed {' '.join(tokens[i:i + 3])}")
        if name in self.cells_wanted:
            self.cells[name] = (master, place)

    def window_um(self, window):
        return self.lengths[window[0]][window[1]]


# Split a line that Tcl wrote as a list. Names that hold brackets or $ come
# in braces, and any other quoting is left unparsed.
def tcl_words(line):
    words = []
    for braced, bare in re.findall(r"\{([^{}]*)\}(?=\s|$)|(\S+)", line):
        if bare and any(mark in bare for mark in '{}"\\'):
            return None
        words.append(braced or bare)
    return words


# Read each MACRO's SIZE from the cell libraries
def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            lines = path.read_text().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            fail(f"the LEF {path} cannot be read: {error}")
        macro = None
        for number, text in enumerate(lines, 1):
            words = text.split()
            if words[:1] == ["MACRO"]:
                if len(words) != 2 or macro:
                    fail(f"line {number} of the LEF {path} cannot be parsed: {text.strip()}")
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                try:
                    if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                        raise ValueError
                    sizes[macro] = (float(words[1]), float(words[3]))
                except ValueError:
                    fail(f"line {number} of the LEF {path} cannot be parsed: {text.strip()}")
            elif macro and words == ["END", macro]:
                if macro not in sizes:
                    fail(f"MACRO {macro} of the LEF {path} has no SIZE")
                macro = None
        if macro:
            fail(f"the LEF {path} ends inside MACRO {macro}")
    if not sizes:
        fail("the LEF files hold no MACRO")
    return sizes


def read_changes(path):
    added = {}
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"the ECO list {path} cannot be read: {error}")
    for number, line in enumerate(text.splitlines(), 1):
        words = tcl_words(line)
        if words and len(words) == 3 and words[0] == "added":
            added[words[1]] = words[2]
        elif not (words and len(words) == 2 and words[0] in ("removed", "net")):
            fail(f"line {number} of the ECO list {path} cannot be parsed: {line}")
    if not added:
        fail(f"the ECO list {path} adds no cell")
    return added


def read_draw(folder, die_seen, routing):
    if not folder.is_dir():
        fail(f"there is no folder {folder}")
    commands = sorted(folder.glob("window*.log.cmd"))
    if not commands:
        fail(f"{folder} holds no window*.log.cmd")
    if not (folder / "violations.txt").is_file():
        fail(f"{folder} holds no violations.txt")

    # Check that the draw ran on the DEF whose wires are counted
    if routing:
        report = folder.parent / "report.json"
        try:
            inputs = json.loads(report.read_text())["inputs"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"{report} cannot be read for the draw's inputs: {error}")
        if routing.sha256 not in inputs.values():
            named = ", ".join(f"{key} {value[:12]}" for key, value in inputs.items() if key.endswith(".def"))
            fail(f"{folder} did not draw on {routing.path} ({routing.sha256[:12]}), "
                 f"its report names {named or 'no DEF'}")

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


parser = argparse.ArgumentParser(description="DRC window coverage of several draws")
parser.add_argument("folders", nargs="*", type=Path, help="DRC report folders of the draws")
parser.add_argument("--def", dest="def_path", type=Path, help="routed DEF of the layout drawn on")
parser.add_argument("--eco", type=Path, action="append", default=[],
                    help="ECO list of added cells (lines 'added NAME MASTER'), needs --def and --lef")
parser.add_argument("--lef", type=Path, action="append", default=[],
                    help="cell library LEF for the size of the ECO cells")
arguments = parser.parse_args()
if not arguments.folders:
    fail("give one or more DRC report folders")
if arguments.eco and not (arguments.def_path and arguments.lef):
    fail("--eco needs --def for the cells' positions and --lef for their sizes")

# Read the ECO lists and the DEF
changes = [(path, read_changes(path)) for path in arguments.eco]
sizes = read_sizes(arguments.lef) if changes else {}
routing = None
if arguments.def_path:
    wanted = set().union(*(added for path, added in changes))
    print(f"drc_windows: reading {arguments.def_path}")
    routing = Routing(arguments.def_path, wanted)
    uses = ", ".join(f"{count} {use.lower()}" for use, count in sorted(routing.uses.items()))
    print(f"drc_windows: sha256 {routing.sha256}")
    print(f"drc_windows: {routing.nets} nets ({uses}, {routing.supply_nets} supply nets left out), "
          f"{routing.nets_routed} of them routed")
    print(f"drc_windows: {routing.total_um:.3f} um of signal wire in {routing.segments} segments, "
          f"{round(routing.outside_um, 6) + 0.0:.3f} um of it outside the die, and {routing.vias} vias and "
          f"{routing.patches} patches ({routing.patch_um:.3f} um along their longer sides) not counted")
    for path, added in changes:
        for name, master in added.items():
            if name not in routing.cells:
                fail(f"{routing.path} has no component {name}, which {path} adds")
            placed_master, place = routing.cells[name]
            if placed_master != master:
                fail(f"{path} adds {name} as {master}, but {routing.path} holds it as {placed_master}")
            if place is None:
                fail(f"{name}, which {path} adds, is not placed in {routing.path}")
            if master not in sizes:
                fail(f"no LEF given holds {master}, the master of {name}")

# Read the draws
die_seen = []
covered = set()
draws = []
for folder in arguments.folders:
    windows, markers = read_draw(folder, die_seen, routing)
    new = len(windows - covered)
    covered |= windows
    draws.append((folder, windows))
    share = ""
    if routing:
        if die_seen[0] != routing.die:
            fail(f"the windows of {folder} have the die {die_seen[0]}, the DEF {routing.die}")
        held = sum(routing.window_um(window) for window in covered)
        share = f", holding {100.0 * held / routing.total_um:.2f}% of the signal wire length"
    print(f"drc_windows: {folder}: {len(windows)} windows, {markers} markers inside them, "
          f"{new} windows not in an earlier folder, {len(covered)} so far{share}")

columns, lines, xs, ys = grid(die_seen[0])
total = columns * lines

# List the windows of ECO cells that no draw reached
missed = set()
for path, added in changes:
    cells = {}
    for name in sorted(added):
        x, y, orient = routing.cells[name][1]
        width, height = sizes[added[name]]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width

        # File the cell under every window that its box reaches into
        for column in range(columns):
            for line in range(lines):
                if x < xs[column + 1] and xs[column] < x + width \
                        and y < ys[line + 1] and ys[line] < y + height:
                    cells.setdefault((column, line), []).append(name)
    left = sorted(window for window in cells if window not in covered)
    missed.update(left)
    unchecked = {name for window in left for name in cells[window]}
    print(f"drc_windows: the {len(added)} cells that {path} adds reach into {len(cells)} windows, "
          f"{len(left)} of which no folder reached, and {len(unchecked)} cells lie wholly or partly in those")
    for column, line in left:
        names = cells[(column, line)]
        box = f"{xs[column]:.3f} {ys[line]:.3f} {xs[column + 1]:.3f} {ys[line + 1]:.3f}"
        noun = "cell" if len(names) == 1 else "cells"
        print(f"  window {column},{line} ({box}), {routing.window_um((column, line)):.3f} um of wire, "
              f"{len(names)} {noun}: {' '.join(names)}")

print(f"drc_windows: grid of {columns} x {lines} windows of {xs[1] - xs[0]:.3f} x {ys[1] - ys[0]:.3f} um")
for line in reversed(range(lines)):
    print("  " + "".join("#" if (column, line) in covered else "E" if (column, line) in missed else "."
                         for column in range(columns)))
share = ""
if routing:
    held = sum(routing.window_um(window) for window in covered)
    share = (f", which hold {held:.3f} of the {routing.total_um:.3f} um of signal wire "
             f"({100.0 * held / routing.total_um:.2f}%)")
print(f"PASS drc_windows: {len(draws)} folders cover {len(covered)} of the {total} windows "
      f"({100.0 * len(covered) / total:.1f}%){share}")
