#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drc_whole.py: the flow's DRC deck on every window clip
# ----------------------------------------------------------------------
# The SRAMs are empty cells in the flow's GDS. The copy that is cut draws
# each one as its LEF pins, supplies too, and a marker inside an SRAM's
# pins on their own layer is the abstract's. The deck runs flat on a clip
# of each window, cut as the sign-off command cuts its own. Markers in the
# rules that the sign-off command counts as stock are listed and pass.
# Every other marker fails (exit 1), and an input, clip run or report
# that cannot be read fails too (exit 2).

import argparse
import ast
import collections
import os
import re
import signal
import subprocess
import sys
import time
from xml.etree import ElementTree

try:
    import klayout.db as kdb
except ImportError:
    print("FAIL the klayout Python module is missing (run with $PYTHON_EXE)")
    sys.exit(2)

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_windows  # noqa: E402

FINISHED = "DRC WHOLE DECK FINISHED"


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------
# Kit and sign-off inputs
# ----------------------------------------------------------------------

def layer_map(tech):
    """Layer name to (layer, datatype), from the layer map of the KLayout technology."""
    try:
        text = open(tech).read()
    except OSError as error:
        raise CannotRun(f"the KLayout technology cannot be read ({error})")
    layers = {}
    for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        layers[name] = (int(number), int(datatype))
    needed = [f"M{n}" for n in range(1, 10)] + [f"V{n}" for n in range(0, 10)]
    if missing := [name for name in needed if name not in layers]:
        raise CannotRun(f"the layer map of {tech} has no {' '.join(missing)}")
    return layers


def read_lef(path, macro):
    """Size, origin and pins of one LEF macro: {pin: [(layer, x0, y0, x1, y1)]}, in um."""
    try:
        words = re.sub(r"#.*", "", open(path).read()).split()
    except OSError as error:
        raise CannotRun(f"the SRAM LEF cannot be read ({error})")
    size = None
    origin = (0.0, 0.0)
    pins = collections.defaultdict(list)
    inside = pin = layer = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "MACRO":
            inside = words[index + 1] == macro
        elif inside and word == "SIZE":
            size = (float(words[index + 1]), float(words[index + 3]))
        elif inside and word == "ORIGIN":
            origin = (float(words[index + 1]), float(words[index + 2]))
        elif inside and word == "PIN":
            pin = words[index + 1]
        elif inside and word == "OBS":
            pin = None
        elif inside and word == "LAYER":
            layer = words[index + 1]
        elif inside and word == "RECT" and pin is not None:
            x0, y0, x1, y1 = map(float, words[index + 1:index + 5])
            pins[pin].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            index += 4
        elif inside and word == "END" and index + 1 < len(words) and words[index + 1] == pin:
            pin = None
        index += 1
    if size is None or not pins:
        raise CannotRun(f"{path} gives no SIZE or no pin shapes for {macro}")
    return size, origin, dict(pins)


def signoff_settings(path):
    """STOCK, WINDOW_UM and MARGIN_UM of the sign-off command's ASAP7 module, evaluated without importing it."""
    try:
        tree = ast.parse(open(path).read())
    except (OSError, SyntaxError) as error:
        raise CannotRun(f"the stock rules cannot be read from {path} ({error})")
    found = collections.defaultdict(list)
    for node in tree.body:
        if not isinstance(node, ast.Assign):
            continue
        for target in node.targets:
            if isinstance(target, ast.Name):
                found[target.id].append(node.value)
            elif isinstance(target, ast.Tuple) and isinstance(node.value, ast.Tuple) and len(target.elts) == len(node.value.elts):
                for name, value in zip(target.elts, node.value.elts):
                    if isinstance(name, ast.Name):
                        found[name.id].append(value)
    values = {}
    for name in ("STOCK", "WINDOW_UM", "MARGIN_UM"):
        if len(found[name]) != 1:
            raise CannotRun(f"{path} assigns {name} {len(found[name])} times, not once")
        try:
            values[name] = eval(compile(ast.Expression(found[name][0]), path, "eval"), {"__builtins__": {"range": range}})
        except Exception as error:
            raise CannotRun(f"{name} of {path} cannot be evaluated ({error})")
    stock = values["STOCK"]
    if not isinstance(stock, (set, frozenset)) or not stock or not all(isinstance(rule, str) for rule in stock):
        raise CannotRun(f"STOCK of {path} is not a set of rule names")
    for name in ("WINDOW_UM", "MARGIN_UM"):
        if not isinstance(values[name], (int, float)) or values[name] <= 0:
            raise CannotRun(f"{name} of {path} is not a positive number")
    return set(stock), float(values["WINDOW_UM"]), float(values["MARGIN_UM"])


