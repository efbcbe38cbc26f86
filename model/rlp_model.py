# ============================================================================
# rlp_model.py: reference model of rlp_top
# ============================================================================

from collections import deque
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes and formats
# ----------------------------------------------------------------------------

PARTITIONS = 64
PARTITIONS_PER_SLICE = 16
TABLE_WORDS = 1024
ENTRIES = 21
CODE_LIMIT = 21504
MAX_LENGTH = 65535
RUN_BITS = 80
WORDS_PER_PAGE = 8
COUNTER_MASK = 0xFFFF_FFFF

# the low byte is the layout revision
ID_VALUE = 0x524C_5003

# register map
ID = 0x00
SCRATCH = 0x01
STATUS = 0x10
CLEAR = 0x11
LUT_INDEX = 0x12
LUT_CMD = 0x13
LUT_WDATA = (0x14, 0x15, 0x16, 0x17)
LUT_RDATA = (0x18, 0x19, 0x1A, 0x1B)
ROWS_CODE_ERROR = 0x20
ROWS_PARTITION_ERROR = 0x21
ROWS_LEFTOVER_KEY = 0x22
ROWS_LEFTOVER_PAYLOAD = 0x23
ZERO_RUNS = 0x24
BATCHES = 0x25
PAGE_WORDS = 0x26
PAGE_STALLS = 0x27

# clk_core edges from a port event to its count, and from CLEAR to the
# clear of the page counters
PAGE_COUNT_DELAY = 4

COUNTER_NAMES = (
    "code_errors",
    "partition_errors",
    "leftover_key",
    "leftover_payload",
    "zero_runs",
    "batches",
)


# ----------------------------------------------------------------------------
# Stream runs
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class KeyRun:
    code: int
    length: int
    last: bool = False

    def __post_init__(self):
        if not (0 <= self.code <= 0xFFFF and 0 <= self.length <= MAX_LENGTH):
            raise ValueError(f"key run out of range: {self}")

    def tdata(self):
        return (self.length << 16) | self.code


@dataclass(frozen=True)
class PayloadRun:
    value: int
    length: int
    last: bool = False

    def __post_init__(self):
        if not (0 <= self.value < 1 << 64 and 0 <= self.length <= MAX_LENGTH):
            raise ValueError(f"payload run out of range: {self}")

    def tdata(self):
        return (self.length << 64) | self.value


# ----------------------------------------------------------------------------
# Page word
# ----------------------------------------------------------------------------

def encode_word(runs, flush, index):
    word = 0
    for position, (value, length) in enumerate(runs):
        word |= value << (RUN_BITS * position)
        word |= length << (RUN_BITS * position + 64)
    word |= len(runs) << 240
    word |= int(flush) << 242
    word |= index << 243
    return word


def decode_word(word):
    count = (word >> 240) & 0x3
    runs = []
    for position in range(count):
        value = (word >> (RUN_BITS * position)) & ((1 << 64) - 1)
        length = (word >> (RUN_BITS * position + 64)) & 0xFFFF
        runs.append((value, length))
    flush = bool((word >> 242) & 1)
    index = (word >> 243) & 0x7
    return runs, flush, index


def page_last(word):
    _, flush, index = decode_word(word)
    return flush or index == WORDS_PER_PAGE - 1


# ----------------------------------------------------------------------------
# Lookup table
# ----------------------------------------------------------------------------

def word_position(code):
    return code // ENTRIES, code % ENTRIES


def table_entry(word, entry):
    return (word >> (6 * entry)) & 0x3F


def set_table_entry(word, entry, partition):
    shift = 6 * entry
    return (word & ~(0x3F << shift)) | ((partition & 0x3F) << shift)


# ----------------------------------------------------------------------------
# Run writer
# ----------------------------------------------------------------------------

