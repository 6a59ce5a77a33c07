#!/usr/bin/env python3
# =============================================================================
# test_model.py : known answers and slot-table cases of the model
# =============================================================================

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ktr_model as m  # noqa: E402


def h(text):
    return bytes.fromhex(text.replace(" ", ""))


KEY_A3 = h("603deb1015ca71be2b73aef0857d7781 1f352c073b6108d72d9810a30914dff4")
KEY_C3 = bytes(range(32))
TWEAK = bytes(range(0x40, 0x60))
DATA = bytes(range(0x80, 0xA0))
KEK = bytes(range(32))


# =============================================================================
# Known answers
# =============================================================================

class KnownAnswers(unittest.TestCase):

    # FIPS-197, Appendix A.3
    def test_key_expansion(self):
        w = m.expand_key(KEY_A3)
        expected = {
            8:  0x9ba35411, 9:  0x8e6925af, 10: 0xa51a8b5f, 11: 0x2067fcde,
            12: 0xa8b09c1a, 13: 0x93d194cd, 14: 0xbe49846e, 15: 0xb75d5b9a,
            56: 0xfe4890d1, 57: 0xe6188d0b, 58: 0x046df344, 59: 0x706c631e,
        }
        self.assertEqual(len(w), 60)
        for i, word in expected.items():
            self.assertEqual(w[i], word, f"w[{i}]")

    def test_round_key_packing(self):
        rk = m.round_keys(KEY_A3)
        self.assertEqual(rk[2], 0x9ba354118e6925afa51a8b5f2067fcde)
        self.assertEqual(rk[14], 0xfe4890d1e6188d0b046df344706c631e)

    # FIPS-197, Appendix C.3
    def test_cipher(self):
        self.assertEqual(m.encrypt_block(KEY_C3, 0x00112233445566778899aabbccddeeff),
                         0x8ea2b7ca516745bfeafc49904b496089)

    def test_inverse_cipher(self):
        self.assertEqual(m.decrypt_block(KEY_C3, 0x8ea2b7ca516745bfeafc49904b496089),
                         0x00112233445566778899aabbccddeeff)

    def test_equivalent_inverse_cipher_with_read_order(self):
        keys = m.decryption_order(KEY_C3)
        self.assertEqual(m.equivalent_inverse_cipher(keys, 0x8ea2b7ca516745bfeafc49904b496089),
                         0x00112233445566778899aabbccddeeff)

    def test_inv_mix_columns(self):
        # FIPS-197, Appendix B, round 1 (after ShiftRows and after MixColumns)
        mixed = 0x046681e5e0cb199a48f8d37a2806264c
        self.assertEqual(m.inv_mix_columns(mixed), 0xd4bf5d30e0b452aeb84111f11e2798e5)

    # RFC 3394, section 4.6
    def test_wrap(self):
        key_data = h("00112233445566778899AABBCCDDEEFF000102030405060708090A0B0C0D0E0F")
        expected = [0x28C9F404C4B810F4, 0xCBCCB35CFB87F826, 0x3F5786E2D80ED326,
                    0xCBC7F0E71A99F43B, 0xFB988B9B7A02DD21]
        self.assertEqual(m.wrap(KEK, m.key_semiblocks(key_data)), expected)

    def test_unwrap(self):
        ciphertext = [0x28C9F404C4B810F4, 0xCBCCB35CFB87F826, 0x3F5786E2D80ED326,
                      0xCBC7F0E71A99F43B, 0xFB988B9B7A02DD21]
        integrity, plaintext = m.unwrap(KEK, ciphertext)
        self.assertEqual(integrity, m.RFC3394_IV)
        self.assertEqual(m.semiblocks_key(plaintext),
                         h("00112233445566778899AABBCCDDEEFF000102030405060708090A0B0C0D0E0F"))


# =============================================================================
# Key orders
# =============================================================================

class KeyOrders(unittest.TestCase):

    def test_write_order(self):
        beats = m.stream(TWEAK, DATA, m.DIR_WRITE)
        self.assertEqual(len(beats), 30)
        self.assertEqual(beats[:15], m.round_keys(TWEAK))
        self.assertEqual(beats[15:], m.round_keys(DATA))

    def test_read_order(self):
        beats = m.stream(TWEAK, DATA, m.DIR_READ)
        rk = m.round_keys(DATA)
        self.assertEqual(beats[:15], m.round_keys(TWEAK))
        self.assertEqual(beats[15], rk[14])
        self.assertEqual(beats[16], m.inv_mix_columns(rk[13]))
        self.assertEqual(beats[28], m.inv_mix_columns(rk[1]))
        self.assertEqual(beats[29], rk[0])

    def test_read_order_decrypts(self):
        block = 0x0123456789abcdeffedcba9876543210
        ciphertext = m.encrypt_block(DATA, block)
        keys = m.stream(TWEAK, DATA, m.DIR_READ)[15:]
        self.assertEqual(m.equivalent_inverse_cipher(keys, ciphertext), block)