def rule_name(name, description=""):
    """The deck's rule behind a report category. One output has a blank name,
    and a few run their name into the description, so the name is doubled."""
    name = name.strip().strip("'\"").split(" :")[0].strip()
    if not name:
        name = description.split(" :")[0].strip()
    half = len(name) // 2
    if half and name[:half] == name[half:]:
        name = name[:half]
    return name


def deck_rules(text):
    """The rules that the deck's outputs declare, as patterns, since a few
    build their names in a loop over the layers."""
    rules = []
    for line in text.splitlines():
        if line.lstrip().startswith("#"):
            continue
        for first, second in re.findall(r'\.output\(\s*"([^"]*)"(?:\s*,?\s*"([^"]*)")?', line):
            name = rule_name(first, second)
            rules.append(re.compile(".+".join(map(re.escape, re.split(r"#\{[^}]*\}", name)))))
    return rules


def declared(rule, patterns):
    return any(pattern.fullmatch(rule) for pattern in patterns)


# ----------------------------------------------------------------------
# Copy of the GDS with the SRAMs drawn
# ----------------------------------------------------------------------

def build_copy(args, layers, copy_path):
    layout = kdb.Layout()
    options = kdb.LoadLayoutOptions()
    options.warn_level = 0
    try:
        layout.read(args.gds, options)
    except RuntimeError as error:
        raise CannotRun(f"{args.gds} is not a readable layout ({str(error)[:200]})")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"{args.gds} has {len(tops)} top cells, not 1")
    top = tops[0]

    # Pin shapes as drawn metal
    merged = 0
    for name, (number, datatype) in layers.items():
        if not name.endswith(".PIN") or name[:-4] not in layers:
            continue
        pin_index = layout.find_layer(number, datatype)
        if pin_index is None:
            continue
        drawn_index = layout.layer(*layers[name[:-4]])
        for cell in layout.each_cell():
            if not cell.shapes(pin_index).is_empty():
                merged += cell.shapes(pin_index).size()
                cell.shapes(drawn_index).insert(cell.shapes(pin_index))

    # SRAM pins
    (width, height), origin, pins = read_lef(args.lef, args.macro)
    if not layout.has_cell(args.macro):
        raise CannotRun(f"{args.gds} holds no cell {args.macro}")
    macro = layout.cell(args.macro)
    if not macro.bbox().empty():
        raise CannotRun(f"{args.macro} holds shapes of its own in {args.gds}, so it is no abstract to draw")
    search = top.begin_instances_rec()
    search.targets = [macro.cell_index()]
    places = [search.dtrans() * search.inst_dtrans() for search in search.each()]
    if not places:
        raise CannotRun(f"{args.gds} places no {args.macro}")
    srams = []
    drawn = 0
    for place in sorted(places, key=lambda place: (place.disp.x, place.disp.y)):
        outline = place * kdb.DBox(0, 0, width, height).moved(-origin[0], -origin[1])
        sram = {"name": f"{args.macro} at ({outline.left:.3f}, {outline.bottom:.3f})",
                "outline": outline, "extent": {}, "shapes": collections.defaultdict(list)}
        for shapes in pins.values():
            for layer, x0, y0, x1, y1 in shapes:
                if layer not in layers:
                    raise CannotRun(f"the pin layer {layer} of {args.macro} is not in the layer map")
                box = place * kdb.DBox(x0, y0, x1, y1).moved(-origin[0], -origin[1])
                top.shapes(layout.layer(*layers[layer])).insert(box)
                sram["shapes"][layer].append(box)
                drawn += 1
        # As the sign-off command takes them: the extent of the pins on each
        # layer, one database unit wider.
        for layer, boxes in sram["shapes"].items():
            extent = kdb.DBox()
            for box in boxes:
                extent += box
            sram["extent"][layer] = extent.enlarged(layout.dbu, layout.dbu)
        srams.append(sram)

    # Shapes of a bad-input case
    for text in args.add:
        words = text.split()
        if len(words) != 5 or words[0] not in layers:
            raise CannotRun(f"--add '{text}' is not LAYER X0 Y0 X1 Y1 with a layer of the map")
        top.shapes(layout.layer(*layers[words[0]])).insert(kdb.DBox(*map(float, words[1:])))

    save = kdb.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(copy_path, save)
    return layout, top, srams, merged, drawn


