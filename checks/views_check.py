# Verdict on the hand-off views from the sessions' dumps and logs
import os
import re
import sys

CHECK = "views_check"
DESIGN = "tpe_top"
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift", "mbist")
CLOCKS = ("core_clk", "fab_clk")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
VIEWS = [f"{DESIGN}.{kind}" for kind in ("gds", "lef", "v")] + \
    [f"{DESIGN}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")] + \
    [f"{DESIGN}_{mode}.sdc" for mode in MODES]
MESSAGE = re.compile(r"^(Warning|Error)\b|\[(WARNING|ERROR) ")

views, out = sys.argv[1], sys.argv[2]
failed = []
items = 0


def report(item, problems, summary):
    global items
    items += 1
    if problems:
        failed.append(item)
        print(f"{item}: FAIL, {'; '.join(problems)}")
    else:
        print(f"{item}: PASS, {summary}")


def listing(names, limit=5):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


def direction(word):
    return {"bidirect": "inout"}.get(word.lower(), word.lower())


# session status
statuses = {}
if os.path.exists(f"{out}/status"):
    with open(f"{out}/status") as status_file:
        for line in status_file:
            name, code = line.split()
            statuses[name] = int(code)


class Session:
    def __init__(self, name):
        self.name = name
        self.lines = []
        self.messages = {}
        self.problem = None
        code = statuses.get(name)
        dump = f"{out}/{name}.txt"
        if code is None:
            self.problem = f"session {name} did not run"
        elif code != 0:
            self.problem = f"session {name} stopped with status {code} (see {name}.log)"
        elif not os.path.exists(dump):
            self.problem = f"session {name} wrote no dump"
        else:
            with open(dump) as dump_file:
                self.lines = [line.split() for line in dump_file if line.strip()]
            if not self.lines or self.lines[-1] != ["end"]:
                self.problem = f"the dump of session {name} is cut short"
        section = "start"
        self.sections = [section]
        if os.path.exists(f"{out}/{name}.log"):
            with open(f"{out}/{name}.log") as log:
                for line in log:
                    if line.startswith("section "):
                        section = line.split()[1]
                        self.sections.append(section)
                    elif MESSAGE.search(line):
                        self.messages.setdefault(section, []).append(line.strip())

    def records(self, key):
        return [line[1:] for line in self.lines if line[0] == key]

    # Messages before the first section count for every item of the session.
    def messages_in(self, *sections):
        return [f"{self.name} {section}: {message}" for section in ("start",) + sections
                for message in self.messages.get(section, [])[:3]]

    def problems(self, *sections):
        return ([self.problem] if self.problem else []) + self.messages_in(*sections)


# files
missing = [view for view in VIEWS if not os.path.isfile(f"{views}/{view}") or os.path.getsize(f"{views}/{view}") == 0]
report("files", [f"missing or empty in {views}: {listing(missing)}"] if missing else [],
       f"{len(VIEWS)} views in {views}, the GDS and SPEF only present, not read")

# abstract
lef = Session("lef")
problems = lef.problems("read", "dump")
macros = lef.records("macro")
lef_pins = {pin[0]: (direction(pin[1]), pin[2]) for pin in lef.records("pin")}
if not lef.problem and [macro[0] for macro in macros] != [DESIGN]:
    problems.append(f"macros read: {[macro[0] for macro in macros]}, expected {DESIGN} alone")
size = ""
if len(macros) == 1:
    name, width, height, units, kind = macros[0]
    width, height = int(width) / int(units), int(height) / int(units)
    size = f"{width:g} x {height:g} um"
    if width <= 0 or height <= 0:
        problems.append(f"macro {DESIGN} has no size ({size})")
    if kind != "BLOCK":
        problems.append(f"macro {DESIGN} is of class {kind}, not BLOCK")
report("lef", problems, f"macro {DESIGN} of class BLOCK, {size}, {len(lef_pins)} pins")

