"""Reference model of MXQ as seen at its ports and registers."""

import random

MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
ROW_BITS = 512
ROWS = 16
SLOTS = 32
WORDS = 16

# opcodes
TLOAD = 1
TSTORE = 2
TZERO = 3
TOP = 4
TSYNC = 5

# ERROR_STATUS bits
BAD_ENCODING = 0
MISALIGNED = 1
L2_ERROR = 2
UNEXPECTED_ID = 3
OVERFLOW = 4

QUEUE_ENTRIES = 16
L2_CREDITS = 32
ENGINE_IDS = 8
READER_MAX = 7
KIND_QUEUE_ENTRIES = 4


# instruction encoding

def encode_move(opcode, slot, base_stride, transpose=0, esize=2):
    stride = base_stride & MASK32
    return (opcode & 0xF) | (slot & 31) << 4 | (transpose & 1) << 16 | (esize & 3) << 17 | stride << 32


def encode_tload(slot, stride=64, transpose=0, esize=2):
    return encode_move(TLOAD, slot, stride, transpose, esize)


def encode_tstore(slot, stride=64, transpose=0, esize=2):
    return encode_move(TSTORE, slot, stride, transpose, esize)


def encode_tzero(slot):
    return TZERO | (slot & 31) << 4


def encode_top(op, dst, src_a=0, src_b=0, use_a=False, use_b=False, use_sc=False):
    word = TOP | (dst & 31) << 4 | (src_a & 31) << 9 | (src_b & 31) << 14
    word |= int(use_a) << 19 | int(use_b) << 20 | int(use_sc) << 21
    return word | (op & 0xFFFF) << 64


def encode_tsync():
    return TSYNC


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & (1 << 31) else value


def decode(word):
    """Fields of a 128-bit instruction, with 'bad' set for a bad encoding."""
    opcode = word & 0xF
    fields = {
        "opcode": opcode,
        "slot": (word >> 4) & 31,
        "src_a": (word >> 9) & 31,
        "src_b": (word >> 14) & 31,
        "transpose": (word >> 16) & 1,
        "esize": (word >> 17) & 3,
        "use_a": (word >> 19) & 1,
        "use_b": (word >> 20) & 1,
        "use_sc": (word >> 21) & 1,
        "stride": signed32(word >> 32),
        "op": (word >> 64) & 0xFFFF,
    }
    bad = opcode < 1 or opcode > 5
    if opcode in (TLOAD, TSTORE) and fields["esize"] == 3:
        bad = True
    fields["bad"] = bad
    return fields


def pops_scalar(fields):
    if fields["bad"]:
        return False
    if fields["opcode"] in (TLOAD, TSTORE):
        return True
    return fields["opcode"] == TOP and bool(fields["use_sc"])


def sources(fields):
    """Slots read by an engine operation other than its dst, one entry per reader taken."""
    taken = []
    if fields["use_a"] and fields["src_a"] != fields["slot"]:
        taken.append(fields["src_a"])
    if fields["use_b"] and fields["src_b"] != fields["slot"]:
        taken.append(fields["src_b"])
    return taken


def row_addresses(base, stride):
    return [(base + i * stride) & MASK48 for i in range(ROWS)]


def byte_range(base, stride):
    """(low, high) byte addresses modulo 2^48; low > high for a range that wraps past 2^48."""
    last = base + 15 * stride
    low, high = (base, last + 63) if stride >= 0 else (last, base + 63)
    return low & MASK48, high & MASK48


def misaligned(base, stride):
    return (base & 63) != 0 or (stride & 63) != 0


# rows as 512-bit integers, word w in bits 32w+31:32w

def row_words(row):
    return [(row >> (32 * w)) & MASK32 for w in range(WORDS)]


def words_row(words):
    row = 0
    for w, value in enumerate(words):
        row |= (value & MASK32) << (32 * w)
    return row


def transpose_rows(rows):
    """Word i of row j goes to word j of row i (an involution)."""
    grid = [row_words(r) for r in rows]
    return [words_row([grid[j][i] for j in range(ROWS)]) for i in range(ROWS)]


def mix32(value):
    """32-bit integer hash, shared with the bench."""
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK32
    value ^= value >> 16
    return value


def line_data(line):
    """Initial contents of an L2 line (42-bit line address), distinct in every word."""
    upper = (line >> 10) & MASK32
    index = line & 1023
    seed = (upper * 0x9E3779B9) & MASK32
    return words_row([mix32(seed ^ (index << 4) ^ w) for w in range(WORDS)])


def signature(row):
    """32-bit signature of a 512-bit row, as the bench computes it."""
    value = 0x811C9DC5
    for word in row_words(row):
        value = mix32(value ^ word)
    return value


