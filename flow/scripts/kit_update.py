import argparse
import glob
import gzip
import os
import re
import sys

SCALE = 1.1
SCALED_METALS = range(2, 8)
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL_NAME = re.compile(r"^[A-Za-z0-9]+x([a-z0-9]+)_ASAP7_75t_(R|L|SL|SRAM)$")
INVERTING_COMPOUND = re.compile(r"^(AOI\d+|OAI\d+|A\d+O\d+\w*I|O\d+A\d+\w*I)x")
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"

failures = []


def fail(text):
    failures.append(text)
    print("KIT FAIL " + text)


def scaled(text):
    value = float(text)
    return "0" if value == 0 else format(value * SCALE, ".10g")


def is_scaled(original, new):
    expected = float(original) * SCALE
    return abs(float(new) - expected) <= 1e-9 * abs(expected)


# installed kit

def lef_masters(platform):
    masters = set()
    for path in glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_*.lef")):
        for line in open(path):
            if line.startswith("MACRO "):
                masters.add(line.split()[1])
    return masters


LIBERTY_GROUP = re.compile(r'^\s*(?:(cell|pin)\s*\(\s*"?(\w+)|direction\s*:\s*"?(\w+))', re.MULTILINE)


def liberty_inputs(platform):
    inputs = {}
    paths = glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_*.lib*"))
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            content = liberty.read()
        cell = pin = None
        counts = {}
        for group, name, direction in LIBERTY_GROUP.findall(content):
            if group == "cell":
                cell, pin = name, None
                counts[cell] = 0
            elif group == "pin":
                pin = name
            elif pin and direction == "input":
                counts[cell] += 1
                pin = None
        for cell, count in counts.items():
            inputs.setdefault(cell, set()).add(count)
    if not paths:
        fail(f"no Liberty files under {platform}/lib/NLDM")
    return inputs


# banned masters

def banned_classes(master, inputs):
    match = CELL_NAME.match(master)
    if not match:
        return []
    drive, flavour = match.groups()
    classes = []
    if drive in ("p33", "p67"):
        classes.append(f"x{drive} {FLAVOURS[flavour]}")
    # compound gates such as A2O1A1O1I and O2A1O1I are and-or-invert and or-and-invert gates too
    if flavour == "SL" and INVERTING_COMPOUND.match(master) and min(inputs.get(master, {0})) >= 3:
        classes.append(f"SLVT {'AOI' if master.startswith('A') else 'OAI'} with 3 or more inputs")
    return classes


def derive_banned(masters, inputs):
    banned = {}
    for master in sorted(masters | set(inputs)):
        classes = banned_classes(master, inputs)
        if classes:
            banned[master] = classes
    return banned


# A SLVT xp33 AOI or OAI cell is in two classes, so the classes add up to more than the list.
def summary_lines(banned, masters):
    totals = {}
    for master in masters:
        for kind in banned.get(master, ["in no class"]):
            totals[kind] = totals.get(kind, 0) + 1
    return [f"{kind}: {count}" for kind, count in sorted(totals.items())] + [f"banned masters: {len(masters)}"]


def check_banned(out, masters, inputs):
    listed = [line.strip() for line in open(os.path.join(out, "banned_masters.txt")) if line.strip()]
    derived = derive_banned(masters, inputs)
    for master in listed:
        if master not in masters:
            fail(f"banned master {master} is not in the kit's LEF")
        if master not in inputs:
            fail(f"banned master {master} is not in the kit's Liberty")
        elif len(inputs[master]) != 1:
            fail(f"banned master {master} has {sorted(inputs[master])} inputs in different Liberty files")
        if master not in derived:
            fail(f"banned master {master} belongs to no banned class")
    for master in sorted(set(derived) - set(listed)):
        fail(f"{master} ({', '.join(derived[master])}) is missing from the banned list")
    if len(set(listed)) != len(listed):
        fail("the banned list repeats a master")
    summary = [line.rstrip("\n") for line in open(os.path.join(out, "banned_summary.txt"))]
    if summary != summary_lines(derived, listed):
        fail("banned_summary.txt does not match the banned list")
    return len(listed)


# extraction rules

