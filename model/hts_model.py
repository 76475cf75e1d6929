# =============================================================================
# hts_model.py  HTS shaper reference model
# =============================================================================

from dataclasses import dataclass

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------

# The queue field names four banks. A block may build fewer, and the
# queues of the missing banks then hold no credit.
BANKS          = 4
BANK_COUNTS    = (2, 3, 4)
ROWS           = 256
QUEUES         = BANKS * ROWS
EVCS           = 256
PORTS          = 16
MAX_LENGTH     = (1 << 14) - 1

CREDIT_MIN     = -(1 << 31)
CREDIT_MAX     = (1 << 31) - 1
WORD_MASK      = (1 << 32) - 1

STATUS_LATENCY = 7

# Steppings, and the first whose port overheads are two's complement
REVISIONS                = (1, 2, 3)
SIGNED_OVERHEAD_REVISION = 3

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

QUEUE_COMMITTED  = 0
QUEUE_PEAK       = 1
QUEUE_PARAMETERS = 2
EVC_CREDIT       = 3
EVC_PARAMETERS   = 4
PORT_CREDIT      = 5
PORT_PARAMETERS  = 6
PORT_OVERHEAD    = 7

TABLE_ROWS = {
    QUEUE_COMMITTED:  QUEUES,
    QUEUE_PEAK:       QUEUES,
    QUEUE_PARAMETERS: QUEUES,
    EVC_CREDIT:       EVCS,
    EVC_PARAMETERS:   EVCS,
    PORT_CREDIT:      PORTS,
    PORT_PARAMETERS:  PORTS,
    PORT_OVERHEAD:    PORTS,
}

# Burst limit in credit units per unit of the burst field
QUEUE_BURST_SCALE = 256
EVC_BURST_SCALE   = 16
PORT_BURST_SCALE  = 256

# -----------------------------------------------------------------------------
# Status words
# -----------------------------------------------------------------------------

TYPE_BIT = 23

CHARGE_FIELDS = {
    "TYPE":  (23, 1),
    "RSVD":  (21, 2),
    "QUEUE": (11, 10),
    "EVC":   (3, 8),
    "QELIG": (2, 1),
    "EELIG": (1, 1),
    "PELIG": (0, 1),
}

SWEEP_FIELDS = {
    "TYPE":  (23, 1),
    "RSVD":  (18, 5),
    "ROW":   (10, 8),
    "QELIG": (6, 4),
    "EELIG": (5, 1),
    "PORT":  (1, 4),
    "PELIG": (0, 1),
}


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed32(value):
    value &= WORD_MASK
    return value - (1 << 32) if value >> 31 else value


def charge_word(queue, evc, queue_eligible, evc_eligible, port_eligible):
    return (queue << 11) | (evc << 3) | (int(queue_eligible) << 2) | (int(evc_eligible) << 1) | int(port_eligible)


def sweep_word(row, queue_eligible_bits, evc_eligible, port, port_eligible):
    return (1 << TYPE_BIT) | (row << 10) | (queue_eligible_bits << 6) | (int(evc_eligible) << 5) | (port << 1) | int(port_eligible)


def word_fields(word):
    layout = SWEEP_FIELDS if bits(word, TYPE_BIT, 1) else CHARGE_FIELDS
    return {name: bits(word, low, width) for name, (low, width) in layout.items()}


def differing_fields(expected, seen):
    if bits(expected, TYPE_BIT, 1) != bits(seen, TYPE_BIT, 1):
        return ["TYPE"]
    expected_fields = word_fields(expected)
    seen_fields = word_fields(seen)
    return [name for name in expected_fields if expected_fields[name] != seen_fields[name]]


# -----------------------------------------------------------------------------
# Operations
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class Charge:
    queue: int
    evc: int
    port: int
    length: int


@dataclass(frozen=True)
class Refill:
    row: int


@dataclass(frozen=True)
class Access:
    write: bool
    table: int
    row: int
    data: int = 0


def slot_order(operations):
    ordered = sorted(operations, key=lambda item: item[0])
    for before, after in zip(ordered, ordered[1:]):
        if before[0] == after[0]:
            raise ValueError(f"two operations at slot edge {before[0]}")
    return ordered


# -----------------------------------------------------------------------------
# Buckets
# -----------------------------------------------------------------------------

@dataclass
class Bucket:
    scale: int
    credit: int = 0
    rate: int = 0
    burst: int = 0

    @property
    def limit(self):
        return self.scale * self.burst

    @property
    def eligible(self):
        return self.credit > 0

    def charge(self, amount):
        self.credit = max(self.credit - amount, CREDIT_MIN)

    def refill(self):
        self.credit = min(self.credit + self.rate, self.limit)


# -----------------------------------------------------------------------------
# Shaper
# -----------------------------------------------------------------------------