# netlist, read once per mode
netlists = {mode: Session(f"netlist_{mode}") for mode in MODES}
netlist = netlists["func"]
netlist_ports = {port[0]: direction(port[1]) for port in netlist.records("port")}
problems = []
for mode, session in netlists.items():
    # A session that fails on its SDC has still read the netlist.
    if "sdc" not in session.sections:
        problems.append(session.problem or f"session {session.name} stopped before its SDC")
    problems += session.messages_in("libraries", "read")
    if not session.problem and not netlist.problem and session.records("port") != netlist.records("port"):
        problems.append(f"the {mode} session read other ports than the func session")
designs = netlist.records("design")
if not netlist.problem and (len(designs) != 1 or designs[0][0] != DESIGN):
    problems.append(f"linked {designs}, expected {DESIGN}")
cells = designs[0][1] if designs else "no"
report("netlist", problems, f"{DESIGN} links with the kit's SS cells and the macro models, {cells} instances, {len(netlist_ports)} ports")

# timing models
libraries = {corner: Session(f"liberty_{corner}") for corner in CORNERS}
liberty_ports = {}
for corner, library in libraries.items():
    problems = library.problems("read", "dump")
    names = [record[0] for record in library.records("library")]
    cells = [record[0] for record in library.records("cell")]
    liberty_ports[corner] = {port[0]: (direction(port[1]), port[2]) for port in library.records("port")}
    if not library.problem:
        if names != [f"{DESIGN}_{corner}"]:
            problems.append(f"library {names}, expected {DESIGN}_{corner}")
        if cells != [f"{DESIGN}_{corner}/{DESIGN}"]:
            problems.append(f"cells {cells}, expected {DESIGN}")
        if not liberty_ports[corner]:
            problems.append(f"cell {DESIGN} has no pins")
    report(f"liberty {corner}", problems, f"library {DESIGN}_{corner} with cell {DESIGN}, {len(liberty_ports[corner])} pins")


# signal ports against the netlist's, supplies left out
def compare(item, view, ports):
    problems = []
    if not ports or not netlist_ports:
        problems.append(f"no ports to compare ({view} {len(ports)}, netlist {len(netlist_ports)})")
    missing = set(netlist_ports) - set(ports)
    extra = set(ports) - set(netlist_ports)
    turned = [f"{name} ({ports[name]} in the {view}, {netlist_ports[name]} in the netlist)"
              for name in sorted(set(ports) & set(netlist_ports)) if ports[name] != netlist_ports[name]]
    if missing:
        problems.append(f"missing in the {view}: {listing(missing)}")
    if extra:
        problems.append(f"not in the netlist: {listing(extra)}")
    if turned:
        problems.append(f"direction differs: {listing(turned, 3)}")
    report(item, problems, f"{len(ports)} signal ports, names and directions as in the netlist")


compare("ports lef", "LEF", {name: pin[0] for name, pin in lef_pins.items() if name not in SUPPLIES})
for corner in CORNERS:
    compare(f"ports {corner}", f"{corner} Liberty",
            {name: port[0] for name, port in liberty_ports[corner].items() if name not in SUPPLIES and port[1] == "signal"})

# Supplies belong to the LEF alone: the Liberty may hold them only as pg_pin.
problems = []
for name, use in SUPPLIES.items():
    if lef_pins.get(name, (None, None))[1] != use:
        problems.append(f"the LEF has no {name} pin of use {use}")
    if name in netlist_ports:
        problems.append(f"the netlist has a port {name}")
for corner in CORNERS:
    signals = [name for name, port in liberty_ports[corner].items()
               if port[1] == "signal" and (name in SUPPLIES or lef_pins.get(name, (None, "SIGNAL"))[1] != "SIGNAL")]
    if signals:
        problems.append(f"{DESIGN}_{corner}.lib declares {', '.join(signals)} as signal pins "
                        f"({', '.join(liberty_ports[corner][name][0] for name in signals)}), not as pg_pin")
report("supplies", problems, f"{', '.join(SUPPLIES)} in the LEF only")