def rules_line(line, metal):
    words = line.split()
    if not words:
        return "blank", metal
    if line.rstrip("\n") in ("Extraction Rules for OpenRCX", "DIAGMODEL ON", "END DIST") or \
            re.fullmatch(r"(LayerCount|DensityModel|END DensityModel) \d+|DensityRate \d+ +\d+", line.strip()):
        return "header", metal
    match = re.fullmatch(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)((?: (?:OVER|UNDER) \d+| \d+)*)",
                         line.strip())
    if match:
        return "family " + match.group(2), int(match.group(1))
    if re.fullmatch(r"WIDTH Table \d+ entries:(?:\s+" + NUMBER + r")*", line.strip()):
        return "width", metal
    if re.fullmatch(r"DIST count \d+ width " + NUMBER, line.strip()):
        return "dist", metal
    if len(words) == 4 and all(re.fullmatch(NUMBER, word) for word in words):
        return "values", metal
    return None, metal


# Each row of a capacitance table holds spacing, coupling, fringe and resistance, and only the
# middle two are capacitance. RESOVER tables hold spacings and resistance alone.
def scale_rules(source, target):
    metal = family = None
    with open(source) as rules, open(target, "w") as out:
        for number, line in enumerate(rules, 1):
            kind, metal = rules_line(line, metal)
            if kind is None:
                fail(f"{source} line {number} is not understood: {line.strip()}")
                return
            if kind.startswith("family"):
                family = kind.split()[1]
            if kind == "values" and metal in SCALED_METALS and family != "RESOVER":
                distance, coupling, fringe, resistance = line.split()
                line = f"{distance} {scaled(coupling)} {scaled(fringe)} {resistance}\n"
            out.write(line)


def check_rules(source, target):
    old_lines = open(source).readlines()
    new_lines = open(target).readlines()
    if len(old_lines) != len(new_lines):
        fail(f"{target} has {len(new_lines)} lines, the installed rules {len(old_lines)}")
        return 0
    metal = family = None
    count = 0
    for number, (old, new) in enumerate(zip(old_lines, new_lines), 1):
        kind, metal = rules_line(old, metal)
        new_kind, _ = rules_line(new, metal)
        if kind is None or new_kind is None:
            fail(f"rules line {number} is not understood: {(old if kind is None else new).strip()}")
            continue
        if kind.startswith("family"):
            family = kind.split()[1]
        if kind == "values" and new_kind == "values" and metal in SCALED_METALS and family != "RESOVER":
            old_words, new_words = old.split(), new.split()
            for column in (0, 3):
                if old_words[column] != new_words[column]:
                    fail(f"rules line {number} (Metal {metal} {family}): column {column + 1} changed, "
                         f"{old_words[column]} to {new_words[column]}")
            for column in (1, 2):
                if not is_scaled(old_words[column], new_words[column]):
                    fail(f"rules line {number} (Metal {metal} {family}): capacitance {old_words[column]} "
                         f"became {new_words[column]}, not {SCALE:.0%} of it")
                count += 1
        elif old.split() != new.split():
            fail(f"rules line {number} (Metal {metal} {family}) changed: {old.strip()} to {new.strip()}")
    return count


# placement and global-route RC

def rc_line(line):
    words = line.split("#")[0].split()
    if not words:
        return {}
    commands = {"set_layer_rc": ({"-layer", "-via", "-resistance", "-capacitance"}, set()),
                "set_wire_rc": ({"-layer", "-resistance", "-capacitance"}, {"-signal", "-clock"})}
    if words[0] not in commands:
        return None
    keys, flags = commands[words[0]]
    options = {"command": words[0]}
    position = 1
    while position < len(words):
        word = words[position]
        if word in flags:
            options[word] = ""
            position += 1
        elif word in keys and position + 1 < len(words):
            options[word] = words[position + 1]
            position += 2
        else:
            return None
    for key in ("-resistance", "-capacitance"):
        if key in options and not re.fullmatch(NUMBER, options[key]):
            return None
    return options


# set_wire_rc estimates a wire on any signal layer, and every such layer is within M2 to M7, so its
# capacitance takes the same scale as theirs.
def rc_scaled(options):
    if "-capacitance" not in options:
        return False
    if options["command"] == "set_wire_rc":
        return "-layer" not in options or options["-layer"] in {f"M{metal}" for metal in SCALED_METALS}
    return options.get("-layer") in {f"M{metal}" for metal in SCALED_METALS}


