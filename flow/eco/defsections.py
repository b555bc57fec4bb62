# ------------------------------------------------------------------
# defsections.py : DEF read as sections and net entries
# ------------------------------------------------------------------

import re

SECTION_START = re.compile(r"^([A-Z]+) (\d+) ;\s*$")


class DefError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


class DefFile:
    """A DEF as its lines, with the line span of each counted section."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.sections = {}
        index = 0
        while index < len(self.lines):
            match = SECTION_START.match(self.lines[index])
            if match:
                name = match.group(1)
                end = index + 1
                while end < len(self.lines) and self.lines[end].strip() != "END " + name:
                    end += 1
                if end == len(self.lines):
                    raise DefError(f"{path}: section {name} has no END line")
                self.sections[name] = (index, end)
                index = end
            index += 1
        for required in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            if required not in self.sections:
                raise DefError(f"{path}: no {required} section")

    def section_text(self, name):
        first, last = self.sections[name]
        return self.lines[first:last + 1]

    def outside_nets(self):
        first, last = self.sections["NETS"]
        return self.lines[:first], self.lines[last + 1:]

    def nets(self):
        """Net entries in file order, as (name, lines)."""
        first, last = self.sections["NETS"]
        entries = []
        current = None
        for number in range(first + 1, last):
            line = self.lines[number]
            if line.startswith("    - "):
                if current is not None:
                    raise DefError(f"{self.path}:{number + 1}: net entry starts before the last one ended")
                current = [line]
            elif current is not None:
                current.append(line)
            elif line.strip():
                raise DefError(f"{self.path}:{number + 1}: line outside any net entry")
            if current is not None and current[-1].rstrip().endswith(";"):
                entries.append((current[0].split()[1], current))
                current = None
        if current is not None:
            raise DefError(f"{self.path}: last net entry has no end")
        count = int(SECTION_START.match(self.lines[first]).group(2))
        if count != len(entries):
            raise DefError(f"{self.path}: NETS says {count} nets and holds {len(entries)}")
        return entries


def read_moved_ports(path):
    """Ports that the patch moved, as port name to (old net, new net)."""
    moved = {}
    if path is None:
        return moved
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) != 3:
                raise DefError(f"{path}: '{line.strip()}' is not PORT OLD NEW")
            moved[unescape(words[0])] = (unescape(words[1]), unescape(words[2]))
    return moved


PIN_NET = re.compile(r"^(    - (\S+) \+ NET )(\S+)(.*)$")


def pins_with_moves(lines, moved):
    """PINS section lines with the net of each moved port replaced."""
    result = []
    seen = set()
    for line in lines:
        match = PIN_NET.match(line)
        if match and unescape(match.group(2)) in moved:
            name = unescape(match.group(2))
            old, new = moved[name]
            if unescape(match.group(3)) != old:
                raise DefError(f"port {name} is on {match.group(3)}, not on {old}")
            seen.add(name)
            line = match.group(1) + new + match.group(4)
        result.append(line)
    missing = sorted(set(moved) - seen)
    if missing:
        raise DefError(f"PINS holds no entry for the moved ports {' '.join(missing)}")
    return result


ROUTE_TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|RECT\s*\([^)]*\)|[A-Za-z_][\w.\[\]]*")


def route_summary(lines):
    """Wire length in DEF units, via count and layer names of a net's routing."""
    text = " ".join(line.strip() for line in lines)
    starts = [text.find(word) for word in ("+ ROUTED", "+ FIXED", "+ COVER") if word in text]
    if not starts:
        return 0, 0, set()
    routing = text[min(starts):]
    length = 0
    vias = 0
    layers = set()
    last = None
    expect_layer = False
    for token in ROUTE_TOKEN.finditer(routing):
        word = token.group(0)
        if token.group(1) is not None:
            x, y = token.group(1), token.group(2)
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)) if last else (int(x), int(y))
            if last is not None:
                length += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
        elif word.startswith("RECT"):
            continue
        elif word in ("ROUTED", "FIXED", "COVER", "NEW"):
            expect_layer = True
            last = None
        elif expect_layer:
            layers.add(word)
            expect_layer = False
        elif word.upper().startswith("VIA") or word.lower().startswith("via"):
            vias += 1
            layers.add(word)
    return length, vias, layers
