#!/usr/bin/env python3
"""Inula-CLB reference model: frame format, CRC-16 and the link protocol."""

import argparse
import collections
import os
import random
import sys

# frame fields: name -> (low bit, width)
FIELDS = {
    "dat": (0, 320),
    "ctl": (320, 128),
    "seq": (448, 9),
    "dat_valid": (457, 1),
    "ctl_type": (458, 2),
    "credit_req": (460, 5),
    "credit_snp": (465, 5),
    "credit_rsp": (470, 5),
    "credit_dat": (475, 5),
    "ack_seq": (480, 9),
    "ack_valid": (489, 1),
    "nak": (490, 1),
    "kind": (491, 2),
    "reserved": (493, 3),
    "crc": (496, 16),
}

KIND_INIT = 1
KIND_SEQ = 2
KIND_ACK = 3
KIND_NAMES = {0: "reserved", KIND_INIT: "INIT", KIND_SEQ: "sequenced", KIND_ACK: "ack-only"}

CTL_NONE, CTL_REQ, CTL_SNP, CTL_RSP = 0, 1, 2, 3
NETWORKS = ("req", "snp", "rsp", "dat")
FLIT_BITS = {"req": 128, "snp": 96, "rsp": 64, "dat": 320}

SEQ_SPACE = 512
WINDOW = 256
INIT_FRAMES = 5
FIELD_MAX = 31
QUEUE_DEPTH = 128

CRC_BITS = 496
LIVE_MASK = ((1 << 11) - 1) << 480
POLY = 0x1021


def field_mask(name):
    low, width = FIELDS[name]
    return ((1 << width) - 1) << low


# CRC-16

def crc_table(poly):
    table = []
    for byte in range(256):
        value = byte << 8
        for _ in range(8):
            value = ((value << 1) ^ poly) if value & 0x8000 else (value << 1)
            value &= 0xFFFF
        table.append(value)
    return table


_TABLE = crc_table(POLY)


def set_poly(poly):
    """Rebuild the CRC table, used by the self-test to break the CRC on purpose."""
    global POLY, _TABLE
    POLY = poly
    _TABLE = crc_table(poly)


def crc16_bytes(data, init=0xFFFF):
    crc = init
    for byte in data:
        crc = ((crc << 8) & 0xFFFF) ^ _TABLE[((crc >> 8) ^ byte) & 0xFF]
    return crc


