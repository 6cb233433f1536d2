import os
import re
import shlex
import sys

import klayout.db as db


class DeckError(Exception):
    pass


class Definition:
    def __init__(self, name, header, path, line):
        self.name = name
        self.header = header
        self.path = path
        self.line = line
        self.cards = []

    def key(self):
        return [" ".join(self.header.split()[2:]).upper()] + [" ".join(card.split()).upper() for card, _ in self.cards]

    def devices(self):
        return sum(1 for card, _ in self.cards if card.lstrip()[0].upper() != "X")

    def instances(self):
        return sum(1 for card, _ in self.cards if card.lstrip()[0].upper() == "X")


# DECK
# Cards are read as KLayout reads them: a line that starts with + continues
# the card above, and an included file is found from the file that names it.
def read_cards(path):
    try:
        with open(path) as channel:
            lines = channel.read().split("\n")
    except OSError as error:
        raise DeckError("cannot open %s: %s" % (path, error.strerror))
    cards = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("*"):
            continue
        if text.startswith("+"):
            if not cards:
                raise DeckError("%s, line %d: continuation without a card" % (path, number))
            cards[-1][0] += " " + text[1:]
        else:
            cards.append([line, number])
    return cards


def read_deck(path, stack=()):
    path = os.path.normpath(path)
    if path in stack:
        raise DeckError("%s includes itself" % path)
    files = [path]
    definitions = []
    current = None
    for card, line in read_cards(path):
        words = card.split()
        keyword = words[0].upper()
        if keyword in (".INCLUDE", ".INC"):
            if current:
                raise DeckError("%s, line %d: .INCLUDE inside subcircuit %s" % (path, line, current.name))
            name = card.split(None, 1)[1].strip().strip("\"'")
            included = name if os.path.isabs(name) else os.path.join(os.path.dirname(path), name)
            more_files, more_definitions = read_deck(included, stack + (path,))
            files += more_files
            definitions += more_definitions
        elif keyword == ".SUBCKT":
            if current:
                raise DeckError("%s, line %d: subcircuit %s opens inside %s" % (path, line, words[1], current.name))
            current = Definition(words[1].upper(), card, path, line)
        elif keyword == ".ENDS":
            if not current:
                raise DeckError("%s, line %d: .ENDS outside a subcircuit" % (path, line))
            definitions.append(current)
            current = None
        elif keyword.startswith("."):
            raise DeckError("%s, line %d: statement %s is not read by this check" % (path, line, words[0]))
        elif not current:
            raise DeckError("%s, line %d: card outside a subcircuit" % (path, line))
        else:
            current.cards.append((card, line))
    if current:
        raise DeckError("%s: subcircuit %s has no .ENDS" % (path, current.name))
    return files, definitions


# The deck that KLayout reads: every subcircuit once, at its first
# definition, with the source of each line kept for its messages.
def first_definitions(definitions):
    seen = set()
    for definition in definitions:
        if definition.name not in seen:
            seen.add(definition.name)
            yield definition


def deck_lines(definitions):
    lines = []
    for definition in first_definitions(definitions):
        lines.append((definition.header, definition.path, definition.line))
        for card, line in definition.cards:
            lines.append((card, definition.path, line))
        lines.append((".ENDS", definition.path, definition.line))
    return lines


# With --deck, that deck is written to standard output for the reader below.
if sys.argv[1:2] == ["--deck"]:
    try:
        for text, _, _ in deck_lines(read_deck(sys.argv[2])[1]):
            sys.stdout.write(text + "\n")
    except (DeckError, BrokenPipeError) as error:
        sys.stderr.write("read_netlist: %s\n" % error)
        sys.exit(1)
    sys.exit(0)


# CHECK
level = sys.argv[1]
out = os.path.join(os.environ["BUILD"], "handoff", level)
netlist_file = os.path.join(out, level + ".cdl")
label = level + ".cdl"
failures = 0


def check(verdict, text):
    global failures
    print("HANDOFF READ BACK %s %s: %s" % ("PASS" if verdict else "FAIL", label, text), flush=True)
    if not verdict:
        failures += 1


def finish():
    if failures:
        print("HANDOFF READ BACK: %s, %d failed" % (label, failures))
        sys.exit(1)
    print("HANDOFF READ BACK: %s loaded" % label)
    sys.exit(0)


try:
    files, definitions = read_deck(netlist_file)
except DeckError as error:
    check(False, str(error))
    finish()
names = {definition.name for definition in definitions}
own = [definition.header.split()[1] for definition in definitions if definition.path == os.path.normpath(netlist_file)]
check([name.upper() for name in own] == [level.upper()], "%d files, %d subcircuit definitions of %d names; its own file defines %s" %
      (len(files), len(definitions), len(names), " ".join(own) or "nothing"))

# REPEATED SUBCIRCUITS
# The kit's SRAM netlists each define the same leaf cells. A repeat that
# matches its first definition in pins and cards is accepted, any other fails.
first = {}
repeats = {}
for definition in definitions:
    if definition.name not in first:
        first[definition.name] = definition
        continue
    repeats.setdefault(definition.name, []).append(definition)
identical = sorted(name for name in repeats if all(other.key() == first[name].key() for other in repeats[name]))
differing = sorted(set(repeats) - set(identical))
for name in differing:
    for other in repeats[name]:
        if other.key() != first[name].key():
            part = "pins" if other.key()[0] != first[name].key()[0] else "cards"
            check(False, "%s in %s, line %d differs in its %s from its first definition in %s, line %d" %
                  (name, other.path, other.line, part, first[name].path, first[name].line))
