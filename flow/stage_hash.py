import hashlib
import os
import re
import sys
import tempfile

try:
    import odb
except ImportError:
    odb = None

TEXT_FILES = {"1_2_yosys.v": "verilog", "1_synth.v": "verilog"}
GUIDE_FILE = "route.guide"
GUIDE_STAGE = "5_1_grt"


def finish(code, message=""):
    # openroad's embedded Python turns sys.exit into a traceback and status 1
    if message:
        print(message, file=sys.stderr if code else sys.stdout)
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(code)


class Digest:
    def __init__(self):
        self.sha = hashlib.sha256()
        self.count = 0

    def add(self, *fields):
        self.sha.update((" ".join(str(field) for field in fields) + "\n").encode())
        self.count += 1

    def line(self, variant, stage, item):
        return f"{variant} {stage} {item} {self.count} {self.sha.hexdigest()[:24]}"


# text outputs

def file_digest(path):
    digest = Digest()
    with open(path, "rb") as file:
        for line in file:
            digest.sha.update(line)
            digest.count += 1
    return digest


def bytes_digest(path):
    digest = Digest()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.sha.update(block)
            digest.count += len(block)
    return digest


# The detailed router takes each net's guides in the order that global routing
# wrote them, so the file is hashed as written and once more with each net's
# segments sorted, to tell a change of order from a change of segments.
def guide_digests(path):
    written = file_digest(path)
    nets = {}
    with open(path) as file:
        name = None
        for line in file:
            line = line.strip()
            if not line or line in ("(", ")"):
                continue
            if name is None or " " not in line:
                name = line
                nets.setdefault(name, [])
            else:
                nets[name].append(line)
    segments = Digest()
    for name in sorted(nets):
        segments.add(name, *sorted(nets[name]))
    return written, segments


# database outputs

def netlist_digest(block):
    digest = Digest()
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        digest.add("inst", inst.getName(), inst.getMaster().getName())
    for net in sorted(block.getNets(), key=lambda net: net.getName()):
        pins = sorted((iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms())
        ports = sorted(bterm.getName() for bterm in net.getBTerms())
        digest.add("net", net.getName(), net.getSigType(), *[f"{inst}/{pin}" for inst, pin in pins], *ports)
    return digest


def places_digest(block):
    digest = Digest()
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        x, y = inst.getLocation()
        digest.add(inst.getName(), x, y, inst.getOrient(), inst.getPlacementStatus())
    for bterm in sorted(block.getBTerms(), key=lambda bterm: bterm.getName()):
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                digest.add(bterm.getName(), box.getTechLayer().getName(),
                           box.xMin(), box.yMin(), box.xMax(), box.yMax(), pin.getPlacementStatus())
    return digest


# The wires are taken from a DEF written by the database, since the wire
# decoder's rectangle step cannot be read from Python. Connections are left
# out, as the netlist item covers them and their DEF order is the database's.
def def_digests(block):
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "stage.def")
        odb.write_def(block, path)
        digests = {"SPECIALNETS": Digest(), "NETS": Digest()}
        entries = {"SPECIALNETS": {}, "NETS": {}}
        section = None
        entry = []
        with open(path) as file:
            for line in file:
                line = line.strip()
                if line.startswith("SPECIALNETS ") or line.startswith("NETS "):
                    section = line.split()[0]
                    continue
                if line.startswith("END ") and section:
                    section = None
                    continue
                if section is None:
                    continue
                entry.append(line)
                if line.endswith(";"):
                    text = " ".join(entry)
                    entry = []
                    name = text.split()[1]
                    _, _, routing = text.partition(" + ")
                    entries[section][name] = routing
    routed = False
    for section, nets in entries.items():
        for name in sorted(nets):
            digests[section].add(name, nets[name])
            if section == "NETS" and re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", nets[name]):
                routed = True
    power = digests["SPECIALNETS"] if entries["SPECIALNETS"] else None
    wires = digests["NETS"] if routed else None
    return power, wires