def crc16_frame(word, init=0xFFFF):
    # bits 495:0 with bit 495 first, which is exactly 62 bytes
    body = word & ((1 << CRC_BITS) - 1)
    return crc16_bytes(body.to_bytes(CRC_BITS // 8, "big"), init)


def kept_crc(word):
    return crc16_frame(word & ~LIVE_MASK)


def live_crc(word):
    return crc16_frame(word & LIVE_MASK, init=0)


def seal(word):
    word &= ~field_mask("crc")
    return word | (crc16_frame(word) << FIELDS["crc"][0])


def crc_ok(word):
    return unpack(word)["crc"] == crc16_frame(word)


# pack and unpack

def pack(**values):
    word = 0
    for name, value in values.items():
        low, width = FIELDS[name]
        if value < 0 or value >= (1 << width):
            raise ValueError(f"{name} = {value} does not fit in {width} bits")
        word |= value << low
    return word


def unpack(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, (low, width) in FIELDS.items()}


def frame(kind, seq=0, dat=None, ctl_type=CTL_NONE, ctl=0, credits=(0, 0, 0, 0),
          ack_seq=511, ack_valid=1, nak=0):
    word = pack(kind=kind, seq=seq, dat_valid=int(dat is not None), dat=dat or 0,
                ctl_type=ctl_type, ctl=ctl,
                credit_req=credits[0], credit_snp=credits[1],
                credit_rsp=credits[2], credit_dat=credits[3],
                ack_seq=ack_seq, ack_valid=ack_valid, nak=nak)
    return seal(word)


def to_hex(word):
    return f"{word:0128x}"


def advert(limit, index):
    return min(FIELD_MAX, max(0, limit - FIELD_MAX * index))


def init_frames(limits):
    return [frame(KIND_INIT, seq=i, credits=tuple(advert(limit, i) for limit in limits))
            for i in range(INIT_FRAMES)]


def describe(word):
    f = unpack(word)
    parts = [KIND_NAMES[f["kind"]]]
    if f["kind"] != KIND_ACK:
        parts.append(f"seq={f['seq']}")
    if f["dat_valid"]:
        parts.append(f"dat={f['dat']:080x}")
    if f["ctl_type"]:
        name = NETWORKS[f["ctl_type"] - 1]
        parts.append(f"{name}={f['ctl']:0{FLIT_BITS[name] // 4}x}")
    parts.append("credits=" + ",".join(str(f["credit_" + n]) for n in NETWORKS))
    parts.append(f"ack={f['ack_seq']} ack_valid={f['ack_valid']} nak={f['nak']}")
    if f["reserved"]:
        parts.append(f"reserved={f['reserved']}")
    parts.append(f"crc={f['crc']:04x}")
    return " ".join(parts)


# link protocol

DOWN, INIT, RUN, FAILED = "DOWN", "INIT", "RUN", "FAILED"
NULL_SPACING = 16


def dist(a, b):
    return (a - b) % SEQ_SPACE


class ProtocolError(Exception):
    pass


class LinkEnd:
    """One end of the link: the transmit and receive rules, cycle-free."""

    def __init__(self, name, limits=(128, 128, 128, 128), fail_limit=4):
        self.name = name
        self.limits = tuple(limits)
        self.fail_limit = fail_limit
        self.reset()

    def reset(self):
        self.state = DOWN
        self.cause = 0
        self.next_seq = 0
        self.acked_seq = SEQ_SPACE - 1
        self.replay_seq = None
        self.buffer = {}
        self.timeouts = 0
        self.init_acked = False
        self.far = [0, 0, 0, 0]
        self.expected_seq = 0
        self.advert_done = False
        self.ack_owed = False
        self.nak_owed = False
        self.nak_out = False
        self.returns = [0, 0, 0, 0]
        self.queues = [collections.deque() for _ in NETWORKS]
        self.staged = [collections.deque() for _ in NETWORKS]
        self.delivered = [[] for _ in NETWORKS]
        self.counters = collections.Counter()
        self.ignore_rx = False

    # state

    def live(self):
        return self.state in (INIT, RUN)

    def outstanding(self):
        return dist(self.next_seq, self.acked_seq + 1)

    def window_full(self):
        return self.outstanding() >= WINDOW

    def fail(self, code):
        if self.state == FAILED:
            return
        self.state = FAILED
        self.cause = code
        lost = sum(len(q) for q in self.queues) + sum(len(q) for q in self.staged)
        self.counters["lost_flits"] += lost
        for q in self.queues + self.staged:
            q.clear()
        self.buffer.clear()
        self.replay_seq = None

    def link_up(self):
        if self.state == DOWN:
            self.state = INIT
            # Frames still in flight from before are ignored for one round trip.
            self.ignore_rx = True

    def drain_done(self):
        self.ignore_rx = False

    def enter_run(self):
        if self.state == INIT and self.advert_done and self.init_acked:
            self.state = RUN
            self.replay_seq = None

    # transmit

    def live_header(self, word):
        word &= ~LIVE_MASK
        word |= pack(ack_seq=dist(self.expected_seq, 1), ack_valid=1, nak=int(self.nak_owed))
        self.ack_owed = False
        self.nak_owed = False
        return seal(word)

    def ack_only_allowed(self):
        if not self.live() or self.replay_seq is not None:
            return False
        if not (self.ack_owed or self.nak_owed):
            return False
        return (self.nak_owed or self.state == INIT or not any(self.returns)
                or self.window_full())

    def sequenced_ready(self):
        if self.state != RUN or self.replay_seq is not None or self.window_full():
            return False
        return any(self.returns) or self.pick(dry=True) != (None, None)

    def pick(self, dry=False):
        dat = None
        ctl = None
        if self.staged[3] and self.far[3] > 0:
            dat = 3
        for n in range(3):
            if self.staged[n] and self.far[n] > 0:
                ctl = n
                break
        if not dry:
            if dat is not None:
                self.far[dat] -= 1
            if ctl is not None:
                self.far[ctl] -= 1
        return dat, ctl

    def transmit(self, allow_null=True):
        """The next frame this end sends, or None."""
        if not self.live():
            return None

        if self.replay_seq is not None:
            if self.state == INIT:
                credits = tuple(advert(limit, self.replay_seq) for limit in self.limits)
                word = frame(KIND_INIT, seq=self.replay_seq, credits=credits)
            else:
                word = self.buffer[self.replay_seq]
            self.replay_seq = (self.replay_seq + 1) % SEQ_SPACE
            if self.replay_seq == self.next_seq:
                self.replay_seq = None
            self.counters["replayed_frames"] += 1
            return self.live_header(word)

        if self.state == INIT and self.next_seq < INIT_FRAMES and not self.window_full():
            credits = tuple(advert(limit, self.next_seq) for limit in self.limits)
            word = frame(KIND_INIT, seq=self.next_seq, credits=credits)
            self.buffer[self.next_seq] = word & ~LIVE_MASK
            self.next_seq += 1
            return self.live_header(word)

        if self.sequenced_ready():
            dat, ctl = self.pick()
            if dat is not None or ctl is not None or allow_null:
                credits = []
                for n in range(4):
                    take = min(self.returns[n], FIELD_MAX)
                    self.returns[n] -= take
                    credits.append(take)
                dat_flit = self.staged[3].popleft() if dat is not None else None
                ctl_flit = self.staged[ctl].popleft() if ctl is not None else 0
                word = frame(KIND_SEQ, seq=self.next_seq, dat=dat_flit,
                             ctl_type=0 if ctl is None else ctl + 1, ctl=ctl_flit,
                             credits=tuple(credits))
                self.buffer[self.next_seq] = word & ~LIVE_MASK
                self.next_seq = (self.next_seq + 1) % SEQ_SPACE
                return self.live_header(word)

        if allow_null and self.ack_only_allowed():
            return self.live_header(frame(KIND_ACK, seq=0))
        return None

    def timer_running(self):
        if not self.live() or self.replay_seq is not None:
            return False
        if self.state == INIT and self.next_seq == INIT_FRAMES:
            return True
        return self.outstanding() > 0

    def timeout(self):
        if not self.timer_running():
            return False
        self.counters["timeouts"] += 1
        if self.state == RUN:
            self.timeouts += 1
            if self.timeouts >= self.fail_limit:
                self.fail(5)
                return True
        # In INIT every INIT frame is resent, acknowledged or not.
        self.replay_seq = 0 if self.state == INIT else (self.acked_seq + 1) % SEQ_SPACE
        self.counters["replays"] += 1
        return True

    def take_ack(self, a, nak):
        if dist(a, self.acked_seq) > self.outstanding():
            self.fail(4)
            return
        if a != self.acked_seq:
            self.acked_seq = a
            self.timeouts = 0
            if self.state == INIT and a == INIT_FRAMES - 1:
                self.init_acked = True
        if nak:
            if self.outstanding() > 0:
                self.replay_seq = (a + 1) % SEQ_SPACE
                self.counters["replays"] += 1
            else:
                self.replay_seq = None

    # receive

    def nak_needed(self):
        if not self.nak_out:
            self.nak_owed = True
            self.nak_out = True

    def receive(self, word):
        if not self.live() or self.ignore_rx:
            return
        f = unpack(word)
        if not crc_ok(word) or f["kind"] == 0:
            self.counters["crc_errors"] += 1
            self.nak_needed()
            return

        if (f["kind"] == KIND_INIT and self.advert_done and self.init_acked
                and f["ack_seq"] == SEQ_SPACE - 1):
            # a reset partner, which has accepted none of our frames
            self.fail(3)
            return

        if f["ack_valid"]:
            self.take_ack(f["ack_seq"], f["nak"])
        if self.state == FAILED:
            return

        kind = f["kind"]
        if kind == KIND_ACK:
            pass
        elif (kind == KIND_INIT and not self.advert_done) or (kind == KIND_SEQ and self.advert_done):
            if f["seq"] == self.expected_seq:
                self.accept(f)
            elif dist(self.expected_seq - 1, f["seq"]) < SEQ_SPACE // 2:
                self.ack_owed = True
            else:
                # only the gap that opens an error episode is counted
                if not self.nak_out:
                    self.counters["seq_errors"] += 1
                self.nak_needed()
        elif kind == KIND_INIT:
            if self.expected_seq == INIT_FRAMES and f["seq"] < INIT_FRAMES:
                self.ack_owed = True
            else:
                self.fail(3)
                return
        else:
            self.fail(6)
            return
        self.enter_run()

    def accept(self, f):
        credits = [f["credit_" + n] for n in NETWORKS]
        for n in range(4):
            self.far[n] += credits[n]
            if self.far[n] > 128:
                raise ProtocolError(f"{self.name}: far credits of {NETWORKS[n]} above 128")
        if f["kind"] == KIND_SEQ:
            if f["dat_valid"]:
                self.enqueue(3, f["dat"])
            if f["ctl_type"]:
                n = f["ctl_type"] - 1
                self.enqueue(n, f["ctl"] & ((1 << FLIT_BITS[NETWORKS[n]]) - 1))
        if f["kind"] == KIND_INIT and f["seq"] == INIT_FRAMES - 1:
            self.advert_done = True
        self.expected_seq = (self.expected_seq + 1) % SEQ_SPACE
        self.ack_owed = True
        self.nak_owed = False
        self.nak_out = False

    def enqueue(self, n, flit):
        if len(self.queues[n]) >= QUEUE_DEPTH:
            raise ProtocolError(f"{self.name}: accepted {NETWORKS[n]} flit met a full queue")
        self.queues[n].append(flit)

    # mesh side

    def mesh_send(self, n, flit):
        self.staged[n].append(flit)

    def mesh_take(self, n):
        if not self.live() or not self.queues[n]:
            return None
        flit = self.queues[n].popleft()
        self.delivered[n].append(flit)
        self.returns[n] += 1
        return flit


# random soak of two ends

def flit_value(direction, network, index):
    # unique, so that a lost, duplicated or stale flit is seen at the mesh
    return (direction << 60) | (network << 56) | index


def soak(seed, steps, error_rate=0.02, timeout_rate=0.01, limits=((128,) * 4, (128,) * 4)):
    rng = random.Random(seed)
    ends = [LinkEnd("a", limits[0]), LinkEnd("b", limits[1])]
    wires = [collections.deque(), collections.deque()]
    sent = [[0] * 4, [0] * 4]
    for end in ends:
        end.link_up()
        end.drain_done()

    for _ in range(steps):
        r = rng.randrange(2)
        end = ends[r]
        action = rng.random()
        if action < 0.25:
            n = rng.randrange(4)
            if len(end.staged[n]) < 8:
                end.mesh_send(n, flit_value(r, n, sent[r][n]))
                sent[r][n] += 1
        elif action < 0.5:
            word = end.transmit(allow_null=rng.random() < 0.3)
            if word is not None and len(wires[r]) < 300:
                wires[r].append(word)
        elif action < 0.75:
            if wires[1 - r]:
                word = wires[1 - r].popleft()
                if rng.random() < error_rate:
                    if rng.random() < 0.5:
                        continue
                    word ^= 1 << rng.randrange(512)
                end.receive(word)
        elif action < 0.75 + timeout_rate:
            if not wires[0] and not wires[1]:
                end.timeout()
        else:
            end.mesh_take(rng.randrange(4))
        check_order(ends, sent)

    # settle without errors, then every flit sent must have arrived
    for _ in range(100000):
        if all(quiet(end) for end in ends) and not wires[0] and not wires[1]:
            break
        moved = False
        for r, end in enumerate(ends):
            word = end.transmit()
            if word is not None:
                wires[r].append(word)
                moved = True
        for r, end in enumerate(ends):
            while wires[1 - r]:
                end.receive(wires[1 - r].popleft())
                moved = True
            for n in range(4):
                while end.mesh_take(n) is not None:
                    moved = True
        if not moved:
            for end in ends:
                end.timeout()
    check_order(ends, sent)
    for r, end in enumerate(ends):
        if end.state != RUN:
            raise ProtocolError(f"{end.name}: {end.state} after settling")
        for n in range(4):
            if len(end.delivered[n]) != sent[1 - r][n]:
                raise ProtocolError(f"{end.name}: {NETWORKS[n]} flits lost")
            if end.far[n] != ends[1 - r].limits[n]:
                raise ProtocolError(f"{end.name}: {NETWORKS[n]} far credits not restored")
    return ends


def quiet(end):
    return (end.outstanding() == 0 and end.replay_seq is None and not end.ack_owed
            and not end.nak_owed and not any(end.returns) and not any(end.staged)
            and not any(end.queues))


def check_order(ends, sent):
    for r, end in enumerate(ends):
        for n in range(4):
            delivered = end.delivered[n]
            if delivered and delivered[-1] != flit_value(1 - r, n, len(delivered) - 1):
                raise ProtocolError(f"{end.name}: {NETWORKS[n]} flit out of order, lost or duplicated")
            if len(delivered) > sent[1 - r][n]:
                raise ProtocolError(f"{end.name}: {NETWORKS[n]} flits duplicated")
        if end.state == RUN:
            for n in range(4):
                if end.far[n] > ends[1 - r].limits[n]:
                    raise ProtocolError(f"{end.name}: far credits above the partner's limit")


# test inputs

def random_flit(rng, bits, style):
    if style == "ones":
        return (1 << bits) - 1
    if style == "zeros":
        return 0
    return rng.getrandbits(bits)


def sample_frames(seed=1):
    rng = random.Random(seed)
    frames = []

    for limit in (128, 16, 1):
        frames.append(init_frames((limit,) * 4)[0])
    frames.append(init_frames((128, 64, 16, 1))[2])
    frames.append(init_frames((128, 128, 128, 128))[4])

    frames.append(frame(KIND_ACK, ack_seq=0))
    frames.append(frame(KIND_ACK, ack_seq=511))
    frames.append(frame(KIND_ACK, ack_seq=4, nak=1))
    frames.append(frame(KIND_ACK, ack_seq=255, ack_valid=0))

    styles = ["random"] * 47 + ["ones"] * 4 + ["zeros"] * 4
    for index, style in enumerate(styles):
        ctl_type = index % 4
        dat = random_flit(rng, 320, style) if index % 3 != 2 else None
        ctl = 0
        if ctl_type:
            ctl = random_flit(rng, FLIT_BITS[NETWORKS[ctl_type - 1]], style)
        if style == "ones":
            credits = (31, 31, 31, 31)
            seq, ack, nak = 511, 511, 1
        elif style == "zeros":
            credits = (0, 0, 0, 1)
            seq, ack, nak = 0, 0, 0
        else:
            credits = tuple(rng.choice((0, 0, 1, 16, 31)) for _ in range(4))
            seq, ack, nak = rng.randrange(512), rng.randrange(512), int(rng.random() < 0.2)
        if dat is None and ctl_type == 0 and not any(credits):
            credits = (1, 0, 0, 0)
        frames.append(frame(KIND_SEQ, seq=seq, dat=dat, ctl_type=ctl_type, ctl=ctl,
                            credits=credits, ack_seq=ack, nak=nak))

    assert len(frames) == 64
    return frames


# scenarios for the testbench, played against one end standing in for the DUT

SCENARIO_FORMAT = """\
// One step a line, in order:
//   up               LINK_ENABLE set with phy_link_up high
//   drain            wait REPLAY_TIMEOUT cycles
//   rx HEX           drive one frame on phy_rx, in the cycle after the rx line before it
//   chi NET HEX      the mesh sends one flit on that network
//   hold NET         the mesh stops granting chi_tx credits on that network
//   release NET      the mesh grants chi_tx credits again
//   timeout          wait until the DUT's replay timer expires
//   expect_tx F=V..  the next INIT or sequenced frame the DUT sends has these fields;
//                    with kind=3, the next ack-only frame with these fields (others are skipped)
//   expect F=V..     link state and register values once the DUT is idle
//   expect_chi NET HEX  the flits the DUT delivers to the mesh, in order per network"""


class Scenario:
    def __init__(self, name, text, limits=(128,) * 4, partner_limits=(128,) * 4, fail_limit=4):
        self.name = name
        self.text = text
        self.limits = limits
        self.fail_limit = fail_limit
        self.dut = LinkEnd("dut", limits, fail_limit)
        self.partner = LinkEnd("partner", partner_limits, fail_limit)
        self.held = set()
        self.lines = []

    def up(self):
        self.lines.append("up")
        self.dut.link_up()
        self.dut.drain_done()

    def partner_up(self):
        self.partner.link_up()
        self.partner.drain_done()

    def mesh_drain(self):
        for n in range(4):
            while n not in self.held and self.dut.mesh_take(n) is not None:
                pass

    def rx(self, word, note=""):
        self.lines.append(f"rx {to_hex(word)}" + (f"  // {note}" if note else ""))
        self.dut.receive(word)
        self.mesh_drain()

    def from_partner(self, note=""):
        word = self.partner.transmit()
        assert word is not None, self.name
        self.rx(word, note)
        return word

    def tx(self, deliver=True):
        word = self.dut.transmit()
        assert word is not None, self.name
        f = unpack(word)
        fields = [f"kind={f['kind']}"]
        if f["kind"] == KIND_ACK:
            fields.append(f"ack={f['ack_seq']} nak={f['nak']}")
        else:
            fields.append(f"seq={f['seq']} dat={f['dat_valid']} ctl={f['ctl_type']}")
            if f["kind"] == KIND_INIT:
                fields.append("credits=" + ",".join(str(f["credit_" + n]) for n in NETWORKS))
        self.lines.append("expect_tx " + " ".join(fields))
        if deliver:
            self.partner.receive(word)
        return word

    def mesh(self, network, flit):
        self.lines.append(f"chi {NETWORKS[network]} {flit:x}")
        self.dut.mesh_send(network, flit)

    def hold(self, network):
        self.lines.append(f"hold {NETWORKS[network]}")
        self.held.add(network)

    def release(self, network):
        self.lines.append(f"release {NETWORKS[network]}")
        self.held.discard(network)
        self.mesh_drain()

    def timeout(self):
        self.lines.append("timeout")
        assert self.dut.timeout(), self.name

    def expect_final(self):
        d = self.dut
        self.lines.append(f"expect state={d.state} fail_cause={d.cause}")
        self.lines.append(f"expect crc_errors={d.counters['crc_errors']} "
                          f"seq_errors={d.counters['seq_errors']}")
        for n, flits in enumerate(d.delivered):
            for flit in flits:
                self.lines.append(f"expect_chi {NETWORKS[n]} {flit:x}")

    def write(self, folder, command):
        path = os.path.join(folder, f"link_{self.name}.txt")
        limits = " ".join(f"{n}={v}" for n, v in zip(NETWORKS, self.limits))
        header = [f"// Inula-CLB link scenario {self.name}", f"// generated by: {command}"]
        header += ["// " + line for line in self.text.split("\n")]
        header += [SCENARIO_FORMAT, f"config {limits} fail_limit={self.fail_limit}"]
        with open(path, "w") as out:
            out.write("\n".join(header + self.lines) + "\n")
        return path


def link_up(s):
    """Both INIT handshakes done and the DUT in RUN with nothing outstanding."""
    s.up()
    s.partner_up()
    for _ in range(INIT_FRAMES):
        s.from_partner("partner INIT")
    for _ in range(INIT_FRAMES):
        s.tx()
    s.from_partner("partner acks our INIT frame 4")
    assert s.dut.state == RUN, s.name


def scenarios():
    result = []

    s = Scenario("quiet_ack_error",
                 "A bit error in the only ack-only frame of a quiet link. The DUT sends one nak,\n"
                 "replays its frame on the timeout, and the duplicate's ack repairs the link.")
    link_up(s)
    s.mesh(3, 0xD0)
    s.tx()
    ack = s.partner.transmit()
    s.rx(ack ^ (1 << 483), "ack-only frame with bit 483 flipped")
    s.tx()
    s.timeout()
    s.tx()
    s.from_partner("partner acks the duplicate")
    assert s.dut.state == RUN and s.dut.outstanding() == 0
    s.expect_final()
    result.append(s)

    for variant in ("duplicate", "bad_crc"):
        s = Scenario(f"near_full_{variant}",
                     "The DAT queue holds 127 flits that the mesh has not taken. A rejected "
                     + ("duplicate" if variant == "duplicate" else "frame with a bad CRC and DAT valid set")
                     + "\nfollows, and the next frame's DAT flit must take the last entry. "
                     "All 128 flits then leave in order.")
        link_up(s)
        s.hold(3)
        last = None
        for i in range(127):
            s.partner.mesh_send(3, 0xA000 + i)
            last = s.partner.transmit()
            s.rx(last, "DAT flit" if i else "DAT flit, 127 in all")
        if variant == "duplicate":
            s.rx(last, "duplicate of the frame before")
        else:
            s.rx(last ^ (1 << 200), "bit error in the DAT slot")
        s.partner.mesh_send(3, 0xA000 + 127)
        s.from_partner("DAT flit 128 takes the last entry")
        s.release(3)
        assert len(s.dut.delivered[3]) == 128
        s.expect_final()
        result.append(s)

    s = Scenario("asymmetric_link_up",
                 "The partner enters RUN and sends a sequenced frame while the DUT still waits\n"
                 "for the ack of its INIT frame 4. The DUT accepts the flit in INIT and enters RUN\n"
                 "on the ack that the same frame carries.")
    s.up()
    s.partner_up()
    for _ in range(INIT_FRAMES):
        s.from_partner("partner INIT")
    for _ in range(INIT_FRAMES):
        s.tx()
    s.partner.mesh_send(0, 0x51)
    s.from_partner("partner in RUN, REQ flit, acks our INIT frame 4")
    assert s.dut.state == RUN
    s.expect_final()
    result.append(s)

    s = Scenario("different_limits",
                 "The DUT advertises 16, 1, 128 and 31 credits and the partner 128, 128, 128 and 1.\n"
                 "The DUT sends one DAT flit and waits for its credit to come back.",
                 limits=(16, 1, 128, 31), partner_limits=(128, 128, 128, 1))
    link_up(s)
    s.mesh(3, 0xD1)
    s.mesh(3, 0xD2)
    s.tx()
    assert s.dut.far[3] == 0 and len(s.dut.staged[3]) == 1
    s.partner.mesh_take(3)
    s.from_partner("partner returns the DAT credit")
    s.tx()
    s.expect_final()
    result.append(s)

    s = Scenario("partner_reset_run",
                 "The partner is reset alone after sequenced traffic. Its INIT frame 0, which acks\n"
                 "nothing (511), reaches the DUT in RUN and is fatal event 3.")
    link_up(s)
    s.partner.mesh_send(0, 0x77)
    s.from_partner("sequenced frame with a REQ flit")
    s.partner.reset()
    s.partner_up()
    s.from_partner("INIT frame 0 of the reset partner")
    assert s.dut.state == FAILED and s.dut.cause == 3
    s.expect_final()
    result.append(s)

    s = Scenario("partner_reset_quiet",
                 "The partner is reset alone before any sequenced frame. Its INIT frames would pass\n"
                 "as duplicates by sequence number, but their ack of 511 makes them fatal event 3.")
    link_up(s)
    s.partner.reset()
    s.partner_up()
    s.from_partner("INIT frame 0 of the reset partner")
    assert s.dut.state == FAILED and s.dut.cause == 3
    s.expect_final()
    result.append(s)

    s = Scenario("stale_init_after_up",
                 "INIT replays from the partner's earlier session arrive just after the DUT leaves\n"
                 "DOWN. The DUT ignores every frame for REPLAY_TIMEOUT cycles and then takes the\n"
                 "partner's fresh INIT frames.")
    s.lines.append("up")
    s.dut.link_up()
    for word in init_frames((128,) * 4):
        s.rx(word ^ pack(ack_seq=511 ^ 9), "stale INIT replay acking frame 9, ignored")
    s.lines.append("drain")
    s.dut.drain_done()
    s.partner_up()
    for _ in range(INIT_FRAMES):
        s.from_partner("fresh partner INIT")
    for _ in range(INIT_FRAMES):
        s.tx()
    s.from_partner("partner acks our INIT frame 4")
    assert s.dut.state == RUN
    s.expect_final()
    result.append(s)

    s = Scenario("window_full_ack",
                 "The DUT has 256 frames outstanding and a credit return pending when a DAT flit\n"
                 "arrives. Its ack still leaves, in an ack-only frame.")
    link_up(s)
    for i in range(128):
        s.mesh(0, 0x100 + i)
        s.mesh(1, 0x200 + i)
    for _ in range(WINDOW):
        s.tx(deliver=False)
    assert s.dut.window_full()
    s.partner.mesh_send(3, 0xBEEF)
    s.from_partner("DAT flit, an ack is now owed")
    assert s.dut.returns[3] == 1
    s.tx()
    s.expect_final()
    result.append(s)

    s = Scenario("init_resend",
                 "All five INIT frames of the DUT are acknowledged, but the partner's advertisement\n"
                 "has not arrived. On each replay timeout the DUT resends INIT frames 0 to 4.")
    s.up()
    for _ in range(INIT_FRAMES):
        s.tx(deliver=False)
    s.rx(frame(KIND_ACK, ack_seq=4), "partner acks our INIT frame 4")
    s.timeout()
    for _ in range(INIT_FRAMES):
        s.tx(deliver=False)
    s.expect_final()
    result.append(s)

    return result


def write_cases(folder, command):
    os.makedirs(folder, exist_ok=True)
    frames = sample_frames()
    with open(os.path.join(folder, "frames.hex"), "w") as out:
        out.write(f"// generated by: {command}\n")
        for word in frames:
            out.write(to_hex(word) + "\n")
    with open(os.path.join(folder, "frames_crc.txt"), "w") as out:
        out.write("// Inula-CLB sample frames with decoded fields, numbered as the data lines of frames.hex\n")
        out.write(f"// generated by: {command}\n")
        for index, word in enumerate(frames):
            out.write(f"{index:2d} {describe(word)}\n")
    for limit in (128, 16, 1):
        with open(os.path.join(folder, f"init_{limit}.hex"), "w") as out:
            out.write(f"// INIT frames 0 to 4 for CREDIT_LIMIT = {limit} on every network\n")
            out.write(f"// generated by: {command}\n")
            for word in init_frames((limit,) * 4):
                out.write(to_hex(word) + "\n")
    for name in os.listdir(folder):
        if name.startswith("link_") and name.endswith(".txt"):
            os.remove(os.path.join(folder, name))
    for s in scenarios():
        s.write(folder, command)


def self_check():
    for word in sample_frames():
        assert crc_ok(word)
        assert kept_crc(word) ^ live_crc(word) == unpack(word)["crc"]
        assert pack(**{k: v for k, v in unpack(word).items()}) == word


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", help="write test inputs into this folder")
    parser.add_argument("--soak", type=int, metavar="STEPS", help="random two-end run")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    self_check()
    if args.out:
        write_cases(args.out, "python3 model/clb_ref.py --out " + args.out)
    if args.soak:
        ends = soak(args.seed, args.soak)
        for end in ends:
            print(end.name, end.state, dict(end.counters),
                  "delivered", [len(d) for d in end.delivered])


if __name__ == "__main__":
    sys.exit(main())
