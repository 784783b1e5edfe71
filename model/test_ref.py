#!/usr/bin/env python3
"""Checks of the Inula-CLB reference model. --break crc flips one bit of the
CRC polynomial and --break protocol makes the receiver accept frames past a
sequence gap; either must make the checks fail."""

import random
import sys

import clb_ref


def crc_bitwise(bits, count, init):
    # bit-serial LFSR, most significant bit first
    crc = init
    for i in range(count - 1, -1, -1):
        feedback = ((crc >> 15) & 1) ^ ((bits >> i) & 1)
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def check_value():
    got = clb_ref.crc16_bytes(b"123456789")
    assert got == 0x29B1, f"check value {got:04x}, expected 29b1"


def against_bitwise():
    rng = random.Random(7)
    words = clb_ref.sample_frames() + [rng.getrandbits(512) for _ in range(200)]
    words += [0, (1 << 512) - 1]
    for word in words:
        body = word & ((1 << clb_ref.CRC_BITS) - 1)
        for init in (0xFFFF, 0):
            got = clb_ref.crc16_frame(word, init)
            want = crc_bitwise(body, clb_ref.CRC_BITS, init)
            assert got == want, f"frame crc {got:04x}, bitwise {want:04x}"


def kept_and_live():
    rng = random.Random(8)
    for _ in range(200):
        word = clb_ref.seal(rng.getrandbits(496))
        full = clb_ref.unpack(word)["crc"]
        assert clb_ref.kept_crc(word) ^ clb_ref.live_crc(word) == full


def sealed_frames_check():
    for word in clb_ref.sample_frames():
        assert clb_ref.crc_ok(word)
        assert not clb_ref.crc_ok(word ^ (1 << 100))


def pack_round_trip():
    rng = random.Random(9)
    for _ in range(100):
        values = {name: rng.getrandbits(width) for name, (low, width) in clb_ref.FIELDS.items()}
        word = clb_ref.pack(**values)
        assert clb_ref.unpack(word) == values
    covered = 0
    for low, width in clb_ref.FIELDS.values():
        covered |= ((1 << width) - 1) << low
    assert covered == (1 << 512) - 1


def init_adverts():
    words = clb_ref.init_frames((128, 16, 1, 31))
    got = [[clb_ref.unpack(w)["credit_" + n] for n in clb_ref.NETWORKS] for w in words]
    assert got == [[31, 16, 1, 31], [31, 0, 0, 0], [31, 0, 0, 0], [31, 0, 0, 0], [4, 0, 0, 0]]
    for i, w in enumerate(words):
        f = clb_ref.unpack(w)
        assert (f["kind"], f["seq"], f["ack_seq"], f["ack_valid"], f["nak"]) == (1, i, 511, 1, 0)


def soak():
    for seed in range(3):
        ends = clb_ref.soak(seed, 20000)
        assert all(end.state == clb_ref.RUN for end in ends)
        assert all(sum(map(len, end.delivered)) > 100 for end in ends)


TESTS = [check_value, against_bitwise, kept_and_live, sealed_frames_check,
         pack_round_trip, init_adverts, soak]


def accept_gaps():
    receive = clb_ref.LinkEnd.receive

    def broken(self, word):
        f = clb_ref.unpack(word)
        if (clb_ref.crc_ok(word) and f["kind"] == clb_ref.KIND_SEQ and self.advert_done
                and f["seq"] != self.expected_seq):
            word &= ~clb_ref.field_mask("seq")
            word = clb_ref.seal(word | clb_ref.pack(seq=self.expected_seq))
        receive(self, word)

    clb_ref.LinkEnd.receive = broken


def main():
    args = sys.argv[1:]
    if "--break" in args:
        what = args[args.index("--break") + 1] if len(args) > args.index("--break") + 1 else "crc"
        if what == "crc":
            clb_ref.set_poly(clb_ref.POLY ^ 0x0020)
        elif what == "protocol":
            accept_gaps()
        else:
            print(f"unknown --break {what}")
            return 2
    passed = failed = 0
    for test in TESTS:
        try:
            test()
            passed += 1
        except (AssertionError, clb_ref.ProtocolError) as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
