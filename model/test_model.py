"""Checks of the reference model against published vectors and, where installed, the cryptography package."""
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import txg_model as model

failures = 0


def check(name, got, expected):
    global failures
    if got != expected:
        failures += 1
        print(f"FAIL {name}: {got.hex() if isinstance(got, bytes) else got} != "
              f"{expected.hex() if isinstance(expected, bytes) else expected}")
    else:
        print(f"pass {name}")


# FIPS 197, Appendix C.1 and C.3
plain = bytes.fromhex("00112233445566778899aabbccddeeff")
check("FIPS 197 C.1 AES-128",
      model.aes_encrypt(bytes(range(16)), plain), bytes.fromhex("69c4e0d86a7b0430d8cdb78070b4c55a"))
check("FIPS 197 C.3 AES-256",
      model.aes_encrypt(bytes(range(32)), plain), bytes.fromhex("8ea2b7ca516745bfeafc49904b496089"))

# The Galois/Counter Mode of Operation (McGrew and Viega), Appendix B, test cases 2, 4 and 16
case2 = model.gcm_encrypt(bytes(16), bytes(12), bytes(16), b"")
check("GCM test case 2 ciphertext", case2[0], bytes.fromhex("0388dace60b6a392f328c2b971b2fe78"))
check("GCM test case 2 tag", case2[1], bytes.fromhex("ab6e47d42cec13bdf53a67b21257bddf"))

key4 = bytes.fromhex("feffe9928665731c6d6a8f9467308308")
iv4 = bytes.fromhex("cafebabefacedbaddecaf888")
plain4 = bytes.fromhex(
    "d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72"
    "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b39")
aad4 = bytes.fromhex("feedfacedeadbeeffeedfacedeadbeefabaddad2")
case4 = model.gcm_encrypt(key4, iv4, plain4, aad4)
check("GCM test case 4 ciphertext", case4[0], bytes.fromhex(
    "42831ec2217774244b7221b784d0d49ce3aa212f2c02a4e035c17e2329aca12e"
    "21d514b25466931c7d8f6a5aac84aa051ba30b396a0aac973d58e091"))
check("GCM test case 4 tag", case4[1], bytes.fromhex("5bc94fbc3221a5db94fae95ae7121a47"))

key16 = bytes.fromhex("feffe9928665731c6d6a8f9467308308feffe9928665731c6d6a8f9467308308")
case16 = model.gcm_encrypt(key16, iv4, plain4, aad4)
check("GCM test case 16 tag", case16[1], bytes.fromhex("76fc6ece0f4e1768cddf8853bb2d551b"))

# Records split into fragments equal one-shot GCM of the record
generator = random.Random(7)
for trial in range(40):
    key = bytes(generator.randrange(256) for _ in range(generator.choice([16, 32])))
    iv = bytes(generator.randrange(256) for _ in range(12))
    sequence = generator.randrange(2 ** 64)
    context = model.FlowContext(key, iv, sequence)
    length = generator.choice([1, 3, 15, 16, 17, 27, generator.randrange(1, 700)])
    payload = bytes(generator.randrange(256) for _ in range(length))
    cuts = sorted(generator.sample(range(0, length), min(length, generator.randrange(1, 6))))
    pieces = [payload[a:b] for a, b in zip([0] + cuts, cuts + [length])]
    wire = b""
    for index, piece in enumerate(pieces):
        out, _ = model.fragment(context, piece, first=(index == 0), record_length=length if index == 0 else None)
        wire += out
    nonce = bytes(a ^ b for a, b in zip(iv, sequence.to_bytes(12, "big")))
    header = model.record_header(length)
    ciphertext, tag = model.gcm_encrypt(key, nonce, payload, header)
    check(f"fragmented record {trial} ({length} bytes in {len(pieces)})", wire, header + ciphertext + tag)
    check(f"sequence advance {trial}", context.sequence, sequence + 1)

# Sequence number limit: records at 2^64 - 3 to 2^64 - 1 are normal GCM, later ones are zeroed
def one_shot(key, iv, sequence, payload):
    nonce = bytes(a ^ b for a, b in zip(iv, sequence.to_bytes(12, "big")))
    header = model.record_header(len(payload))
    ciphertext, tag = model.gcm_encrypt(key, nonce, payload, header)
    return header + ciphertext + tag