def engine_row(op, a_row, b_row, scalar):
    """Bench engine function: per word, a (if op bit 0) + b (if op bit 1) + scalar low word + op."""
    a_words = row_words(a_row) if op & 1 else [0] * WORDS
    b_words = row_words(b_row) if op & 2 else [0] * WORDS
    low = scalar & MASK32
    return words_row([(a + b + low + op) & MASK32 for a, b in zip(a_words, b_words)])


# scoreboard

class Scoreboard:
    """Per slot: writer count, reader count (0 to 7) and 16 row-valid bits.

    A slot has more than one writer only in an accumulation chain: TOPs of one core with the same
    dst, each dispatched while the older ones are still pending. A TOP that reads its own dst as a
    source does not join a chain. chain[slot] is the chain's core, and
    offered[slot] counts the chain's TOPs that the engine holds. A TOP at the head of its execute
    queue waits until that count is 0. Counting every writer instead would hold the chain's oldest
    TOP behind the younger ones dispatched after it, which never go.
    """

    def __init__(self):
        self.writers = [0] * SLOTS
        self.offered = [0] * SLOTS
        self.chain = [None] * SLOTS
        self.readers = [0] * SLOTS
        self.valid = [0xFFFF] * SLOTS

    @property
    def writer(self):
        return [count > 0 for count in self.writers]

    def can_dispatch(self, fields, core=None):
        kind = fields["opcode"]
        slot = fields["slot"]
        if kind in (TLOAD, TZERO):
            return self.writers[slot] == 0 and self.readers[slot] == 0
        if kind == TSTORE:
            return self.readers[slot] < READER_MAX
        if kind == TOP:
            if self.readers[slot]:
                return False
            reads_dst = (fields["use_a"] and fields["src_a"] == slot) or (fields["use_b"] and fields["src_b"] == slot)
            if self.writers[slot] and (core is None or self.chain[slot] != core or reads_dst):
                return False
            need = {}
            for src in sources(fields):
                need[src] = need.get(src, 0) + 1
            return all(self.readers[s] + n <= READER_MAX for s, n in need.items())
        return True

    def dispatch(self, fields, core=None):
        assert self.can_dispatch(fields, core)
        kind = fields["opcode"]
        slot = fields["slot"]
        if kind in (TLOAD, TZERO, TOP):
            self.writers[slot] += 1
            self.chain[slot] = core if kind == TOP else None
            self.valid[slot] = 0
        if kind == TSTORE:
            self.readers[slot] += 1
        if kind == TOP:
            for src in sources(fields):
                self.readers[src] += 1

    def row_written(self, slot, row):
        assert self.writers[slot] == 1 and self.chain[slot] is None
        self.valid[slot] |= 1 << row
        if self.valid[slot] == 0xFFFF:
            self.writers[slot] = 0

    def store_read(self, slot):
        assert self.readers[slot] > 0
        self.readers[slot] -= 1

    def offer(self, fields):
        assert self.operation_may_issue(fields)
        self.offered[fields["slot"]] += 1

    def engine_done(self, fields):
        slot = fields["slot"]
        assert self.writers[slot] > 0 and self.offered[slot] > 0
        self.writers[slot] -= 1
        self.offered[slot] -= 1
        if self.writers[slot] == 0:
            self.valid[slot] = 0xFFFF
            self.chain[slot] = None
        for src in sources(fields):
            self.readers[src] -= 1

    def store_may_read(self, slot):
        return self.writers[slot] == 0

    def operation_may_issue(self, fields):
        """At the head of its execute queue: sources without a writer, and no older TOP of dst held."""
        return all(self.writers[s] == 0 for s in sources(fields)) and self.offered[fields["slot"]] == 0


# credits

class CoreQueue:
    """One core's command or scalar queue as the core sees it through credits."""

    def __init__(self):
        self.entries = []
        self.credits = 0
        self.active = False

    def reset(self):
        self.entries = []
        self.credits = 0
        self.active = False

    def activate(self):
        self.active = True
        self.credits = QUEUE_ENTRIES

    def push(self, value):
        """Returns the error bit set by the push, or None."""
        if not self.active:
            return None
        if len(self.entries) >= QUEUE_ENTRIES:
            return OVERFLOW
        self.entries.append(value)
        self.credits -= 1
        return None

    def pop(self):
        value = self.entries.pop(0)
        self.credits += 1
        assert self.credits <= QUEUE_ENTRIES
        return value


# registers