# =============================================================================
# Injection frames
# =============================================================================

class Frames(unittest.TestCase):

    def test_frame_layout(self):
        beats = m.make_frame(KEK, 37, 0x11223344, TWEAK, DATA)
        self.assertEqual(len(beats), 11)
        self.assertEqual(beats[0], 0x0025000011223344)
        integrity, plaintext = m.unwrap(KEK, beats[1:])
        self.assertEqual(integrity, m.RFC3394_IV)
        self.assertEqual(plaintext[0], beats[0])
        self.assertEqual(m.semiblocks_key(plaintext[1:5]), TWEAK)
        self.assertEqual(m.semiblocks_key(plaintext[5:9]), DATA)

    def test_good_frame(self):
        result = m.check_frame(KEK, m.make_frame(KEK, 37, 7, TWEAK, DATA))
        self.assertTrue(result.good)
        self.assertEqual((result.tag, result.nsid), (37, 7))

    def test_wrong_kek(self):
        beats = m.make_frame(KEK, 37, 7, TWEAK, DATA)
        result = m.check_frame(bytes(32), beats)
        self.assertEqual((result.good, result.reason), (False, m.INJ_INTEGRITY))

    def test_header_mismatch(self):
        beats = m.make_frame(KEK, 37, 7, TWEAK, DATA)
        beats[0] = m.header_beat(45, 7)
        result = m.check_frame(KEK, beats)
        self.assertEqual((result.good, result.reason), (False, m.INJ_HEADER))

    def test_unsupported_tag(self):
        beats = m.make_frame(KEK, 256, 7, TWEAK, DATA)
        result = m.check_frame(KEK, beats)
        self.assertEqual((result.good, result.reason), (False, m.INJ_TAG))

    def test_early_last(self):
        beats = m.make_frame(KEK, 37, 7, TWEAK, DATA)
        lasts = [i == 5 for i in range(11)]
        result = m.check_frame(KEK, beats[:6], lasts[:6])
        self.assertEqual((result.good, result.reason), (False, m.INJ_FRAMING))

    def test_missing_last(self):
        beats = m.make_frame(KEK, 37, 7, TWEAK, DATA)
        result = m.check_frame(KEK, beats, [False] * 11)
        self.assertEqual((result.good, result.reason), (False, m.INJ_FRAMING))


# =============================================================================
# Slot table, wait queue and replay
# =============================================================================