# setup, hold and clock-to-output for each clock
for corner, library in libraries.items():
    problems = [library.problem] if library.problem else []
    counts = []
    ports = liberty_ports[corner]
    for clock in CLOCKS:
        arcs = [arc for arc in library.records("arc") if arc[0] == clock]
        setup = {arc[1] for arc in arcs if arc[2] == "setup" and ports.get(arc[1], ("",))[0] == "input"}
        hold = {arc[1] for arc in arcs if arc[2] == "hold" and ports.get(arc[1], ("",))[0] == "input"}
        launch = {arc[1] for arc in arcs if arc[2:] == ["Reg", "Clk", "to", "Q"] and ports.get(arc[1], ("",))[0] == "output"}
        for kind, pins in (("setup", setup), ("hold", hold), ("clock-to-output", launch)):
            if not pins and not library.problem:
                problems.append(f"no {kind} arc from {clock}")
        counts.append(f"{clock} {len(setup)} setup, {len(hold)} hold, {len(launch)} clock-to-output")
    report(f"arcs {corner}", problems, "; ".join(counts))

# one-instance top linked against each model
arrivals = {}
for corner, library in libraries.items():
    problems = library.problems("link", "timing")
    instances = [record[0] for record in library.records("instance")]
    opens = [record[0] for record in library.records("open") if record[0] not in SUPPLIES]
    arrivals[corner] = {(record[0], record[1]): float(record[2]) for record in library.records("arrival")}
    if not library.problem:
        if instances != [f"{DESIGN}_{corner}/{DESIGN}"]:
            problems.append(f"the instance links to {instances}, expected {DESIGN}_{corner}/{DESIGN}")
        if opens:
            problems.append(f"pins left open: {listing(opens)}")
        if not arrivals[corner]:
            problems.append("no output has an arrival")
    report(f"link {corner}", problems, f"views_top links its {DESIGN} to {DESIGN}_{corner}, every signal pin connected, {len(arrivals[corner])} outputs timed")

# each mode's constraints on the netlist
for mode, session in netlists.items():
    problems = session.problems("sdc", "dump")
    clocks = {record[0]: float(record[1]) for record in session.records("clock")}
    if not session.problem and sorted(clocks) != sorted(CLOCKS):
        problems.append(f"clocks {sorted(clocks)} after reading, expected {', '.join(CLOCKS)}")
    report(f"sdc {mode}", problems, f"{DESIGN}_{mode}.sdc read on the netlist without a message, "
           + ", ".join(f"{name} {period:g} ps" for name, period in sorted(clocks.items())))

# A corner mix-up shows as equal clock-to-output in two models.
problems = []
keys = set(arrivals["slow"])
if any(set(arrivals[corner]) != keys for corner in CORNERS):
    problems.append("the corners time different outputs")
if not keys:
    problems.append("no clock-to-output to compare")
unordered = [f"{endpoint} ({' / '.join(f'{arrivals[corner][(endpoint, clock)]:.1f}' for corner in CORNERS)} ps)"
             for endpoint, clock in sorted(keys)
             if all((endpoint, clock) in arrivals[corner] for corner in CORNERS)
             and not arrivals["fast"][(endpoint, clock)] < arrivals["typical"][(endpoint, clock)] < arrivals["slow"][(endpoint, clock)]]
if unordered:
    problems.append(f"clock-to-output not falling from slow to typical to fast: {listing(unordered, 3)}")
summary = ""
if keys and not problems:
    endpoint, clock = max(keys, key=lambda key: arrivals["slow"][key])
    closest = min(keys, key=lambda key: arrivals["slow"][key] / arrivals["fast"][key])
    summary = (f"clock-to-output falls from slow to typical to fast on all {len(keys)} outputs, the latest "
               f"{endpoint} {' / '.join(f'{arrivals[corner][(endpoint, clock)]:.1f}' for corner in CORNERS)} ps, "
               f"slow over fast at least {arrivals['slow'][closest] / arrivals['fast'][closest]:.2f} ({closest[0]})")
report("corners", problems, summary)

if failed:
    print(f"{CHECK}: FAIL, {len(failed)} of {items} items: {', '.join(failed)}")
    sys.exit(1)
print(f"{CHECK}: PASS, {items} items")
