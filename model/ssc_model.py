"""Bit-exact reference model of the Bellingham-SSC engine."""

from collections import deque

TILES = 6
SLOTS = 6
SLOT_WORDS = 84
SRAM_WORDS = 512
LANES = 4
GROUPS = 12
LOCAL_ROWS = 7
ROWS = 42
COLUMNS = 48
SENSORS = 18
STATES = 30
COMMANDS = 12
GRID_POINTS = 4
BANKS = 2

TYPE_REFILL = 1
TYPE_MAP = 2
TYPE_STATE_CLEAR = 3
TYPE_ERROR_CLEAR = 4

FLAG_FORMAT = 1
FLAG_RANGE = 2
FLAG_IN_USE = 4
FLAG_MAP = 8
ALL_FLAGS = 15

HEADER = "header"
REFILL = "refill"
DROP = "drop"


class ModelError(Exception):
    """The model was asked for an outcome that the specification leaves undefined."""


# Arithmetic

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_shift(value, shift):
    if value < 0:
        return (value + (1 << (shift - 1)) - 1) >> shift
    return (value + (1 << (shift - 1))) >> shift


def row_sum(coefficients, operands):
    acc = 0
    for k in range(GROUPS):
        group = 0
        for lane in range(LANES):
            column = LANES * k + lane
            group += coefficients[column] * operands[column]
        acc = saturate(acc + group, 48)
    return acc


def blend(sums, weights):
    total = 0
    for weight, value in zip(weights, sums):
        total += weight * value
    return saturate(round_shift(total, 30), 20)


def compute_rows(coefficients, weights, operands):
    """coefficients[g][r] is the 48-entry row r of grid point g."""
    outputs = []
    for row in range(ROWS):
        sums = [row_sum(coefficients[g][row], operands) for g in range(GRID_POINTS)]
        outputs.append(blend(sums, weights))
    return outputs


# Words and packets

def pack_word(coefficients):
    word = 0
    for lane, value in enumerate(coefficients):
        word |= (value & 0xFFFF) << (16 * lane)
    return word


def unpack_word(word):
    return [to_signed(word >> (16 * lane), 16) for lane in range(LANES)]


def slot_payload(matrix, tile):
    """The 84 payload words that hold the rows of one tile for one grid point."""
    words = []
    for j in range(LOCAL_ROWS):
        row = matrix[6 * j + tile]
        for k in range(GROUPS):
            words.append(pack_word(row[LANES * k:LANES * k + LANES]))
    return words


def refill_header(tile, slot):
    return (TYPE_REFILL << 60) | ((tile & 7) << 56) | ((slot & 7) << 52)


def refill_packet(tile, slot, matrix):
    return [refill_header(tile, slot)] + slot_payload(matrix, tile)


def map_header(bank, slots):
    word = (TYPE_MAP << 60) | ((bank & 1) << 48)
    for g, slot in enumerate(slots):
        word |= (slot & 7) << (4 * g)
    return word


def state_clear_header():
    return TYPE_STATE_CLEAR << 60


def error_clear_header(mask=0):
    return (TYPE_ERROR_CLEAR << 60) | (mask & ALL_FLAGS)


# Engine

class Sample:
    __slots__ = ("index", "bank", "weights", "sensors")

    def __init__(self, index, bank, weights, sensors):
        if bank not in (0, 1):
            raise ValueError("bank must be 0 or 1")
        if len(weights) != GRID_POINTS or len(sensors) != SENSORS:
            raise ValueError("a sample has 4 weights and 18 sensor words")
        for weight in weights:
            if not 0 <= weight < (1 << 17):
                raise ValueError("weight out of range: %d" % weight)
        for value in sensors:
            if not -(1 << 19) <= value < (1 << 19):
                raise ValueError("sensor word out of range: %d" % value)
        self.index = index
        self.bank = bank
        self.weights = tuple(weights)
        self.sensors = tuple(sensors)


_results = {}


def _bit(tile, slot):
    return 1 << (tile * SLOTS + slot)


