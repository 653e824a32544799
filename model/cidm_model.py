import zlib

POLY_A = 0x04C11DB7
POLY_B = 0x1EDC6F41
WINDOW_BYTES = 20
MAX_CLASSES = 5

BANKS = 8
ROWS = 256
WAYS = 2
STORE_ENTRIES = 16

OP_INSERT = 1
OP_DELETE = 2

INSERTED = 0
UPDATED = 1
DELETED = 2
NOT_FOUND = 3
FULL = 4
BAD_REQUEST = 5

PLACE_A = 0
PLACE_B = 1
PLACE_STORE = 2
PLACE_NONE = 3

# A0, B0 and the 1.2 GHz grade are the base, revision 1. The grade's metal revision A1 is 2.
# The 8k-entry derivative is 3, with A1's registers and four-entry buckets.
BASE = 1
A1 = 2
EIGHT_K = 3
ID_VALUES = {BASE: 0x43494401, A1: 0x43494402, EIGHT_K: 0x43494403}
REVISION_WAYS = {BASE: 2, A1: 2, EIGHT_K: 4}
HANDLE_MASK = (1 << 18) - 1


class ErrorResponse(KeyError):
    pass


def crc_table(poly):
    table = []
    for byte in range(256):
        crc = byte << 24
        for _ in range(8):
            if crc & 0x80000000:
                crc = ((crc << 1) ^ poly) & 0xFFFFFFFF
            else:
                crc = (crc << 1) & 0xFFFFFFFF
        table.append(crc)
    return table


TABLE_A = crc_table(POLY_A)
TABLE_B = crc_table(POLY_B)


def crc32(data, table):
    crc = 0
    for byte in data:
        crc = ((crc << 8) & 0xFFFFFFFF) ^ table[(crc >> 24) ^ byte]
    return crc


def crc32_bitwise(data, poly, init=0, reflect=False, xorout=0):
    def reverse(value, width):
        return int(format(value, f"0{width}b")[::-1], 2)

    crc = init
    for byte in data:
        if reflect:
            byte = reverse(byte, 8)
        crc ^= byte << 24
        for _ in range(8):
            if crc & 0x80000000:
                crc = ((crc << 1) ^ poly) & 0xFFFFFFFF
            else:
                crc = (crc << 1) & 0xFFFFFFFF
    if reflect:
        crc = reverse(crc, 32)
    return crc ^ xorout


def mask_key(window, length):
    return bytes(window[:length]) + bytes(WINDOW_BYTES - length)


class KeyHash:
    __slots__ = ("crc_a", "crc_b", "fingerprint", "row_a", "row_b", "offset_a", "offset_b")

    def __init__(self, key):
        self.crc_a = crc32(key, TABLE_A)
        self.crc_b = crc32(key, TABLE_B)
        self.fingerprint = ((self.crc_a >> 12) << 20) | (self.crc_b >> 12)
        self.row_a = self.crc_a & 0xFF
        self.row_b = self.crc_b & 0xFF
        self.offset_a = (self.crc_a >> 8) & 0x3
        self.offset_b = (self.crc_b >> 8) & 0x3


def key_hash(window, length):
    return KeyHash(mask_key(window, length))


def bank_a(offset_a, cls):
    return (offset_a + cls) % 4


def bank_b(offset_b, cls):
    return 4 + (offset_b + cls) % 4


# field packing

def window_to_int(window):
    return int.from_bytes(bytes(window), "big")


def int_to_window(value):
    return value.to_bytes(WINDOW_BYTES, "big")


def pack_header(window, mask, tag):
    return (window_to_int(window) << 32) | ((mask & 0xFFFF) << 16) | (tag & 0xFFFF)


def unpack_header(data):
    return int_to_window(data >> 32), (data >> 16) & 0xFFFF, data & 0xFFFF


def pack_learn(window, op, length, handle):
    return (window_to_int(window) << 32) | ((op & 0xF) << 28) | ((length & 0x1F) << 23) | (handle & HANDLE_MASK)


def unpack_learn(data):
    return int_to_window(data >> 32), (data >> 28) & 0xF, (data >> 23) & 0x1F, data & HANDLE_MASK


def pack_result(hit, length, handle, tag):
    return (int(hit) << 39) | ((length & 0x1F) << 34) | ((handle & HANDLE_MASK) << 16) | (tag & 0xFFFF)


