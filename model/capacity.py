import numpy as np

from cidm_model import BANKS, ROWS, STORE_ENTRIES, TABLE_A, TABLE_B, WINDOW_BYTES, WAYS

NUMPY_TABLE_A = np.array(TABLE_A, dtype=np.uint32)
NUMPY_TABLE_B = np.array(TABLE_B, dtype=np.uint32)


def crc_rows(keys, table):
    crc = np.zeros(len(keys), dtype=np.uint32)
    for column in range(WINDOW_BYTES):
        index = (crc >> np.uint32(24)) ^ keys[:, column].astype(np.uint32)
        crc = (crc << np.uint32(8)) ^ table[index]
    return crc


def random_keys(rng, lengths, count):
    keys = rng.integers(0, 256, size=(count, WINDOW_BYTES), dtype=np.uint8)
    columns = np.arange(WINDOW_BYTES)
    keys[columns[None, :] >= lengths[:, None]] = 0
    return keys


def placements(rng, class_lengths, count):
    """Bucket numbers, fingerprints and lengths of count random keys.

    Bucket numbers are bank * ROWS + row, with the bank from the offset of
    the shortest class's key as the lookup rule gives it.
    """
    class_lengths = np.asarray(class_lengths)
    classes = rng.integers(0, len(class_lengths), size=count)
    lengths = class_lengths[classes]
    keys = random_keys(rng, lengths, count)

    shortest = int(class_lengths.min())
    base = keys.copy()
    base[:, shortest:] = 0
    offset_a = (crc_rows(base, NUMPY_TABLE_A) >> np.uint32(8)) & np.uint32(3)
    offset_b = (crc_rows(base, NUMPY_TABLE_B) >> np.uint32(8)) & np.uint32(3)

    crc_a = crc_rows(keys, NUMPY_TABLE_A)
    crc_b = crc_rows(keys, NUMPY_TABLE_B)
    bank_a = (offset_a + classes) % 4
    bank_b = 4 + (offset_b + classes) % 4
    bucket_a = bank_a * ROWS + (crc_a & np.uint32(0xFF))
    bucket_b = bank_b * ROWS + (crc_b & np.uint32(0xFF))
    fingerprint = ((crc_a.astype(np.uint64) >> np.uint64(12)) << np.uint64(20)) | (crc_b >> np.uint32(12)).astype(np.uint64)
    return bucket_a, bucket_b, fingerprint, lengths, keys


def fill_until_full(seed, class_lengths, ways=WAYS):
    rng = np.random.default_rng(seed)
    used = np.zeros(BANKS * ROWS, dtype=np.int64)
    store = 0
    seen_keys = set()
    stored = set()
    batch = 5000

    while True:
        bucket_a, bucket_b, fingerprint, lengths, keys = placements(rng, class_lengths, batch)
        for index in range(batch):
            key = (int(lengths[index]), keys[index].tobytes())
            if key in seen_keys:
                continue
            seen_keys.add(key)

            # a distinct key with a stored fingerprint updates, as the insert rule says
            tag = (int(lengths[index]), int(fingerprint[index]), int(bucket_a[index]), int(bucket_b[index]))
            if tag in stored:
                continue
            stored.add(tag)

            a = bucket_a[index]
            b = bucket_b[index]
            if min(used[a], used[b]) < ways:
                used[a if used[a] <= used[b] else b] += 1
            elif store < STORE_ENTRIES:
                store += 1
            else:
                return int(used.sum()) + store


def reference_fill(seed, class_lengths, ways=WAYS):
    """The same fill through the reference model, for one seed."""
    from cidm_model import FULL, OP_INSERT, Matcher

    matcher = Matcher(max(3, len(class_lengths)), ways=ways)
    for cls, length in enumerate(class_lengths):
        matcher.set_class(cls, length)
    rng = np.random.default_rng(seed)
    handle = 0
    while True:
        _, _, _, lengths, keys = placements(rng, class_lengths, 5000)
        for index in range(len(keys)):
            handle += 1
            status = matcher.learn(keys[index].tobytes(), OP_INSERT, int(lengths[index]), handle)[0]
            if status == FULL:
                banks = sum(entry >> 63 for bank in matcher.banks for row in bank for entry in row)
                return banks + matcher.store_used()


def capacity_study(class_lengths, seeds=300, ways=WAYS):
    stored = np.array([fill_until_full(seed, class_lengths, ways) for seed in range(seeds)])
    return {
        "median": float(np.median(stored)),
        "p5": float(np.percentile(stored, 5)),
        "minimum": int(stored.min()),
        "seeds": seeds,
        "entries": BANKS * ROWS * ways + STORE_ENTRIES,
    }


if __name__ == "__main__":
    for ways in (WAYS, 4):
        for lengths in ((8,), (4, 8, 14, 20)):
            print(ways, lengths, capacity_study(lengths, 50, ways), fill_until_full(0, lengths, ways),
                  reference_fill(0, lengths, ways))