# ----------------------------------------------------------------------
# Window clips
# ----------------------------------------------------------------------

def write_deck(args, path):
    try:
        text = ElementTree.parse(args.deck).findtext("text")
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"the deck {args.deck} cannot be read ({error})")
    if not text:
        raise CannotRun(f"{args.deck} holds no deck text")
    # Flat and on one thread, as the sign-off command runs it on its clips:
    # the mode, tiling, thread and verbosity lines are dropped.
    text, count = re.subn(r"^(?:deep|threads\(.*\)|tiles\(.*\)|tile_borders\(.*\)|verbose\(.*\))[ \t\r]*$", "", text, flags=re.M)
    if count != 5:
        raise CannotRun(f"{args.deck} has {count} lines of mode, tiles, threads and verbosity, not the 5 expected")
    with open(path, "w") as handle:
        handle.write(text + f'\nputs "{FINISHED}"\n')
    return deck_rules(text)


def find_taps(top):
    """Every tap cell and its place, for the latch-up context of a clip."""
    search = top.begin_instances_rec()
    search.targets = "TAPCELL*"
    taps = [(found.inst_cell(), found.trans() * found.inst_trans()) for found in search.each()]
    if not taps:
        raise CannotRun(f"{top.name} places no TAPCELL* cell, so the latch-up rule has no tap in any clip")
    return taps


def cut_clip(top, window, margin, taps, path):
    """Every drawn shape that touches the window and its margin, whole, and the tap cell nearest the clip's centre."""
    layout = top.layout()
    part = kdb.Layout()
    part.dbu = layout.dbu
    cell = part.create_cell(top.name)
    zone = window.enlarged(margin, margin).to_itype(layout.dbu)
    nearest = min(taps, key=lambda tap: (tap[1].disp - zone.center().to_v()).length())
    tap_cell, tap_place = nearest
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 0:
            continue
        region = kdb.Region(top.begin_shapes_rec_touching(index, zone))
        region.insert(kdb.Region(tap_cell.begin_shapes_rec(index)).transformed(tap_place))
        if not region.is_empty():
            cell.shapes(part.layer(info.layer, 0)).insert(region)
    save = kdb.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    cell.write(path, save)


def resident_bytes(pid):
    try:
        with open(f"/proc/{pid}/status") as handle:
            for line in handle:
                if line.startswith("VmRSS:"):
                    return int(line.split()[1]) * 1024
    except OSError:
        pass
    return 0