def pack_response(status, place, slot, handle):
    return ((status & 0xF) << 28) | ((place & 0x3) << 26) | ((slot & 0xF) << 22) | (handle & HANDLE_MASK)


def pack_entry(length, fingerprint, handle):
    return (1 << 63) | ((length & 0x1F) << 58) | ((fingerprint & ((1 << 40) - 1)) << 18) | (handle & HANDLE_MASK)


def unpack_entry(entry):
    return bool(entry >> 63), (entry >> 58) & 0x1F, (entry >> 18) & ((1 << 40) - 1), entry & HANDLE_MASK


class Matcher:
    def __init__(self, classes=5, revision=None, ways=None):
        if not 3 <= classes <= MAX_CLASSES:
            raise ValueError("CLASSES must be 3 to 5")
        if revision is None:
            revision = EIGHT_K if ways == 4 else BASE
        if revision not in ID_VALUES:
            raise ValueError("revision must be 1 (base), 2 (A1) or 3 (8k entries)")
        if ways is None:
            ways = REVISION_WAYS[revision]
        if ways != REVISION_WAYS[revision]:
            raise ValueError(f"revision {revision} has {REVISION_WAYS[revision]} entries per bucket")
        self.classes = classes
        self.revision = revision
        self.ways = ways
        self.class_length = [0] * classes
        self.class_enable = [False] * classes
        self.banks = [[[0] * ways for _ in range(ROWS)] for _ in range(BANKS)]
        self.store = [0] * STORE_ENTRIES
        self.hit_count = 0
        self.miss_count = 0
        self.overflow_count = 0
        self.fail_count = 0
        self.store_peak = 0

    def core_reset(self):
        self.__init__(self.classes, self.revision, self.ways)

    # configuration and registers

    def set_class(self, cls, length, enable=True):
        self.class_length[cls] = length & 0x1F
        self.class_enable[cls] = bool(enable)

    def class_used(self, cls):
        return self.class_enable[cls] and 1 <= self.class_length[cls] <= WINDOW_BYTES

    def used_classes(self):
        return [cls for cls in range(self.classes) if self.class_used(cls)]

    def shortest_class(self):
        used = self.used_classes()
        if not used:
            return None
        return min(used, key=lambda cls: (self.class_length[cls], cls))

    def table_clear(self):
        for bank in self.banks:
            for row in bank:
                row[:] = [0] * self.ways
        self.store = [0] * STORE_ENTRIES

    def store_used(self):
        return sum(1 for entry in self.store if entry >> 63)

    def note_store(self):
        self.store_peak = max(self.store_peak, self.store_used())

    def read_register(self, address):
        if address == 0x000:
            return ID_VALUES[self.revision]
        if address == 0x058:
            if self.revision < A1:
                raise ErrorResponse("0x058 answers ERROR on the base")
            return self.store_peak
        if address == 0x008:
            return 0
        if 0x010 <= address < 0x010 + 4 * self.classes and address % 4 == 0:
            cls = (address - 0x010) // 4
            return self.class_length[cls] | (int(self.class_enable[cls]) << 8)
        counters = {
            0x040: self.hit_count,
            0x044: self.miss_count,
            0x04C: self.overflow_count,
            0x050: self.fail_count,
            0x054: self.store_used(),
        }
        if address in counters:
            return counters[address] & 0xFFFFFFFF
        raise KeyError(f"no model of register 0x{address:03x}")

    def write_register(self, address, value):
        if 0x010 <= address < 0x010 + 4 * self.classes and address % 4 == 0:
            self.set_class((address - 0x010) // 4, value & 0x1F, (value >> 8) & 1)
        elif address == 0x008:
            # with both bits, the peak takes the occupancy before the clear empties the store
            if value & 2:
                self.hit_count = self.miss_count = self.overflow_count = self.fail_count = 0
                self.store_peak = self.store_used()
            if value & 1:
                self.table_clear()

    # bucket placement

    def offsets(self, window):
        shortest = self.shortest_class()
        base = key_hash(window, self.class_length[shortest])
        return base.offset_a, base.offset_b

    def locate(self, window, cls):
        length = self.class_length[cls]
        digest = key_hash(window, length)
        offset_a, offset_b = self.offsets(window)
        return digest, (bank_a(offset_a, cls), digest.row_a), (bank_b(offset_b, cls), digest.row_b)

    def search(self, digest, length, where_a, where_b):
        target = (True, length, digest.fingerprint)
        for place, (bank, row) in ((PLACE_A, where_a), (PLACE_B, where_b)):
            for slot in range(self.ways):
                if unpack_entry(self.banks[bank][row][slot])[:3] == target:
                    return place, slot
        for slot in range(STORE_ENTRIES):
            if unpack_entry(self.store[slot])[:3] == target:
                return PLACE_STORE, slot
        return None

    # learn port

    def learn(self, window, op, length, handle):
        handle &= HANDLE_MASK
        if op not in (OP_INSERT, OP_DELETE) or not 1 <= length <= WINDOW_BYTES:
            return BAD_REQUEST, PLACE_NONE, 0, 0
        matching = [cls for cls in self.used_classes() if self.class_length[cls] == length]
        if not matching:
            return BAD_REQUEST, PLACE_NONE, 0, 0

        # two classes of one length share their entries through the lower class
        digest, where_a, where_b = self.locate(window, matching[0])
        found = self.search(digest, length, where_a, where_b)

        if op == OP_DELETE:
            if found is None:
                return NOT_FOUND, PLACE_NONE, 0, 0
            place, slot = found
            old = self.read_entry(place, slot, where_a, where_b)
            self.write_entry(place, slot, where_a, where_b, 0)
            return DELETED, place, slot, old & HANDLE_MASK

        entry = pack_entry(length, digest.fingerprint, handle)
        if found is not None:
            place, slot = found
            self.write_entry(place, slot, where_a, where_b, entry)
            return UPDATED, place, slot, handle

        row_a = self.banks[where_a[0]][where_a[1]]
        row_b = self.banks[where_b[0]][where_b[1]]
        used_a = sum(e >> 63 for e in row_a)
        used_b = sum(e >> 63 for e in row_b)
        if min(used_a, used_b) < self.ways:
            place, row = (PLACE_A, row_a) if used_a <= used_b else (PLACE_B, row_b)
            slot = next(s for s in range(self.ways) if not row[s] >> 63)
            row[slot] = entry
            return INSERTED, place, slot, handle

        for slot in range(STORE_ENTRIES):
            if not self.store[slot] >> 63:
                self.store[slot] = entry
                self.overflow_count += 1
                self.note_store()
                return INSERTED, PLACE_STORE, slot, handle

        self.fail_count += 1
        return FULL, PLACE_NONE, 0, handle

    def read_entry(self, place, slot, where_a, where_b):
        if place == PLACE_STORE:
            return self.store[slot]
        bank, row = where_a if place == PLACE_A else where_b
        return self.banks[bank][row][slot]

    def write_entry(self, place, slot, where_a, where_b, entry):
        if place == PLACE_STORE:
            self.store[slot] = entry
        else:
            bank, row = where_a if place == PLACE_A else where_b
            self.banks[bank][row][slot] = entry

    def learn_word(self, data):
        return pack_response(*self.learn(*unpack_learn(data)))

    # SRAM rows, slot 0 in the low 64 bits

    def row_word(self, bank, row):
        return sum(entry << (64 * slot) for slot, entry in enumerate(self.banks[bank][row]))

    def buckets(self, window, length):
        """Bank, row and SRAM word of both buckets of a key, as the learn port places it."""
        matching = [cls for cls in self.used_classes() if self.class_length[cls] == length]
        if not matching:
            raise ValueError(f"no enabled class of {length} bytes")
        _, where_a, where_b = self.locate(window, matching[0])
        return [(bank, row, self.row_word(bank, row)) for bank, row in (where_a, where_b)]

    # header port

    def lookup(self, window, mask, tag=0):
        best = None
        for cls in self.used_classes():
            if not (mask >> cls) & 1:
                continue
            length = self.class_length[cls]
            digest, where_a, where_b = self.locate(window, cls)
            found = self.search(digest, length, where_a, where_b)
            if found is None:
                continue
            if best is None or length > best[0]:
                best = (length, self.read_entry(*found, where_a, where_b) & HANDLE_MASK)
        if best is None:
            self.miss_count += 1
            return False, 0, 0, tag & 0xFFFF
        self.hit_count += 1
        return True, best[0], best[1], tag & 0xFFFF

    def lookup_word(self, data):
        return pack_result(*self.lookup(*unpack_header(data)))


# self-checks

CHECK_FRAMES = [
    ("ascii 123456789, length 9", b"123456789", 9),
    ("bytes 01 to 08, length 8", bytes(range(1, 9)), 8),
    ("bytes 00 to 13, length 20", bytes(range(20)), 20),
    ("all ones, length 20", b"\xff" * 20, 20),
    ("all ones, length 4", b"\xff" * 20, 4),
]


def self_check(verbose=True):
    failures = []

    # table engine against the bitwise engine and two catalogued CRCs
    sample = b"123456789"
    if crc32_bitwise(sample, POLY_A, 0xFFFFFFFF, True, 0xFFFFFFFF) != zlib.crc32(sample):
        failures.append("bitwise engine disagrees with zlib")
    if crc32_bitwise(sample, POLY_A, 0, False, 0xFFFFFFFF) != 0x765E7680:
        failures.append("bitwise engine misses the POSIX cksum check value")
    for _, window, length in CHECK_FRAMES:
        key = mask_key(window, length)
        if crc32(key, TABLE_A) != crc32_bitwise(key, POLY_A):
            failures.append(f"CRC A table and bitwise differ on {key.hex()}")
        if crc32(key, TABLE_B) != crc32_bitwise(key, POLY_B):
            failures.append(f"CRC B table and bitwise differ on {key.hex()}")

    # port behaviour on a small table, at both bucket sizes
    for ways in (2, 4):
        matcher = Matcher(4, ways=ways)
        for cls, length in enumerate((4, 8, 12, 20)):
            matcher.set_class(cls, length)
        window = bytes(range(0x40, 0x54))
        expected = [
            (matcher.learn(window, OP_INSERT, 8, 0x123)[0], INSERTED),
            (matcher.learn(window, OP_INSERT, 4, 0x004)[0], INSERTED),
            (matcher.lookup(window, 0xF, 7), (True, 8, 0x123, 7)),
            (matcher.learn(window, OP_INSERT, 8, 0x456)[0], UPDATED),
            (matcher.lookup(window, 0xD, 7), (True, 4, 0x004, 7)),
            (matcher.learn(window, OP_DELETE, 8, 0)[::3], (DELETED, 0x456)),
            (matcher.learn(window, OP_DELETE, 8, 0), (NOT_FOUND, PLACE_NONE, 0, 0)),
            (matcher.learn(window, OP_INSERT, 9, 1), (BAD_REQUEST, PLACE_NONE, 0, 0)),
            (matcher.learn(window, 3, 8, 1), (BAD_REQUEST, PLACE_NONE, 0, 0)),
            (matcher.lookup(window, 0xF, 9), (True, 4, 0x004, 9)),
        ]
        for index, (got, want) in enumerate(expected):
            if got != want:
                failures.append(f"port case {index} at {ways} entries: got {got}, expected {want}")

    # probes of one header reach different banks on each side up to four
    # classes, and at five classes 0 and 4 share one
    for cls_count in (3, 4):
        for offset in range(4):
            if len({bank_a(offset, c) for c in range(cls_count)}) != cls_count:
                failures.append("bank rule repeats a bank")
    for offset in range(4):
        if bank_a(offset, 4) != bank_a(offset, 0) or bank_b(offset, 4) != bank_b(offset, 0):
            failures.append("classes 0 and 4 do not share a bank")

    # five classes, with the class 4 entry found beside class 0 in its bank
    for ways in (2, 4):
        matcher = Matcher(5, ways=ways)
        for cls, length in enumerate((4, 8, 12, 16, 20)):
            matcher.set_class(cls, length)
        window = bytes(range(0x60, 0x74))
        expected = [
            (matcher.learn(window, OP_INSERT, 20, 0x520)[0], INSERTED),
            (matcher.learn(window, OP_INSERT, 4, 0x504)[0], INSERTED),
            (matcher.locate(window, 4)[1][0], matcher.locate(window, 0)[1][0]),
            (matcher.lookup(window, 0x1F, 3), (True, 20, 0x520, 3)),
            (matcher.lookup(window, 0x11, 3), (True, 20, 0x520, 3)),
            (matcher.lookup(window, 0x01, 3), (True, 4, 0x504, 3)),
            (matcher.lookup(window, 0x0E, 3), (False, 0, 0, 3)),
            (matcher.lookup(window, 0x20, 3), (False, 0, 0, 3)),
            (matcher.read_register(0x020), 20 | 0x100),
        ]
        for index, (got, want) in enumerate(expected):
            if got != want:
                failures.append(f"five-class case {index} at {ways} entries: got {got}, expected {want}")

    # STORE_PEAK of A1 and the 8k derivative, beside the base
    def spill(matcher, window):
        # dummy entries fill both of the key's buckets, so that the insert goes to the store
        _, where_a, where_b = matcher.locate(window, 0)
        for bank, row in (where_a, where_b):
            for slot in range(matcher.ways):
                if not matcher.banks[bank][row][slot] >> 63:
                    matcher.banks[bank][row][slot] = pack_entry(8, 0, 0)
        return matcher.learn(window, OP_INSERT, 8, 0x700)[:2]

    def registers(matcher):
        return matcher.read_register(0x054), matcher.read_register(0x058)

    for revision, id_value in ((A1, 0x43494402), (EIGHT_K, 0x43494403)):
        base = Matcher(5)
        revised = Matcher(5, revision)
        for matcher in (base, revised):
            for cls, length in enumerate((8, 12, 16, 20, 18)):
                matcher.set_class(cls, length)
        windows = [bytes((0x80 + n, n)) + bytes(range(0x20, 0x32)) for n in range(12)]

        expected = [(revised.read_register(0x000), id_value), (base.read_register(0x000), 0x43494401),
                    (registers(revised), (0, 0))]
        for window in windows[:5]:
            expected.append((spill(revised, window), (INSERTED, PLACE_STORE)))
            spill(base, window)
        for window in windows[:3]:
            revised.learn(window, OP_DELETE, 8, 0)
            base.learn(window, OP_DELETE, 8, 0)
        expected.append((registers(revised), (2, 5)))
        revised.write_register(0x008, 2)
        expected.append((registers(revised), (2, 2)))
        for window in windows[5:8]:
            spill(revised, window)
        revised.learn(windows[5], OP_DELETE, 8, 0)
        expected.append((registers(revised), (4, 5)))
        revised.write_register(0x008, 1)
        expected.append((registers(revised), (0, 5)))
        for window in windows[8:11]:
            spill(revised, window)
        revised.write_register(0x008, 3)
        expected.append((registers(revised), (0, 3)))
        spill(revised, windows[11])
        revised.core_reset()
        expected.append((registers(revised), (0, 0)))
        expected.append((base.read_register(0x054), 2))
        try:
            base.read_register(0x058)
            expected.append(("0x058 read on the base", "ERROR"))
        except ErrorResponse:
            pass
        for index, (got, want) in enumerate(expected):
            if got != want:
                failures.append(f"STORE_PEAK case {index} at revision {revision}: got {got}, expected {want}")

    # four-entry buckets of the 8k derivative
    matcher = Matcher(5, EIGHT_K)
    for cls, length in enumerate((4, 8, 12, 16, 20)):
        matcher.set_class(cls, length)
    window = bytes(range(0xA0, 0xB4))
    digest, where_a, where_b = matcher.locate(window, 1)
    other = pack_entry(12, 0x5A5A5A5A5A, 0x2AAAA)
    three = (other << 128) | (other << 64) | other

    def key_entry(handle):
        return pack_entry(8, digest.fingerprint, handle)

    def load(slots_a=(), slots_b=(), store=0, entries=()):
        matcher.table_clear()
        for (bank, row), slots in ((where_a, slots_a), (where_b, slots_b)):
            for slot in slots:
                matcher.banks[bank][row][slot] = other
        for slot in range(store):
            matcher.store[slot] = other
        for place, slot, entry in entries:
            matcher.write_entry(place, slot, where_a, where_b, entry)

    def insert(handle=0x123):
        return matcher.learn(window, OP_INSERT, 8, handle)

    expected = [(matcher.ways, 4), (Matcher(5).ways, 2), (Matcher(5, A1).ways, 2),
                (Matcher(5, ways=4).read_register(0x000), 0x43494403)]
    for revision, ways in ((BASE, 4), (A1, 4), (EIGHT_K, 2)):
        try:
            Matcher(5, revision, ways)
            expected.append((f"revision {revision} with {ways} entries", "refused"))
        except ValueError:
            pass
    placements = [
        (((), ()), (PLACE_A, 0)),
        (((0, 1), (0,)), (PLACE_B, 1)),
        (((0, 2), (0, 1, 3)), (PLACE_A, 1)),
        (((0, 1, 2), (0, 1, 2)), (PLACE_A, 3)),
        (((1, 2, 3), (0, 1, 2, 3)), (PLACE_A, 0)),
        (((0, 1, 2, 3), (0, 1, 3)), (PLACE_B, 2)),
        (((0, 1, 2, 3), (0, 1, 2, 3)), (PLACE_STORE, 0)),
    ]
    for (slots_a, slots_b), (place, slot) in placements:
        load(slots_a, slots_b)
        expected.append((insert(), (INSERTED, place, slot, 0x123)))
        expected.append((matcher.read_entry(place, slot, where_a, where_b), key_entry(0x123)))
    load((0, 1, 2, 3), (0, 1, 2, 3), STORE_ENTRIES)
    expected.append((insert(), (FULL, PLACE_NONE, 0, 0x123)))

    # an update in the last slot, and the SRAM word of a row
    load((0, 1, 2, 3), (0, 1, 2), entries=[(PLACE_B, 3, key_entry(0x111))])
    expected.append((insert(0x222), (UPDATED, PLACE_B, 3, 0x222)))
    expected.append((matcher.row_word(*where_b) >> 192, key_entry(0x222)))
    expected.append((matcher.row_word(*where_b) & ((1 << 192) - 1), three))
    load((0, 1, 2), (0, 1, 2))
    expected.append((matcher.learn_word(pack_learn(window, OP_INSERT, 8, 0x345)), (3 << 22) | 0x345))
    expected.append((matcher.buckets(window, 8), [where_a + ((key_entry(0x345) << 192) | three,), where_b + (three,)]))

    # several matches: the lowest slot of bucket A answers a probe and goes first on delete
    entries = [(PLACE_A, 3, key_entry(0x33)), (PLACE_A, 1, key_entry(0x31)), (PLACE_B, 0, key_entry(0x40))]
    load(entries=entries)
    expected.append((matcher.lookup(window, 0x02, 5), (True, 8, 0x31, 5)))
    load(entries=[(PLACE_A, 2, key_entry(0x52)), (PLACE_B, 0, key_entry(0x60)), (PLACE_STORE, 0, key_entry(0x70))])
    expected += [
        (matcher.learn(window, OP_DELETE, 8, 0), (DELETED, PLACE_A, 2, 0x52)),
        (matcher.lookup(window, 0x02, 6), (True, 8, 0x60, 6)),
        (matcher.learn(window, OP_DELETE, 8, 0), (DELETED, PLACE_B, 0, 0x60)),
        (matcher.learn(window, OP_DELETE, 8, 0), (DELETED, PLACE_STORE, 0, 0x70)),
        (matcher.learn(window, OP_DELETE, 8, 0), (NOT_FOUND, PLACE_NONE, 0, 0)),
        (matcher.lookup(window, 0x02, 7), (False, 0, 0, 7)),
    ]
    load((0, 1, 2, 3), (0, 1, 2, 3))
    matcher.write_register(0x008, 1)
    expected.append((matcher.row_word(*where_a) | matcher.row_word(*where_b), 0))
    for index, (got, want) in enumerate(expected):
        if got != want:
            failures.append(f"four-entry case {index}: got {got}, expected {want}")

    if verbose:
        print("CRC check values (key is the window masked to its length)")
        print(f"  {'frame':28} {'crc_a':>10} {'crc_b':>10} {'fingerprint':>12} row_a row_b oA oB")
        for name, window, length in CHECK_FRAMES:
            digest = key_hash(window, length)
            print(f"  {name:28} 0x{digest.crc_a:08x} 0x{digest.crc_b:08x} 0x{digest.fingerprint:010x}"
                  f"  0x{digest.row_a:02x}  0x{digest.row_b:02x}  {digest.offset_a}  {digest.offset_b}")
        for failure in failures:
            print("FAIL", failure)
        print("reference model self-check", "FAIL" if failures else "PASS")
    return not failures


if __name__ == "__main__":
    raise SystemExit(0 if self_check() else 1)