def database_lines(variant, stage, path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        finish(1, f"stage hash: {path} holds no block")
    block = chip.getBlock()
    lines = [netlist_digest(block).line(variant, stage, "netlist"),
             places_digest(block).line(variant, stage, "places")]
    power, wires = def_digests(block)
    if power:
        lines.append(power.line(variant, stage, "power"))
    if wires:
        lines.append(wires.line(variant, stage, "wires"))
    database.destroy(database)

    # The file's bytes come last. They can differ where every item above
    # agrees, for example after cells were deleted in another order, and such
    # a difference has reached the guides two stages later.
    lines.append(bytes_digest(path).line(variant, stage, "database"))
    return lines


# one results folder

def hash_results(variant, folder):
    if not os.path.isdir(folder):
        finish(1, f"stage hash: no folder {folder}")
    names = sorted(os.listdir(folder))
    databases = [name for name in names if name.endswith(".odb")]
    if databases and odb is None:
        finish(1, f"stage hash: {folder} holds databases, run this under openroad -python")
    lines = []
    for name in names:
        if name in TEXT_FILES:
            stage = name.rsplit(".", 1)[0]
            lines.append(file_digest(os.path.join(folder, name)).line(variant, stage, TEXT_FILES[name]))
    for name in databases:
        lines.extend(database_lines(variant, name[:-len(".odb")], os.path.join(folder, name)))
        if name == f"{GUIDE_STAGE}.odb" and GUIDE_FILE in names:
            written, segments = guide_digests(os.path.join(folder, GUIDE_FILE))
            lines.append(written.line(variant, GUIDE_STAGE, "guides"))
            lines.append(segments.line(variant, GUIDE_STAGE, "guide_segments"))
    if not lines:
        finish(1, f"stage hash: no stage output in {folder}")
    return lines


# comparison

def read_hashes(path):
    if not os.path.isfile(path):
        finish(1, f"stage hashes compare: no file {path}: FAIL")
    entries = []
    seen = set()
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 5 or not re.fullmatch(r"\d+", fields[3]) or not re.fullmatch(r"[0-9a-f]{24}", fields[4]):
                finish(1, f"stage hashes compare: {path} line {number} unreadable: {line.rstrip()}: FAIL")
            key = " ".join(fields[:3])
            if key in seen:
                finish(1, f"stage hashes compare: {path} line {number} repeats {key}: FAIL")
            seen.add(key)
            entries.append((key, " ".join(fields[3:])))
    if not entries:
        finish(1, f"stage hashes compare: {path} is empty: FAIL")
    return entries


def compare(first_path, second_path):
    first = read_hashes(first_path)
    second = read_hashes(second_path)
    second_values = dict(second)
    for key, value in first:
        if key not in second_values:
            finish(1, f"stage hashes compare: {key} missing from {second_path}: FAIL")
        if value != second_values[key]:
            print(f"first difference: {key}")
            print(f"  {first_path}: {value}")
            print(f"  {second_path}: {second_values[key]}")
            finish(1, f"stage hashes compare: differ from {key} on: FAIL")
    first_keys = {key for key, _ in first}
    for key, _ in second:
        if key not in first_keys:
            finish(1, f"stage hashes compare: {key} missing from {first_path}: FAIL")
    finish(0, f"stage hashes compare: all {len(first)} stage items agree: PASS")


def main(arguments):
    if len(arguments) == 3 and arguments[0] == "compare":
        compare(arguments[1], arguments[2])
    if len(arguments) >= 3 and arguments[0] == "hash" and len(arguments) % 2 == 0:
        output = arguments[1]
        lines = []
        for index in range(2, len(arguments), 2):
            lines.extend(hash_results(arguments[index], arguments[index + 1]))
        with open(output, "w") as file:
            file.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        finish(0, f"stage hashes: {len(lines)} lines in {output}")
    finish(1, "usage: stage_hash.py hash OUTPUT VARIANT FOLDER [VARIANT FOLDER ...] | compare FIRST SECOND")


main(sys.argv[1:])