REGISTERS = {
    0x000: "ID", 0x004: "CONTROL", 0x008: "STATUS", 0x00C: "ERROR_STATUS", 0x010: "ERROR_INFO",
    0x020: "CYCLES_LO", 0x024: "CYCLES_HI", 0x028: "DISPATCHED_LO", 0x02C: "DISPATCHED_HI",
    0x030: "L2_READS_LO", 0x034: "L2_READS_HI", 0x038: "L2_WRITES_LO", 0x03C: "L2_WRITES_HI",
    0x040: "ENG_ROWS_LO", 0x044: "ENG_ROWS_HI", 0x048: "ENG_OPS_LO", 0x04C: "ENG_OPS_HI",
}
ID_VALUE = 0x4D580100
COUNTERS = ["CYCLES", "DISPATCHED", "L2_READS", "L2_WRITES", "ENG_ROWS", "ENG_OPS"]


class Csr:
    def __init__(self):
        self.reset()

    def reset(self):
        self.control = 1
        self.error_status = 0
        self.error_info = 0
        self.counters = {name: 0 for name in COUNTERS}
        self.status = 0

    def set_error(self, bit, core=0, code=0):
        if self.error_status == 0:
            self.error_info = (bit & 7) | (core & 3) << 4 | (code & 0xFFF) << 8
        self.error_status |= 1 << bit

    def irq(self):
        return bool(self.error_status) and bool(self.control & 1)

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & ((1 << 64) - 1)

    def read(self, offset, size=2):
        """(data, error) of a register read; size is HSIZE."""
        if size != 2 or offset & 3 or offset not in REGISTERS:
            return 0, True
        name = REGISTERS[offset]
        if name == "ID":
            return ID_VALUE, False
        if name == "CONTROL":
            return self.control, False
        if name == "STATUS":
            return self.status, False
        if name == "ERROR_STATUS":
            return self.error_status, False
        if name == "ERROR_INFO":
            return self.error_info, False
        counter, half = name.rsplit("_", 1)
        value = self.counters[counter]
        return (value >> 32 if half == "HI" else value) & MASK32, False

    def write(self, offset, data, size=2):
        """Returns True for an ERROR response."""
        if size != 2 or offset & 3 or offset not in REGISTERS:
            return True
        name = REGISTERS[offset]
        if name == "CONTROL":
            self.control = data & 1
        elif name == "ERROR_STATUS":
            self.error_status &= ~data & 0x1F
        elif name.endswith("_LO") or name.endswith("_HI"):
            counter, half = name.rsplit("_", 1)
            value = self.counters[counter]
            if half == "HI":
                value = (value & MASK32) | (data & MASK32) << 32
            else:
                value = (value & ~MASK32) | (data & MASK32)
            self.counters[counter] = value
        return False


# architectural model

class L2Memory:
    """Lines by 42-bit line address; write errors leave the line unchanged."""

    def __init__(self, lines=None, write_errors=(), read_errors=()):
        self.lines = dict(lines or {})
        self.write_errors = set(write_errors)
        self.read_errors = set(read_errors)

    def read(self, line):
        return self.lines[line], line in self.read_errors

    def write(self, line, row):
        if line in self.write_errors:
            return True
        self.lines[line] = row
        return False


