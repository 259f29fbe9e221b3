#!/usr/bin/env python3
"""Writes the testbench's scenario files under tests/cases/ from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mxq_model as m  # noqa: E402

# bench control codes, kept equal to the CTRL_* parameters of tb/mxq_tb_core.sv
CTRL = {
    "END": 0, "PUSH": 1, "WAIT_SYNC": 2, "BARRIER": 3, "IDLE": 4, "ENG_HOLD": 5, "WAIT_ENG_HELD": 6,
    "CHECK_ENG_HELD": 7, "L2_HOLD": 8, "WAIT_L2_OUT": 9, "CHECK_L2_OUT": 10, "L2_INJECT": 11,
    "ENG_INJECT": 12, "RESET_CLK": 13, "RESET_MARK": 14, "CHECK_NO_REQ": 15, "CMD_FILL": 16,
    "CMD_FORCE": 17, "SCALAR_FILL": 18, "SCALAR_FORCE": 19, "DRAIN_FILL": 20, "ROW_WINDOW": 21,
    "TWINDOW_START": 22, "TWINDOW_END": 23, "RESET_AHB": 24, "L2_QUICK": 25, "ENG_FIRST_READ": 26,
    "L2_DUP": 27, "TOUCH_CLEAR": 28, "CHECK_REQ": 29, "CHECK_ORDER": 30, "CHECK_CREDITS": 31,
    "L2_LATE": 32, "CHECK_AHEAD": 33, "WAIT_SYNC_BY": 34, "CHECK_L2_BUSY": 35,
    "CHECK_WITHIN": 36, "STREAM_WINDOW": 37,
    "MARK_PUSH": 38, "CHECK_STORE": 39,
}

# L2 line flags, kept equal to tb/mxq_tb_l2.sv
LINE_VALID = 1
LINE_WRITE_ERROR = 2
LINE_READ_ERROR = 4
LINE_SLOW = 8
LINE_FAST = 16
LINE_CHECK = 32
LINE_STEADY = 64

CMD_ENTRIES = 512
SCALAR_ENTRIES = 512
SYNC_ENTRIES = 64
CHECK_ENTRIES = 256
LINE_ENTRIES = 1024
OPS_ENTRIES = 256

# expected engine operation flags, kept equal to tb/mxq_tb_engine.sv
OP_VALID = 1
OP_REPEAT = 2
OP_RESET = 4
OP_ANY_SCALAR = 8

INFO_FULL = 0xFFF37
INFO_NO_CORE = 0xFFF07
INFO_NO_CODE = 0x00037

FINAL_DISPATCHED = 1
FINAL_L2_READS = 2
FINAL_L2_WRITES = 4
FINAL_ENG_OPS = 8
FINAL_ENG_ROWS = 16


def line_address(index, upper):
    """42-bit line address (byte address bits 47:6) with bits 15:6 equal to index."""
    return (upper & m.MASK32) << 10 | (index & 1023)


def byte_address(index, upper):
    return line_address(index, upper) << 6


class Scenario:
    """Per-core command streams with bench controls, scalars, an L2 image and checkpoints."""

    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.cmds = [[] for _ in range(4)]
        self.scalars = [[] for _ in range(4)]
        self.lines = {}
        self.checks = [None]
        self.final_flags = FINAL_DISPATCHED | FINAL_L2_READS | FINAL_L2_WRITES | FINAL_ENG_OPS | FINAL_ENG_ROWS
        self.junk_slots = set()

    # L2 image

    def add_lines(self, index, count, upper, flags=0, data=None):
        for k in range(count):
            line = line_address(index + k, upper)
            self.add_line(line, flags, None if data is None else data[k])
        return byte_address(index, upper)

    def add_line(self, line, flags=0, data=None):
        slot = line & 1023
        if slot in self.lines and self.lines[slot]["line"] != line:
            raise ValueError(f"{self.name}: line index {slot} used twice")
        entry = self.lines.setdefault(slot, {"line": line, "flags": 0, "data": None})
        entry["flags"] |= flags | LINE_VALID
        if data is not None:
            entry["data"] = data
        elif entry["data"] is None:
            entry["data"] = m.line_data(line)

    # streams

    def push(self, core, word, scalar=None, scalar_delay=0):
        index = len(self.cmds[core])
        self.cmds[core].append(("PUSH", 0, word))
        if scalar is not None:
            self.scalars[core].append({"after": index + scalar_delay, "value": scalar, "mark": False})

    def ctrl(self, core, name, arg=0, word=0):
        self.cmds[core].append((name, arg, word))

    def barrier(self, status=None, info=None, info_mask=None, reg_status=None, reg_mask=0, keep=False):
        """All four cores meet; the bench then checks the registers against the model."""
        check = {"status": status, "info": info, "info_mask": info_mask, "reg_status": reg_status or 0,
                 "reg_mask": reg_mask, "keep": keep}
        self.checks.append(check)
        for core in range(4):
            self.ctrl(core, "BARRIER", len(self.checks) - 1)

    def sync_all(self, **check):
        for core in range(4):
            self.push(core, m.encode_tsync())
            self.ctrl(core, "WAIT_SYNC")
        self.barrier(**check)

    def reset_mark(self):
        for core in range(4):
            self.ctrl(core, "RESET_MARK")
            self.scalars[core].append({"after": len(self.cmds[core]), "value": 0, "mark": True})

    # model run

    def run(self):
        l2 = m.L2Memory({e["line"]: e["data"] for e in self.lines.values()},
                        write_errors={e["line"] for e in self.lines.values() if e["flags"] & LINE_WRITE_ERROR},
                        read_errors={e["line"] for e in self.lines.values() if e["flags"] & LINE_READ_ERROR})
        mxq = m.Mxq(l2)
        self.unknown_slots = set()
        self.unknown_lines = set()
        self.events = [[] for _ in range(4)]
        self.ops = [[] for _ in range(4)]
        self.reset_seen = False
        positions = [0] * 4
        scalar_positions = [0] * 4
        errors_since_check = []
        segment = 0
        while True:
            segment_entries = []
            for core in range(4):
                entries = []
                while positions[core] < len(self.cmds[core]):
                    entry = self.cmds[core][positions[core]]
                    positions[core] += 1
                    entries.append((positions[core] - 1, entry))
                    if entry[0] in ("BARRIER", "END"):
                        break
                segment_entries.append(entries)
            if not any(segment_entries):
                break
            kinds = {e[-1][1][0] if e else "END" for e in segment_entries}
            if len(kinds) != 1:
                raise ValueError(f"{self.name}: segment {segment} ends differently across cores: {kinds}")
            records = [[] for _ in range(4)]
            resets = [i for i, es in enumerate(segment_entries) for _, e in es if e[0] == "RESET_CLK"]
            for core in range(4):
                for index, (name, arg, word) in segment_entries[core]:
                    if name == "RESET_MARK":
                        break
                    self.step(mxq, core, index, name, arg, word, scalar_positions, records, errors_since_check)
            if resets:
                # everything of this segment before the marks may be cut short by the reset
                for core in range(4):
                    for record in records[core]:
                        self.unknown_slots.update(record["slot_writes"])
                        self.unknown_lines.update(record["writes"])
                mxq.csr.reset()
                mxq.scalars = [[] for _ in range(4)]
                errors_since_check.clear()
                self.reset_seen = True
                self.events_reset_at = [len(e) for e in self.events]
                for core in range(4):
                    self.events[core].append(("reset",))
                    self.ops[core].append((OP_RESET, 0, 0, 0, 0, 0))
                    # this reset's mark: the first one that the core has not passed
                    marks = [i for i, s in enumerate(self.scalars[core]) if s["mark"] and i >= scalar_positions[core]]
                    scalar_positions[core] = marks[0] + 1 if marks else len(self.scalars[core])
                post = [[] for _ in range(4)]
                for core in range(4):
                    after = False
                    for index, (name, arg, word) in segment_entries[core]:
                        if after:
                            self.step(mxq, core, index, name, arg, word, scalar_positions, post, errors_since_check)
                        if name == "RESET_MARK":
                            after = True
                records = post
                for core in range(4):
                    for record in post[core]:
                        self.unknown_slots.difference_update(record["slot_writes"])
                        self.unknown_lines.difference_update(record["writes"])
            m.check_no_race(records)
            last = segment_entries[0][-1][1] if segment_entries[0] else ("END", 0, 0)
            if last[0] == "BARRIER":
                self.fill_check(mxq, last[1], errors_since_check)
            segment += 1
        self.mxq = mxq

    def step(self, mxq, core, index, name, arg, word, scalar_positions, records, errors):
        # scalars pushed up to this entry are in the queue
        queue = self.scalars[core]
        while scalar_positions[core] < len(queue) and queue[scalar_positions[core]]["after"] <= index:
            entry = queue[scalar_positions[core]]
            if entry["mark"]:
                break
            mxq.push_scalar(core, entry["value"])
            scalar_positions[core] += 1
        if name in ("PUSH", "CMD_FILL"):
            if name == "CMD_FILL":
                self.final_flags &= ~FINAL_DISPATCHED
            record = mxq.execute(core, word)
            records[core].append(record)
            for line in record["reads"]:
                self.events[core].append(("read", line))
            for line in record["writes"]:
                self.events[core].append(("write", line))
            if record["fields"]["opcode"] == m.TSYNC and not record["fields"]["bad"]:
                self.events[core].append(("sync",))
            if record["fields"]["opcode"] == m.TOP and not record["dropped"]:
                self.ops[core].append((OP_VALID,) + engine_command(record["fields"], record["scalar"]))
            if record["dropped"]:
                self.final_flags &= ~FINAL_DISPATCHED
                kind = m.BAD_ENCODING if record["fields"]["bad"] else m.MISALIGNED
                errors.append((kind, core, record["fields"]["opcode"], False))
            for line in record.get("write_errors", []):
                errors.append((m.L2_ERROR, core, 0, True))
            if record["reads"] and any(line in mxq.l2.read_errors for line in record["reads"]):
                j = [line in mxq.l2.read_errors for line in record["reads"]].index(True)
                read_id = record["fields"]["transpose"] << 9 | record["fields"]["slot"] << 4 | j
                errors.append((m.L2_ERROR, 0, read_id, False))
        elif name == "CMD_FORCE":
            mxq.csr.set_error(m.OVERFLOW, core, 0)
            errors.append((m.OVERFLOW, core, 0, False))
        elif name == "SCALAR_FORCE":
            mxq.csr.set_error(m.OVERFLOW, core, 0)
            errors.append((m.OVERFLOW, core, 0, False))
        elif name == "DRAIN_FILL":
            fields = m.decode(word)
            self.junk_slots.add(fields["slot"])
            self.ops[core].append((OP_VALID | OP_REPEAT | OP_ANY_SCALAR,) + engine_command(fields, 0))
            self.unknown_slots.add(fields["slot"])
            self.final_flags &= ~(FINAL_DISPATCHED | FINAL_ENG_OPS | FINAL_ENG_ROWS)
        elif name == "L2_INJECT":
            mxq.csr.set_error(m.UNEXPECTED_ID, 0, arg & 0x7FF)
            errors.append((m.UNEXPECTED_ID, 0, arg & 0x7FF, False))
        elif name == "L2_DUP":
            mxq.csr.set_error(m.UNEXPECTED_ID, 0, 0)
            errors.append((m.UNEXPECTED_ID, 0, 0, True))
        elif name == "ENG_INJECT":
            mxq.csr.set_error(m.UNEXPECTED_ID, 0, arg & 7)
            errors.append((m.UNEXPECTED_ID, 0, arg & 7, False))

    def fill_check(self, mxq, number, errors):
        check = self.checks[number]
        if check["status"] is None:
            check["status"] = mxq.csr.error_status
        if check["info"] is None:
            check["info"] = 0
            check["id_from_bench"] = False
            check["info_mask"] = 0 if check["info_mask"] is None else check["info_mask"]
            if len(errors) == 1:
                kind, core, code, from_bench = errors[0]
                check["info"] = kind | core << 4 | (code & 0xFFF) << 8
                check["info_mask"] = {m.BAD_ENCODING: INFO_FULL, m.MISALIGNED: INFO_FULL,
                                      m.L2_ERROR: INFO_FULL, m.UNEXPECTED_ID: INFO_NO_CORE,
                                      m.OVERFLOW: INFO_NO_CODE}[kind]
                check["id_from_bench"] = from_bench
            elif errors:
                check["info_mask"] = 0
        else:
            check.setdefault("id_from_bench", False)
        check["irq"] = int(bool(check["status"]) and bool(mxq.csr.control & 1))
        if not check["keep"]:
            mxq.csr.error_status = 0
            errors.clear()

    def check_ops_distinct(self):
        """The engine tells the cores' operations apart by their fields, so no two cores may share one."""
        commands = [(core, flags & OP_ANY_SCALAR, tuple(command)) for core in range(4)
                    for flags, *command in self.ops[core] if not flags & OP_RESET]
        for core, any_scalar, command in commands:
            for other, other_any, other_command in commands:
                width = 4 if any_scalar or other_any else 5
                if other > core and command[:width] == other_command[:width]:
                    raise ValueError(f"{self.name}: cores {core} and {other} send the same operation {command}")

    # outputs

    def sync_expectations(self):
        owners = {}
        for core in range(4):
            for event in self.events[core]:
                if event[0] in ("read", "write"):
                    owners.setdefault(event[1], set()).add(core)
        owned = {line: min(cores) for line, cores in owners.items() if len(cores) == 1}
        table = []
        for core in range(4):
            reads = writes = 0
            counts = []
            for event in self.events[core]:
                if event[0] == "reset":
                    reads = writes = 0
                elif event[0] == "sync":
                    counts.append((reads, writes))
                elif owned.get(event[1]) == core:
                    if event[0] == "read":
                        reads += 1
                    else:
                        writes += 1
            table.append(counts)
        return owned, table

    def write(self, folder):
        self.run()
        os.makedirs(folder, exist_ok=True)
        header = f"// generated by model/gen_cases.py ({self.name}); do not edit\n"
        owned, syncs = self.sync_expectations()

        with open(os.path.join(folder, "cmd.hex"), "w") as out:
            out.write(header)
            for core in range(4):
                stream = self.cmds[core] + [("END", 0, 0)]
                if len(stream) > CMD_ENTRIES:
                    raise ValueError(f"{self.name}: core {core} stream too long")
                out.write(f"@{core * CMD_ENTRIES:x}\n")
                for name, arg, word in stream:
                    out.write(f"{CTRL[name]:02x}{arg & 0xFFFFFF:06x}{word:032x}\n")

        with open(os.path.join(folder, "scalar.hex"), "w") as out:
            out.write(header)
            for core in range(4):
                if len(self.scalars[core]) >= SCALAR_ENTRIES:
                    raise ValueError(f"{self.name}: core {core} has too many scalars")
                out.write(f"@{core * SCALAR_ENTRIES:x}\n")
                for entry in self.scalars[core]:
                    flags = 1 | (2 if entry["mark"] else 0)
                    out.write(f"{flags:01x}{entry['after'] & 0xFFFF:04x}{entry['value']:016x}\n")
                out.write(f"0{0:04x}{0:016x}\n")

        with open(os.path.join(folder, "l2.hex"), "w") as out:
            out.write(header)
            for index in sorted(self.lines):
                entry = self.lines[index]
                line = entry["line"]
                flags = entry["flags"]
                final = self.mxq.l2.lines[line]
                if line not in self.unknown_lines:
                    flags |= LINE_CHECK
                owner = owned.get(line, -1) + 1
                flags |= owner << 8
                if entry["data"] != m.line_data(line):
                    raise ValueError(f"{self.name}: line {line:x} must start with its standard data")
                out.write(f"@{index:x}\n{flags:04x}{line >> 10:08x}{m.signature(final):08x}\n")

        with open(os.path.join(folder, "tile.hex"), "w") as out:
            out.write(header)
            for slot in sorted(self.mxq.tile):
                if slot in self.unknown_slots or slot in self.junk_slots:
                    continue
                out.write(f"@{slot * 16:x}\n")
                for row in self.mxq.tile[slot]:
                    out.write(f"1{m.signature(row):08x}\n")

        with open(os.path.join(folder, "sync.hex"), "w") as out:
            out.write(header)
            for core in range(4):
                if len(syncs[core]) > SYNC_ENTRIES:
                    raise ValueError(f"{self.name}: too many TSYNCs on core {core}")
                out.write(f"@{core * SYNC_ENTRIES:x}\n")
                for reads, writes in syncs[core]:
                    out.write(f"1{reads:04x}{writes:04x}\n")

        with open(os.path.join(folder, "checks.hex"), "w") as out:
            out.write(header)
            if len(self.checks) > CHECK_ENTRIES:
                raise ValueError(f"{self.name}: too many checkpoints")
            for number, check in enumerate(self.checks):
                if check is None:
                    continue
                flags = 1 | (2 if check["id_from_bench"] else 0) | check["irq"] << 2 | (8 if check["keep"] else 0)
                out.write(f"@{number:x}\n{flags:02x}{check['status'] & 0xFF:02x}{check['info_mask']:08x}"
                          f"{check['info']:08x}{check['reg_mask']:08x}{check['reg_status']:08x}\n")

        with open(os.path.join(folder, "ops.hex"), "w") as out:
            out.write(header)
            self.check_ops_distinct()
            for core in range(4):
                if len(self.ops[core]) >= OPS_ENTRIES:
                    raise ValueError(f"{self.name}: core {core} has too many engine operations")
                out.write(f"@{core * OPS_ENTRIES:x}\n")
                for flags, op, dst, src_a, src_b, scalar in self.ops[core]:
                    out.write(f"{flags:01x}{op:04x}{dst:02x}{src_a:02x}{src_b:02x}{scalar:016x}\n")
                out.write(f"0{0:04x}{0:02x}{0:02x}{0:02x}{0:016x}\n")

        csr = self.mxq.csr
        with open(os.path.join(folder, "final.hex"), "w") as out:
            out.write(header)
            for value in (self.final_flags, csr.counters["DISPATCHED"], csr.counters["L2_READS"],
                          csr.counters["L2_WRITES"], csr.counters["ENG_OPS"], csr.counters["ENG_ROWS"]):
                out.write(f"{value:016x}\n")


