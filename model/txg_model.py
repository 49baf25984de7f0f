"""Reference model of orford_txg: AES-GCM over TLS 1.3 records, fragment by fragment.

The slice keeps each flow's record state (sequence number, record length and bytes done, running GHASH
and open block) between fragments, so a record may straddle any number of fragments. We model that state
exactly as the context entry holds it and produce each fragment's output bytes in wire order.
"""

# AES (FIPS 197)

def _xtime(value):
    value <<= 1
    return (value ^ 0x11B) if value & 0x100 else value


def _multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = _xtime(a)
        b >>= 1
    return product


def _make_sbox():
    inverse = [0] * 256
    for value in range(1, 256):
        for candidate in range(1, 256):
            if _multiply(value, candidate) == 1:
                inverse[value] = candidate
                break
    sbox = []
    for value in range(256):
        x = inverse[value]
        y = x
        for _ in range(4):
            x = ((x << 1) | (x >> 7)) & 0xFF
            y ^= x
        sbox.append(y ^ 0x63)
    return sbox


SBOX = _make_sbox()


def expand_key(key):
    words = len(key) // 4
    rounds = words + 6
    schedule = [list(key[4 * i:4 * i + 4]) for i in range(words)]
    rcon = 1
    for i in range(words, 4 * (rounds + 1)):
        temp = list(schedule[i - 1])
        if i % words == 0:
            temp = [SBOX[b] for b in temp[1:] + temp[:1]]
            temp[0] ^= rcon
            rcon = _xtime(rcon)
        elif words > 6 and i % words == 4:
            temp = [SBOX[b] for b in temp]
        schedule.append([a ^ b for a, b in zip(schedule[i - words], temp)])
    return [sum(schedule[4 * r:4 * r + 4], []) for r in range(rounds + 1)]


def aes_encrypt(key, block):
    round_keys = expand_key(key)
    state = [a ^ b for a, b in zip(block, round_keys[0])]
    for round_index in range(1, len(round_keys)):
        state = [SBOX[b] for b in state]
        state = [state[(i + 4 * (i % 4)) % 16] for i in range(16)]
        if round_index < len(round_keys) - 1:
            mixed = []
            for column in range(4):
                a = state[4 * column:4 * column + 4]
                mixed += [
                    _multiply(a[0], 2) ^ _multiply(a[1], 3) ^ a[2] ^ a[3],
                    a[0] ^ _multiply(a[1], 2) ^ _multiply(a[2], 3) ^ a[3],
                    a[0] ^ a[1] ^ _multiply(a[2], 2) ^ _multiply(a[3], 3),
                    _multiply(a[0], 3) ^ a[1] ^ a[2] ^ _multiply(a[3], 2),
                ]
            state = mixed
        state = [a ^ b for a, b in zip(state, round_keys[round_index])]
    return bytes(state)


# GHASH (NIST SP 800-38D, Section 6.3 and 6.4)

def gf_multiply(x, y):
    reduction = 0xE1 << 120
    product = 0
    for bit in range(127, -1, -1):
        if (x >> bit) & 1:
            product ^= y
        y = (y >> 1) ^ reduction if y & 1 else y >> 1
    return product


def ghash_block(accumulator, block, hash_key):
    return gf_multiply(accumulator ^ int.from_bytes(block, "big"), hash_key)


