"""Untimed model of the unit at its ports."""

from . import rfc_codec

MASK64 = (1 << 64) - 1

WORD_COLUMNS = 480
BLOCK_COLUMNS = 960
BANKS = 8
SLOTS = 17
LOCAL_COLUMNS = 60
BAND_ROWS = 16
BEATS_PER_ROW = 240
ID_VALUE = 0x52464301

# Top registers
REG_ID = 0x00
REG_COMMAND = 0x01
REG_FILL_BASE = 0x02
REG_ROW_PITCH = 0x03
REG_FRAME_ROWS = 0x04
REG_DRAIN_BASE0 = 0x05
REG_DRAIN_BASE1 = 0x06
REG_DRAIN_CONTROL = 0x07
REG_FLUSH_TIMEOUT = 0x08
REG_BAND_STATUS = 0x09
REG_FETCH_ERRORS = 0x0A
REG_WB_DROPS = 0x0B
REG_AXI_ERRORS = 0x0C
REG_DRAIN_STATUS = 0x0D

# Bank registers
REG_FETCH_COUNT = 0x00
REG_FILL_COUNT = 0x01
REG_ENCODE_COUNT = 0x02
REG_FLUSH_COUNT = 0x03
REG_STATUS = 0x04

WRITABLE_MASKS = {
    REG_FILL_BASE: 0x7FFFFFFF,
    REG_ROW_PITCH: 0xFFFF,
    REG_FRAME_ROWS: 0x3FF,
    REG_DRAIN_BASE0: 0x7FFFFFFF,
    REG_DRAIN_BASE1: 0x7FFFFFFF,
    REG_DRAIN_CONTROL: 0x103FF,
    REG_FLUSH_TIMEOUT: 0xFF,
}
RESET_VALUES = {register: 0 for register in WRITABLE_MASKS}
RESET_VALUES[REG_FLUSH_TIMEOUT] = 32


# REFERENCE FRAME CONTENT
def mix64(value):
    """SplitMix64 finaliser, used to fill the bench's memory with codes."""
    value = (value + 0x9E3779B97F4A7C15) & MASK64
    value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
    return value ^ (value >> 31)


def reference_block(address):
    """Block code that the bench's memory holds at the 8-byte slot of byte `address`.

    min is at least 1 and max is at least min, so no decoded pixel is zero and an error return
    (all zeros) can be told from data.
    """
    hashed = mix64((address >> 3) & ((1 << 37) - 1))
    minimum = 1 + (hashed & 0x3FF) % 1023
    span_class = (hashed >> 10) & 7
    if span_class == 0:
        span = 0
    elif span_class == 1:
        span = min(((hashed >> 13) & 0x7F) % 8, 1023 - minimum)
    else:
        span = ((hashed >> 20) & 0x3FF) % (1024 - minimum)
    maximum = minimum + span
    mode = (hashed >> 30) & 3
    indices = (hashed >> 32) & 0xFFFFFFFF
    return minimum | (maximum << 10) | (mode << 20) | (indices << 22)


def reference_word(address):
    return reference_block(address) | (reference_block(address + 8) << 64)


def fetch_return(word):
    return rfc_codec.pack_pixels(rfc_codec.word_pixels(word))