if identical:
    sources = sorted({os.path.basename(definition.path) for name in identical for definition in [first[name]] + repeats[name]})
    check(True, "%d subcircuits repeated %d times, identical to their first definition in pins and cards: %s, in %s" %
          (len(identical), sum(len(repeats[name]) for name in identical), " ".join(identical), ", ".join(sources)))
else:
    check(True, "no subcircuit repeated")
if differing:
    finish()


# KLAYOUT
# The kit's SRAM netlists give the subcircuit after a / (CDL) and leave the
# lvsres resistors without a value. The / is dropped and the resistors read
# as 0 ohm, as the kit's LVS deck does. KLayout stops at the second
# definition of a subcircuit even when it is identical, so it reads the
# deck through a pipe that gives each subcircuit once. No kit file is copied.
class CdlReader(db.NetlistSpiceReaderDelegate):
    def __init__(self):
        self.slashes = 0
        self.resistors = 0

    def parse_element(self, line, element):
        if element == "X" and re.search(r"\s/\s", " %s " % line):
            line = re.sub(r"\s/\s", " ", " %s " % line).strip()
            self.slashes += 1
        words = line.split()
        if element == "R" and len(words) > 2 and words[2].lower() == "lvsres" and not re.search(r"\bR\s*=", line, re.I):
            line += " R=0"
            self.resistors += 1
        return super().parse_element(line, element)


lines = deck_lines(definitions)
command = "pipe:" + shlex.join([sys.executable, os.path.abspath(__file__), "--deck", netlist_file])
delegate = CdlReader()
netlist = db.Netlist()
try:
    netlist.read(command, db.NetlistSpiceReader(delegate))
except RuntimeError as error:
    message = str(error).split(" in Netlist.read")[0]
    where = re.search(r" in [^,]*, line (\d+)$", message)
    if where and 0 < int(where.group(1)) <= len(lines):
        card, path, line = lines[int(where.group(1)) - 1]
        message = message[:where.start()] + " at %s in %s, line %d" % (card.split()[0], path, line)
    check(False, "KLayout %s does not load it: %s" % (db.__version__, message))
    finish()

circuits = {circuit.name: circuit for circuit in netlist.each_circuit()}
undefined = sorted(set(circuits) - names)
for name in undefined:
    callers = sorted({reference.circuit().name for reference in circuits[name].each_ref()})
    check(False, "subcircuit %s is instantiated in %s but never defined" % (name, " ".join(callers[:5])))
unread = [name for name in names if name not in circuits]
changed = [definition.name for definition in first_definitions(definitions) if definition.name in circuits and (
    sum(1 for _ in circuits[definition.name].each_device()) != definition.devices() or
    sum(1 for _ in circuits[definition.name].each_subcircuit()) != definition.instances())]
for name in sorted(unread + changed)[:10]:
    check(False, "subcircuit %s is not in KLayout's netlist as written" % name)
devices = sum(definition.devices() for definition in first_definitions(definitions))
instances = sum(definition.instances() for definition in first_definitions(definitions))
check(not unread and not changed,
      "KLayout %s loads %d subcircuits with %d instances and %d devices, as written; %d instances given after a /, %d lvsres resistors read as 0 ohm" %
      (db.__version__, len(circuits), instances, devices, delegate.slashes, delegate.resistors))

# LEVEL
top = netlist.circuit_by_name(level.upper())
if not top:
    check(False, "no subcircuit %s" % level)
    finish()
flat = {}
for circuit in netlist.each_circuit_bottom_up():
    flat[circuit.name] = sum(1 for _ in circuit.each_device()) + \
        sum(flat[subcircuit.circuit_ref().name] for subcircuit in circuit.each_subcircuit())
cells = {}
for subcircuit in top.each_subcircuit():
    cells[subcircuit.circuit_ref().name] = cells.get(subcircuit.circuit_ref().name, 0) + 1
check(True, "%s holds %d instances of %d subcircuits and %d devices flat" %
      (level, sum(cells.values()), len(cells), flat[top.name]))

# PORTS
# The subcircuit's pins must be the abstract's and the netlist's, supplies
# included. SPICE names are case-insensitive, so two ports that differ only
# in case would fail too.
lef_pins = []
inside = False
with open(os.path.join(out, level + ".lef")) as channel:
    for line in channel:
        words = line.split()
        if words[:2] == ["MACRO", level]:
            inside = True
        elif words[:2] == ["END", level]:
            inside = False
        elif inside and words[:1] == ["PIN"]:
            lef_pins.append(words[1])

verilog_pins = []
with open(os.path.join(out, level + ".pg.v")) as channel:
    text = channel.read()
body = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(level), text, re.S)
for _, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body.group(1) if body else "", re.M):
    if msb:
        step = 1 if int(lsb) >= int(msb) else -1
        verilog_pins += ["%s[%d]" % (name, bit) for bit in range(int(msb), int(lsb) + step, step)]
    else:
        verilog_pins.append(name)

spice_pins = [pin.name() for pin in top.each_pin()]
for source, pins in (("%s.lef" % level, lef_pins), ("%s.pg.v" % level, verilog_pins)):
    upper = {pin.upper() for pin in pins}
    if not pins or len(upper) != len(pins):
        check(False, "%s gives %d ports, %d apart from case" % (source, len(pins), len(upper)))
        continue
    missing = sorted(upper - set(spice_pins))
    extra = sorted(set(spice_pins) - upper)
    check(not missing and not extra and len(spice_pins) == len(set(spice_pins)),
          "subcircuit %s with %d pins, supplies included, %s %s's %d ports%s%s" %
          (level, len(spice_pins), "the same as" if not missing and not extra else "not the same as", source, len(pins),
           "; missing: " + " ".join(missing[:10]) if missing else "", "; not a port: " + " ".join(extra[:10]) if extra else ""))

finish()