def run_clips(args, deck_path, jobs):
    """Run the deck on each clip, args.threads at a time: {key: seconds}. jobs is [(key, stem, cut)]."""
    pending = list(jobs)
    running = {}
    seconds = {}

    def stop_all(reason):
        for process, _, log, _ in running.values():
            try:
                os.killpg(process.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass
            process.wait()
            log.close()
        raise CannotRun(reason)

    while pending or running:
        while pending and len(running) < args.threads:
            key, stem, cut = pending.pop(0)
            cut()
            for suffix in (".lyrdb", ".log"):
                if os.path.exists(stem + suffix):
                    os.remove(stem + suffix)
            command = ["klayout", "-b", "-rd", f"in_gds={os.path.abspath(stem + '.gds')}",
                       "-rd", f"report_file={os.path.abspath(stem + '.lyrdb')}", "-r", os.path.abspath(deck_path)]
            log = open(stem + ".log", "w")
            try:
                process = subprocess.Popen(command, cwd=os.path.dirname(stem), stdout=log, stderr=subprocess.STDOUT,
                                           start_new_session=True)
            except OSError as error:
                log.close()
                stop_all(f"klayout cannot be started ({error})")
            running[key] = (process, time.time(), log, stem)

        time.sleep(0.5)
        total = resident_bytes(os.getpid())
        for key, (process, started, log, stem) in list(running.items()):
            status = process.poll()
            if status is None:
                size = resident_bytes(process.pid)
                total += size
                if size > args.memory_per_run * 2 ** 30:
                    stop_all(f"the deck on {stem}.gds grew to {size / 2 ** 30:.1f} GB, past {args.memory_per_run} GB, and was stopped")
                if time.time() - started > args.timeout * 60:
                    stop_all(f"the deck on {stem}.gds ran past {args.timeout} minutes and was stopped")
                continue
            log.close()
            del running[key]
            with open(stem + ".log", errors="replace") as handle:
                lines = handle.read().splitlines()
            if status != 0:
                stop_all(f"klayout ended with status {status} on {stem}.gds; see {stem}.log")
            if FINISHED not in lines:
                stop_all(f"the deck stopped before its end on {stem}.gds; see {stem}.log")
            if not os.path.exists(stem + ".lyrdb"):
                stop_all(f"the deck wrote no report for {stem}.gds")
            seconds[key] = time.time() - started
            if len(seconds) % 50 == 0:
                print(f"{len(seconds)} of {len(jobs)} clips run", flush=True)
        if total > args.memory_total * 2 ** 30:
            stop_all(f"the script and its deck runs held {total / 2 ** 30:.1f} GB, past {args.memory_total} GB, and were stopped")
    return seconds


def read_report(rdb_path, top_name):
    """Categories and items of one clip's report: {category: description}, [(category, box)]."""
    if not os.path.exists(rdb_path):
        raise CannotRun(f"the deck wrote no report {rdb_path}")
    categories = {}
    items = []
    top_cell = None
    point = re.compile(r"(?<=[(;|])\s*(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)")
    try:
        for _, element in ElementTree.iterparse(rdb_path):
            if element.tag == "top-cell":
                top_cell = element.text
            elif element.tag == "category" and element.find("name") is not None:
                categories[element.findtext("name")] = " ".join((element.findtext("description") or "").split())
            elif element.tag == "item":
                values = " ".join(value.text or "" for value in element.iterfind("values/value"))
                points = [(float(x), float(y)) for x, y in point.findall(values)]
                if not points:
                    raise CannotRun(f"an item of {rdb_path} has no coordinates: '{values[:120]}'")
                cell = (element.findtext("cell") or top_name).split(":")[0]
                if cell != top_name:
                    raise CannotRun(f"an item of {rdb_path} lies in the cell {cell}, and a flat run reports on {top_name} only")
                xs, ys = zip(*points)
                items.append((element.findtext("category", "").strip("'\""), kdb.DBox(min(xs), min(ys), max(xs), max(ys))))
                element.clear()
    except ElementTree.ParseError as error:
        raise CannotRun(f"{rdb_path} cannot be parsed ({error})")
    if top_cell != top_name:
        raise CannotRun(f"{rdb_path} reports on '{top_cell}', not {top_name}")
    return categories, items


# ----------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------

def covered(window, boxes):
    region = kdb.Region([kdb.Box(box.to_itype(0.001)) for box in boxes]) & kdb.Region(window.to_itype(0.001))
    return region.area() * 1e-6 / window.area()


def classify_windows(die, grid, judged, srams):
    """Class of each window: judged, or never judged and over SRAMs, in the keep-out or elsewhere."""
    columns, rows, pitch_x, pitch_y = grid
    # Keep-out of the specification's floorplan: the middle third of the
    # south edge, a fifth of the height deep.
    keepout = kdb.DBox(die.left + die.width() / 3, die.bottom, die.left + 2 * die.width() / 3, die.bottom + 0.2 * die.height())
    classes = {}
    for column in range(columns):
        for row in range(rows):
            window = kdb.DBox(die.left + column * pitch_x, die.bottom + row * pitch_y,
                              die.left + (column + 1) * pitch_x, die.bottom + (row + 1) * pitch_y)
            if (column, row) in judged:
                classes[column, row] = "judged"
            elif covered(window, [sram["outline"] for sram in srams]) > 0.5:
                classes[column, row] = "never judged, over SRAMs"
            elif covered(window, [keepout]) > 0.5:
                classes[column, row] = "never judged, keep-out"
            else:
                classes[column, row] = "never judged, elsewhere"
    return classes


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

CLASSES = ["judged", "never judged, over SRAMs", "never judged, keep-out", "never judged, elsewhere"]


def main():
    parser = argparse.ArgumentParser(description="The flow's KLayout deck on a clip of every window, markers by rule and window.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, required=True, help="clips run at a time, one thread each")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology with the layer map")
    parser.add_argument("--lef", required=True, help="LEF of the SRAM macro")
    parser.add_argument("--macro", default="fakeram_256x128")
    parser.add_argument("--stock", required=True, help="the sign-off command's asap7.py")
    parser.add_argument("--timeout", type=float, default=20, help="minutes for one clip")
    parser.add_argument("--memory-per-run", type=float, default=6, help="GB resident for one clip run")
    parser.add_argument("--memory-total", type=float, default=8, help="GB resident for the script and its runs")
    parser.add_argument("--window", action="append", default=[], help="COLUMN,ROW to run alone (repeatable)")
    parser.add_argument("--add", action="append", default=[], help="LAYER X0 Y0 X1 Y1 in um, added to the copy")
    parser.add_argument("runs", nargs="+", help="sign-off output folders of the DRC draws")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    report_path = os.path.join(args.out, "report.txt")
    if os.path.exists(report_path):
        os.remove(report_path)
    header = [f"GDS          {os.path.abspath(args.gds)}"]
    if args.add:
        header.append(f"Added        {len(args.add)} shapes: " + "; ".join(args.add))

    def finish(lines, verdict):
        with open(report_path, "w") as handle:
            handle.write("\n".join(header + lines + [verdict]) + "\n")
        print("\n".join(header + [verdict]))

    try:
        return judge(args, header, finish)
    except CannotRun as error:
        print(f"FAIL {error}")
        finish([], f"DRC WHOLE-DIE FAILED: {error}")
        return 2


def judge(args, header, finish):
    started = time.time()
    stock, window_um, margin = signoff_settings(args.stock)
    if window_um != drc_windows.WINDOW_UM:
        raise CannotRun(f"the sign-off command cuts {window_um}-um windows, and the grid of drc_windows.py is {drc_windows.WINDOW_UM} um")
    layers = layer_map(args.tech)

    # Windows that the draws judged
    try:
        die_tuple, grid_size, judged, unplaced, die_windows = drc_windows.judged_windows(args.runs)
    except SystemExit:
        raise CannotRun("the draws' window clips cannot be placed (line above)")

    copy_path = os.path.join(args.out, os.path.splitext(os.path.basename(args.gds))[0] + "_srams.gds")
    layout, top, srams, merged, drawn = build_copy(args, layers, copy_path)
    die = top.dbbox()
    grid = drc_windows.window_grid(die)
    if (round(die.left, 3), round(die.bottom, 3), round(die.right, 3), round(die.top, 3)) != die_tuple or grid[:2] != grid_size:
        raise CannotRun(f"the die {die} is not the outline {die_tuple} of the draws' clips")
    classes = classify_windows(die, grid, judged, srams)
    columns, rows, pitch_x, pitch_y = grid

    # Windows to run
    windows = {}
    for column in range(columns):
        for row in range(rows):
            windows[column, row] = kdb.DBox(die.left + column * pitch_x, die.bottom + row * pitch_y,
                                            die.left + (column + 1) * pitch_x, die.bottom + (row + 1) * pitch_y)
    chosen = sorted(windows)
    if args.window:
        try:
            chosen = sorted({tuple(int(value) for value in text.split(",")) for text in args.window})
        except ValueError:
            raise CannotRun(f"--window {' '.join(args.window)} is not COLUMN,ROW")
        if outside := [place for place in chosen if place not in windows]:
            raise CannotRun(f"the windows {outside} are not on the {columns} x {rows} grid")

    header += [f"Copy         {copy_path} ({merged} pin shapes as drawn metal, {len(srams)} {args.macro} drawn as {drawn} LEF pin shapes)",
               f"Deck         {args.deck}, flat, one thread, on a clip of each window",
               f"Clips        {len(chosen)} of {columns} x {rows} windows, {margin} um margin, nearest TAPCELL*, "
               f"{args.threads} at a time, {args.timeout:g} min each",
               f"Stock rules  {len(stock)}, STOCK of {args.stock}",
               f"Draws        {len(args.runs)} folders: {' '.join(args.runs)}",
               f"Windows      judged by the draws {sum(1 for c in classes.values() if c == 'judged')}, "
               f"clips of the draws not placed {len(unplaced)}"]

    # Deck on every clip
    clip_dir = os.path.join(args.out, "clips")
    os.makedirs(clip_dir, exist_ok=True)
    deck_path = os.path.join(args.out, "deck.drc")
    rules = write_deck(args, deck_path)
    if missing := sorted(rule for rule in stock if not declared(rule, rules)):
        raise CannotRun(f"the deck does not run the stock rules {' '.join(missing)}")
    taps = find_taps(top)
    jobs = []
    for place in chosen:
        stem = os.path.join(clip_dir, f"window_{place[0]}_{place[1]}")
        jobs.append((place, stem, lambda stem=stem, place=place: cut_clip(top, windows[place], margin, taps, stem + ".gds")))
    seconds = run_clips(args, deck_path, jobs)
    wall = time.time() - started
    slowest = max(seconds, key=seconds.get)
    header.append(f"Run time     {wall:.0f} s in all, {sum(seconds.values()):.0f} s of deck runs, "
                  f"slowest clip {seconds[slowest]:.0f} s (window {slowest[0]}, {slowest[1]})")

    # Markers of each clip in its window
    named = {}
    markers = {}
    margin_only = {}
    for place in chosen:
        categories, items = read_report(os.path.join(clip_dir, f"window_{place[0]}_{place[1]}.lyrdb"), top.name)
        for category, description in categories.items():
            named.setdefault(category, rule_name(category, description))
        for category, box in items:
            if category not in named:
                raise CannotRun(f"a marker of window {place} names the category '{category}', which its report does not declare")
            key = (named[category], round(box.left, 4), round(box.bottom, 4), round(box.right, 4), round(box.top, 4))
            # A marker is the clip's when it touches the window, as the
            # sign-off command counts it. One in the margin alone is the
            # neighbour's, whose clip holds the shapes beyond it.
            if box.touches(windows[place]):
                markers[key] = box
            else:
                margin_only.setdefault(key, (place, box))
    unknown = sorted({rule for rule in named.values() if not declared(rule, rules)})
    if unknown:
        raise CannotRun(f"the reports name rules that the deck does not declare: {' '.join(unknown)}")
    header.append(f"Rules        {len(set(named.values()))} in the reports, {len(markers)} markers after merging the clips")
    unmatched = sorted((key, place, box) for key, (place, box) in margin_only.items() if key not in markers)

    listed = []
    by_rule = collections.defaultdict(collections.Counter)
    by_class = collections.defaultdict(collections.Counter)
    by_window = collections.defaultdict(collections.Counter)
    misses = []
    abstract = []
    for key, box in markers.items():
        rule = key[0]
        centre = box.center()
        column = min(columns - 1, max(0, int((centre.x - die.left) / pitch_x)))
        row = min(rows - 1, max(0, int((centre.y - die.bottom) / pitch_y)))
        window = classes[column, row]
        owner = next((sram for sram in srams for layer, extent in sram["extent"].items()
                      if rule.startswith(layer + ".") and box.inside(extent)), None)
        if owner is not None:
            kind = "SRAM pins"
        elif rule in stock:
            kind = "stock"
        else:
            kind = "not stock"
        by_rule[rule, kind][window] += 1
        by_class[window][kind] += 1
        by_window[column, row][kind] += 1
        place = f"{rule} at ({centre.x:.3f}, {centre.y:.3f}) in window ({column}, {row}), {window}"
        listed.append(f"{kind:<10} {place}  box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
        if kind == "not stock":
            misses.append(f"FAIL {place}")
        elif kind == "SRAM pins":
            layer = rule.split(".")[0]
            on_pin = any(box.inside(shape.enlarged(layout.dbu, layout.dbu)) for shape in owner["shapes"][layer])
            abstract.append(f"SRAM PIN {place}, {owner['name']}, " + ("on a pin shape" if on_pin else "between pin shapes"))

    # Listings
    with open(os.path.join(args.out, "markers.txt"), "w") as handle:
        handle.write("\n".join(sorted(listed)) + "\n")
    with open(os.path.join(args.out, "margin_only.txt"), "w") as handle:
        for (rule, *_), place, box in unmatched:
            handle.write(f"{rule} box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} "
                         f"in the margin of window ({place[0]}, {place[1]})\n")
    with open(os.path.join(args.out, "windows.txt"), "w") as handle:
        handle.write(f"{'Window':<10} {'Class':<26} {'Run':>4} {'Stock':>7} {'Not stock':>10} {'SRAM pins':>10}\n")
        for row in reversed(range(rows)):
            for column in range(columns):
                counts = by_window[column, row]
                run = "yes" if (column, row) in seconds else "no"
                handle.write(f"({column:2d}, {row:2d})  {classes[column, row]:<26} {run:>4} {counts['stock']:7d} "
                             f"{counts['not stock']:10d} {counts['SRAM pins']:10d}\n")

    lines = ["", "Markers by rule", f"{'Rule':<20} {'Class':<10} {'Markers':>8} {'Judged':>8} {'Never judged':>13}"]
    for (rule, kind), counts in sorted(by_rule.items(), key=lambda entry: (entry[0][1], entry[0][0])):
        total = sum(counts.values())
        lines.append(f"{rule:<20} {kind:<10} {total:8d} {counts['judged']:8d} {total - counts['judged']:13d}")
    totals = collections.Counter()
    for counts in by_class.values():
        totals.update(counts)
    lines.append(f"{'All':<20} {'':<10} {len(markers):8d}   stock {totals['stock']}, not stock {totals['not stock']}, "
                 f"SRAM pins {totals['SRAM pins']}")
    lines += ["", "Markers by window class", f"{'Class':<26} {'Windows':>8} {'Run':>6} {'Stock':>8} {'Not stock':>10} {'SRAM pins':>10}"]
    for name in CLASSES:
        count = sum(1 for value in classes.values() if value == name)
        run = sum(1 for place in seconds if classes[place] == name)
        lines.append(f"{name:<26} {count:8d} {run:6d} {by_class[name]['stock']:8d} {by_class[name]['not stock']:10d} "
                     f"{by_class[name]['SRAM pins']:10d}")
    lines.append(f"{len(unmatched)} markers lie only in a clip's margin and not in the clip of their own window "
                 f"(margin_only.txt, not judged).")
    # Every marker to be judged goes to the output, the first few to the report.
    shown = 40
    for title, found in (("Markers inside SRAM pins, the abstract's own (listed, not failed)", sorted(abstract)),
                         ("Markers outside SRAM pins in rules that are not stock", sorted(misses))):
        if found:
            print(f"\n{title}\n" + "\n".join(found))
            lines += ["", title] + found[:shown]
            if len(found) > shown:
                lines.append(f"... {len(found) - shown} more in markers.txt")
    lines.append("")
    print("\n".join(lines))
    if misses:
        rules_missed = sorted({line.split()[1] for line in misses})
        finish(lines, f"DRC WHOLE-DIE FAILED: {len(misses)} markers in {len(rules_missed)} rules that are not stock: "
                      + " ".join(rules_missed))
        return 1
    if len(chosen) < len(windows):
        finish(lines, f"DRC WHOLE-DIE FAILED: the deck ran on {len(chosen)} of {len(windows)} windows only")
        return 1
    finish(lines, "DRC WHOLE-DIE PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
