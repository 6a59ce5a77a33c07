#!/usr/bin/env python3
# =============================================================================
# ktr_model.py : reference model of the key-tag resolver
# =============================================================================

import argparse
import sys
from collections import deque
from dataclasses import dataclass, field

# -----------------------------------------------------------------------------
# Sizes and codes
# -----------------------------------------------------------------------------

BANKS        = 8
PORTS        = 4
SLOTS        = 32
QUEUE_DEPTH  = 8
ROUND_KEYS   = 30
COUNT_MAX    = 0xFFFF
GEN_MASK     = 0xFF

OK           = 0
UNSUPPORTED  = 1
INVALID      = 2
NSID         = 3
COUNT        = 4
BUSY         = 5

BEGIN        = 0
WRITE        = 1
COMMIT       = 2
INVALIDATE   = 3

DIR_WRITE    = 0
DIR_READ     = 1

INJ_INTEGRITY = 0
INJ_TAG       = 1
INJ_HEADER    = 2
INJ_FRAMING   = 3

RFC3394_IV   = 0xA6A6A6A6A6A6A6A6
FRAME_BEATS  = 11


class ProtocolError(Exception):
    pass


# =============================================================================
# AES-256 (FIPS-197)
# =============================================================================

def _xtime(a):
    a <<= 1
    return (a ^ 0x11B) & 0xFF if a & 0x100 else a


def _gmul(a, b):
    result = 0
    while b:
        if b & 1:
            result ^= a
        a = _xtime(a)
        b >>= 1
    return result


def _build_sbox():
    inverse = [0] * 256
    for a in range(1, 256):
        for b in range(1, 256):
            if _gmul(a, b) == 1:
                inverse[a] = b
                break
    sbox = []
    for a in range(256):
        x = inverse[a]
        s = x
        for shift in range(1, 5):
            s ^= ((x << shift) | (x >> (8 - shift))) & 0xFF
        sbox.append(s ^ 0x63)
    inv_sbox = [0] * 256
    for a, s in enumerate(sbox):
        inv_sbox[s] = a
    return sbox, inv_sbox


SBOX, INV_SBOX = _build_sbox()

NK = 8
NR = 14


def _rcon(i):
    value = 1
    for _ in range(i - 1):
        value = _xtime(value)
    return value << 24


def _sub_word(word):
    return int.from_bytes(bytes(SBOX[b] for b in word.to_bytes(4, "big")), "big")


def _rot_word(word):
    return ((word << 8) | (word >> 24)) & 0xFFFFFFFF