def gcm_encrypt(key, nonce, plaintext, aad):
    """One-shot AES-GCM with a 96-bit nonce; returns ciphertext and tag."""
    hash_key = int.from_bytes(aes_encrypt(key, bytes(16)), "big")
    ciphertext = bytearray()
    for index in range(0, len(plaintext), 16):
        counter = nonce + (index // 16 + 2).to_bytes(4, "big")
        stream = aes_encrypt(key, counter)
        chunk = plaintext[index:index + 16]
        ciphertext += bytes(a ^ b for a, b in zip(chunk, stream))
    accumulator = 0
    for data in (aad, bytes(ciphertext)):
        for index in range(0, len(data), 16):
            accumulator = ghash_block(accumulator, data[index:index + 16].ljust(16, b"\0"), hash_key)
    lengths = (8 * len(aad)).to_bytes(8, "big") + (8 * len(ciphertext)).to_bytes(8, "big")
    accumulator = ghash_block(accumulator, lengths, hash_key)
    mask = aes_encrypt(key, nonce + (1).to_bytes(4, "big"))
    tag = bytes(a ^ b for a, b in zip(accumulator.to_bytes(16, "big"), mask))
    return bytes(ciphertext), tag


# The slice, fragment by fragment

LAST_SEQUENCE = 2 ** 64 - 1


class FlowContext:
    """One context entry; the mutable fields follow banks 8 to 13."""

    def __init__(self, key, iv, sequence=0):
        assert len(key) in (16, 32) and len(iv) == 12
        self.key = bytes(key)
        self.iv = bytes(iv)
        self.hash_key = int.from_bytes(aes_encrypt(self.key, bytes(16)), "big")
        self.sequence = sequence
        self.record_length = 0
        self.bytes_done = 0
        self.record_open = False
        self.failed = False
        self.exhausted = False
        self.ghash = 0
        self.open_block = bytes(16)

    def nonce(self):
        padded = (self.sequence & (2 ** 64 - 1)).to_bytes(12, "big")
        return bytes(a ^ b for a, b in zip(self.iv, padded))

    def keystream(self, counter):
        return aes_encrypt(self.key, self.nonce() + counter.to_bytes(4, "big"))

    def banks(self):
        """Banks 8 to 13 as the slice writes them back."""
        counts = (self.record_length | self.bytes_done << 16 | self.record_open << 32
                  | (self.failed or self.exhausted) << 33 | self.exhausted << 34)
        ghash = 0 if self.exhausted else self.ghash
        open_block = 0 if self.exhausted else int.from_bytes(self.open_block, "big")
        return [self.sequence, counts, ghash >> 64, ghash & (2 ** 64 - 1), open_block >> 64,
                open_block & (2 ** 64 - 1)]


def record_header(record_length):
    return bytes([0x17, 0x03, 0x03]) + (record_length + 16).to_bytes(2, "big")


def fragment(context, payload, first=False, record_length=None, error=False):
    """Encrypt one fragment; returns (wire bytes, tuser). Updates the context as the slice does.

    The record that completes at sequence number 2^64 - 1 leaves the flow exhausted. Every later
    fragment keeps its header but has zeros in place of its payload and tag bytes, and tuser set.
    """
    exhausted = context.exhausted
    output = bytearray()
    if first:
        assert record_length and 1 <= record_length <= 16385
        context.record_length = record_length
        context.bytes_done = 0
        context.record_open = True
        context.ghash = 0
        header = record_header(record_length)
        context.ghash = ghash_block(0, header.ljust(16, b"\0"), context.hash_key)
        output += header
    assert context.record_open, "a fragment outside a record"
    assert context.bytes_done + len(payload) <= context.record_length, "a fragment crosses its record"
    if error:
        context.failed = True

    block = bytearray(context.open_block)
    for byte in payload:
        lane = context.bytes_done % 16
        if lane == 0:
            block = bytearray(context.keystream(context.bytes_done // 16 + 2))
        block[lane] ^= byte
        output.append(block[lane])
        context.bytes_done += 1
        record_end = context.bytes_done == context.record_length
        if context.bytes_done % 16 == 0 or record_end:
            filled = context.bytes_done % 16 or 16
            ciphertext = bytes(block[:filled]).ljust(16, b"\0")
            context.ghash = ghash_block(context.ghash, ciphertext, context.hash_key)
    context.open_block = bytes(block)
    if exhausted:
        output[len(output) - len(payload):] = bytes(len(payload))

    if context.bytes_done == context.record_length:
        lengths = (40).to_bytes(8, "big") + (8 * context.record_length).to_bytes(8, "big")
        context.ghash = ghash_block(context.ghash, lengths, context.hash_key)
        mask = context.keystream(1)
        tag = bytes(a ^ b for a, b in zip(context.ghash.to_bytes(16, "big"), mask))
        if context.failed:
            tag = bytes(b ^ 0xFF for b in tag)
        if exhausted:
            tag = bytes(16)
        output += tag
        if context.sequence == LAST_SEQUENCE:
            context.exhausted = True
        context.sequence = (context.sequence + 1) & LAST_SEQUENCE
        context.bytes_done = 0
        context.record_open = False
        context.ghash = 0
        context.open_block = bytes(16)
    return bytes(output), context.failed or exhausted


def beats(wire):
    """Pack one fragment's output into 16-byte beats: (data, keep count, last)."""
    if not wire:
        return [(b"", 0, True)]
    chunks = [wire[i:i + 16] for i in range(0, len(wire), 16)]
    return [(chunk, len(chunk), index == len(chunks) - 1) for index, chunk in enumerate(chunks)]