class RunWriter:
    def __init__(self):
        self.held = None
        self.runs = []
        self.index = 0

    def piece(self, value, length):
        if self.held is not None:
            held_value, held_length = self.held
            if held_value == value and held_length + length <= MAX_LENGTH:
                self.held = (value, held_length + length)
                return []
        words = []
        if self.held is not None:
            words = self._close_run(self.held)
        self.held = (value, length)
        return words

    def flush(self):
        if self.held is None:
            return []
        self.runs.append(self.held)
        self.held = None
        return [self._close_word(True)]

    def _close_run(self, run):
        self.runs.append(run)
        if len(self.runs) == 3:
            return [self._close_word(False)]
        return []

    def _close_word(self, flush):
        word = encode_word(self.runs, flush, self.index)
        self.runs = []
        self.index = 0 if flush else (self.index + 1) % WORDS_PER_PAGE
        return word


# ----------------------------------------------------------------------------
# Page-port counters
# ----------------------------------------------------------------------------

class PageCounters:
    """PAGE_WORDS and PAGE_STALLS, advanced by one call of edge() per clk_core edge."""

    def __init__(self):
        self.words = 0
        self.stalls = 0
        self._clear_next = False
        self._pipeline = deque([(False, False, False)] * PAGE_COUNT_DELAY)

    def clear(self):
        """A CLEAR that takes effect at the next edge."""
        self._clear_next = True

    def edge(self, valid, ready):
        word, stall, clear = self._pipeline.popleft()
        if clear:
            self.words = 0
            self.stalls = 0
        else:
            self.words = (self.words + word) & COUNTER_MASK
            self.stalls = (self.stalls + stall) & COUNTER_MASK
        self._pipeline.append((bool(valid and ready), bool(valid and not ready), self._clear_next))
        self._clear_next = False

    def settle(self):
        for _ in range(PAGE_COUNT_DELAY):
            self.edge(False, False)


# ----------------------------------------------------------------------------
# Partitioner
# ----------------------------------------------------------------------------

@dataclass
class Counters:
    code_errors: int = 0
    partition_errors: int = 0
    leftover_key: int = 0
    leftover_payload: int = 0
    zero_runs: int = 0
    batches: int = 0

    def add(self, name, amount):
        setattr(self, name, (getattr(self, name) + amount) & COUNTER_MASK)

    def as_tuple(self):
        return tuple(getattr(self, name) for name in COUNTER_NAMES)


@dataclass
class Segment:
    """Words of every partition between two core resets."""
    words: list = field(default_factory=lambda: [[] for _ in range(PARTITIONS)])
    cut_by_reset: bool = False