def send(context, payload, cuts, error_piece=None):
    pieces = [payload[a:b] for a, b in zip([0] + cuts, cuts + [len(payload)])]
    wire = b""
    users = []
    for index, piece in enumerate(pieces):
        out, user = model.fragment(context, piece, first=(index == 0),
                                   record_length=len(payload) if index == 0 else None,
                                   error=(index == error_piece))
        wire += out
        users.append(user)
    return wire, users


limit = model.LAST_SEQUENCE
key = bytes(generator.randrange(256) for _ in range(32))
iv = bytes(generator.randrange(256) for _ in range(12))
context = model.FlowContext(key, iv, limit - 2)
for sequence, length, cuts in ((limit - 2, 100, []), (limit - 1, 37, [20]), (limit, 300, [50, 120, 200])):
    payload = bytes(generator.randrange(256) for _ in range(length))
    wire, users = send(context, payload, cuts)
    check(f"record at 2^64 - {limit - sequence + 1}", wire, one_shot(key, iv, sequence, payload))
    check(f"record at 2^64 - {limit - sequence + 1} tuser", users, [False] * (len(cuts) + 1))
check("exhausted after 2^64 - 1", context.exhausted, True)
check("sequence number wraps", context.sequence, 0)
check("write-back after 2^64 - 1", context.banks()[1] >> 33, 3)

for record, (length, cuts) in enumerate(((200, [40, 40, 104]), (33, []))):
    payload = bytes(generator.randrange(256) for _ in range(length))
    wire, users = send(context, payload, cuts)
    check(f"exhausted record {record}", wire, model.record_header(length) + bytes(length + 16))
    check(f"exhausted record {record} tuser", users, [True] * (len(cuts) + 1))
    check(f"exhausted record {record} sequence number", context.sequence, record + 1)
model.fragment(context, bytes(10), first=True, record_length=50)
banks = context.banks()
check("exhausted write-back, bank 9 bits 33 and 34", banks[1] >> 33, 3)
check("exhausted write-back, bank 9 record state", banks[1] & (2 ** 33 - 1), 50 | 10 << 16 | 1 << 32)
check("exhausted write-back, banks 10 to 13", banks[2:], [0, 0, 0, 0])

# A read error in the record at 2^64 - 1 inverts its tag, and the flow is exhausted after it
context = model.FlowContext(key[:16], iv, limit)
payload = bytes(generator.randrange(256) for _ in range(120))
wire, users = send(context, payload, [40, 80], error_piece=1)
expected = one_shot(key[:16], iv, limit, payload)
check("failed record at 2^64 - 1", wire, expected[:-16] + bytes(b ^ 0xFF for b in expected[-16:]))
check("failed record at 2^64 - 1 tuser", users, [False, True, True])
wire, users = send(context, payload[:90], [50])
check("failed and exhausted record", wire, model.record_header(90) + bytes(106))
check("failed and exhausted write-back", context.banks()[1] >> 33, 3)

# A new context at sequence number 0 sends normally
context = model.FlowContext(key, iv, 0)
payload = bytes(generator.randrange(256) for _ in range(77))
wire, users = send(context, payload, [30])
check("new context after the limit", wire, one_shot(key, iv, 0, payload))
check("new context after the limit tuser", users, [False, False])

# The cryptography package, where installed
try:
    from cryptography.hazmat.primitives.ciphers.aead import AESGCM
except ImportError:
    AESGCM = None
    failures += 1
    print("FAIL cryptography package: not installed, so the comparison could not run")
if AESGCM:
    for trial in range(20):
        key = bytes(generator.randrange(256) for _ in range(generator.choice([16, 32])))
        nonce = bytes(generator.randrange(256) for _ in range(12))
        payload = bytes(generator.randrange(256) for _ in range(generator.randrange(0, 300)))
        header = model.record_header(len(payload))
        ciphertext, tag = model.gcm_encrypt(key, nonce, payload, header)
        check(f"cryptography AESGCM {trial}", ciphertext + tag, AESGCM(key).encrypt(nonce, payload, header))

print("MODEL PASS" if failures == 0 else f"MODEL FAIL ({failures})")
sys.exit(1 if failures else 0)