class Mxq:
    """Executes each core's instructions in program order; cores must not race."""

    def __init__(self, l2):
        self.l2 = l2
        self.tile = {}
        self.csr = Csr()
        self.scalars = [[] for _ in range(4)]
        self.sync_count = [0] * 4
        self.acks = [0] * 4
        self.reads = [0] * 4

    def push_scalar(self, core, value):
        self.scalars[core].append(value & ((1 << 64) - 1))

    def row(self, slot, index):
        rows = self.tile.get(slot)
        if rows is None or rows[index] is None:
            raise ValueError(f"slot {slot} row {index} read before it was written")
        return rows[index]

    def execute(self, core, word):
        """Runs one instruction; returns a record of what it touched."""
        fields = decode(word)
        record = {"fields": fields, "dropped": False, "reads": [], "writes": [], "slot_reads": [],
                  "slot_writes": []}
        opcode = fields["opcode"]
        if fields["bad"]:
            self.csr.set_error(BAD_ENCODING, core, opcode)
            record["dropped"] = True
            return record
        scalar = self.scalars[core].pop(0) if pops_scalar(fields) else 0
        slot = fields["slot"]
        if opcode in (TLOAD, TSTORE):
            base = scalar & MASK48
            stride = fields["stride"]
            if misaligned(base, stride):
                self.csr.set_error(MISALIGNED, core, opcode)
                record["dropped"] = True
                return record
            lines = [a >> 6 for a in row_addresses(base, stride)]
            record["range"] = byte_range(base, stride)
            if opcode == TLOAD:
                beats = []
                for j, line in enumerate(lines):
                    data, error = self.l2.read(line)
                    if error:
                        read_id = (fields["transpose"] << 9) | slot << 4 | j
                        self.csr.set_error(L2_ERROR, 0, read_id)
                    beats.append(data)
                self.tile[slot] = transpose_rows(beats) if fields["transpose"] else beats
                self.csr.count("L2_READS", ROWS)
                record["reads"] = lines
                record["slot_writes"] = [slot]
            else:
                rows = [self.row(slot, i) for i in range(ROWS)]
                beats = transpose_rows(rows) if fields["transpose"] else rows
                for line, data in zip(lines, beats):
                    if self.l2.write(line, data):
                        # the write tag is the block's choice, so the bench supplies the id
                        self.csr.set_error(L2_ERROR, core, 0)
                        record.setdefault("write_errors", []).append(line)
                self.csr.count("L2_WRITES", ROWS)
                record["writes"] = lines
                record["slot_reads"] = [slot]
        elif opcode == TZERO:
            self.tile[slot] = [0] * ROWS
            record["slot_writes"] = [slot]
        elif opcode == TOP:
            op = fields["op"]
            a_rows = [self.row(fields["src_a"], i) for i in range(ROWS)] if op & 1 else [0] * ROWS
            b_rows = [self.row(fields["src_b"], i) for i in range(ROWS)] if op & 2 else [0] * ROWS
            self.tile[slot] = [engine_row(op, a, b, scalar) for a, b in zip(a_rows, b_rows)]
            self.csr.count("ENG_OPS")
            used = int(bool(op & 1)) + int(bool(op & 2)) + 1
            self.csr.count("ENG_ROWS", used * ROWS * 4)
            record["slot_reads"] = ([fields["src_a"]] if op & 1 else []) + ([fields["src_b"]] if op & 2 else [])
            record["slot_writes"] = [slot]
            record["scalar"] = scalar
        elif opcode == TSYNC:
            self.sync_count[core] += 1
        self.csr.count("DISPATCHED")
        return record


def check_no_race(records_by_core):
    """Raises when two cores touch one slot or line in a way whose outcome depends on order."""
    touched = []
    for core, records in enumerate(records_by_core):
        slot_r, slot_w, line_r, line_w = set(), set(), set(), set()
        for record in records:
            slot_r.update(record["slot_reads"])
            slot_w.update(record["slot_writes"])
            line_r.update(record["reads"])
            line_w.update(record["writes"])
        touched.append((slot_r, slot_w, line_r, line_w))
    for a in range(len(touched)):
        for b in range(len(touched)):
            if a == b:
                continue
            ar, aw, alr, alw = touched[a]
            br, bw, blr, blw = touched[b]
            if aw & (br | bw):
                raise ValueError(f"cores {a} and {b} race on slots {sorted(aw & (br | bw))}")
            if alw & (blr | blw):
                raise ValueError(f"cores {a} and {b} race on lines {sorted(alw & (blr | blw))}")


# dispatch and ordering under arbitrary timing