class Partitioner:
    def __init__(self, writers=PARTITIONS_PER_SLICE):
        if not 12 <= writers <= PARTITIONS_PER_SLICE:
            raise ValueError("writers per slice must be 12 to 16")
        self.writers = writers
        self.table = {}
        self.scratch = 0
        self.pieces = 0
        self.segments = [Segment()]
        self._reset_core_state()

    def _reset_core_state(self):
        self.run_writers = [RunWriter() for _ in range(PARTITIONS)]
        self.counters = Counters()
        self.page = PageCounters()
        self.batch_error = False
        self.row_error = False
        self.lut_index = 0
        self.lut_wdata = [0, 0, 0, 0]
        self.lut_rdata = [0, 0, 0, 0]

    # table
    def write_table(self, index, word):
        self.table[index % TABLE_WORDS] = word & ((1 << 128) - 1)

    def read_table(self, index):
        index %= TABLE_WORDS
        if index not in self.table:
            raise KeyError(f"table word {index} was never written")
        return self.table[index]

    def partition_of(self, code):
        """Returns the partition, or the name of the counter that takes the rows."""
        if code >= CODE_LIMIT:
            return "code_errors"
        word_index, entry = word_position(code)
        partition = table_entry(self.read_table(word_index), entry)
        if partition % PARTITIONS_PER_SLICE >= self.writers:
            return "partition_errors"
        return partition

    # streams
    def run_batch(self, key_runs, payload_runs):
        """Both lists hold one batch: the runs up to and including the TLAST run."""
        for runs in (key_runs, payload_runs):
            if not runs or not runs[-1].last or any(run.last for run in runs[:-1]):
                raise ValueError("a batch ends with its only TLAST run")
        key_queue = list(key_runs)
        payload_queue = list(payload_runs)
        key = None
        payload = None
        key_done = False
        payload_done = False

        while not (key_done and payload_done):
            # take the next run of each stream
            if key is None and not key_done:
                run = key_queue.pop(0)
                if run.length == 0:
                    self.counters.add("zero_runs", 1)
                    key_done = run.last
                    continue
                key = [run, run.length, self.partition_of(run.code)]
            if payload is None and not payload_done:
                run = payload_queue.pop(0)
                if run.length == 0:
                    self.counters.add("zero_runs", 1)
                    payload_done = run.last
                    continue
                payload = [run, run.length]

            # one piece
            if key is not None and payload is not None:
                length = min(key[1], payload[1])
                target = key[2]
                if isinstance(target, str):
                    # rows of a code or partition error, never zero here
                    self.counters.add(target, length)
                    self.row_error = True
                else:
                    self.pieces += 1
                    self._issue(target, payload[0].value, length)
                key[1] -= length
                payload[1] -= length
                if key[1] == 0:
                    key_done = key[0].last
                    key = None
                if payload[1] == 0:
                    payload_done = payload[0].last
                    payload = None
                continue

            # one stream has ended its batch: discard the other's rows
            if key_done:
                rows = payload[1] if payload is not None else 0
                payload = None
                rows += self._discard(payload_queue)
                payload_done = True
                self._leftover("leftover_payload", rows)
            else:
                rows = key[1] if key is not None else 0
                key = None
                rows += self._discard(key_queue)
                key_done = True
                self._leftover("leftover_key", rows)

        self._flush()

    def _discard(self, queue):
        rows = 0
        while queue:
            run = queue.pop(0)
            if run.length == 0:
                self.counters.add("zero_runs", 1)
            rows += run.length
        return rows

    def _leftover(self, name, rows):
        if rows:
            self.counters.add(name, rows)
            self.batch_error = True

    def _issue(self, partition, value, length):
        for word in self.run_writers[partition].piece(value, length):
            self.segments[-1].words[partition].append(word)

    def _flush(self):
        for partition, writer in enumerate(self.run_writers):
            for word in writer.flush():
                self.segments[-1].words[partition].append(word)
        self.counters.add("batches", 1)

    # resets
    def core_reset(self):
        self.segments[-1].cut_by_reset = True
        self.segments.append(Segment())
        self._reset_core_state()

    def register_reset(self):
        self.scratch = 0

    # register port
    def read_register(self, address):
        if address == ID:
            return ID_VALUE
        if address == SCRATCH:
            return self.scratch
        if address == STATUS:
            return 1 | (int(self.batch_error) << 1) | (int(self.row_error) << 2)
        if address == LUT_INDEX:
            return self.lut_index
        if address in LUT_WDATA:
            return self.lut_wdata[LUT_WDATA.index(address)]
        if address in LUT_RDATA:
            return self.lut_rdata[LUT_RDATA.index(address)]
        if ROWS_CODE_ERROR <= address <= BATCHES:
            return self.counters.as_tuple()[address - ROWS_CODE_ERROR]
        if address == PAGE_WORDS:
            return self.page.words
        if address == PAGE_STALLS:
            return self.page.stalls
        return 0

    def write_register(self, address, data):
        data &= 0xFFFF_FFFF
        if address == SCRATCH:
            self.scratch = data
        elif address == CLEAR:
            self.counters = Counters()
            self.page.clear()
            self.batch_error = False
            self.row_error = False
        elif address == LUT_INDEX:
            self.lut_index = data & 0x3FF
        elif address in LUT_WDATA:
            self.lut_wdata[LUT_WDATA.index(address)] = data
        elif address == LUT_CMD:
            if data & 1:
                word = sum(part << (32 * slot) for slot, part in enumerate(self.lut_wdata))
                self.write_table(self.lut_index, word)
            elif data & 2:
                word = self.read_table(self.lut_index)
                self.lut_rdata = [(word >> (32 * slot)) & 0xFFFF_FFFF for slot in range(4)]

    # results
    def words(self, partition, segment=-1):
        return self.segments[segment].words[partition]