class SlotTable(unittest.TestCase):

    def setUp(self):
        self.block = m.Block()
        self.block.set_kek(KEK)

    def load(self, tag, nsid, tweak=TWEAK, data=DATA):
        self.block.inject(m.make_frame(KEK, tag, nsid, tweak, data))
        self.assertTrue(self.block.advance())

    def begin(self, tag, nsid, tweak=TWEAK, data=DATA):
        result = self.block.inject(m.make_frame(KEK, tag, nsid, tweak, data))
        self.assertTrue(result.good)

    def test_decode(self):
        self.assertEqual(m.Block.decode(37), (5, 4))
        self.assertEqual(m.Block.decode(255), (7, 31))

    def test_served_lookup(self):
        self.load(37, 1)
        response = self.block.lookup(37, 1, m.DIR_READ, cmd=12, port=2)
        self.assertEqual(response.status, m.OK)
        self.assertEqual((response.port, response.cmd, response.gen), (2, 12, 1))
        self.assertEqual(response.keys, m.stream(TWEAK, DATA, m.DIR_READ))
        self.assertEqual(self.block.slot_state(37)["count"], 1)

    def test_unsupported(self):
        response = self.block.lookup(256, 1)
        self.assertEqual(response.status, m.UNSUPPORTED)
        self.assertEqual(response.beats, [0])
        self.assertEqual(self.block.err_unsupported, 1)

    def test_invalid(self):
        self.assertEqual(self.block.lookup(3, 0).status, m.INVALID)
        self.assertEqual(self.block.slot_state(3)["count"], 0)

    def test_nsid(self):
        self.load(3, 5)
        self.assertEqual(self.block.lookup(3, 6).status, m.NSID)

    def test_count_limit(self):
        self.load(3, 5)
        self.block.banks[3].slots[0].count = m.COUNT_MAX
        self.assertEqual(self.block.lookup(3, 5).status, m.COUNT)
        self.assertEqual(self.block.slot_state(3)["count"], m.COUNT_MAX)

    def test_release(self):
        self.load(3, 5)
        self.block.lookup(3, 5)
        self.block.complete(3)
        self.assertEqual(self.block.slot_state(3)["count"], 0)
        self.block.complete(3)
        self.assertEqual(self.block.err_release, 1)
        self.block.complete(300)
        self.assertEqual(self.block.err_cpl_tag, 1)

    def test_pending_checked_first(self):
        # namespace 1 key replaced by namespace 2 while a command drains
        self.load(9, 1)
        self.block.lookup(9, 1)
        self.begin(9, 2)
        self.assertIsNone(self.block.lookup(9, 2, cmd=4))
        self.block.complete(9)
        self.assertTrue(self.block.advance())
        (response,) = self.block.replays()
        self.assertEqual((response.status, response.cmd, response.gen), (m.OK, 4, 2))

    def test_first_fill_waits(self):
        self.block.banks[1].slots[1].count = 1
        self.begin(9, 2)
        self.assertIsNone(self.block.lookup(9, 2))
        self.block.complete(9)
        self.block.advance()
        (response,) = self.block.replays()
        self.assertEqual(response.status, m.OK)

    def test_full_queue_busy(self):
        # nine lookups to one slot under replacement, other slots still served
        self.load(12, 1)
        self.load(20, 1)
        self.block.lookup(12, 1)
        self.begin(12, 1)
        for cmd in range(8):
            self.assertIsNone(self.block.lookup(12, 1, cmd=cmd))
        self.assertEqual(self.block.lookup(12, 1, cmd=8).status, m.BUSY)
        self.assertEqual(self.block.lookup(20, 1).status, m.OK)
        self.block.complete(12)
        self.block.advance()
        responses = self.block.replays()
        self.assertEqual([r.cmd for r in responses], list(range(8)))
        self.assertTrue(all(r.status == m.OK for r in responses))

    def test_replay_after_invalidate_returns_invalid(self):
        self.load(12, 1)
        self.block.lookup(12, 1)
        self.assertEqual(self.block.invalidate(12), "started")
        self.assertIsNone(self.block.lookup(12, 1, cmd=3))
        self.block.complete(12)
        self.block.advance()
        (response,) = self.block.replays()
        self.assertEqual((response.status, response.cmd), (m.INVALID, 3))
        self.assertEqual(self.block.slot_state(12)["gen"], 2)

    def test_lookup_and_release_same_cycle(self):
        self.load(5, 1)
        self.block.lookup(5, 1)
        response = self.block.lookup(5, 1, release=5)
        self.assertEqual(response.status, m.OK)
        self.assertEqual(self.block.slot_state(5)["count"], 1)

    def test_zero_release_with_lookup(self):
        self.load(5, 1)
        response = self.block.lookup(5, 1, release=5)
        self.assertEqual(response.status, m.OK)
        self.assertEqual(self.block.slot_state(5)["count"], 1)
        self.assertEqual(self.block.err_release, 1)

    def test_count_limit_with_release(self):
        self.load(5, 1)
        self.block.banks[5].slots[0].count = m.COUNT_MAX
        self.assertEqual(self.block.lookup(5, 1, release=5).status, m.COUNT)
        self.assertEqual(self.block.slot_state(5)["count"], m.COUNT_MAX - 1)

    def test_lookup_with_begin(self):
        self.load(5, 1)
        bank = self.block.banks[5]
        response = bank.cycle(lookup=m.Lookup(0, 1, m.DIR_WRITE, 1, 0), update=(m.BEGIN, 0))
        self.assertEqual(response.status, m.OK)
        self.assertEqual(bank.slots[0].count, 1)
        self.assertFalse(bank.drained(0))

    def test_lookup_with_commit(self):
        self.load(5, 1)
        bank = self.block.banks[5]
        bank.cycle(update=(m.BEGIN, 0))
        response = bank.cycle(lookup=m.Lookup(0, 1, m.DIR_WRITE, 1, 0), update=(m.COMMIT, 0, 0, 0, 1))
        self.assertIsNone(response)
        self.assertTrue(bank.replay_ready())
        self.assertEqual(bank.cycle(replay=True).gen, 2)

    def test_replay_meets_new_replacement(self):
        self.load(5, 1)
        bank = self.block.banks[5]
        bank.cycle(update=(m.BEGIN, 0))
        bank.cycle(lookup=m.Lookup(0, 1, m.DIR_WRITE, 1, 0))
        bank.cycle(update=(m.COMMIT, 0, 0, 0, 1))
        bank.cycle(update=(m.BEGIN, 0))
        self.assertIsNone(bank.cycle(replay=True))
        self.assertEqual(len(bank.queue), 1)
        bank.cycle(update=(m.COMMIT, 0, 0, 0, 1))
        self.assertEqual(bank.cycle(replay=True).gen, 3)

    def test_replay_with_begin_same_cycle(self):
        self.load(5, 1)
        bank = self.block.banks[5]
        bank.cycle(update=(m.BEGIN, 0))
        bank.cycle(lookup=m.Lookup(0, 1, m.DIR_WRITE, 1, 0))
        bank.cycle(update=(m.COMMIT, 0, 0, 0, 1))
        response = bank.cycle(replay=True, update=(m.BEGIN, 0))
        self.assertEqual((response.status, response.gen), (m.OK, 2))
        self.assertFalse(bank.drained(0))

    def test_replays_in_arrival_order(self):
        self.load(5, 1)
        self.block.lookup(5, 1)
        self.begin(5, 1)
        self.assertIsNone(self.block.lookup(5, 1, cmd=1, port=3))
        self.assertIsNone(self.block.lookup(5, 1, cmd=2, port=0))
        self.assertIsNone(self.block.lookup(5, 1, cmd=3, port=1))
        self.block.complete(5)
        self.block.advance()
        responses = self.block.replays()
        self.assertEqual([(r.port, r.cmd) for r in responses], [(3, 1), (0, 2), (1, 3)])

    def test_replaced_key(self):
        self.load(7, 1)
        self.assertEqual(self.block.lookup(7, 1).gen, 1)
        self.begin(7, 1, tweak=DATA, data=TWEAK)
        self.assertIsNone(self.block.lookup(7, 1))
        self.block.complete(7)
        self.block.advance()
        (response,) = self.block.replays()
        self.assertEqual(response.keys, m.stream(DATA, TWEAK, m.DIR_WRITE))
        self.assertEqual(response.gen, 2)
        self.assertEqual(self.block.inj_good, 2)

    def test_unsupported_injection_leaves_slot_zero(self):
        self.load(0, 1)
        result = self.block.inject(m.make_frame(KEK, 256, 1, DATA, TWEAK))
        self.assertFalse(result.good)
        self.assertEqual(self.block.inj_fail, 1)
        self.assertEqual(self.block.lookup(0, 1).keys, m.stream(TWEAK, DATA, m.DIR_WRITE))

    def test_rejected_frame_leaves_slot(self):
        self.load(4, 1)
        beats = m.make_frame(KEK, 4, 1, DATA, TWEAK)
        beats[3] ^= 1
        self.assertFalse(self.block.inject(beats).good)
        self.assertEqual(self.block.slot_state(4)["gen"], 1)
        self.assertEqual(self.block.inj_status, (False, m.INJ_INTEGRITY, 4))

    def test_generation_wraps(self):
        self.block.banks[2].slots[0].gen = 255
        self.load(2, 1)
        self.assertEqual(self.block.slot_state(2)["gen"], 0)

    def test_one_replacement_at_a_time(self):
        self.load(6, 1)
        self.block.lookup(6, 1)
        self.begin(6, 2)
        self.begin(14, 3)
        self.assertFalse(self.block.slot_state(14)["pending"])
        self.assertEqual(self.block.invalidate(22), "busy")
        self.block.complete(6)
        self.assertTrue(self.block.advance())
        self.assertEqual(self.block.slot_state(14)["nsid"], 3)

    def test_bist_end(self):
        self.load(6, 1)
        self.load(200, 1)
        gens = [self.block.slot_state(tag)["gen"] for tag in range(256)]
        self.block.bist_end()
        for tag in range(256):
            state = self.block.slot_state(tag)
            self.assertFalse(state["valid"])
            self.assertEqual(state["gen"], (gens[tag] + 1) & 0xFF)
        self.assertEqual(self.block.lookup(6, 1).status, m.INVALID)

    def test_bist_end_needs_empty_queues(self):
        self.load(6, 1)
        self.block.lookup(6, 1)
        self.begin(6, 1)
        self.block.lookup(6, 1)
        with self.assertRaises(m.ProtocolError):
            self.block.bist_end()


# =============================================================================
# Command line
# =============================================================================

class CommandLine(unittest.TestCase):

    def test_beats(self):
        import contextlib
        import io
        out = io.StringIO()
        with contextlib.redirect_stdout(out):
            m.main(["beats", "--tweak", TWEAK.hex(), "--data", DATA.hex(), "--dir", "read"])
        lines = out.getvalue().splitlines()
        self.assertEqual(len(lines), 30)
        self.assertEqual(int(lines[15].split()[1], 16), m.round_keys(DATA)[14])


if __name__ == "__main__":
    unittest.main(verbosity=1)
