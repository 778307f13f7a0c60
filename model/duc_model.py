# Danube-duc reference model

import sys
from collections import deque
from typing import NamedTuple

POSITIONS = 1024
WORDS = 512
BANKS = 8
CARRIERS = 16
SIZES = (128, 256, 512, 1024)
MASK_WORDS = 256
SAMPLE_BEATS = 512
DISCARDED_BEATS = 128
COUNTER_LIMIT = 0xFFFF

EMPTY = 0
OPEN = 1
ENDED = 2

ID_VALUE = 0x44554301
CARRIER_FIELDS = 0x00FFFF31
COUNTER_OFFSETS = {
    0x020: "INACTIVE",
    0x024: "BEYOND",
    0x028: "LATE",
    0x02C: "EARLY_CLOSE",
    0x030: "RD_ERROR",
}


# Number formats

def saturate(value):
    return max(-32768, min(32767, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def mask_product(x, coefficient):
    return saturate((x * signed16(coefficient) + (1 << 14)) >> 15)


def pack_bin(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack_bin(value):
    return signed16(value), signed16(value >> 16)


def pack_word(low, high):
    return (pack_bin(*high) << 32) | pack_bin(*low)


def pack_beat(bins):
    return sum(pack_bin(i, q) << (32 * slot) for slot, (i, q) in enumerate(bins))


def unpack_beat(data):
    return [unpack_bin(data >> (32 * slot)) for slot in range(8)]


# Placement of bins

def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def bin_index(size, beat, slot):
    return bit_reverse(8 * beat + slot, size.bit_length() - 1)


def signed_frequency(k, size):
    return k if k < size // 2 else k - size


def position_of(offset, ks):
    return (4 * offset + ks) % POSITIONS


def bank_of(word):
    return (word & 7) ^ ((word >> 3) & 7) ^ ((word >> 6) & 7)


def row_of(word):
    return word >> 3


class Placement(NamedTuple):
    k: int
    ks: int
    position: int
    word: int
    half: int
    bank: int
    row: int


def place(size, offset, beat, slot):
    k = bin_index(size, beat, slot)
    ks = signed_frequency(k, size)
    position = position_of(offset, ks)
    word = position >> 1
    return Placement(k, ks, position, word, position & 1, bank_of(word), row_of(word))


# Carrier table entries

SIZE_CODES = {size: code for code, size in enumerate(SIZES)}


class Carrier(NamedTuple):
    path: int
    size: int
    offset: int
    mask_base: int


def carrier_register(path, size, offset, mask_base):
    return path | (SIZE_CODES[size] << 4) | (offset << 8) | (mask_base << 16)


def decode_carrier(value):
    return Carrier(value & 1, SIZES[(value >> 4) & 3], (value >> 8) & 0xFF, (value >> 16) & 0xFF)


class Item(NamedTuple):
    start: bool
    keep: bool
    end: bool
    path: int
    updates: tuple


class DucModel:
    """Transaction model of the block as seen at its ports and registers.

    Beats, register accesses, read requests and returned samples are applied
    in the order of the calls. Clears and bank writes take no time, so a swap
    happens as soon as its conditions hold.
    """

    def __init__(self):
        self.mask = [[0] * MASK_WORDS for _ in range(2)]
        self.reset()

    def reset(self):
        self.carriers = [0] * CARRIERS
        self.enable = 0
        self.active = 0
        self.staged_low = 0
        self.counters = {name: 0 for name in COUNTER_OFFSETS.values()}
        self.swaps = 0
        self.irq_status = 0
        self.irq_enable = 0

        # intake
        self.open_tag = None
        self.last_tag = None
        self.beat_count = [0] * CARRIERS

        # buffers[path][buffer][position] holds (I, Q)
        self.buffers = [[[(0, 0)] * POSITIONS for _ in range(2)] for _ in range(2)]
        self.fill_select = 0
        self.fill_state = EMPTY
        self.waiting = deque()

        # readout
        self.block_ready = [False, False]
        self.released = [True, True]
        self.requests = [0, 0]
        self.marked = [set(), set()]

        # discard gate
        self.sample_count = [None, None]

    # Registers

    def write_register(self, address, value):
        value &= 0xFFFFFFFF
        if address == 0x004:
            if value & 1:
                self.close()
            return "OKAY"
        if address == 0x00C:
            self.enable = value & 0xFFFF
            return "OKAY"
        if address == 0x014:
            self.irq_status &= ~value & 3
            return "OKAY"
        if address == 0x018:
            self.irq_enable = value & 3
            return "OKAY"
        if address in COUNTER_OFFSETS:
            self.counters[COUNTER_OFFSETS[address]] = 0
            return "OKAY"
        if address in (0x000, 0x008, 0x010, 0x034):
            return "OKAY"
        if 0x100 <= address < 0x140 and address % 4 == 0:
            carrier = (address - 0x100) // 4
            if (self.enable | self.active) >> carrier & 1:
                return "SLVERR"
            self.carriers[carrier] = value & CARRIER_FIELDS
            return "OKAY"
        if 0x1000 <= address < 0x2000 and address % 4 == 0:
            memory = (address >> 11) & 1
            word = (address >> 3) & 0xFF
            if address & 4:
                self.mask[memory][word] = (value << 32) | self.staged_low
            else:
                self.staged_low = value
            return "OKAY"
        return "SLVERR"

    def read_register(self, address):
        if address == 0x000:
            return ID_VALUE, "OKAY"
        if address == 0x004:
            return 0, "OKAY"
        if address == 0x008:
            return self.status(), "OKAY"
        if address == 0x00C:
            return self.enable, "OKAY"
        if address == 0x010:
            return self.active, "OKAY"
        if address == 0x014:
            return self.irq_status, "OKAY"
        if address == 0x018:
            return self.irq_enable, "OKAY"
        if address in COUNTER_OFFSETS:
            return self.counters[COUNTER_OFFSETS[address]], "OKAY"
        if address == 0x034:
            return self.swaps, "OKAY"
        if 0x100 <= address < 0x140 and address % 4 == 0:
            return self.carriers[(address - 0x100) // 4], "OKAY"
        return 0, "SLVERR"

    def status(self):
        tag = self.open_tag if self.open_tag is not None else (self.last_tag or 0)
        ready = self.block_ready[0] | (self.block_ready[1] << 1)
        return 1 | (self.open_tag is not None) << 1 | self.fill_state << 2 \
            | self.fill_select << 4 | ready << 5 | tag << 8

    def irq(self):
        return bool(self.irq_status & self.irq_enable)

    def write_mask(self, memory, word, value):
        self.write_register(0x1000 + 0x800 * memory + 8 * word, value & 0xFFFFFFFF)
        self.write_register(0x1004 + 0x800 * memory + 8 * word, value >> 32)

    def write_carrier(self, carrier, path, size, offset, mask_base):
        return self.write_register(0x100 + 4 * carrier, carrier_register(path, size, offset, mask_base))

    def _count(self, name):
        self.counters[name] = min(self.counters[name] + 1, COUNTER_LIMIT)
        self.irq_status |= 2

    # Carrier bus

    def coefficient(self, mask_base, beat, slot):
        word = self.mask[slot // 4][(mask_base + beat) % MASK_WORDS]
        return (word >> (16 * (slot % 4))) & 0xFFFF

    def beat(self, carrier, tag, data):
        """Judge one transferred beat and return what became of it."""
        start = False
        if self.open_tag is None and self.last_tag is None:
            start = True
        elif tag == self.last_tag:
            self._count("LATE")
            return "late"
        elif self.open_tag is None:
            start = True
        elif tag != self.open_tag:
            self._count("EARLY_CLOSE")
            self.last_tag = self.open_tag
            start = True

        # open the next block
        if start:
            self.open_tag = tag
            self.active = self.enable
            self.beat_count = [0] * CARRIERS

        # judge the carrier
        entry = decode_carrier(self.carriers[carrier])
        verdict = "accepted"
        if not self.active >> carrier & 1:
            self._count("INACTIVE")
            verdict = "inactive"
        elif self.beat_count[carrier] >= entry.size // 8:
            self._count("BEYOND")
            verdict = "beyond"

        # mask and place the bins
        updates = ()
        if verdict == "accepted":
            beat = self.beat_count[carrier]
            self.beat_count[carrier] += 1
            updates = tuple(self._masked_update(entry, beat, slot, i, q)
                            for slot, (i, q) in enumerate(unpack_beat(data)))

        # end a complete block
        end = verdict == "accepted" and self._complete()
        if end:
            self.last_tag = self.open_tag
            self.open_tag = None
            self.active = 0

        if start or verdict == "accepted":
            self.waiting.append(Item(start, verdict == "accepted", end, entry.path, updates))
            self._settle()
        return ("opened, " if start else "") + verdict

    def _masked_update(self, entry, beat, slot, i, q):
        c = self.coefficient(entry.mask_base, beat, slot)
        where = place(entry.size, entry.offset, beat, slot)
        return where.position, mask_product(i, c), mask_product(q, c)

    def _complete(self):
        if not self.active:
            return False
        for carrier in range(CARRIERS):
            if self.active >> carrier & 1:
                if self.beat_count[carrier] < decode_carrier(self.carriers[carrier]).size // 8:
                    return False
        return True

    def close(self):
        if self.open_tag is None:
            return
        self.last_tag = self.open_tag
        self.open_tag = None
        self.active = 0
        self.waiting.append(Item(False, False, True, 0, ()))
        self._settle()

    # Scheduler and buffer control

    def _settle(self):
        progress = True
        while progress:
            progress = False
            if self.fill_state == ENDED and all(self.released):
                self._swap()
                progress = True
            while self.waiting:
                item = self.waiting[0]
                if item.start and self.fill_state == OPEN:
                    self.fill_state = ENDED
                if item.start and self.fill_state == ENDED:
                    break
                if item.start:
                    self.fill_state = OPEN
                self._accumulate(item)
                if item.end:
                    self.fill_state = ENDED
                self.waiting.popleft()
                progress = True

    def _accumulate(self, item):
        buffer = self.buffers[item.path][self.fill_select]
        for position, i, q in item.updates:
            old_i, old_q = buffer[position]
            buffer[position] = (saturate(old_i + i), saturate(old_q + q))

    def _swap(self):
        self.fill_select ^= 1
        self.fill_state = EMPTY
        self.block_ready = [True, True]
        self.released = [False, False]
        self.requests = [0, 0]
        self.marked = [set(), set()]
        self.swaps = (self.swaps + 1) & 0xFFFF
        self.irq_status |= 1

    # IFFT link

    def read(self, path, address):
        """Serve one read request and return the 64-bit response."""
        if not self.block_ready[path]:
            self._count("RD_ERROR")
            return 0
        self.requests[path] += 1
        buffer = self.buffers[path][self.fill_select ^ 1]
        value = 0
        if address not in self.marked[path]:
            value = pack_word(buffer[2 * address], buffer[2 * address + 1])
            buffer[2 * address] = (0, 0)
            buffer[2 * address + 1] = (0, 0)
            self.marked[path].add(address)
        if self.requests[path] == WORDS:
            self.block_ready[path] = False
            self.released[path] = True
            self._settle()
        return value

    # Discard gate

    def sample(self, path, first, data):
        """Take one returned beat and give the output beat, or None."""
        if first:
            self.sample_count[path] = 0
        elif self.sample_count[path] is None:
            return None
        else:
            self.sample_count[path] = min(self.sample_count[path] + 1, SAMPLE_BEATS)
        count = self.sample_count[path]
        if DISCARDED_BEATS <= count < SAMPLE_BEATS:
            return path, count == DISCARDED_BEATS, data
        return None


# Self-test

class SelfTest:
    def __init__(self):
        self.cases = 0
        self.failures = 0

    def expect(self, name, got, wanted):
        self.cases += 1
        if got == wanted:
            print(f"  ok    {name}")
        else:
            self.failures += 1
            print(f"  FAIL  {name}: got {got}, expected {wanted}")


def tone_block(model, tag, coefficient):
    """Run one block of carrier 0 (path 0, N = 128, OFFSET = 32) with bins i = k, q = -k."""
    for word in range(MASK_WORDS):
        model.write_mask(0, word, coefficient * 0x0001000100010001)
        model.write_mask(1, word, coefficient * 0x0001000100010001)
    model.write_register(0x00C, 0)
    model.write_carrier(0, 0, 128, 32, 0)
    model.write_register(0x00C, 1)
    for beat in range(16):
        model.beat(0, tag, pack_beat([(k, -k) for k in (bin_index(128, beat, slot) for slot in range(8))]))


def read_all(model, path):
    return [model.read(path, address) for address in range(WORDS)]


def check_formats(test):
    print("number formats")
    test.expect("1 x 0.5 rounds up to 1", mask_product(1, 0x4000), 1)
    test.expect("-1 x 0.5 rounds up to 0", mask_product(-1, 0x4000), 0)
    test.expect("-3 x 0.5 rounds up to -1", mask_product(-3, 0x4000), -1)
    test.expect("20000 x 0x6000 is 15000", mask_product(20000, 0x6000), 15000)
    test.expect("-32768 x -32768 saturates", mask_product(-32768, 0x8000), 32767)
    test.expect("32767 x -32768 is -32767", mask_product(32767, 0x8000), -32767)
    test.expect("-32768 x 32767 is -32767", mask_product(-32768, 0x7FFF), -32767)
    test.expect("sum saturates high", saturate(30000 + 10000), 32767)
    test.expect("sum saturates low", saturate(-30000 - 10000), -32768)
    test.expect("bin packing", pack_bin(-2, 3), 0x0003FFFE)
    test.expect("word packing", pack_word((2, -2), (3, -2)), 0xFFFE0003FFFE0002)


def check_placement(test):
    print("placement")
    test.expect("N = 128 beat 0 bins", [bin_index(128, 0, j) for j in range(8)],
                [0, 64, 32, 96, 16, 80, 48, 112])
    test.expect("N = 128 beat 1 bins", [bin_index(128, 1, j) for j in range(8)],
                [8, 72, 40, 104, 24, 88, 56, 120])
    test.expect("N = 1024 beat 0 slot 1 is bin 512", bin_index(1024, 0, 1), 512)
    test.expect("N = 128 bin 64 at offset 0", place(128, 0, 0, 1),
                Placement(64, -64, 960, 480, 0, 3, 60))
    test.expect("N = 128 bin 127 at offset 0", place(128, 0, 15, 7),
                Placement(127, -1, 1023, 511, 1, 7, 63))
    test.expect("N = 1024 bin 511 at offset 255", place(1024, 255, 127, 6),
                Placement(511, 511, 507, 253, 1, 1, 31))
    test.expect("N = 128 bin 63 at offset 255", place(128, 255, 15, 6).position, 59)

    # compare both forms of the bin order
    mismatches = 0
    permutations = 0
    progressions = 0
    for size in SIZES:
        bits = size.bit_length() - 4
        seen = set()
        for beat in range(size // 8):
            k0 = bit_reverse(beat, bits)
            for slot in range(8):
                k = bin_index(size, beat, slot)
                seen.add(k)
                if k != k0 + bit_reverse(slot, 3) * size // 8:
                    mismatches += 1

            # check the positions of the beat against base + s*N/8
            for offset in range(256):
                base = position_of(offset, k0)
                wanted = {(base + s * size // 8) % POSITIONS for s in range(-4, 4)}
                got = {place(size, offset, beat, slot).position for slot in range(8)}
                progressions += got != wanted
        permutations += seen == set(range(size))
    test.expect("bitrev(8b+j) equals k0 + bitrev3(j)*N/8", mismatches, 0)
    test.expect("every bin once per carrier", permutations, len(SIZES))
    test.expect("beat positions are base + s*N/8", progressions, 0)


def stacked_sum(order):
    """Add 30000, 10000 and -20000 at position 0 from three carriers in the given order."""
    model = DucModel()
    for word in range(MASK_WORDS):
        model.write_mask(0, word, 0x7FFF * 0x0001000100010001)
        model.write_mask(1, word, 0x7FFF * 0x0001000100010001)
    for carrier in range(3):
        model.write_carrier(carrier, 0, 128, 0, 0)
    model.write_register(0x00C, 7)
    values = (30000, 10000, -20000)
    for carrier in order:
        for beat in range(16):
            first = (values[carrier], 0) if beat == 0 else (0, 0)
            model.beat(carrier, 1, pack_beat([first] + [(0, 0)] * 7))
    return unpack_bin(model.read(0, 0))[0]


def check_accumulation(test):
    print("accumulation")
    model = DucModel()
    tone_block(model, 1, 0x4000)
    test.expect("first block swaps at once", model.block_ready, [True, True])
    test.expect("word 66 after one block", model.read(0, 66), 0xFFFE0003FFFE0002)
    test.expect("word 32 holds bin -64", model.read(0, 32), pack_word((32, -32), (33, -32)))
    test.expect("second read returns zero", model.read(0, 66), 0)
    test.expect("path 1 is empty", model.read(1, 66), 0)

    # three carriers on one position, in bus order
    test.expect("sums saturate in bus order", (stacked_sum((0, 1, 2)), stacked_sum((2, 0, 1))), (12768, 20000))

    # mask word and memory of each slot
    model = DucModel()
    model.write_mask(0, 0, 0x4000_2000_1000_0800)
    model.write_mask(1, 0, 0x0100_0200_0400_7FFF)
    test.expect("slot 0 uses memory 0 bits 15:0", model.coefficient(255, 1, 0), 0x0800)
    test.expect("slot 3 uses memory 0 bits 63:48", model.coefficient(255, 1, 3), 0x4000)
    test.expect("slot 4 uses memory 1 bits 15:0", model.coefficient(255, 1, 4), 0x7FFF)
    test.expect("slot 7 uses memory 1 bits 63:48", model.coefficient(255, 1, 7), 0x0100)
    test.expect("mask read returns SLVERR", model.read_register(0x1000)[1], "SLVERR")


def check_readout(test):
    print("readout")
    model = DucModel()
    test.expect("read before the first swap is an error", (model.read(0, 0), model.counters["RD_ERROR"]), (0, 1))
    tone_block(model, 1, 0x4000)
    first = read_all(model, 0)
    test.expect("path 0 falls after 512 requests", model.block_ready, [False, True])
    test.expect("513th request is an error", (model.read(0, 0), model.counters["RD_ERROR"]), (0, 2))

    # skip word 66 of path 0 by reading word 0 twice
    tone_block(model, 2, 0x4000)
    test.expect("swap waits for path 1", model.fill_state, ENDED)
    read_all(model, 1)
    test.expect("swap after both paths", (model.fill_state, model.swaps), (EMPTY, 2))
    second = [model.read(0, address if address != 66 else 0) for address in range(WORDS)]
    test.expect("repeated word reads zero", second[66], 0)
    test.expect("second block equals the first", second[:66] + second[67:], first[:66] + first[67:])
    read_all(model, 1)

    # fill the other buffer, then the one with the skipped word
    tone_block(model, 3, 0x4000)
    third = read_all(model, 0)
    read_all(model, 1)
    tone_block(model, 4, 0x4000)
    fourth = read_all(model, 0)
    test.expect("other buffer starts from zero", third[66], first[66])
    test.expect("skipped word adds into the next fill", fourth[66], pack_word((4, -4), (6, -4)))


def check_blocks(test):
    print("block order")
    model = DucModel()
    for carrier in range(3):
        model.write_carrier(carrier, carrier & 1, 128, 32 * carrier, 0)
    model.write_register(0x00C, 3)
    zero = pack_beat([(0, 0)] * 8)
    test.expect("first beat opens", model.beat(0, 5, zero), "opened, accepted")
    test.expect("carrier 2 is inactive", model.beat(2, 5, zero), "inactive")
    test.expect("carrier write while enabled", model.write_carrier(0, 0, 256, 0, 0), "SLVERR")
    model.write_register(0x00C, 0)
    test.expect("carrier write while active", model.write_carrier(0, 0, 256, 0, 0), "SLVERR")
    test.expect("write to an inactive carrier", model.write_carrier(2, 0, 256, 0, 0), "OKAY")
    model.write_register(0x00C, 3)
    for beat in range(1, 16):
        model.beat(0, 5, zero)
    test.expect("beat 16 is beyond", model.beat(0, 5, zero), "beyond")
    for beat in range(16):
        model.beat(1, 5, zero)
    test.expect("complete block ends", (model.status() >> 1 & 1, model.status() >> 8 & 15, model.active), (0, 5, 0))
    test.expect("old tag after the end is late", model.beat(1, 5, zero), "late")
    test.expect("close with no open block", model.write_register(0x004, 1), "OKAY")
    test.expect("new tag opens", model.beat(0, 6, zero), "opened, accepted")
    test.expect("old tag in an open block is late", model.beat(0, 5, zero), "late")
    test.expect("third tag closes early", model.beat(1, 7, zero), "opened, accepted")
    test.expect("counters", dict(model.counters),
                {"INACTIVE": 1, "BEYOND": 1, "LATE": 2, "EARLY_CLOSE": 1, "RD_ERROR": 0})
    model.write_register(0x028, 0)
    test.expect("write clears a counter", model.read_register(0x028)[0], 0)

    # empty block and close
    model = DucModel()
    test.expect("empty block opens", model.beat(3, 1, zero), "opened, inactive")
    test.expect("empty block stays open", model.status() >> 1 & 1, 1)
    model.write_register(0x004, 1)
    test.expect("close ends the empty block", (model.status() >> 1 & 1, model.swaps), (0, 1))
    test.expect("irq status after the swap and error", model.read_register(0x014)[0], 3)
    model.write_register(0x018, 2)
    test.expect("irq follows an enabled error", model.irq(), True)
    model.write_register(0x014, 2)
    test.expect("irq status clears by writing one", (model.read_register(0x014)[0], model.irq()), (1, False))

    # enable takes effect when a block opens
    model = DucModel()
    model.write_carrier(0, 0, 128, 0, 0)
    model.beat(0, 1, zero)
    model.write_register(0x00C, 1)
    test.expect("enable waits for the next block", model.beat(0, 1, zero), "inactive")
    test.expect("enable acts at the next block", model.beat(0, 2, zero), "opened, accepted")
    test.expect("early close counts an empty block", model.counters["EARLY_CLOSE"], 1)


def check_samples(test):
    print("discard gate")
    model = DucModel()
    test.expect("beat before the first is dropped", model.sample(0, False, 1), None)
    outputs = [model.sample(0, beat == 0, beat) for beat in range(514)]
    passed = [out for out in outputs if out is not None]
    test.expect("384 beats pass", len(passed), 384)
    test.expect("beat 128 is first", passed[0], (0, True, 128))
    test.expect("beat 511 is last", passed[-1], (0, False, 511))
    test.expect("path 1 counts alone", model.sample(1, False, 5), None)


def self_test():
    test = SelfTest()
    check_formats(test)
    check_placement(test)
    check_accumulation(test)
    check_readout(test)
    check_blocks(test)
    check_samples(test)
    print(f"{test.cases} cases, {test.failures} failed")
    return test.failures == 0


if __name__ == "__main__":
    if sys.argv[1:] != ["--self-test"]:
        sys.exit("usage: python3 model/duc_model.py --self-test")
    sys.exit(0 if self_test() else 1)