# scenario helpers

def engine_command(fields, scalar):
    """Fields of eng_cmd for a TOP: unused sources and an unused scalar are 0."""
    src_a = fields["src_a"] if fields["use_a"] else 0
    src_b = fields["src_b"] if fields["use_b"] else 0
    return fields["op"], fields["slot"], src_a, src_b, scalar & ((1 << 64) - 1)


def random_rows(rng, count=16):
    return [rng.getrandbits(512) for _ in range(count)]


def load(s, core, slot, address, stride=64, transpose=0, esize=2, scalar_delay=0):
    s.push(core, m.encode_tload(slot, stride, transpose, esize), address, scalar_delay)


def store(s, core, slot, address, stride=64, transpose=0, esize=2):
    s.push(core, m.encode_tstore(slot, stride, transpose, esize), address)


def operation(s, core, op, dst, src_a=0, src_b=0, scalar=None):
    use_a = bool(op & 1)
    use_b = bool(op & 2)
    s.push(core, m.encode_top(op, dst, src_a, src_b, use_a, use_b, scalar is not None), scalar)


def lines_for(s, index, stride_lines, upper, flags=0):
    """Registers the 16 lines of a move starting at line index with a stride in lines."""
    for i in range(16):
        s.add_line(line_address(index + i * stride_lines, upper), flags)
    return byte_address(index, upper)