class Shaper:
    def __init__(self, revision=1, banks=BANKS):
        if revision not in REVISIONS:
            raise ValueError(f"no revision {revision}")
        if banks not in BANK_COUNTS:
            raise ValueError(f"no build with {banks} banks")
        self.revision = revision
        self.banks = banks
        self.reset()

    def reset(self):
        self.committed = [Bucket(QUEUE_BURST_SCALE) for _ in range(QUEUES)]
        self.peak = [Bucket(QUEUE_BURST_SCALE) for _ in range(QUEUES)]
        self.evcs = [Bucket(EVC_BURST_SCALE) for _ in range(EVCS)]
        self.ports = [Bucket(PORT_BURST_SCALE) for _ in range(PORTS)]
        self.overhead = [0] * PORTS
        self.sweep_row = 0
        self.last_edge = None

    def queue_present(self, queue):
        return queue // ROWS < self.banks

    def queue_eligible(self, queue):
        return self.queue_present(queue) and self.committed[queue].eligible and self.peak[queue].eligible

    # Charges and refills

    def overhead_bytes(self, port):
        overhead = self.overhead[port]
        if self.revision >= SIGNED_OVERHEAD_REVISION and overhead >> 7:
            return overhead - (1 << 8)
        return overhead

    def charge_cost(self, port, length):
        return 16 * max(length + self.overhead_bytes(port), 0)

    def charge(self, queue, evc, port, length):
        if not (0 <= queue < QUEUES and 0 <= evc < EVCS and 0 <= port < PORTS and 0 <= length <= MAX_LENGTH):
            raise ValueError(f"charge out of range: queue {queue} evc {evc} port {port} length {length}")

        amount = self.charge_cost(port, length)
        buckets = [self.evcs[evc], self.ports[port]]
        if self.queue_present(queue):
            buckets += [self.committed[queue], self.peak[queue]]
        for bucket in buckets:
            bucket.charge(amount)

        return charge_word(queue, evc, self.queue_eligible(queue), self.evcs[evc].eligible, self.ports[port].eligible)

    def refill(self, row):
        if not 0 <= row < ROWS:
            raise ValueError(f"refill row out of range: {row}")

        queues = [bank * ROWS + row for bank in range(self.banks)]
        port = row % PORTS
        for queue in queues:
            self.committed[queue].refill()
            self.peak[queue].refill()
        self.evcs[row].refill()
        self.ports[port].refill()
        self.sweep_row = (row + 1) % ROWS

        queue_eligible_bits = 0
        for bank, queue in enumerate(queues):
            queue_eligible_bits |= int(self.queue_eligible(queue)) << bank
        return sweep_word(row, queue_eligible_bits, self.evcs[row].eligible, port, self.ports[port].eligible)

    # Configuration tables

    def write(self, table, row, data):
        row %= TABLE_ROWS[table]
        low = data & WORD_MASK
        high = (data >> 32) & WORD_MASK

        if table in (QUEUE_COMMITTED, QUEUE_PEAK, QUEUE_PARAMETERS) and not self.queue_present(row):
            return
        if table == QUEUE_COMMITTED:
            self.committed[row].credit = signed32(low)
        elif table == QUEUE_PEAK:
            self.peak[row].credit = signed32(low)
        elif table == QUEUE_PARAMETERS:
            self.committed[row].rate = bits(low, 0, 16)
            self.committed[row].burst = bits(low, 16, 16)
            self.peak[row].rate = bits(high, 0, 16)
            self.peak[row].burst = bits(high, 16, 16)
        elif table == EVC_CREDIT:
            self.evcs[row].credit = signed32(low)
        elif table == EVC_PARAMETERS:
            self.evcs[row].rate = bits(low, 0, 24)
            self.evcs[row].burst = bits(high, 0, 24)
        elif table == PORT_CREDIT:
            self.ports[row].credit = signed32(low)
        elif table == PORT_PARAMETERS:
            self.ports[row].rate = bits(low, 0, 16)
            self.ports[row].burst = bits(low, 16, 16)
        else:
            self.overhead[row] = bits(low, 0, 8)

    def read(self, table, row):
        row %= TABLE_ROWS[table]
        high = 0

        if table in (QUEUE_COMMITTED, QUEUE_PEAK, QUEUE_PARAMETERS) and not self.queue_present(row):
            return 0
        if table == QUEUE_COMMITTED:
            low = self.committed[row].credit & WORD_MASK
        elif table == QUEUE_PEAK:
            low = self.peak[row].credit & WORD_MASK
        elif table == QUEUE_PARAMETERS:
            low = (self.committed[row].burst << 16) | self.committed[row].rate
            high = (self.peak[row].burst << 16) | self.peak[row].rate
        elif table == EVC_CREDIT:
            low = self.evcs[row].credit & WORD_MASK
        elif table == EVC_PARAMETERS:
            low = self.evcs[row].rate
            high = self.evcs[row].burst
        elif table == PORT_CREDIT:
            low = self.ports[row].credit & WORD_MASK
        elif table == PORT_PARAMETERS:
            low = (self.ports[row].burst << 16) | self.ports[row].rate
        else:
            low = self.overhead[row]

        return (high << 32) | low

    # Operations in slot order

    def perform(self, edge, operation):
        if self.last_edge is not None and edge <= self.last_edge:
            raise ValueError(f"slot edge {edge} is not after slot edge {self.last_edge}")
        self.last_edge = edge

        if isinstance(operation, Charge):
            return self.charge(operation.queue, operation.evc, operation.port, operation.length)
        if isinstance(operation, Refill):
            return self.refill(operation.row)
        if not 0 <= operation.table < len(TABLE_ROWS):
            raise ValueError(f"no table {operation.table}")
        if operation.write:
            self.write(operation.table, operation.row, operation.data)
            return None
        return self.read(operation.table, operation.row)