def expand_key(key):
    """Return the 60 words w[0..59] of an AES-256 key given as 32 bytes."""
    if len(key) != 32:
        raise ValueError("AES-256 key must be 32 bytes")
    w = [int.from_bytes(key[4 * i:4 * i + 4], "big") for i in range(NK)]
    for i in range(NK, 4 * (NR + 1)):
        temp = w[i - 1]
        if i % NK == 0:
            temp = _sub_word(_rot_word(temp)) ^ _rcon(i // NK)
        elif i % NK == 4:
            temp = _sub_word(temp)
        w.append(w[i - NK] ^ temp)
    return w


def round_keys(key):
    """Return the 15 round keys of an AES-256 key as 128-bit integers."""
    w = expand_key(key)
    return [(w[4 * r] << 96) | (w[4 * r + 1] << 64) | (w[4 * r + 2] << 32) | w[4 * r + 3]
            for r in range(NR + 1)]


# State as 16 bytes, column-major as in FIPS-197 (byte 4c+r is row r, column c)

def _to_state(value):
    return list(value.to_bytes(16, "big"))


def _from_state(state):
    return int.from_bytes(bytes(state), "big")


def _shift_rows(s):
    return [s[4 * ((c + r) % 4) + r] for c in range(4) for r in range(4)]


def _inv_shift_rows(s):
    return [s[4 * ((c - r) % 4) + r] for c in range(4) for r in range(4)]


def _mix_column(col, m):
    return [_gmul(col[0], m[0]) ^ _gmul(col[1], m[1]) ^ _gmul(col[2], m[2]) ^ _gmul(col[3], m[3]),
            _gmul(col[0], m[3]) ^ _gmul(col[1], m[0]) ^ _gmul(col[2], m[1]) ^ _gmul(col[3], m[2]),
            _gmul(col[0], m[2]) ^ _gmul(col[1], m[3]) ^ _gmul(col[2], m[0]) ^ _gmul(col[3], m[1]),
            _gmul(col[0], m[1]) ^ _gmul(col[1], m[2]) ^ _gmul(col[2], m[3]) ^ _gmul(col[3], m[0])]


def _mix_columns(s, m=(2, 3, 1, 1)):
    out = []
    for c in range(4):
        out.extend(_mix_column(s[4 * c:4 * c + 4], m))
    return out


def _inv_mix_columns(s):
    return _mix_columns(s, (14, 11, 13, 9))


def inv_mix_columns(value):
    """InvMixColumns of a 128-bit round key or state."""
    return _from_state(_inv_mix_columns(_to_state(value)))


def _add(s, k):
    return [a ^ b for a, b in zip(s, _to_state(k))]


def encrypt_block(key, block):
    rk = round_keys(key)
    s = _add(_to_state(block), rk[0])
    for r in range(1, NR):
        s = _mix_columns(_shift_rows([SBOX[b] for b in s]))
        s = _add(s, rk[r])
    s = _shift_rows([SBOX[b] for b in s])
    return _from_state(_add(s, rk[NR]))


def decrypt_block(key, block):
    rk = round_keys(key)
    s = _add(_to_state(block), rk[NR])
    for r in range(NR - 1, 0, -1):
        s = [INV_SBOX[b] for b in _inv_shift_rows(s)]
        s = _inv_mix_columns(_add(s, rk[r]))
    s = [INV_SBOX[b] for b in _inv_shift_rows(s)]
    return _from_state(_add(s, rk[0]))


def equivalent_inverse_cipher(decryption_keys, block):
    """FIPS-197 section 5.3.5 with the 15 keys in the order a read streams them."""
    s = _add(_to_state(block), decryption_keys[0])
    for r in range(1, NR):
        s = _inv_mix_columns(_inv_shift_rows([INV_SBOX[b] for b in s]))
        s = _add(s, decryption_keys[r])
    s = _inv_shift_rows([INV_SBOX[b] for b in s])
    return _from_state(_add(s, decryption_keys[NR]))


# =============================================================================
# Key orders
# =============================================================================

def encryption_order(key):
    return round_keys(key)


def decryption_order(key):
    rk = round_keys(key)
    return [rk[NR]] + [inv_mix_columns(rk[r]) for r in range(NR - 1, 0, -1)] + [rk[0]]


def stored_keys(tweak_key, data_key):
    """The 30 round keys of a slot in index order (tweak 0..14, data 0..14)."""
    return round_keys(tweak_key) + round_keys(data_key)


def stream_from_stored(stored, direction):
    tweak = stored[:15]
    data = stored[15:]
    if direction == DIR_WRITE:
        return tweak + data
    return tweak + [data[NR]] + [inv_mix_columns(data[r]) for r in range(NR - 1, 0, -1)] + [data[0]]


def stream(tweak_key, data_key, direction):
    return stream_from_stored(stored_keys(tweak_key, data_key), direction)


# =============================================================================
# RFC 3394 key wrap, index-based (section 2.2)
# =============================================================================

def wrap(kek, plaintext):
    """Wrap a list of 64-bit semiblocks P1..Pn, return C0..Cn."""
    n = len(plaintext)
    a = RFC3394_IV
    r = list(plaintext)
    for j in range(6):
        for i in range(n):
            b = encrypt_block(kek, (a << 64) | r[i])
            a = (b >> 64) ^ (n * j + i + 1)
            r[i] = b & 0xFFFFFFFFFFFFFFFF
    return [a] + r


def unwrap(kek, ciphertext):
    """Unwrap C0..Cn, return (integrity value A, [P1..Pn])."""
    n = len(ciphertext) - 1
    a = ciphertext[0]
    r = list(ciphertext[1:])
    for j in range(5, -1, -1):
        for i in range(n - 1, -1, -1):
            b = decrypt_block(kek, ((a ^ (n * j + i + 1)) << 64) | r[i])
            a = b >> 64
            r[i] = b & 0xFFFFFFFFFFFFFFFF
    return a, r


def key_semiblocks(key):
    return [int.from_bytes(key[8 * i:8 * i + 8], "big") for i in range(4)]


def semiblocks_key(blocks):
    return b"".join(block.to_bytes(8, "big") for block in blocks)


# =============================================================================
# Injection frame
# =============================================================================

def header_beat(tag, nsid):
    return ((tag & 0xFFFF) << 48) | (nsid & 0xFFFFFFFF)


def make_frame(kek, tag, nsid, tweak_key, data_key):
    """Return the 11 beats of a frame (header, then C0 to C9)."""
    header = header_beat(tag, nsid)
    plaintext = [header] + key_semiblocks(tweak_key) + key_semiblocks(data_key)
    return [header] + wrap(kek, plaintext)


@dataclass
class FrameResult:
    good: bool
    reason: int = 0
    tag: int = 0
    nsid: int = 0
    tweak_key: bytes = b""
    data_key: bytes = b""


def check_frame(kek, beats, lasts=None, slots=SLOTS):
    """Judge one frame as the injection port sees it.

    lasts gives inj_last per beat and defaults to beat 11 only. A frame ends
    at its first inj_last or after beat 11. When several reasons apply, the
    one reported is framing, then unsupported tag, then integrity, then
    header mismatch.
    """
    if lasts is None:
        lasts = [i == FRAME_BEATS - 1 for i in range(len(beats))]
    end = FRAME_BEATS
    for i, last in enumerate(lasts[:FRAME_BEATS]):
        if last:
            end = i + 1
            break
    header = beats[0]
    tag = header >> 48
    nsid = header & 0xFFFFFFFF
    if end != FRAME_BEATS or not lasts[FRAME_BEATS - 1] or len(beats) < FRAME_BEATS:
        return FrameResult(False, INJ_FRAMING, tag, nsid)
    if tag >= BANKS * slots:
        return FrameResult(False, INJ_TAG, tag, nsid)
    integrity, plaintext = unwrap(kek, beats[1:FRAME_BEATS])
    if integrity != RFC3394_IV:
        return FrameResult(False, INJ_INTEGRITY, tag, nsid)
    if plaintext[0] != header:
        return FrameResult(False, INJ_HEADER, tag, nsid)
    return FrameResult(True, 0, tag, nsid,
                       semiblocks_key(plaintext[1:5]), semiblocks_key(plaintext[5:9]))


# =============================================================================
# Key bank: slot table and wait queue
# =============================================================================

@dataclass
class Slot:
    valid: bool = False
    nsid: int = 0
    gen: int = 0
    count: int = 0
    pending: bool = False
    keys: list = field(default_factory=lambda: [0] * ROUND_KEYS)


@dataclass
class Lookup:
    slot: int
    nsid: int
    direction: int
    cmd: int
    port: int


@dataclass
class Response:
    port: int
    cmd: int
    status: int
    gen: int = 0
    keys: list = None

    @property
    def beats(self):
        return self.keys if self.status == OK else [0]


class Bank:
    def __init__(self, slots=SLOTS, queue_depth=QUEUE_DEPTH):
        self.slots = [Slot() for _ in range(slots)]
        self.queue = deque()
        self.queue_depth = queue_depth
        self.release_errors = 0

    # State seen from outside

    def drained(self, slot):
        return self.slots[slot].pending and self.slots[slot].count == 0

    def replay_ready(self):
        return bool(self.queue) and not self.slots[self.queue[0].slot].pending

    def idle(self):
        return not self.queue and not any(s.pending for s in self.slots)

    # One cycle

    def cycle(self, lookup=None, replay=False, release=None, update=None):
        """Apply one cycle of the bank's ports.

        lookup is a Lookup, replay a grant of the queue head, release a slot
        number and update a tuple (op, slot, index, data, nsid). The lookup
        or replay and the release are judged on the state before the cycle,
        and the update acts after them. Returns the response, or None when
        the request waits or there was none.
        """
        if lookup is not None and replay:
            raise ProtocolError("replay grant together with a lookup")
        if replay and not self.queue:
            raise ProtocolError("replay grant with an empty queue")

        before = [(s.valid, s.nsid, s.count, s.pending) for s in self.slots]
        response = None
        increment = None

        # Lookup or replay
        if replay:
            head = self.queue[0]
            if before[head.slot][3]:
                pass
            else:
                self.queue.popleft()
                response, increment = self._check(head, before[head.slot])
        elif lookup is not None:
            valid, nsid, count, pending = before[lookup.slot]
            if pending:
                if len(self.queue) >= self.queue_depth:
                    response = Response(lookup.port, lookup.cmd, BUSY)
                else:
                    self.queue.append(lookup)
            else:
                response, increment = self._check(lookup, before[lookup.slot])

        # Release
        decrement = None
        if release is not None:
            if before[release][2] == 0:
                self.release_errors += 1
            else:
                decrement = release

        if increment is not None:
            self.slots[increment].count += 1
        if decrement is not None:
            self.slots[decrement].count -= 1

        # Slot update
        if update is not None:
            self._update(*update)

        return response

    def _check(self, request, state):
        valid, nsid, count, _ = state
        slot = self.slots[request.slot]
        if not valid:
            return Response(request.port, request.cmd, INVALID), None
        if nsid != request.nsid:
            return Response(request.port, request.cmd, NSID), None
        if count >= COUNT_MAX:
            return Response(request.port, request.cmd, COUNT), None
        keys = stream_from_stored(slot.keys, request.direction)
        return Response(request.port, request.cmd, OK, slot.gen, keys), request.slot

    def _update(self, op, slot_index, index=0, data=0, nsid=0):
        slot = self.slots[slot_index]
        if op == BEGIN:
            if slot.pending:
                raise ProtocolError("BEGIN of a slot already pending")
            slot.pending = True
        elif op == WRITE:
            if not self.drained(slot_index):
                raise ProtocolError("WRITE before the slot drained")
            slot.keys[index] = data
        elif op == COMMIT:
            if not self.drained(slot_index):
                raise ProtocolError("COMMIT before the slot drained")
            slot.valid = True
            slot.nsid = nsid
            slot.gen = (slot.gen + 1) & GEN_MASK
            slot.pending = False
        elif op == INVALIDATE:
            if not self.drained(slot_index):
                raise ProtocolError("INVALIDATE before the slot drained")
            slot.valid = False
            slot.gen = (slot.gen + 1) & GEN_MASK
            slot.pending = False
        else:
            raise ProtocolError("unknown update")

    def bist_end(self):
        if not self.idle():
            raise ProtocolError("MBIST ended with a queue or replacement open")
        for slot in self.slots:
            slot.valid = False
            slot.pending = False
            slot.gen = (slot.gen + 1) & GEN_MASK
            slot.keys = [0] * ROUND_KEYS


# =============================================================================
# Block: tag decode, replacement sequence, counters
# =============================================================================

class Block:
    def __init__(self, slots=SLOTS, queue_depth=QUEUE_DEPTH):
        self.slots = slots
        self.banks = [Bank(slots, queue_depth) for _ in range(BANKS)]
        self.kek = bytes(32)
        self.err_unsupported = 0
        self.err_cpl_tag = 0
        self.inj_good = 0
        self.inj_fail = 0
        self.inj_status = None
        self.replacement = None
        self.waiting = deque()

    @property
    def tags(self):
        return BANKS * self.slots

    @staticmethod
    def decode(tag):
        return tag % BANKS, tag // BANKS

    @property
    def err_release(self):
        return sum(bank.release_errors for bank in self.banks)

    # Lookups and completions

    def lookup(self, tag, nsid, direction=DIR_WRITE, cmd=0, port=0, release=None):
        """One lookup cycle. release optionally names a tag released in the same cycle."""
        if tag >= self.tags:
            self.err_unsupported += 1
            if release is not None:
                self.complete(release)
            return Response(port, cmd, UNSUPPORTED)
        bank, slot = self.decode(tag)
        release_slot = None
        if release is not None:
            if release >= self.tags:
                self.err_cpl_tag += 1
            elif self.decode(release)[0] == bank:
                release_slot = self.decode(release)[1]
            else:
                self.complete(release)
        request = Lookup(slot, nsid, direction, cmd, port)
        return self.banks[bank].cycle(lookup=request, release=release_slot)

    def replay(self, bank):
        if not self.banks[bank].replay_ready():
            raise ProtocolError("replay grant without a ready queue head")
        return self.banks[bank].cycle(replay=True)

    def replays(self):
        """Grant every ready replay, oldest first per bank, and return the responses."""
        out = []
        for bank in range(BANKS):
            while self.banks[bank].replay_ready():
                out.append(self.replay(bank))
        return out

    def complete(self, tag):
        if tag >= self.tags:
            self.err_cpl_tag += 1
            return
        bank, slot = self.decode(tag)
        self.banks[bank].cycle(release=slot)

    # Injection and INVALIDATE

    def set_kek(self, kek):
        self.kek = bytes(kek)

    def inject(self, beats, lasts=None):
        result = check_frame(self.kek, beats, lasts, self.slots)
        if not result.good:
            self.inj_fail += 1
            self.inj_status = (False, result.reason, result.tag)
            return result
        keys = stored_keys(result.tweak_key, result.data_key)
        self.waiting.append((COMMIT, result.tag, result.nsid, keys))
        self.advance()
        return result

    def invalidate(self, tag):
        if tag >= self.tags:
            return "unsupported"
        if self.replacement is not None or self.waiting:
            return "busy"
        self.waiting.append((INVALIDATE, tag, 0, None))
        self.advance()
        return "started"

    def advance(self):
        """Move the replacement on as far as the drain allows. True when none is left."""
        while True:
            if self.replacement is None:
                if not self.waiting:
                    return True
                self.replacement = self.waiting.popleft()
                op, tag, nsid, keys = self.replacement
                bank, slot = self.decode(tag)
                self.banks[bank].cycle(update=(BEGIN, slot))
            op, tag, nsid, keys = self.replacement
            bank, slot = self.decode(tag)
            if not self.banks[bank].drained(slot):
                return False
            if op == COMMIT:
                for index, value in enumerate(keys):
                    self.banks[bank].cycle(update=(WRITE, slot, index, value))
                self.banks[bank].cycle(update=(COMMIT, slot, 0, 0, nsid))
                self.inj_good += 1
                self.inj_status = (True, 0, tag)
            else:
                self.banks[bank].cycle(update=(INVALIDATE, slot))
            self.replacement = None

    # MBIST

    def bist_end(self):
        if self.replacement is not None or self.waiting:
            raise ProtocolError("MBIST ended with a replacement open")
        for bank in self.banks:
            bank.bist_end()

    # Readback

    def slot_state(self, tag):
        if tag >= self.tags:
            return {"unsupported": True}
        bank, slot = self.decode(tag)
        s = self.banks[bank].slots[slot]
        return {"valid": s.valid, "pending": s.pending, "gen": s.gen,
                "count": s.count, "nsid": s.nsid, "unsupported": False}


# =============================================================================
# Command line
# =============================================================================

def _hex_bytes(text, length):
    value = bytes.fromhex(text)
    if len(value) != length:
        raise argparse.ArgumentTypeError(f"expected {length} bytes")
    return value


def main(argv=None):
    parser = argparse.ArgumentParser(description="Key-tag resolver reference vectors")
    commands = parser.add_subparsers(dest="command", required=True)

    beats = commands.add_parser("beats", help="30 round-key beats of a served lookup")
    beats.add_argument("--tweak", required=True)
    beats.add_argument("--data", required=True)
    beats.add_argument("--dir", choices=["write", "read"], default="write")

    expand = commands.add_parser("expand", help="AES-256 key expansion words")
    expand.add_argument("--key", required=True)

    frame = commands.add_parser("frame", help="11 beats of a wrapped injection frame")
    frame.add_argument("--kek", required=True)
    frame.add_argument("--tag", type=lambda s: int(s, 0), required=True)
    frame.add_argument("--nsid", type=lambda s: int(s, 0), required=True)
    frame.add_argument("--tweak", required=True)
    frame.add_argument("--data", required=True)

    check = commands.add_parser("check", help="judge 11 frame beats given as hex")
    check.add_argument("--kek", required=True)
    check.add_argument("beat", nargs="+")

    args = parser.parse_args(argv)

    if args.command == "beats":
        direction = DIR_READ if args.dir == "read" else DIR_WRITE
        keys = stream(_hex_bytes(args.tweak, 32), _hex_bytes(args.data, 32), direction)
        for number, key in enumerate(keys, 1):
            print(f"{number:2d} {key:032x}")
    elif args.command == "expand":
        for i, word in enumerate(expand_key(_hex_bytes(args.key, 32))):
            print(f"w[{i:2d}] {word:08x}")
    elif args.command == "frame":
        beats_out = make_frame(_hex_bytes(args.kek, 32), args.tag, args.nsid,
                               _hex_bytes(args.tweak, 32), _hex_bytes(args.data, 32))
        for number, beat in enumerate(beats_out, 1):
            print(f"{number:2d} {beat:016x}{' last' if number == FRAME_BEATS else ''}")
    elif args.command == "check":
        result = check_frame(_hex_bytes(args.kek, 32), [int(b, 16) for b in args.beat])
        reasons = ["integrity", "unsupported tag", "header mismatch", "framing"]
        if result.good:
            print(f"good tag {result.tag} nsid {result.nsid:08x}")
            print(f"tweak {result.tweak_key.hex()}")
            print(f"data  {result.data_key.hex()}")
        else:
            print(f"rejected: {reasons[result.reason]} (tag {result.tag})")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