# scenarios

def workload(s, phases=14, per_phase=5):
    """Double-buffered loop on core 0, then transposed moves."""
    upper = 0x00002A51
    input_base = lambda phase, j: byte_address(((phase % 4) * per_phase + j) * 16, upper)
    output_base = lambda phase, j: byte_address(512 + ((phase % 2) * per_phase + j) * 16, upper)
    for phase in range(4):
        for j in range(per_phase):
            s.add_lines(((phase % 4) * per_phase + j) * 16, 16, upper)
    for phase in range(2):
        for j in range(per_phase):
            s.add_lines(512 + (phase * per_phase + j) * 16, 16, upper)

    # Phase p runs on bank p % 2. Its loads take the slot of the last operation two phases back
    # first, so that no fill reaches a bank while the engine still streams it, and its results
    # rotate over two sets per bank, so that the next phase's operations need not wait for the
    # stores of the phase before.
    def a_slot(phase, j):
        index = j if (phase // 2) % 2 == 0 else per_phase - 1 - j
        return 2 * index + phase % 2

    def c_slot(phase, j):
        return 2 * (per_phase + per_phase * ((phase // 2) % 2) + j) + phase % 2

    s.ctrl(0, "ROW_WINDOW", 2 * per_phase | (phases - 2) * per_phase << 12)
    for j in range(per_phase):
        load(s, 0, a_slot(0, j), input_base(0, j))
    for phase in range(phases):
        for j in range(per_phase):
            operation(s, 0, 0x0101 + 4 * j, c_slot(phase, j), a_slot(phase, j), scalar=phase * 0x1000 + j)
        # The stores of the phase before go ahead of the next phase's loads in program order, so
        # that the loads pass them (their ranges never overlap) instead of holding them back.
        if phase >= 1:
            for j in [per_phase - 1] + list(range(per_phase - 1)):
                store(s, 0, c_slot(phase - 1, j), output_base(phase - 1, j))
        if phase + 1 < phases:
            for j in range(per_phase):
                load(s, 0, a_slot(phase + 1, j), input_base(phase + 1, j))
    for j in [per_phase - 1] + list(range(per_phase - 1)):
        store(s, 0, c_slot(phases - 1, j), output_base(phases - 1, j))
    s.push(0, m.encode_tsync())
    s.ctrl(0, "WAIT_SYNC")

    # transposed moves: loads into bank 0 slots, stores of bank 1 slots
    t_upper = 0x00002A52
    s.ctrl(0, "TWINDOW_START")
    for k in range(8):
        base = s.add_lines(768 + 16 * k, 16, t_upper)
        load(s, 0, 2 * k, base, transpose=1, esize=k % 3)
        out = s.add_lines(896 + 16 * k, 16, t_upper)
        store(s, 0, 10 + 2 * k + 1, out, transpose=1, esize=(k + 1) % 3)
    s.push(0, m.encode_tsync())
    s.ctrl(0, "WAIT_SYNC")
    s.ctrl(0, "TWINDOW_END")
    accumulation_chain(s)
    transposed_stream(s)
    for core in range(1, 4):
        s.ctrl(core, "IDLE", 4)
    s.barrier()


def transposed_stream(s, moves=12, skip=64, count=256):
    """Transposed loads and stores back to back on core 0, for the transposed throughput figure.

    The loads read the lines of the transposed moves before them into bank 0, and the stores write
    bank 1 slots to the lines that those moves stored, so no load overlaps a waiting store. The
    bench counts 64-byte units (transposed read beats and write requests) from the control on. It
    lets the first skip units pass while both stages fill, then measures the cycles of the next
    count units, which ends the window before the last tiles drain.
    """
    upper = 0x00002A52
    s.ctrl(0, "STREAM_WINDOW", skip | count << 12)
    for k in range(moves):
        load(s, 0, 2 * (k % 8), byte_address(768 + 16 * (k % 8), upper), transpose=1, esize=k % 3)
        store(s, 0, 1 + 2 * (k % 8), byte_address(896 + 16 * (k % 8), upper), transpose=1, esize=(k + 1) % 3)
    s.push(0, m.encode_tsync())
    s.ctrl(0, "WAIT_SYNC")


def accumulation_chain(s, steps=8):
    """One core accumulates into one slot: load A(k) and B(k), then C += A(k) * B(k), for each k.

    Every operation writes slot 16, so each waits at the head of the execute queue for the one
    before it, but it dispatches at once, and the loads behind it go ahead. The lines answer in 32
    cycles. The loads of step k+1 must send their first read before the operation of step k-1 is
    done, and the bench prints how busy the engine is over the chain. The operations carry op[15:14]
    = 3, which is how the bench tells them from the rest of the run.
    """
    upper = 0x00002A53
    accumulator = 16
    a_base = [s.add_lines(320 + 16 * k, 16, upper, LINE_SLOW) for k in range(steps)]
    b_index = [448 + 16 * k if k < 4 else 672 + 16 * (k - 4) for k in range(steps)]
    b_base = [s.add_lines(index, 16, upper, LINE_SLOW) for index in b_index]
    for k in range(steps):
        load(s, 0, k, a_base[k])
        load(s, 0, 8 + k, b_base[k])
        operation(s, 0, (0xC0 + k) << 8 | 3, accumulator, k, 8 + k, scalar=0x100 * k)
    s.push(0, m.encode_tsync())
    s.ctrl(0, "WAIT_SYNC")
    for k in range(1, steps - 1):
        s.ctrl(0, "CHECK_AHEAD", (k + 1) | (0xC0 + k - 1) << 8)
        s.ctrl(0, "CHECK_AHEAD", (8 + k + 1) | (0xC0 + k - 1) << 8)


def mix(s, segments=6, per_core=24):
    """Random instructions over four cores on their own slots and lines, with shared read-only data."""
    rng = s.random
    uppers = [0x00010000 + 0x111 * core for core in range(4)] + [0x00FEDCBA]
    known = set()
    owner_slots = [[core + 4 * k for k in range(8)] for core in range(4)]
    shared_lines = []
    for k in range(8):
        base = s.add_lines(640 + 16 * k, 16, uppers[4])
        shared_lines.append(base)
    # wrap of the 48-bit address: base near the top with stride 64 crosses zero
    wrap_base = ((1 << 48) - 8 * 64)
    for i in range(16):
        addr = (wrap_base + 64 * i) & m.MASK48
        s.add_line(addr >> 6)
    region_lines = 120
    stored = [set() for _ in range(4)]
    for segment in range(segments):
        shared_slots = set()
        if segment > 0:
            candidates = sorted(known)
            rng.shuffle(candidates)
            shared_slots = set(candidates[:3])
        for core in range(4):
            own = [x for x in owner_slots[core] if x not in shared_slots]
            readable = [x for x in own if x in known] + sorted(shared_slots)
            region = 8 + 128 * core
            for _ in range(per_core):
                choice = rng.random()
                if choice < 0.3 or not readable:
                    slot = rng.choice(own)
                    transpose = rng.random() < 0.35
                    esize = rng.randrange(3)
                    if rng.random() < 0.25:
                        base = shared_lines[rng.randrange(8)]
                        stride = 64
                    elif rng.random() < 0.1 and core == 0:
                        base, stride = wrap_base, 64
                    else:
                        stride_lines = rng.choice([1, 1, 2, -1, 3, -2])
                        span = 15 * abs(stride_lines)
                        start = rng.randrange(0, region_lines - span)
                        if stride_lines < 0:
                            start += span
                        lines_for(s, region + start, stride_lines, uppers[core])
                        base = byte_address(region + start, uppers[core])
                        stride = 64 * stride_lines
                        if stored[core] and rng.random() < 0.5:
                            # read back what this core stored, possibly still waiting in its store queue
                            base, stride = rng.choice(sorted(stored[core]))
                    load(s, core, slot, base, stride, int(transpose), esize)
                    known.add(slot)
                    if slot not in readable:
                        readable.append(slot)
                elif choice < 0.4:
                    slot = rng.choice(own)
                    s.push(core, m.encode_tzero(slot))
                    known.add(slot)
                    if slot not in readable:
                        readable.append(slot)
                elif choice < 0.7:
                    dst = rng.choice(own)
                    op = rng.choice([1, 2, 3, 3]) | rng.randrange(1 << 14) << 2
                    src_a = rng.choice(readable)
                    src_b = rng.choice(readable)
                    if rng.random() < 0.2 and dst in readable:
                        src_a = dst
                    scalar = rng.getrandbits(64) if rng.random() < 0.85 else None
                    operation(s, core, op, dst, src_a, src_b, scalar)
                    known.add(dst)
                    if dst not in readable:
                        readable.append(dst)
                elif choice < 0.93:
                    slot = rng.choice(readable)
                    stride_lines = rng.choice([1, 1, 2, -1])
                    span = 15 * abs(stride_lines)
                    start = rng.randrange(0, region_lines - span)
                    if stride_lines < 0:
                        start += span
                    base = lines_for(s, region + start, stride_lines, uppers[core])
                    transpose = rng.random() < 0.3
                    store(s, core, slot, base, 64 * stride_lines, int(transpose), rng.randrange(3))
                    stored[core].add((base, 64 * stride_lines))
                else:
                    s.push(core, m.encode_tsync())
        s.sync_all()


def hazards(s):
    """Reader saturation across two cores, a load behind its own waiting store, same-core hazards."""
    rng = s.random
    upper = 0x00003C00
    shared = 9
    # line indices 0 to 31 are kept for the stores in flight at the end
    base = s.add_lines(48, 16, upper)
    load(s, 0, shared, base)
    weights = s.add_lines(112, 16, upper)
    load(s, 1, 11, weights)
    s.sync_all()

    # 4 readers from core 1 are taken first, then core 0 adds 6 more and a load of the slot
    s.ctrl(0, "ENG_HOLD", 1)
    for k in range(4):
        operation(s, 1, 0x0011 + 4 * k, 12 + k * 4 + 1, shared, scalar=k)
    s.barrier()
    s.ctrl(0, "WAIT_ENG_HELD", 4)
    operation(s, 0, 0x0023, 2, shared, shared, scalar=0x55)
    operation(s, 0, 0x0021, 4, shared, scalar=0x66)
    operation(s, 0, 0x0023, 6, shared, 11, scalar=0x77)
    operation(s, 0, 0x0021, 8, shared)
    operation(s, 0, 0x0025, 10, shared)
    fresh = s.add_lines(32, 16, upper)
    load(s, 0, shared, fresh)
    s.ctrl(0, "WAIT_ENG_HELD", 6)
    s.ctrl(0, "IDLE", 60)
    s.ctrl(0, "CHECK_ENG_HELD", 6)
    s.ctrl(0, "CHECK_NO_REQ", 32)
    s.ctrl(0, "ENG_HOLD", 0)
    operation(s, 0, 0x0031, 20, shared)
    s.sync_all()

    # a load that overlaps an older store of its core waits for the store and reads its data
    out = s.add_lines(64, 24, upper)
    operation(s, 2, 0x0043, 22, 11, shared, scalar=0x1234)
    store(s, 2, 22, out)
    load(s, 2, 26, out + 64 * 8)
    load(s, 2, 30, out, transpose=1, esize=1)
    # a later load to a line the store does not touch may go first
    other = s.add_lines(96, 16, upper)
    load(s, 2, 18, other)
    # same-core order: two loads into one slot, an operation in place, store of both
    a = s.add_lines(128, 16, upper)
    b = s.add_lines(144, 16, upper)
    load(s, 3, 23, a)
    load(s, 3, 23, b, stride=64)
    operation(s, 3, 0x0051, 23, 23, scalar=0xABCDEF)
    operation(s, 3, 0x0053, 27, 23, 23)
    c = s.add_lines(160, 16, upper)
    store(s, 3, 27, c)
    store(s, 3, 23, c)
    load(s, 3, 31, c)
    s.push(1, m.encode_tzero(13))
    operation(s, 1, 0x0061, 17, 13, scalar=7)
    s.sync_all()
    # more than seven stores of one slot from two cores, with a write behind them
    for k in range(5):
        out0 = s.add_lines(192 + 16 * k, 16, upper)
        store(s, 0, shared, out0)
        out1 = s.add_lines(288 + 16 * k, 16, upper)
        store(s, 1, shared, out1)
    s.sync_all()
    s.push(0, m.encode_tzero(shared))
    s.sync_all()

    # an operation in place holds the writer, seven stores from two cores take the count to its
    # limit, and the eighth store and a later load of core 3 must wait for them
    place = 5
    load(s, 1, place, s.add_lines(384, 16, upper))
    s.sync_all()
    s.ctrl(0, "ENG_HOLD", 1)
    operation(s, 1, 0x0E01, place, place, scalar=0x0123_4567_89AB_CDEF)
    s.ctrl(0, "WAIT_ENG_HELD", 1)
    s.barrier()
    for k in range(4):
        store(s, 0, place, s.add_lines(400 + 16 * k, 16, upper))
    for k in range(3):
        store(s, 1, place, s.add_lines(464 + 16 * k, 16, upper), stride=-64 if k == 1 else 64)
    for core in range(4):
        s.ctrl(core, "IDLE", 60)
    s.barrier()
    store(s, 3, place, s.add_lines(512, 16, upper))
    load(s, 3, place, s.add_lines(528, 16, upper))
    s.ctrl(0, "IDLE", 80)
    s.ctrl(0, "ENG_HOLD", 0)
    s.sync_all()

    # core 1's operation writes a slot that core 0 then stores; core 0's load of the stored lines
    # must wait for that store
    s.ctrl(0, "ENG_HOLD", 1)
    operation(s, 1, 0x0E05, 7, place, scalar=0xFEDC_BA98_7654_3210)
    s.ctrl(0, "WAIT_ENG_HELD", 1)
    s.barrier()
    target = s.add_lines(544, 20, upper)
    store(s, 0, 7, target)
    load(s, 0, 12, target + 64 * 4)
    s.ctrl(0, "IDLE", 80)
    s.ctrl(0, "CHECK_NO_REQ", 548)
    s.ctrl(0, "CHECK_NO_REQ", 559)
    s.ctrl(0, "ENG_HOLD", 0)
    s.sync_all()
    stores_in_flight(s, upper, 564)
    chain_sweep(s)


def stores_taken(s):
    """TSTOREs of all cores so far; each is taken over once, in turn into one of two records."""
    return sum(stores_sent(s, core) for core in range(4))


def move_range(low, high, down):
    """Base byte address and stride of a one-line-stride move over lines low to high."""
    return (high << 6, -64) if down else (low << 6, 64)


def stores_in_flight(s, upper, first_index):
    """Loads dispatched while an older store of their core is still sending its writes.

    The L2 is held and another core's two stores take all 32 credits, so the store of the round is
    taken over and then waits for credits. Four loads of its core follow: one line below it and one
    line above it (these overlap nothing and are read before the store's last write), then one
    sharing the store's lowest line and one sharing its highest (these are read only after it). The
    read walker takes every credit while it is busy, so the passing loads finish first once the L2
    lets go. Every load is checked on a line that no other load of its round reads. The first four
    rounds use the same address bits 47:27 throughout, the last three run across a boundary of bit
    27, so that some ranges overlap or miss only in the upper address bits. Rounds alternate between
    the two in-flight records.
    """
    boundary = 0x000047FF
    s.add_lines(0x3E0, 32, boundary)
    s.add_lines(0, 32, boundary + 1)
    low_side = lambda index: line_address(index, boundary)
    high_side = lambda index: line_address(index, boundary + 1)

    fillers = [s.add_lines(first_index + 32 * core, 32, upper) for core in range(4)]
    for core in range(4):
        load(s, core, 24 + core, fillers[core])
    s.sync_all()

    s.add_lines(first_index + 128, 4 * 48, upper)
    rounds = []
    for k in range(4):
        start = line_address(first_index + 128 + 48 * k + 16, upper)
        rounds.append((k, start, start + 15, k in (1, 2),
                       [(start - 16, start - 1), (start + 16, start + 31), (start - 15, start), (start + 15, start + 30)]))
    # a store across the boundary, loads beside it on either side of it
    rounds.append((1, low_side(0x3F8), high_side(0x007), False,
                   [(low_side(0x3E8), low_side(0x3F7)), (high_side(0x008), high_side(0x017)),
                    (low_side(0x3E9), low_side(0x3F8)), (high_side(0x007), high_side(0x016))]))
    # a store just above the boundary, a store just below it
    rounds.append((2, high_side(0x000), high_side(0x00F), True,
                   [(low_side(0x3F0), low_side(0x3FF)), (high_side(0x010), high_side(0x01F)),
                    (low_side(0x3F1), high_side(0x000)), (high_side(0x00F), high_side(0x01E))]))
    rounds.append((3, low_side(0x3F0), low_side(0x3FF), False,
                   [(low_side(0x3E0), low_side(0x3EF)), (high_side(0x000), high_side(0x00F)),
                    (low_side(0x3E1), low_side(0x3F0)), (low_side(0x3FF), high_side(0x00E))]))

    records = set()
    for number, (core, low, high, down, loads) in enumerate(rounds):
        filler = (core + 2) % 4
        records.add((stores_taken(s) + 2) % 2)
        s.ctrl(core, "IDLE", 40)
        s.ctrl(core, "TOUCH_CLEAR")
        s.ctrl(core, "L2_HOLD", 1)
        s.ctrl(filler, "IDLE", 44)
        store(s, filler, 24 + filler, fillers[filler])
        store(s, filler, 24 + filler, fillers[filler] + 16 * 64)
        s.ctrl(core, "WAIT_L2_OUT", 32)
        base, stride = move_range(low, high, down)
        store(s, core, 24 + core, base, stride)
        s.ctrl(core, "IDLE", 30)
        checks = []
        for j, (load_low, load_high) in enumerate(loads):
            base, stride = move_range(load_low, load_high, (j + number) % 2 == 1)
            load(s, core, core + 4 * j, base, stride)
            checks.append((load_low if j in (0, 3) else load_high, j >= 2))
        s.ctrl(core, "IDLE", 30)
        s.ctrl(core, "L2_HOLD", 0)
        s.sync_all()
        last = low if down else high
        for line, waits in checks:
            s.ctrl(0, "CHECK_ORDER", (line & 1023) | (last & 1023) << 10 | int(waits) << 20)
    s.barrier()
    if records != {0, 1}:
        raise ValueError(f"{s.name}: stores in flight use records {sorted(records)} only")


def stores(s):
    """Two cores store one slot; the L2 answers out of order; one write fails."""
    upper = 0x00004D00
    src = s.add_lines(16, 16, upper)
    load(s, 0, 9, src)
    s.sync_all()
    # core 0's lines answer late and core 1's early, so their acknowledgements interleave
    for rep in range(2):
        out0 = s.add_lines(64 + 32 * rep, 16, upper, LINE_SLOW)
        out1 = s.add_lines(128 + 32 * rep, 16, upper, LINE_FAST)
        store(s, 0, 9, out0)
        store(s, 1, 9, out1)
        s.push(0, m.encode_tsync())
        s.push(1, m.encode_tsync())
    s.ctrl(0, "WAIT_SYNC")
    s.ctrl(1, "WAIT_SYNC")
    s.barrier()
    # one failing write of core 1
    out0 = s.add_lines(192, 16, upper, LINE_SLOW)
    out1 = s.add_lines(224, 16, upper, LINE_FAST)
    s.lines[224 + 5]["flags"] |= LINE_WRITE_ERROR
    store(s, 0, 9, out0, transpose=1, esize=0)
    store(s, 1, 9, out1)
    s.sync_all()
    # a failing read: the data still arrives
    bad = s.add_lines(256, 16, upper)
    s.lines[256 + 3]["flags"] |= LINE_READ_ERROR
    load(s, 2, 14, bad)
    s.sync_all()
    # interleaved stores and loads on all cores
    for core in range(4):
        src = s.add_lines(320 + 64 * core, 16, upper)
        load(s, core, 16 + core, src)
        dst = s.add_lines(336 + 64 * core, 16, upper, LINE_SLOW if core & 1 else LINE_FAST)
        store(s, core, 16 + core, dst, transpose=core & 1)
        back = s.add_lines(352 + 64 * core, 16, upper)
        store(s, core, 9, back)
        load(s, core, 20 + core, dst)
    s.sync_all()
    # a load and a younger store of one address on core 0 while core 1's store holds the sequencer
    busy = s.add_lines(560, 16, upper, LINE_SLOW)
    shared = s.add_lines(576, 16, upper)
    store(s, 1, 17, busy)
    load(s, 0, 20, shared)
    store(s, 0, 16, shared)
    s.sync_all()
    waiting_stores(s, upper, 600)
    negative_strides(s, upper, 272)
    starved_store(s, upper)


def starved_store(s, upper, stream_index=(32, 48, 144), out_index=176, loads=12, store_limit=125):
    """A row-major TSTORE while three cores keep every L2 credit busy with row-major reads.

    Cores 1 to 3 each stream row-major loads over four slots of bank 1 from lines that answer in 32
    cycles, so the reads take each credit as it comes back and a fill reaches a bank in almost every
    cycle. Core 0 then stores slot 16 with stride 64 and sends a TSYNC. Before the store is pushed the
    L2 must hold at least 28 reads, and when the TSYNC completes at least 16, so the store runs
    inside the stream.

    The specification bounds the store's last row at 114 cycles after its first offered row, leaving
    out the cycles in which MXQ holds no unclaimed credit or no free tag. The bench counts the other
    cycles from the store's push, so store_limit adds 11 cycles from the push to the first offered
    row, which the specification gives for an idle core.
    """
    for core in range(1, 4):
        base = s.add_lines(stream_index[core - 1], 16, upper, LINE_SLOW)
        for k in range(loads):
            load(s, core, 8 * core + 1 + 2 * (k % 4), base)
    out = s.add_lines(out_index, 16, upper)
    s.ctrl(0, "IDLE", 150)
    s.ctrl(0, "CHECK_L2_BUSY", 28)
    s.ctrl(0, "MARK_PUSH")
    store(s, 0, 16, out)
    s.push(0, m.encode_tsync())
    s.ctrl(0, "WAIT_SYNC")
    s.ctrl(0, "CHECK_L2_BUSY", 16)
    s.ctrl(0, "CHECK_STORE", out_index | store_limit << 10)
    s.sync_all()


def negative_strides(s, upper, first_index):
    """Loads behind stores of their core that run down through memory, with the store's data held back.

    Each store's slot is written by an operation that the engine holds, so the store waits for its
    writer and no line of the round may be requested. Core 0 stores 16 lines with stride -64 and
    loads the same rows with the same base and stride. Core 1 stores with stride -64 and loads with
    stride 64 a range that overlaps the lower half of the store's. Core 2 stores with stride -64 from
    line 7 down across address 0 to the top of the address space, and loads those lines upwards from
    the top. Once the engine lets go, each load must read the stored data, and its first line must
    be read after the store's last write.
    """
    wrap_top = (1 << 42) - 8
    same = first_index + 15
    down = first_index + 16 + 31
    up = first_index + 16 + 8
    s.add_lines(first_index, 48, upper)
    s.ctrl(0, "TOUCH_CLEAR")
    s.ctrl(0, "ENG_HOLD", 1)
    operation(s, 0, 0x0D03, 12, 16, 20, scalar=0x0D00)
    operation(s, 1, 0x0D13, 14, 17, 21, scalar=0x0D01)
    operation(s, 2, 0x0D23, 10, 18, 22, scalar=0x0D02)
    store(s, 0, 12, byte_address(same, upper), stride=-64)
    load(s, 0, 13, byte_address(same, upper), stride=-64)
    store(s, 1, 14, byte_address(down, upper), stride=-64)
    load(s, 1, 15, byte_address(up, upper), stride=64)
    store(s, 2, 10, 7 << 6, stride=-64)
    load(s, 2, 11, wrap_top << 6, stride=64)
    s.ctrl(0, "WAIT_ENG_HELD", 3)
    s.ctrl(0, "IDLE", 80)
    for line in list(range(first_index, first_index + 48)) + list(range(1016, 1024)) + list(range(8)):
        s.ctrl(0, "CHECK_NO_REQ", line)
    s.ctrl(0, "ENG_HOLD", 0)
    s.sync_all()
    for read_line, write_line in ((same, same - 15), (up, down - 15), (wrap_top & 1023, (7 - 15) & 1023)):
        s.ctrl(0, "CHECK_ORDER", read_line | write_line << 10 | 1 << 20)
    s.barrier()


def stores_sent(s, core):
    """TSTOREs that a core has pushed and that take a store-queue entry."""
    count = 0
    for name, _, word in s.cmds[core]:
        if name == "PUSH":
            fields = m.decode(word)
            if fields["opcode"] == m.TSTORE and not fields["bad"]:
                count += 1
    return count


def waiting_stores(s, upper, first_index):
    """Full store queues waiting on held engine operations, and a load partly overlapping one entry.

    Core c holds source slot 16+c. In each round it sends an operation into slot 24+c, four stores of
    that slot, and a load into slot 28+c whose range overlaps exactly one of the stores at one end or
    over its whole range. The engine is held, so the stores wait for their writer and the load must
    wait for its store: none of its lines may be requested. A one-line load ahead of it overlaps no
    store and must pass them all. In round r core r's store in entry r+3 instead runs across the top
    of the address space; a range that wraps is taken to overlap every load of its core, so only the
    other cores' one-line loads are checked in that round. Round r overlaps store-queue entry r, and
    the overlapped store runs down on cores 2 and 3 when it runs up on cores 0 and 1, and the other
    way round in the next round.
    """
    rng = s.random
    span = 4 * 24 + 8
    bases = [first_index + core * span for core in range(4)]
    for core in range(4):
        s.add_lines(bases[core], span, upper)
    # 16 lines across the top of the 48-bit address space
    wrap_base = (1 << 48) - 8 * 64
    for i in range(16):
        s.add_line(((wrap_base + 64 * i) & m.MASK48) >> 6)
    for rnd in range(4):
        s.ctrl(0, "TOUCH_CLEAR")
        s.ctrl(0, "ENG_HOLD", 1)
        checked = []
        passing = []
        for core in range(4):
            target = (rnd - stores_sent(s, core)) % 4
            operation(s, core, 0x0C01 + 0x40 * rnd + 4 * core, 24 + core, 16 + core, scalar=rng.getrandbits(64))
            for j in range(4):
                start = bases[core] + 8 + 24 * j
                if core == rnd and j == (target + 3) % 4:
                    store(s, core, 24 + core, wrap_base)
                    continue
                if j == target:
                    down = ((core >> 1) ^ rnd) & 1
                else:
                    down = rng.randrange(2)
                if down:
                    store(s, core, 24 + core, byte_address(start + 15, upper), stride=-64)
                else:
                    store(s, core, 24 + core, byte_address(start, upper), stride=64)
            # a one-line load (stride 0) above the stores overlaps none of them and goes first
            alone = bases[core] + span - 1
            load(s, core, core, byte_address(alone, upper), stride=0)
            if core != rnd:
                passing.append(alone)
            start = bases[core] + 8 + 24 * target
            shift = rng.randrange(1, 8)
            variant = (core + rnd) % 3
            if variant == 0:
                first, stride = start + shift, 64
            elif variant == 1:
                first, stride = start + 15 - shift, -64
            else:
                first, stride = (start + 15, -64) if not down else (start, 64)
            load(s, core, 28 + core, byte_address(first, upper), stride=stride)
            checked += [first, first + 15 * (stride // 64)]
        s.ctrl(0, "WAIT_ENG_HELD", 4)
        s.ctrl(0, "IDLE", 80)
        for line in checked:
            s.ctrl(0, "CHECK_NO_REQ", line)
        for line in passing:
            s.ctrl(0, "CHECK_REQ", line)
        s.ctrl(0, "ENG_HOLD", 0)
        s.sync_all()


def transpose(s):
    """Transposed loads and stores at every element size with distinct words."""
    upper = 0x00005E00
    index = 0
    # The bench measures these loads: they must use both stages at once.
    s.ctrl(0, "TWINDOW_START")
    for esize in range(3):
        for core in range(4):
            slot = core * 8 + esize
            src = s.add_lines(index, 16, upper)
            index += 16
            load(s, core, slot, src, transpose=1, esize=esize)
    for core in range(4):
        s.push(core, m.encode_tsync())
        s.ctrl(core, "WAIT_SYNC")
        s.ctrl(core, "TWINDOW_END")
    s.barrier()
    for esize in range(3):
        for core in range(4):
            slot = core * 8 + esize
            dst = s.add_lines(index, 16, upper)
            index += 16
            store(s, core, slot, dst, transpose=1, esize=esize)
            load(s, core, slot + 3, dst, esize=esize)
    s.sync_all()
    # negative stride and stride of two lines, both directions
    for core in range(4):
        start = index + 30
        for i in range(16):
            s.add_line(line_address(start - 2 * i, upper))
        load(s, core, core * 8 + 6, byte_address(start, upper), stride=-128, transpose=1, esize=core % 3)
        index += 32
        out = index
        for i in range(16):
            s.add_line(line_address(out + 2 * i, upper))
        index += 32
        store(s, core, core * 8 + 6, byte_address(out, upper), stride=128, transpose=1, esize=(core + 1) % 3)
        load(s, core, core * 8 + 7, byte_address(out, upper), stride=128)
    s.sync_all()


def limits(s):
    """Queues, L2 credits and engine ids at their limits, and queue overflow."""
    upper = 0x00006F00
    for core in range(4):
        src = s.add_lines(16 * core, 16, upper)
        load(s, core, 8 * core, src)
    s.sync_all()
    # eight engine operations held; the ninth must wait for an id
    s.ctrl(0, "ENG_HOLD", 1)
    for k in range(10):
        core = k % 4
        operation(s, core, 0x0101 + 4 * k, 8 * core + 1 + k // 4, 8 * core, scalar=k)
    s.ctrl(0, "WAIT_ENG_HELD", 8)
    s.ctrl(0, "IDLE", 40)
    s.ctrl(0, "CHECK_ENG_HELD", 8)
    s.barrier(reg_status=8 << 24, reg_mask=0xF << 24)
    s.ctrl(0, "ENG_HOLD", 0)
    s.sync_all()
    # 32 L2 requests outstanding while the L2 holds its answers
    s.ctrl(0, "L2_HOLD", 1)
    for core in range(4):
        src = s.add_lines(128 + 16 * core, 16, upper)
        load(s, core, 8 * core + 4, src)
        out = s.add_lines(256 + 16 * core, 16, upper)
        store(s, core, 8 * core, out)
    s.ctrl(0, "WAIT_L2_OUT", 32)
    s.ctrl(0, "IDLE", 40)
    s.ctrl(0, "CHECK_L2_OUT", 32)
    s.barrier(reg_status=32 << 16, reg_mask=0x3F3F00)
    s.ctrl(0, "L2_HOLD", 0)
    s.sync_all(reg_status=32 << 8, reg_mask=0x0F3F3F0F)
    # command queue filled behind a blocked head, then one push too many
    s.ctrl(0, "ENG_HOLD", 1)
    for core in range(4):
        operation(s, core, 0x0201, 8 * core + 5, 8 * core, scalar=core)
    for core in range(4):
        s.ctrl(core, "WAIT_ENG_HELD", 4)
        s.push(core, m.encode_tzero(8 * core + 5))
        s.ctrl(core, "CMD_FILL", 0, m.encode_tzero(8 * core + 6))
    s.barrier()
    s.ctrl(1, "CMD_FORCE", 0, m.encode_tzero(8 * 1))
    s.ctrl(1, "IDLE", 20)
    s.barrier()
    s.ctrl(0, "ENG_HOLD", 0)
    s.sync_all()
    # scalar queue filled behind a blocked head, then one push too many
    s.ctrl(0, "ENG_HOLD", 1)
    operation(s, 2, 0x0301, 8 * 2 + 5, 8 * 2, scalar=0x99)
    s.ctrl(2, "WAIT_ENG_HELD", 1)
    s.push(2, m.encode_tzero(8 * 2 + 5))
    s.ctrl(2, "SCALAR_FILL", 0, 0x5A5A)
    s.barrier()
    s.ctrl(2, "SCALAR_FORCE", 0, 0xDEAD)
    s.ctrl(2, "IDLE", 20)
    s.barrier()
    s.ctrl(0, "ENG_HOLD", 0)
    s.ctrl(2, "DRAIN_FILL", 0, m.encode_top(0x0401, 8 * 2 + 7, 8 * 2, use_a=True, use_sc=True))
    src = s.add_lines(512, 16, upper)
    load(s, 2, 8 * 2 + 4, src)
    s.sync_all()
    # core 1 takes every L2 credit, so core 0's load is taken but cannot send, and three TZEROs
    # behind it bring the load queue's write pointer round to its entry
    s.ctrl(0, "L2_HOLD", 1)
    for k in range(2):
        load(s, 1, 8 + 2 + k, s.add_lines(544 + 16 * k, 16, upper))
    s.ctrl(0, "WAIT_L2_OUT", 32)
    load(s, 0, 3, s.add_lines(576, 16, upper))
    for slot in (2, 6, 7):
        s.push(0, m.encode_tzero(slot))
    s.ctrl(0, "IDLE", 80)
    s.ctrl(0, "L2_HOLD", 0)
    s.sync_all()
    write_tags(s, upper, 592)
    reader_limit(s, upper, 720)
    writer_sweep(s, upper, 848)
    starved_drain(s, upper, 320)


def chain_sweep(s):
    """Every slot as the dst of a two-operation accumulation chain whose source is ready.

    The second operation dispatches behind the first and then waits at its queue head only for the
    first one's eng_done. The engine model fails if it is offered earlier, so each slot's own
    'operation held' state is tested. The sources are the other half of the slots, which no core
    writes in that half of the sweep.
    """
    for core in range(4):
        for slot in range(core, 32, 4):
            s.push(core, m.encode_tzero(slot))
    s.sync_all()
    for half in range(2):
        for core in range(4):
            for d in range(16 * half + core, 16 * half + 16, 4):
                source = (d + 16) % 32
                for k in range(2):
                    operation(s, core, 0x5001 | d << 4 | k << 2, d, source, scalar=d << 8 | k)
        s.sync_all()


def starved_drain(s, upper, first_index, loads=64, drain_limit=89, sync_limit=250, zero_limit=125):
    """A transposed load's drain while three cores keep the access side filling in every cycle.

    Cores 1 to 3 each stream row-major loads over four slots of bank 1 from lines that answer in
    exactly 20 cycles, so that a read is sent and a fill reaches a bank in every cycle for about
    3,000 cycles. Once the stream runs, core 0 sends one transposed load into slot 4, an operation
    that reads it into slot 6 (both in bank 0, so that the lanes need no cycle of the filled bank),
    and a TSYNC. Fills never wait, so the drain gets its bank cycles only from the aging rule.

    The specification bounds the tile's completion at 87 edges after its last beat at the pins. The
    operation waits for that and is offered 2 cycles later, and the bench counts one more cycle, so
    drain_limit is one cycle inside the 90 that the specification allows. The TSYNC must complete within
    sync_limit cycles: the read walker may first finish up to three streaming loads (48 reads), then
    sends the 16 reads of the tile (16), whose last beat comes 20 cycles later, then the drain (89),
    the operation's 16 reads and 16 writes per lane (about 40) and its completion and the TSYNC
    (about 10), about 225 in all.

    Then core 0 zeroes slot 2 and sends a TSYNC, which must complete within zero_limit cycles: the
    specification's 114 cycles from the zero's first offered row to its last bank cycle, its row
    written and valid 3 edges later, and 8 cycles from the push to the first row. While an access
    has waited long, row-major reads are held, so the stream is checked 40 cycles later: it must
    still hold 16 reads outstanding.
    """
    for core in range(1, 4):
        base = s.add_lines(first_index + 16 * (core - 1), 16, upper, LINE_STEADY)
        for k in range(loads):
            load(s, core, 8 * core + 1 + 2 * (k % 4), base)
    source = s.add_lines(first_index + 48, 16, upper, LINE_STEADY)
    s.ctrl(0, "IDLE", 300)
    s.ctrl(0, "CHECK_L2_BUSY", 16)
    load(s, 0, 4, source, transpose=1)
    operation(s, 0, 0x3E01, 6, 4, scalar=0x3E)
    s.push(0, m.encode_tsync())
    s.ctrl(0, "WAIT_SYNC_BY", sync_limit)
    s.ctrl(0, "CHECK_WITHIN", 4 | 0x3E << 5 | drain_limit << 13)
    s.push(0, m.encode_tzero(2))
    s.push(0, m.encode_tsync())
    s.ctrl(0, "WAIT_SYNC_BY", zero_limit)
    s.ctrl(0, "IDLE", 40)
    s.ctrl(0, "CHECK_L2_BUSY", 16)
    s.sync_all()


def writer_sweep(s, upper, first_index):
    """Every core writes every slot, by a load or an operation, and stores it at once.

    The store must wait for the writer, so it writes the new contents to the L2.
    """
    rng = s.random
    sources = [s.add_lines(first_index + 32 * core, 16, upper) for core in range(4)]
    outs = [s.add_lines(first_index + 32 * core + 16, 16, upper) for core in range(4)]
    for turn in range(32):
        for core in range(4):
            slot = (turn + 8 * core) % 32
            if turn % 2 == 0:
                load(s, core, slot, sources[core])
            else:
                operation(s, core, 0x2001 | turn << 4 | core << 2, slot, (slot + 1) % 32,
                          scalar=rng.getrandbits(64))
            store(s, core, slot, outs[core])
        s.sync_all()


def write_tags(s, upper, first_index):
    """Every write tag in use at once: 32 writes outstanding from four cores, each TSYNC on its own."""
    s.ctrl(0, "L2_HOLD", 1)
    for core in range(4):
        for k in range(2):
            store(s, core, 8 * core, s.add_lines(first_index + 32 * core + 16 * k, 16, upper))
        s.push(core, m.encode_tsync())
    s.ctrl(0, "WAIT_L2_OUT", 32)
    s.ctrl(0, "IDLE", 40)
    s.ctrl(0, "CHECK_L2_OUT", 32)
    s.ctrl(0, "L2_HOLD", 0)
    for core in range(4):
        s.ctrl(core, "WAIT_SYNC")
    s.barrier()


def reader_limit(s, upper, first_index):
    """Every slot at seven readers held by the engine, and a store of it from every core must wait.

    Two slots are taken at a time. Three cores read each as both sources (two readers each) and one
    core as a single source, either src_a or src_b; no store may send a write until the engine lets
    go.
    """
    outs = [[s.add_lines(first_index + 32 * core + 16 * k, 16, upper) for k in range(2)] for core in range(4)]
    for core in range(4):
        for slot in range(core, 32, 4):
            s.push(core, m.encode_tzero(slot))
    s.sync_all()
    for first in range(16):
        pair = (first, first + 16)
        s.ctrl(0, "TOUCH_CLEAR")
        s.ctrl(0, "ENG_HOLD", 1)
        for slot in pair:
            # each core is the single reader of eight slots, four as src_a and four as src_b
            single = (slot + 3) % 4
            for core in range(4):
                dst = (slot + 1 + core) % 32
                op = 0x1000 | slot << 4 | core << 2
                if core != single:
                    operation(s, core, op | 3, dst, slot, slot, scalar=slot)
                elif (slot // 4) % 2 == 0:
                    operation(s, core, op | 1, dst, slot, scalar=slot)
                else:
                    operation(s, core, op | 2, dst, 0, slot, scalar=slot)
        s.ctrl(0, "WAIT_ENG_HELD", 8)
        s.barrier()
        for core in range(4):
            for k, slot in enumerate(pair):
                store(s, core, slot, outs[core][k])
            s.ctrl(core, "IDLE", 30)
            for k in range(2):
                s.ctrl(core, "CHECK_NO_REQ", first_index + 32 * core + 16 * k)
        s.barrier()
        s.ctrl(0, "ENG_HOLD", 0)
        s.sync_all()


def errors(s):
    """Bad encodings, misaligned addresses, L2 errors and unexpected ids, one per checkpoint."""
    upper = 0x00007A00
    src = s.add_lines(0, 16, upper)
    load(s, 0, 1, src)
    s.sync_all()
    s.push(1, 0x6 | 3 << 4)
    s.sync_all()
    s.push(2, 0xF)
    s.sync_all()
    s.push(3, m.encode_tload(5, 64, 0, 3))
    s.sync_all()
    s.push(0, m.encode_tstore(1, 64, 1, 3))
    s.sync_all()
    s.push(0, 0)
    s.sync_all()
    # misaligned base and stride pop their scalar; the next load must get the right one
    s.push(1, m.encode_tload(6, 64), src + 8)
    load(s, 1, 7, src)
    s.sync_all()
    s.push(2, m.encode_tstore(1 + 0, 96), src)
    s.sync_all()
    s.push(3, m.encode_tload(8, -32), src + 64 * 16)
    s.sync_all()
    # failing read and failing write
    bad = s.add_lines(64, 16, upper)
    s.lines[64 + 7]["flags"] |= LINE_READ_ERROR
    load(s, 2, 10, bad, transpose=1)
    s.sync_all()
    out = s.add_lines(128, 16, upper)
    s.lines[128 + 12]["flags"] |= LINE_WRITE_ERROR
    store(s, 3, 1, out)
    s.sync_all()
    # responses and completions that name nothing outstanding
    s.ctrl(0, "L2_INJECT", (0 << 10) | 3 << 4 | 5)
    s.ctrl(0, "IDLE", 8)
    s.barrier()
    s.ctrl(0, "L2_INJECT", (1 << 10) | 17 | 1 << 11)
    s.ctrl(0, "IDLE", 8)
    s.barrier()
    s.ctrl(0, "L2_INJECT", (1 << 10) | 2 << 5 | 1 << 11)
    s.ctrl(0, "IDLE", 8)
    s.barrier()
    s.ctrl(0, "ENG_INJECT", 5)
    s.ctrl(0, "IDLE", 8)
    s.barrier()
    # a second response for a row that has already arrived, while its load is still in flight
    late = s.add_lines(256, 16, upper)
    s.ctrl(1, "L2_DUP")
    load(s, 1, 12, late)
    s.ctrl(1, "IDLE", 40)
    s.sync_all()
    # everything still works after the errors
    for core in range(4):
        again = s.add_lines(384 + 16 * core, 16, upper)
        load(s, core, 16 + core, again, transpose=core & 1)
    s.sync_all()


def reset_clk(s):
    """rst_n alone in mid-traffic, then the first transfer on each interface."""
    upper = 0x00008B00
    keep = s.add_lines(0, 16, upper)
    load(s, 0, 30, keep)
    s.sync_all()
    # traffic cut by the reset: loads, stores and an engine operation in flight, credits held
    s.ctrl(0, "ENG_HOLD", 1)
    unread = []
    for core in range(4):
        src = s.add_lines(32 + 32 * core, 16, upper)
        load(s, core, 8 * core, src)
        out = s.add_lines(160 + 16 * core, 16, upper)
        store(s, core, 30, out)
        operation(s, core, 0x0701, 8 * core + 1, 30, scalar=core)
        # The zero waits for the held operation's writer, so what follows stays unread in the
        # command and scalar queues until the reset empties them. None of it may run afterwards.
        s.push(core, m.encode_tzero(8 * core + 1))
        never = s.add_lines(448 + 16 * core, 16, upper)
        never_out = s.add_lines(512 + 16 * core, 16, upper)
        load(s, core, 8 * core + 5, never)
        operation(s, core, 0x0E01 | core << 4, 8 * core + 5, 8 * core + 5, scalar=0xDEAD0000 + core)
        store(s, core, 8 * core + 5, never_out)
        load(s, core, 8 * core + 7, never + 15 * 64, stride=-64)
        for k in range(10):
            s.push(core, m.encode_tzero(8 * core + 2))
        unread.append((448 + 16 * core, 512 + 16 * core))
    s.ctrl(0, "WAIT_ENG_HELD", 4)
    s.ctrl(0, "L2_HOLD", 1)
    s.ctrl(0, "IDLE", 30)
    # A short reset on purpose: in reset the prefetch still reads any queue whose count is not zero,
    # so a long one would drain a count that the reset failed to clear.
    s.ctrl(0, "RESET_CLK", 8)
    s.reset_mark()
    s.ctrl(0, "ENG_HOLD", 0)
    s.ctrl(0, "ENG_FIRST_READ", 30 << 4 | 3)
    # Core 0 pushes at the first credit; the others first count what the reset returned.
    for core in range(1, 4):
        s.ctrl(core, "CHECK_CREDITS", 16)
    # The L2 held its answers over the reset, so they arrive after l2_active is high again, while
    # new loads into the same slots wait for credits. The L2 returns no credit before the last of
    # them, so every one is dropped without an error.
    for core in range(4):
        load(s, core, 8 * core, s.add_lines(384 + 16 * core, 16, upper))
    for core in range(4):
        s.ctrl(core, "IDLE", 100 if core == 0 else 60)
    s.ctrl(0, "L2_QUICK")
    s.ctrl(0, "L2_HOLD", 0)
    s.sync_all()
    for core in range(4):
        src = s.add_lines(256 + 16 * core, 16, upper)
        load(s, core, 8 * core + 3, src)
        operation(s, core, 0x0801, 8 * core + 4, 8 * core + 3, scalar=core)
        out = s.add_lines(320 + 16 * core, 16, upper)
        store(s, core, 8 * core + 4, out)
    s.sync_all()
    stale_before_credit(s, upper, 576)
    for core, (source, target) in enumerate(unread):
        for k in range(16):
            s.ctrl(core, "CHECK_NO_REQ", source + k)
            s.ctrl(core, "CHECK_NO_REQ", target + k)
    s.final_flags &= ~FINAL_ENG_ROWS


def stale_before_credit(s, upper, first_index):
    """A short rst_n while two loads wait for their answers, which come late, before the first credit.

    Core 0 loads slot 5 from slow lines, and core 1 then slot 6, and rst_n falls for 4 cycles once 24
    reads are out (row 3 of both among them). The L2 holds the old answers until l2_active has been high
    for 8 cycles and then sends one every 4 cycles, and it returns no credit before the last. In that
    time core 0 zeroes slot 5, reads it with an operation and loads it again, and core 1 loads slot 6
    again. None of the old answers may land or set an error bit.
    """
    old = [s.add_lines(first_index + 16 * core, 16, upper, LINE_SLOW) for core in range(2)]
    new = [s.add_lines(first_index + 32 + 16 * core, 16, upper) for core in range(2)]
    s.ctrl(0, "L2_LATE", 8 | 4 << 12)
    s.ctrl(0, "ENG_HOLD", 1)
    operation(s, 2, 0x0A01, 20, 30, scalar=0x5A)
    s.ctrl(0, "WAIT_ENG_HELD", 1)
    load(s, 0, 5, old[0])
    s.ctrl(1, "WAIT_L2_OUT", 8)
    load(s, 1, 6, old[1])
    s.ctrl(0, "WAIT_L2_OUT", 24)
    s.ctrl(0, "RESET_CLK", 4)
    s.reset_mark()
    s.ctrl(0, "ENG_HOLD", 0)
    s.push(0, m.encode_tzero(5))
    operation(s, 0, 0x0B01, 7, 5, scalar=0xC0FFEE)
    load(s, 0, 5, new[0])
    load(s, 1, 6, new[1])
    s.sync_all()


def reset_ahb(s):
    """hresetn alone during register accesses while the clk domain keeps working."""
    upper = 0x00009C00
    for core in range(4):
        src = s.add_lines(16 * core, 16, upper)
        load(s, core, 8 * core, src, transpose=core & 1)
    s.sync_all()
    s.ctrl(0, "RESET_AHB")
    for core in range(4):
        for k in range(3):
            out = s.add_lines(128 + 48 * core + 16 * k, 16, upper)
            operation(s, core, 0x0901 + k, 8 * core + 1 + k, 8 * core, scalar=k)
            store(s, core, 8 * core + 1 + k, out)
    s.push(1, 0xE)
    s.sync_all()


def ahb(s):
    """Register access; the bench drives it, the streams only add traffic for the counters."""
    upper = 0x0000AD00
    src = s.add_lines(0, 16, upper)
    load(s, 0, 3, src)
    operation(s, 0, 0x0001, 5, 3)
    out = s.add_lines(16, 16, upper)
    store(s, 0, 5, out)
    s.sync_all()
    # two errors left set for the bench's W1C checks
    s.push(2, 0x7)
    s.push(3, m.encode_tload(6, 64), src + 4)
    s.sync_all(keep=True)


SCENARIOS = {
    "workload": (workload, 11),
    "mix": (mix, 12),
    "hazards": (hazards, 13),
    "stores": (stores, 14),
    "transpose": (transpose, 15),
    "limits": (limits, 16),
    "errors": (errors, 17),
    "reset_clk": (reset_clk, 18),
    "reset_ahb": (reset_ahb, 19),
    "ahb": (ahb, 20),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    for name in args.names or SCENARIOS:
        build, seed = SCENARIOS[name]
        scenario = Scenario(name, seed)
        build(scenario)
        scenario.write(os.path.join(args.out, name))
        print(f"{name}: {sum(len(c) for c in scenario.cmds)} stream entries, {len(scenario.lines)} lines")


if __name__ == "__main__":
    main()