# UNIT
class Unit:
    def __init__(self, candidates=4):
        self.candidates = candidates
        self.core_reset()

    def core_reset(self):
        self.registers = dict(RESET_VALUES)
        self.band_top = 0
        self.loaded_rows = 0
        self.advance_pending = False
        self.slots = {}
        self.fetch_errors = 0
        self.wb_drops = 0
        self.read_errors = 0
        self.write_errors = 0
        self.last_bresp = 0
        self.fetch_count = [0] * BANKS
        self.fill_count = [0] * BANKS
        self.encode_count = [0] * BANKS
        self.in_flight = [[], []]
        self.memory = {}
        self.read_memory = reference_word

    def ring_reset(self):
        """Core registers and band state keep their values."""

    # Registers
    def byte_pitch(self):
        return self.registers[REG_ROW_PITCH] * 512

    def drain_base(self, frame):
        register = REG_DRAIN_BASE1 if frame else REG_DRAIN_BASE0
        return self.registers[register] * 512

    def drain_window(self):
        return self.registers[REG_DRAIN_CONTROL] & 0x3FF

    def drain_frame(self):
        return (self.registers[REG_DRAIN_CONTROL] >> 16) & 1

    def read_top(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address in WRITABLE_MASKS:
            return self.registers[address]
        if address == REG_BAND_STATUS:
            return (self.band_top | (self.loaded_rows << 10) | (int(self.advance_pending) << 21)
                    | (int(self.fill_busy()) << 22))
        if address == REG_FETCH_ERRORS:
            return self.fetch_errors & 0xFFFFFFFF
        if address == REG_WB_DROPS:
            return self.wb_drops & 0xFFFFFFFF
        if address == REG_AXI_ERRORS:
            return (self.read_errors & 0xFFFF) | ((self.write_errors & 0xFFFF) << 16)
        if address == REG_DRAIN_STATUS:
            return (len(self.in_flight[0]) & 0xFFF) | ((len(self.in_flight[1]) & 0xFFF) << 12) \
                | (self.last_bresp << 24)
        return 0

    def write_top(self, address, value):
        if address in WRITABLE_MASKS:
            self.registers[address] = value & WRITABLE_MASKS[address]
        elif address == REG_COMMAND:
            if value & 1:
                self.frame_start()
            if value & 2:
                self.advance_pending = True
                self.try_advance()

    def read_bank(self, bank, address):
        counters = {
            REG_FETCH_COUNT: self.fetch_count[bank],
            REG_FILL_COUNT: self.fill_count[bank],
            REG_ENCODE_COUNT: self.encode_count[bank],
        }
        if address in counters:
            return counters[address] & 0xFFFFFFFF
        if address == REG_FLUSH_COUNT:
            # Which halves pair in the packer depends on timing, so the model cannot give this count
            raise NotImplementedError("flush count depends on timing")
        return 0

    def ring_packet(self, packet):
        """Pass a 6-byte packet through the nine nodes and return it as it leaves."""
        header, address = packet[0], packet[1]
        data = int.from_bytes(bytes(packet[2:6]), "little")
        done = (header >> 5) & 1
        write = (header >> 4) & 1
        hop = header & 0xF
        for node in range(BANKS + 1):
            if done:
                break
            if hop != 0:
                hop -= 1
                continue
            if node == 0:
                if write:
                    self.write_top(address, data)
                else:
                    data = self.read_top(address)
            elif not write:
                data = self.read_bank(node - 1, address)
            done = 1
        header = (done << 5) | (write << 4) | hop
        return [header, address] + list(data.to_bytes(4, "little"))

    # Band control and fill
    def frame_start(self):
        self.band_top = 0
        self.loaded_rows = 0
        self.advance_pending = False

    def fill_busy(self):
        return self.next_row_allowed()

    def next_row_allowed(self):
        row = self.loaded_rows
        return row < self.registers[REG_FRAME_ROWS] and row <= self.band_top + BAND_ROWS

    def load_next_row(self):
        row = self.loaded_rows
        base = self.registers[REG_FILL_BASE] * 512 + row * self.byte_pitch()
        for column in range(WORD_COLUMNS):
            bank = column % BANKS
            self.slots[(bank, row % SLOTS, column // BANKS)] = self.read_memory(base + 16 * column)
            self.fill_count[bank] += 1
        self.loaded_rows = row + 1

    def fill(self):
        """Load every row the fill engine may load, taking pending advances as they become due."""
        while True:
            self.try_advance()
            if not self.next_row_allowed():
                break
            self.load_next_row()
        self.try_advance()

    def try_advance(self):
        limit = min(self.band_top + SLOTS, self.registers[REG_FRAME_ROWS])
        if self.advance_pending and self.loaded_rows >= limit:
            self.band_top += 1
            self.advance_pending = False

    def readable(self, row):
        return self.band_top <= row <= self.band_top + BAND_ROWS - 1 and row < self.loaded_rows

    # Fetch
    def fetch(self, request):
        """Return (320-bit pixels, error) for a 40-bit request."""
        row = request & 0x3FF
        column = (request >> 10) & 0x1FF
        bank = column % BANKS
        if (request >> 19) != 0 or column >= WORD_COLUMNS or not self.readable(row):
            self.fetch_errors += 1
            return 0, True
        self.fetch_count[bank] += 1
        word = self.slots[(bank, row % SLOTS, column // BANKS)]
        return fetch_return(word), False

    # Writeback and drain
    def pairs_in_packer(self, gap):
        """Whether a half pairs with a partner that reaches the bank gap cycles after it."""
        return gap <= self.registers[REG_FLUSH_TIMEOUT] + 1

    def extend_row(self, row6):
        window = self.drain_window()
        return (window + ((row6 - window) % 64)) % 1024

    def writeback(self, data):
        """Accept one 176-bit writeback port word; return its slot address or None if dropped."""
        pixels = rfc_codec.unpack_pixels(data & ((1 << 160) - 1))
        column = (data >> 160) & 0x3FF
        row6 = (data >> 170) & 0x3F
        if column >= BLOCK_COLUMNS:
            self.wb_drops += 1
            return None
        row = self.extend_row(row6)
        frame = self.drain_frame()
        code = rfc_codec.encode(pixels, self.candidates)
        address = self.drain_base(frame) + row * self.byte_pitch() + 8 * column
        self.encode_count[(column >> 1) % BANKS] += 1
        self.in_flight[frame].append((address, code))
        return address

    def drain(self, bresp=0):
        """Write every block in flight to memory, in acceptance order."""
        for frame in (0, 1):
            for address, code in self.in_flight[frame]:
                self.memory[address] = code
            self.in_flight[frame] = []
        self.last_bresp = bresp
