#!/usr/bin/env python3
# =============================================================================
# check_trace.py  Bench trace replay against the shaper model
# =============================================================================

import re
import sys
from bisect import bisect_left, bisect_right
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import hts_model as model

DECIMAL = re.compile(r"[0-9]+")
HEX_24 = re.compile(r"[0-9a-fA-F]{6}")
HEX_64 = re.compile(r"[0-9a-fA-F]{16}")

ROW_FIELD_LIMIT = 1 << 10

# A charge word lost to a core reset is excused only where the status output
# fell silent at most this many edges before the word was due and stayed silent
# up to the next INIT, because sweep words otherwise arrive every two edges.
RESET_SILENCE = 16


# -----------------------------------------------------------------------------
# Trace lines
# -----------------------------------------------------------------------------

@dataclass
class Record:
    line: int
    cycle: int
    kind: str
    values: tuple


def decimal(token, limit):
    if not DECIMAL.fullmatch(token) or int(token) >= limit:
        raise ValueError(token)
    return int(token)


def parse_record(line_number, text):
    tokens = text.split()
    if len(tokens) < 3 or tokens[0] != "TRACE" or not DECIMAL.fullmatch(tokens[1]):
        return None
    cycle = int(tokens[1])
    kind = tokens[2]
    arguments = tokens[3:]

    try:
        if kind == "CHG" and len(arguments) == 4:
            values = (
                decimal(arguments[0], model.QUEUES),
                decimal(arguments[1], model.EVCS),
                decimal(arguments[2], model.PORTS),
                decimal(arguments[3], model.MAX_LENGTH + 1),
            )
        elif kind == "CFG" and len(arguments) == 4 and arguments[0] in ("0", "1") and HEX_64.fullmatch(arguments[3]):
            values = (
                arguments[0] == "1",
                decimal(arguments[1], len(model.TABLE_ROWS)),
                decimal(arguments[2], ROW_FIELD_LIMIT),
                int(arguments[3], 16),
            )
        elif kind == "STS" and len(arguments) == 1 and HEX_24.fullmatch(arguments[0]):
            values = (int(arguments[0], 16),)
        elif kind == "RDATA" and len(arguments) == 3 and HEX_64.fullmatch(arguments[2]):
            values = (
                decimal(arguments[0], len(model.TABLE_ROWS)),
                decimal(arguments[1], ROW_FIELD_LIMIT),
                int(arguments[2], 16),
            )
        elif kind == "INIT" and not arguments:
            values = ()
        elif kind == "REVISION" and len(arguments) == 1 and DECIMAL.fullmatch(arguments[0]) and int(arguments[0]) in model.REVISIONS:
            values = (int(arguments[0]),)
        elif kind == "BANKS" and len(arguments) == 1 and DECIMAL.fullmatch(arguments[0]) and int(arguments[0]) in model.BANK_COUNTS:
            values = (int(arguments[0]),)
        else:
            return None
    except ValueError:
        return None

    return Record(line_number, cycle, kind, values)


# -----------------------------------------------------------------------------
# Checker
# -----------------------------------------------------------------------------

