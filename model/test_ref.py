#!/usr/bin/env python3
"""Checks of the Inula-CLB reference model. --break crc flips one bit of the
CRC polynomial, --break protocol makes the receiver accept frames past a
sequence gap, and --break episodes counts every gap frame as releases 1.0 and
1.1 did; each must make the checks fail."""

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


def partner_frames(s, count):
    words = []
    for _ in range(count):
        s.partner.mesh_send(3, len(s.partner.buffer))
        words.append(s.partner.transmit())
    return words


def answer_nak(s):
    word = s.dut.transmit()
    assert clb_ref.unpack(word)["nak"] == 1, "no nak for the episode"
    s.partner.receive(word)
    replayed = []
    while s.partner.replay_seq is not None:
        replayed.append(s.partner.transmit())
    return replayed


def seq_error_episodes():
    s = clb_ref.Scenario("episodes", "")
    clb_ref.link_up(s)
    dut = s.dut
    counters = dut.counters

    # one frame lost, five gap frames behind it
    words = partner_frames(s, 7)
    for word in words[:1] + words[2:]:
        dut.receive(word)
    assert counters["seq_errors"] == 1, f"lost frame counted {counters['seq_errors']} times"
    for word in answer_nak(s):
        dut.receive(word)
    assert dut.expected_seq == clb_ref.unpack(words[-1])["seq"] + 1

    # a second loss is a second episode
    words = partner_frames(s, 4)
    for word in words[1:]:
        dut.receive(word)
    assert counters["seq_errors"] == 2, f"two episodes counted as {counters['seq_errors']}"

    # the first frame of the replay is lost too, while the nak is still outstanding
    replayed = answer_nak(s)
    for word in replayed[1:]:
        dut.receive(word)
    assert counters["seq_errors"] == 2, "a gap inside an open episode was counted"
    word = dut.transmit()
    assert word is None or clb_ref.unpack(word)["nak"] == 0, "a second nak in one episode"

    # no nak this time, so the partner's timeout ends the episode
    s.partner.timeout()
    while s.partner.replay_seq is not None:
        dut.receive(s.partner.transmit())
    assert dut.nak_out is False and dut.expected_seq == s.partner.next_seq

    # a bad CRC opens the episode, and the gap frames behind it are not counted
    words = partner_frames(s, 5)
    dut.receive(words[0] ^ (1 << 100))
    for word in words[1:]:
        dut.receive(word)
    assert counters["crc_errors"] == 1 and counters["seq_errors"] == 2, dict(counters)
    for word in answer_nak(s):
        dut.receive(word)
    assert dut.expected_seq == s.partner.next_seq and counters["seq_errors"] == 2


TESTS = [check_value, against_bitwise, kept_and_live, sealed_frames_check,
         pack_round_trip, init_adverts, soak, seq_error_episodes]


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


def count_every_gap():
    receive = clb_ref.LinkEnd.receive

    def counting(self, word):
        before = self.counters["seq_errors"]
        was_out = self.nak_out
        receive(self, word)
        f = clb_ref.unpack(word)
        gap = (clb_ref.crc_ok(word) and f["kind"] == clb_ref.KIND_SEQ and self.advert_done
               and clb_ref.dist(self.expected_seq - 1, f["seq"]) >= clb_ref.SEQ_SPACE // 2)
        if gap and was_out and self.counters["seq_errors"] == before:
            self.counters["seq_errors"] += 1

    clb_ref.LinkEnd.receive = counting


def main():
    args = sys.argv[1:]
    if "--break" in args:
        what = args[args.index("--break") + 1] if len(args) > args.index("--break") + 1 else "crc"
        if what == "crc":
            clb_ref.set_poly(clb_ref.POLY ^ 0x0020)
        elif what == "protocol":
            accept_gaps()
        elif what == "episodes":
            count_every_gap()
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