def scale_rc(source, target):
    with open(source) as rc, open(target, "w") as out:
        for number, line in enumerate(rc, 1):
            options = rc_line(line)
            if options is None:
                fail(f"{source} line {number} is not understood: {line.strip()}")
                return
            if options and rc_scaled(options):
                capacitance = options["-capacitance"]
                line = re.sub(r"(-capacitance\s+)" + re.escape(capacitance) + r"\b",
                              lambda match: match.group(1) + scaled(capacitance), line)
            out.write(line)


def check_rc(source, target):
    old_lines = open(source).readlines()
    new_lines = open(target).readlines()
    if len(old_lines) != len(new_lines):
        fail(f"{target} has {len(new_lines)} lines, the installed file {len(old_lines)}")
        return 0
    count = 0
    for number, (old, new) in enumerate(zip(old_lines, new_lines), 1):
        old_options, new_options = rc_line(old), rc_line(new)
        if old_options is None or new_options is None:
            fail(f"RC line {number} is not understood: {(old if old_options is None else new).strip()}")
            continue
        if set(old_options) != set(new_options):
            fail(f"RC line {number} changed: {old.strip()} to {new.strip()}")
            continue
        for key in old_options:
            if key == "-capacitance" and rc_scaled(old_options):
                if not is_scaled(old_options[key], new_options[key]):
                    fail(f"RC line {number}: capacitance {old_options[key]} became {new_options[key]}, "
                         f"not {SCALE:.0%} of it")
                count += 1
            elif old_options[key] != new_options[key]:
                fail(f"RC line {number}: {key} {old_options[key]} became {new_options[key]}")
        if old.split("#")[0].split() == [] and old != new:
            fail(f"RC line {number} changed: {old.strip()} to {new.strip()}")
    return count


def check(platform, out, kit=None):
    for name in ("banned_masters.txt", "banned_summary.txt", "setRC.tcl", "rcx_patterns.rules"):
        if not os.path.isfile(os.path.join(out, name)):
            fail(f"{out}/{name} is missing")
    if failures:
        return
    masters, inputs = kit or (lef_masters(platform), liberty_inputs(platform))
    if not masters:
        fail(f"no cell LEF under {platform}/lef")
    banned = check_banned(out, masters, inputs)
    rules = check_rules(os.path.join(platform, "rcx_patterns.rules"), os.path.join(out, "rcx_patterns.rules"))
    rc = check_rc(os.path.join(platform, "setRC.tcl"), os.path.join(out, "setRC.tcl"))
    if rules == 0 or rc == 0:
        fail(f"no capacitance was scaled ({rules} in the rules, {rc} in setRC.tcl)")
    if not failures:
        print(f"KIT PASS {out}: {banned} banned masters, {rules} extraction capacitances and "
              f"{rc} placement capacitances at {SCALE:.0%}, every other value unchanged")


def write(platform, out):
    os.makedirs(out, exist_ok=True)
    masters, inputs = lef_masters(platform), liberty_inputs(platform)
    classes = derive_banned(masters, inputs)
    with open(os.path.join(out, "banned_masters.txt"), "w") as listing:
        listing.writelines(master + "\n" for master in classes)
    with open(os.path.join(out, "banned_summary.txt"), "w") as summary:
        summary.writelines(line + "\n" for line in summary_lines(classes, list(classes)))
    scale_rules(os.path.join(platform, "rcx_patterns.rules"), os.path.join(out, "rcx_patterns.rules"))
    scale_rc(os.path.join(platform, "setRC.tcl"), os.path.join(out, "setRC.tcl"))
    if not failures:
        check(platform, out, (masters, inputs))


parser = argparse.ArgumentParser()
parser.add_argument("action", choices=("write", "check"))
parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
if not os.path.isdir(arguments.platform):
    fail(f"platform folder {arguments.platform} is missing")
else:
    {"write": write, "check": check}[arguments.action](arguments.platform, arguments.out)
sys.exit(1 if failures else 0)