class Engine:
    """One engine, stepped by events.

    The fine-grained events (accept, decode, select, start, finish and the
    resets) can be applied in any order that the ports allow.  The
    script-order calls (packet and sample) apply them in the order of a
    script and start a waiting sample as soon as its map is ready.
    """

    def __init__(self):
        self.sram = [[None] * SRAM_WORDS for _ in range(TILES)]
        self._shared = [False] * TILES
        self.fifo = []
        self.in_packet = False
        self.discard = False
        self.queue = deque()
        self.last_start = None
        self._clear_compute()

    def _clear_compute(self):
        self.decoder = HEADER
        self.refill_tile = 0
        self.refill_slot = 0
        self.refill_count = 0
        self.valid = 0
        self.stale = 0
        self.maps = ((0, 0, 0, 0), (0, 0, 0, 0))
        self.map_valid = 0
        self.errors = 0
        self.states = (0,) * STATES
        self.clear_pending = False
        self.last_bank = None
        self.running = None
        self.fill = None

    def clone(self):
        other = Engine.__new__(Engine)
        other.__dict__.update(self.__dict__)
        other.sram = list(self.sram)
        other.fifo = list(self.fifo)
        other.queue = deque(self.queue)
        self._shared = [True] * TILES
        other._shared = [True] * TILES
        return other

    def key(self):
        """Everything that can change a later outcome, for comparing engines."""
        contents = []
        for tile in range(TILES):
            words = self.sram[tile]
            for slot in range(SLOTS):
                keep = self.valid & _bit(tile, slot)
                if self.decoder == REFILL and tile == self.refill_tile and slot == self.refill_slot:
                    keep = True
                if keep:
                    contents.append(tuple(words[SLOT_WORDS * slot:SLOT_WORDS * slot + SLOT_WORDS]))
                else:
                    contents.append(None)
        fill = None
        if self.fill is not None:
            fill = self.fill.index
        return (self.decoder, self.refill_tile, self.refill_slot, self.refill_count, self.valid, self.stale,
                self.maps, self.map_valid, self.errors, self.states, self.clear_pending, self.last_bank,
                self.running, fill, tuple(self.fifo), self.in_packet, self.discard,
                tuple(sample.index for sample in self.queue), tuple(contents))

    @property
    def stat_error(self):
        return self.errors

    # SRAM

    def _write(self, tile, address, value):
        if self._shared[tile]:
            self.sram[tile] = list(self.sram[tile])
            self._shared[tile] = False
        self.sram[tile][address] = value

    def _forget_slot(self, tile, slot):
        base = SLOT_WORDS * slot
        for offset in range(SLOT_WORDS):
            self._write(tile, base + offset, None)

    # Slot and bank status

    def slot_valid(self, tile, slot):
        return bool(self.valid & _bit(tile, slot))

    def slot_stale(self, tile, slot):
        return bool(self.stale & _bit(tile, slot))

    def banks_in_use(self):
        banks = set()
        if self.running is not None:
            banks.add(self.running)
        if self.last_bank is not None:
            other_selected = self.fill is not None and self.fill.bank != self.last_bank
            if not (self.running is None and other_selected):
                banks.add(self.last_bank)
        if self.fill is not None and self.map_valid >> self.fill.bank & 1:
            banks.add(self.fill.bank)
        return banks

    def slots_in_use(self):
        slots = set()
        for bank in self.banks_in_use():
            slots.update(self.maps[bank])
        return slots

    def map_ready(self, bank):
        if not self.map_valid >> bank & 1:
            return False
        for slot in self.maps[bank]:
            for tile in range(TILES):
                if not self.slot_valid(tile, slot):
                    return False
        return True

    # Fabric side and FIFO

    def accept(self, data, last):
        """A word accepted at the refill port."""
        if not 0 <= data < (1 << 64):
            raise ValueError("refill word out of range")
        in_packet = not last
        if self.discard:
            if last:
                self.discard = False
        else:
            self.fifo.append((data, bool(last)))
        self.in_packet = in_packet

    def decode(self):
        data, last = self.fifo.pop(0)
        self._decode(data, last)

    def drain(self):
        while self.fifo:
            self.decode()

    # Decoder

    def _flag(self, flag, last):
        self.errors |= flag
        self.decoder = HEADER if last else DROP

    def _decode(self, data, last):
        if self.decoder == DROP:
            if last:
                self.decoder = HEADER
            return

        if self.decoder == REFILL:
            tile = self.refill_tile
            slot = self.refill_slot
            self._write(tile, SLOT_WORDS * slot + self.refill_count, data)
            self.refill_count += 1
            if self.refill_count == SLOT_WORDS:
                if last:
                    self.valid |= _bit(tile, slot)
                    self.decoder = HEADER
                else:
                    self._flag(FLAG_FORMAT, last)
            elif last:
                self._flag(FLAG_FORMAT, last)
            return

        kind = data >> 60
        if kind == TYPE_REFILL:
            self._refill_header(data, last)
        elif kind in (TYPE_MAP, TYPE_STATE_CLEAR, TYPE_ERROR_CLEAR):
            if not last:
                self._flag(FLAG_FORMAT, last)
            elif kind == TYPE_MAP:
                self._map_write(data)
            elif kind == TYPE_STATE_CLEAR:
                self.clear_pending = True
            else:
                self._error_clear(data)
        else:
            self._flag(FLAG_FORMAT, last)

    def _refill_header(self, data, last):
        tile = (data >> 56) & 7
        slot = (data >> 52) & 7

        # A header that carries refill_last is a refill without payload, so it fails the length check first.
        if last:
            self._flag(FLAG_FORMAT, last)
            return
        if tile >= TILES or slot >= SLOTS:
            self._flag(FLAG_RANGE, last)
            return
        if slot in self.slots_in_use():
            self.stale |= _bit(tile, slot)
            self._flag(FLAG_IN_USE, last)
            return

        self.valid &= ~_bit(tile, slot)
        self.stale &= ~_bit(tile, slot)
        for bank in range(BANKS):
            if slot in self.maps[bank]:
                self.map_valid &= ~(1 << bank)
        self.decoder = REFILL
        self.refill_tile = tile
        self.refill_slot = slot
        self.refill_count = 0

    def _error_clear(self, data):
        mask = data & ALL_FLAGS

        # A zero mask clears every flag, as every error clear of releases 1.0 and 1.1 does.
        if mask == 0:
            mask = ALL_FLAGS
        self.errors &= ~mask

    def _map_write(self, data):
        bank = (data >> 48) & 1
        slots = tuple((data >> (4 * g)) & 7 for g in range(GRID_POINTS))

        if any(slot >= SLOTS for slot in slots):
            self.errors |= FLAG_RANGE
            return
        if bank in self.banks_in_use():
            self.errors |= FLAG_IN_USE
            return
        if len(set(slots)) != GRID_POINTS:
            self.errors |= FLAG_MAP
            return
        for slot in slots:
            for tile in range(TILES):
                if not self.slot_valid(tile, slot) or self.slot_stale(tile, slot):
                    self.errors |= FLAG_MAP
                    return

        maps = list(self.maps)
        maps[bank] = slots
        self.maps = tuple(maps)
        self.map_valid |= 1 << bank

    # Samples

    def select(self, sample):
        """The sample's first weight word enters the fill buffer and selects its bank."""
        if self.fill is not None:
            raise ModelError("the fill buffer is still occupied")
        self.fill = sample

    def can_start(self):
        return self.fill is not None and self.running is None and self.map_ready(self.fill.bank)

    def start(self):
        sample = self.fill
        bank = sample.bank
        slots = self.maps[bank]
        if not self.can_start():
            raise ModelError("start without a ready map or while an update runs")

        states = self.states
        if self.clear_pending:
            states = (0,) * STATES
            self.clear_pending = False

        blocks = []
        for tile in range(TILES):
            words = self.sram[tile]
            for slot in slots:
                block = tuple(words[SLOT_WORDS * slot:SLOT_WORDS * slot + SLOT_WORDS])
                if None in block:
                    raise ModelError("sample %d would read an undefined SRAM word" % sample.index)
                blocks.append(block)
        operands = sample.sensors + states
        key = (tuple(blocks), sample.weights, operands)
        outputs = _results.get(key)
        if outputs is None:
            outputs = self._compute(blocks, sample.weights, operands)
            if len(_results) > 4096:
                _results.clear()
            _results[key] = outputs

        self.states = outputs[COMMANDS:]
        self.running = bank
        self.last_bank = bank
        self.fill = None
        self.last_start = (sample, bank, slots)
        return outputs[:COMMANDS]

    @staticmethod
    def _compute(blocks, weights, operands):
        coefficients = [[None] * ROWS for _ in range(GRID_POINTS)]
        for tile in range(TILES):
            for g in range(GRID_POINTS):
                block = blocks[tile * GRID_POINTS + g]
                for j in range(LOCAL_ROWS):
                    row = []
                    for k in range(GROUPS):
                        row.extend(unpack_word(block[GROUPS * j + k]))
                    coefficients[g][6 * j + tile] = row
        outputs = compute_rows(coefficients, weights, operands)
        return tuple(outputs)

    def finish(self):
        """The running update has written back its last state."""
        self.running = None

    # Resets

    def reset_compute(self):
        self.fifo = []
        self.queue.clear()
        self._clear_compute()

        # Nothing in the SRAM may be used again before it is refilled.
        for tile in range(TILES):
            self.sram[tile] = [None] * SRAM_WORDS
            self._shared[tile] = False

        if self.in_packet:
            self.discard = True

    def reset_fabric(self):
        self.fifo = []
        self.in_packet = False
        self.discard = False
        if self.decoder == REFILL:
            self._forget_slot(self.refill_tile, self.refill_slot)
        self.decoder = HEADER

    def reset_both(self):
        self.reset_fabric()
        self.reset_compute()

    # Script order

    def packet(self, words):
        """Accept and decode one packet.  Returns the samples that started, with their commands."""
        for index, word in enumerate(words):
            self.accept(word, index == len(words) - 1)
        self.drain()
        return self.advance()

    def sample(self, index, bank, weights, sensors):
        self.queue.append(Sample(index, bank, weights, sensors))
        return self.advance()

    def advance(self):
        started = []
        while True:
            if self.fill is None and self.queue:
                self.select(self.queue.popleft())
            if self.fill is not None and self.map_ready(self.fill.bank):
                self.finish()
                sample = self.fill
                started.append((sample, self.start()))
                continue
            return started