class ConcurrentModel:
    """Runs one segment with the dispatch, scoreboard and memory-order rules and random timing.

    Each core's program is a list of (word, scalar). Loads read the L2 when they issue and write the
    tile when they complete, stores read the tile and write the L2 when they issue, and an engine
    operation reads its sources and writes its dst when it runs. Returns the tile and L2 at the end.
    """

    def __init__(self, tile, l2_lines, seed=0):
        self.tile = {s: list(rows) for s, rows in tile.items()}
        self.l2 = dict(l2_lines)
        self.board = Scoreboard()
        self.random = random.Random(seed)

    def run(self, programs, max_steps=200000):
        cores = len(programs)
        pending = [list(p) for p in programs]
        loads = [[] for _ in range(cores)]
        stores = [[] for _ in range(cores)]
        ops = [[] for _ in range(cores)]
        engine = []
        order = 0
        incomplete = [[] for _ in range(cores)]
        rr = 0
        for _ in range(max_steps):
            actions = []
            # dispatch, round-robin among cores whose head passes
            for k in range(cores):
                core = (rr + k) % cores
                if not pending[core]:
                    continue
                word, scalar = pending[core][0]
                fields = decode(word)
                if fields["bad"]:
                    actions.append(("drop", core))
                    break
                kind = fields["opcode"]
                if kind == TSYNC:
                    if not incomplete[core]:
                        actions.append(("sync", core))
                        break
                    continue
                queue = {TLOAD: loads, TZERO: loads, TSTORE: stores, TOP: ops}[kind][core]
                if len(queue) < KIND_QUEUE_ENTRIES and self.board.can_dispatch(fields, core):
                    actions.append(("dispatch", core))
                    break
            # load issue: no older overlapping store of the core still unsent
            for core in range(cores):
                for entry in loads[core]:
                    if entry["issued"]:
                        continue
                    blocked = any(s["order"] < entry["order"] and not s["sent"] and overlap(s["range"], entry["range"])
                                  for s in stores[core] if "range" in entry)
                    if not blocked:
                        actions.append(("load_issue", core, entry))
                    break
                for entry in loads[core]:
                    if entry["issued"]:
                        actions.append(("load_done", core, entry))
            # store issue at the store-queue head
            for core in range(cores):
                if stores[core]:
                    entry = stores[core][0]
                    older_loads = all(l["issued"] for l in loads[core] if l["order"] < entry["order"])
                    if self.board.store_may_read(entry["fields"]["slot"]) and older_loads:
                        actions.append(("store", core, entry))
            # engine offer at the execute-queue head, execution of any held operation
            for core in range(cores):
                if ops[core] and len(engine) < ENGINE_IDS and self.board.operation_may_issue(ops[core][0]["fields"]):
                    actions.append(("offer", core))
            for entry in engine:
                actions.append(("engine", entry))
            if not actions:
                break
            action = self.random.choice(actions)
            kind = action[0]
            if kind == "drop":
                pending[action[1]].pop(0)
                rr = (action[1] + 1) % cores
            elif kind == "sync":
                pending[action[1]].pop(0)
                rr = (action[1] + 1) % cores
            elif kind == "dispatch":
                core = action[1]
                word, scalar = pending[core].pop(0)
                rr = (core + 1) % cores
                fields = decode(word)
                entry = {"fields": fields, "scalar": scalar if pops_scalar(fields) else 0, "order": order, "issued": False, "sent": False,
                         "core": core}
                order += 1
                if fields["opcode"] in (TLOAD, TSTORE):
                    base = scalar & MASK48
                    if misaligned(base, fields["stride"]):
                        continue
                    entry["range"] = byte_range(base, fields["stride"])
                    entry["lines"] = [a >> 6 for a in row_addresses(base, fields["stride"])]
                self.board.dispatch(fields, core)
                incomplete[core].append(entry)
                if fields["opcode"] in (TLOAD, TZERO):
                    loads[core].append(entry)
                    if fields["opcode"] == TZERO:
                        entry["issued"] = True
                        entry["beats"] = [0] * ROWS
                elif fields["opcode"] == TSTORE:
                    stores[core].append(entry)
                else:
                    ops[core].append(entry)
            elif kind == "load_issue":
                entry = action[2]
                entry["issued"] = True
                beats = [self.l2[line] for line in entry["lines"]]
                entry["beats"] = transpose_rows(beats) if entry["fields"]["transpose"] else beats
            elif kind == "load_done":
                core, entry = action[1], action[2]
                slot = entry["fields"]["slot"]
                self.tile[slot] = list(entry["beats"])
                for row in range(ROWS):
                    self.board.row_written(slot, row)
                loads[core].remove(entry)
                incomplete[core].remove(entry)
            elif kind == "store":
                core, entry = action[1], action[2]
                slot = entry["fields"]["slot"]
                rows = self.tile[slot]
                beats = transpose_rows(rows) if entry["fields"]["transpose"] else rows
                for line, data in zip(entry["lines"], beats):
                    self.l2[line] = data
                entry["sent"] = True
                self.board.store_read(slot)
                stores[core].pop(0)
                incomplete[core].remove(entry)
            elif kind == "offer":
                entry = ops[action[1]].pop(0)
                self.board.offer(entry["fields"])
                engine.append(entry)
            elif kind == "engine":
                entry = action[1]
                fields = entry["fields"]
                op = fields["op"]
                a_rows = self.tile[fields["src_a"]] if op & 1 else [0] * ROWS
                b_rows = self.tile[fields["src_b"]] if op & 2 else [0] * ROWS
                self.tile[fields["slot"]] = [engine_row(op, a, b, entry["scalar"]) for a, b in zip(a_rows, b_rows)]
                self.board.engine_done(fields)
                engine.remove(entry)
                incomplete[entry["core"]].remove(entry)
        if any(pending) or any(incomplete):
            raise RuntimeError("segment did not finish: a wait never ended")
        return self.tile, self.l2


def overlap(a, b):
    """A range that wraps past 2^48 is taken to overlap every range."""
    if a[0] > a[1] or b[0] > b[1]:
        return True
    return a[0] <= b[1] and b[0] <= a[1]