@dataclass
class Slot:
    operation: object
    record: Record
    word: int = None
    word_cycle: int = None


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.status_compared = 0
        self.records = []
        self.inits = []
        self.status_cycles = []
        self.last_cycle = 0
        self.reads = []
        self.revision = 1
        self.banks = model.BANKS

    def fail(self, message):
        print(message)
        self.failed += 1

    def note(self, message):
        print(f"note: {message}")

    # Reading

    def read(self, path):
        try:
            text = Path(path).read_text(errors="replace")
        except OSError as error:
            self.fail(f"cannot read {path}: {error.strerror}")
            return False

        trace_lines = 0
        for number, line in enumerate(text.splitlines(), 1):
            stripped = line.strip()
            if not stripped.startswith("TRACE"):
                continue
            trace_lines += 1
            record = parse_record(number, stripped)
            if record is None:
                self.fail(f"line {number}: cannot parse '{stripped}'")
                continue
            self.records.append(record)

        if trace_lines == 0:
            self.fail(f"empty trace: {path} holds no TRACE line")
            return False

        # A trace from before the revision record is of the sample stepping.
        revisions = {record.values[0] for record in self.records if record.kind == "REVISION"}
        if len(revisions) > 1:
            self.fail(f"the trace names revisions {sorted(revisions)}")
            return False
        if revisions:
            self.revision = revisions.pop()

        # A trace without a bank count is of the four-bank block.
        bank_counts = {record.values[0] for record in self.records if record.kind == "BANKS"}
        if len(bank_counts) > 1:
            self.fail(f"the trace names bank counts {sorted(bank_counts)}")
            return False
        if bank_counts:
            self.banks = bank_counts.pop()

        init_cycles = [record.cycle for record in self.records if record.kind == "INIT"]
        self.inits = sorted(set(init_cycles))
        if len(self.inits) != len(init_cycles):
            self.fail("two INIT lines at one cycle")
        if not self.inits:
            self.fail("no INIT line, so the state of the tables is unknown")
            return False

        self.status_cycles = sorted(record.cycle for record in self.records if record.kind == "STS")
        self.last_cycle = max(record.cycle for record in self.records)
        return True

    # Segments between core resets

    def segment_of(self, record):
        # A word sampled at the INIT edge was issued during the initialization
        # pass, so it is left to the segment before, where it fails.
        if record.kind == "STS":
            return bisect_left(self.inits, record.cycle) - 1
        return bisect_right(self.inits, record.cycle) - 1

    def split(self):
        segments = [[] for _ in self.inits]
        early = []
        for record in self.records:
            if record.kind not in ("CHG", "CFG", "STS"):
                continue
            index = self.segment_of(record)
            if index < 0:
                early.append(record.cycle)
            else:
                segments[index].append(record)

        if early:
            self.fail(f"cycle {min(early)}: {len(early)} operation(s) before the first INIT at {self.inits[0]}, "
                      "so the model cannot start from a known state")
        return segments

    def build_slots(self, records):
        slots = {}
        for record in records:
            if record.kind == "CHG":
                operation = model.Charge(*record.values)
            elif record.kind == "CFG":
                operation = model.Access(*record.values)
            else:
                continue
            if record.cycle in slots:
                held = slots[record.cycle].record
                self.fail(f"cycle {record.cycle}: {record.kind} and {held.kind} claim one slot edge")
                continue
            slots[record.cycle] = Slot(operation, record)

        word_cycles = set()
        for record in records:
            if record.kind != "STS":
                continue
            word = record.values[0]
            if record.cycle in word_cycles:
                self.fail(f"cycle {record.cycle}: two status words at one edge")
                continue
            word_cycles.add(record.cycle)

            edge = record.cycle - model.STATUS_LATENCY
            slot = slots.get(edge)
            if model.bits(word, model.TYPE_BIT, 1):
                if slot is not None:
                    self.fail(f"cycle {record.cycle}: sweep word {word:06x} has slot edge {edge}, which the {slot.record.kind} at {edge} holds")
                    continue
                row = model.bits(word, *model.SWEEP_FIELDS["ROW"])
                slots[edge] = Slot(model.Refill(row), record, word, record.cycle)
            elif slot is None or not isinstance(slot.operation, model.Charge):
                self.fail(f"cycle {record.cycle}: charge word {word:06x} with no charge at {edge}")
            else:
                slot.word = word
                slot.word_cycle = record.cycle
        return slots

    # Replay

    def compare_status(self, cycle, expected, seen):
        self.status_compared += 1
        if expected == seen:
            self.passed += 1
            return
        fields = ", ".join(model.differing_fields(expected, seen))
        self.fail(f"cycle {cycle}: status expected {expected:06x} seen {seen:06x} ({fields})")

    def missing_charge_word(self, index, edge):
        due = edge + model.STATUS_LATENCY
        if due > self.last_cycle:
            self.fail(f"cycle {due}: trace ends before the status word of the charge at {edge}")
            return

        next_init = self.inits[index + 1] if index + 1 < len(self.inits) else None
        if next_init is not None:
            silent = bisect_left(self.status_cycles, due) == bisect_right(self.status_cycles, next_init)
            before = bisect_left(self.status_cycles, due)
            last_word = self.status_cycles[before - 1] if before > 0 else self.inits[index]
            last_word = max(last_word, self.inits[index])
            if silent and due - last_word <= RESET_SILENCE:
                self.note(f"cycle {due}: status word of the charge at {edge} lost to the core reset before the INIT at {next_init}")
                return
        self.fail(f"cycle {due}: no status word for the charge at {edge}")

    def replay(self, index, slots):
        shaper = model.Shaper(self.revision, self.banks)
        previous_refill = None

        for edge in sorted(slots):
            slot = slots[edge]
            operation = slot.operation

            if isinstance(operation, model.Refill):
                expected_edge = edge if previous_refill is None else previous_refill + 2
                if operation.row != shaper.sweep_row or edge != expected_edge:
                    self.fail(f"cycle {slot.word_cycle}: sweep word for row {operation.row} at slot edge {edge}, expected row {shaper.sweep_row} at slot edge {expected_edge}")
                previous_refill = edge

            result = shaper.perform(edge, operation)

            if isinstance(operation, model.Access):
                if not operation.write:
                    self.reads.append((edge, operation, result))
            elif slot.word is not None:
                self.compare_status(slot.word_cycle, result, slot.word)
            else:
                self.missing_charge_word(index, edge)

    # Read data

    def check_reads(self):
        self.reads.sort(key=lambda read: read[0])
        read_edges = [read[0] for read in self.reads]
        paired = set()

        for record in self.records:
            if record.kind != "RDATA":
                continue
            table, row, seen = record.values
            position = bisect_left(read_edges, record.cycle) - 1
            if position < 0 or position in paired:
                self.fail(f"cycle {record.cycle}: read data for table {table} row {row} with no read before it")
                continue
            paired.add(position)

            edge, access, expected = self.reads[position]
            rows = model.TABLE_ROWS[table]
            if (access.table, access.row % model.TABLE_ROWS[access.table]) != (table, row % rows):
                self.fail(f"cycle {record.cycle}: read data for table {table} row {row}, but the read at {edge} was table {access.table} row {access.row}")
                continue
            if expected == seen:
                self.passed += 1
            else:
                self.fail(f"cycle {record.cycle}: table {table} row {row} read at {edge} expected {expected:016x} seen {seen:016x}")

    def run(self, path):
        if self.read(path):
            for index, records in enumerate(self.split()):
                self.replay(index, self.build_slots(records))
            self.check_reads()
            if self.status_compared == 0:
                self.fail("no status word compared")
        print(f"{self.passed} passed, {self.failed} failed")
        return 0 if self.failed == 0 else 1


def main(arguments):
    if len(arguments) != 1:
        print("usage: check_trace.py LOG")
        return 1
    return Checker().run(arguments[0])


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
