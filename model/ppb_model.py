#!/usr/bin/env python3
"""Reference model of the Champagne-PPB header parking buffer.

Usage:
    python3 model/ppb_model.py vectors tests/cases/rewrite_vectors.hex
    python3 model/ppb_model.py selftest

Rewrite vector file layout: every line after the first comment line holds one
vector as four hex words, header (64 digits), L3 offset (2), action (16) and
expected header (64), separated by single spaces and followed by a short
comment.  $readmemh into a 256-bit memory reads the words of vector n into
entries 4n to 4n+3, the offset and action zero-extended.
"""

import random
import sys
from collections import deque
from pathlib import Path

HEADER_BYTES = 32
FLOWS = 128
SLICES = 4

CREDITS = 8
CREDIT_START = 16
QUIET_CYCLES = 1024
RELEASE_CYCLE = 2

MAC_BITS = 42
MAC_MASK = (1 << MAC_BITS) - 1
PORT_LSB = 42
VLAN_LSB = 46
DSCP_LSB = 58

VECTOR_COMMAND = "python3 model/ppb_model.py vectors tests/cases/rewrite_vectors.hex"
VECTOR_FILE = Path(__file__).resolve().parent.parent / "tests" / "cases" / "rewrite_vectors.hex"
VECTOR_SEED = 0x5050_4201


class ModelError(Exception):
    pass


# action word

def pack_action(mac, port, vlan, dscp):
    return ((dscp & 0x3F) << DSCP_LSB) | ((vlan & 0xFFF) << VLAN_LSB) | ((port & 0xF) << PORT_LSB) | (mac & MAC_MASK)


def unpack_action(action):
    return {
        "mac": action & MAC_MASK,
        "port": (action >> PORT_LSB) & 0xF,
        "vlan": (action >> VLAN_LSB) & 0xFFF,
        "dscp": (action >> DSCP_LSB) & 0x3F,
    }


def action_port(action):
    return (action >> PORT_LSB) & 0xF


# one's complement arithmetic

def ones_add(a, b):
    total = a + b
    return (total & 0xFFFF) + (total >> 16)


def ones_sum(words):
    total = 0
    for word in words:
        total = ones_add(total, word)
    return total


def ipv4_checksum(data, offset):
    length = (data[offset] & 0xF) * 4
    words = []
    for position in range(offset, offset + length, 2):
        if position != offset + 10:
            words.append(data[position] << 8 | data[position + 1])
    return ~ones_sum(words) & 0xFFFF


def incremental_checksum(checksum, old_words, new_words):
    # RFC 1624 eqn 3, HC' = ~(~HC + ~m + m'), summed over both changed words.
    # The end-around carry sum of the five terms does not depend on their order.
    terms = [~checksum & 0xFFFF]
    for old, new in zip(old_words, new_words):
        terms.append(~old & 0xFFFF)
        terms.append(new)
    return ~ones_sum(terms) & 0xFFFF


# header rewrite

def header_bytes(header):
    return bytearray(header.to_bytes(HEADER_BYTES, "big"))


def header_int(data):
    return int.from_bytes(bytes(data[:HEADER_BYTES]), "big")


def rewrites_l3(data, offset):
    return offset <= 20 and data[offset] >> 4 == 4


def rewrite_bytes(data, offset, action):
    fields = unpack_action(action)
    data = bytearray(data)

    def put(position, mask, value):
        if 0 <= position < HEADER_BYTES:
            data[position] = (data[position] & ~mask & 0xFF) | (value & mask)

    # destination mac, low 42 bits
    mac = fields["mac"]
    put(offset - 18, 0x03, mac >> 40)
    for index in range(5):
        put(offset - 17 + index, 0xFF, mac >> (32 - 8 * index))

    # vlan id, pcp and dei kept
    put(offset - 4, 0x0F, fields["vlan"] >> 8)
    put(offset - 3, 0xFF, fields["vlan"])

    if not rewrites_l3(data, offset):
        return data

    # dscp, ttl and checksum
    def word(position):
        return data[position] << 8 | data[position + 1]

    old_words = [word(offset), word(offset + 8)]
    data[offset + 1] = (fields["dscp"] << 2) | (data[offset + 1] & 0x03)
    if data[offset + 8] != 0:
        data[offset + 8] -= 1
    new_words = [word(offset), word(offset + 8)]
    checksum = incremental_checksum(word(offset + 10), old_words, new_words)
    data[offset + 10] = checksum >> 8
    data[offset + 11] = checksum & 0xFF
    return data


def rewrite(header, offset, action):
    if not 0 <= offset < HEADER_BYTES:
        raise ModelError(f"l3 offset {offset} out of range")
    return header_int(rewrite_bytes(header_bytes(header), offset, action))


# search tag

def pack_tag(epoch, flow, slice_index, slot):
    return (epoch & 1) << 17 | (flow & 0x7F) << 10 | (slice_index & 3) << 8 | (slot & 0xFF)


def unpack_tag(tag):
    return {"epoch": tag >> 17 & 1, "flow": tag >> 10 & 0x7F, "slice": tag >> 8 & 3, "slot": tag & 0xFF}


# ordering semantics

class OrderError(ModelError):
    pass


class OrderModel:
    """Headers accepted on prs and actions applied from srs; checks every header that leaves on tmd.

    A tag is (slice, slot).  Only responses that the block applies are passed to
    respond(); dropped responses never reach this model.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.flows = {flow: deque() for flow in range(FLOWS)}
        self.parked = {}

    def accept(self, flow, length, header, offset, tag):
        if tag in self.parked:
            raise OrderError(f"tag {tag} reused while its header is parked")
        if not 0 <= flow < FLOWS:
            raise OrderError(f"flow {flow} out of range")
        entry = {"flow": flow, "len": length, "hdr": header, "off": offset, "tag": tag, "action": None}
        self.parked[tag] = entry
        self.flows[flow].append(entry)

    def respond(self, tag, action):
        entry = self.parked.get(tag)
        if entry is None:
            raise OrderError(f"response for tag {tag} that holds no header")
        if entry["action"] is not None:
            raise OrderError(f"second response for tag {tag}")
        entry["action"] = action

    def ready(self):
        heads = []
        for queue in self.flows.values():
            if queue and queue[0]["action"] is not None:
                heads.append(queue[0])
        return heads

    def expected(self, flow):
        queue = self.flows[flow]
        if not queue:
            raise OrderError(f"flow {flow} has no parked header")
        head = queue[0]
        if head["action"] is None:
            raise OrderError(f"flow {flow} head tag {head['tag']} has no action yet")
        return {
            "hdr": rewrite(head["hdr"], head["off"], head["action"]),
            "flow": flow,
            "len": head["len"],
            "port": action_port(head["action"]),
        }

    def dispatch(self, hdr, flow, length, port):
        want = self.expected(flow)
        seen = {"hdr": hdr, "flow": flow, "len": length, "port": port}
        for name in ("len", "port", "hdr"):
            if seen[name] != want[name]:
                raise OrderError(f"flow {flow}: {name} {seen[name]:#x} where {want[name]:#x} is due")
        head = self.flows[flow].popleft()
        del self.parked[head["tag"]]
        return head

    def outstanding(self):
        return len(self.parked)

    def check_drained(self):
        if self.parked:
            raise OrderError(f"{len(self.parked)} headers never left")


def check_sequence(events):
    """Replay ('accept', flow, len, hdr, off, tag), ('respond', tag, action) and
    ('dispatch', hdr, flow, len, port) events; return None if legal, else the reason."""
    model = OrderModel()
    try:
        for event in events:
            getattr(model, event[0])(*event[1:])
        model.check_drained()
    except OrderError as error:
        return str(error)
    return None


# search port: credits, epochs and quiet period

class SearchError(ModelError):
    pass


class SearchModel:
    """Cycle model of srq and srs around core and power-on resets.

    Cycle n is the clock period that begins at rising edge n, edge 1 being the
    first rising edge with rst_n high.  Values are those the ports carry in that
    cycle.  The synchronized reset is released in cycle RELEASE_CYCLE.  No
    request may be valid before cycle RELEASE_CYCLE + QUIET_CYCLES, a response
    valid in an earlier cycle is dropped, and no credit pulse comes before cycle
    RELEASE_CYCLE + CREDIT_START.  Requests after a power-on reset carry epoch 1.
    """

    def __init__(self):
        self.epoch = None
        self.cycle_number = 0
        self.in_reset = True
        self.block_owes = 0
        self.engine_credits = 0

    def cycle(self, rst_n, srq_valid=False, srq_ready=False, srq_tag=0,
              srs_valid=False, srs_tag=0, srs_credit=False, power_on=False, closed_slices=()):
        if not rst_n:
            self._hold_reset(power_on, srq_valid, srs_credit)
            return None
        if self.in_reset:
            self.in_reset = False
            self.cycle_number = 0
        self.cycle_number += 1
        n = self.cycle_number

        # credits
        if srs_credit:
            if n < RELEASE_CYCLE + CREDIT_START:
                raise SearchError(f"credit pulse in cycle {n}, before cycle {RELEASE_CYCLE + CREDIT_START}")
            if self.block_owes == 0:
                raise SearchError(f"cycle {n}: credit pulse beyond {CREDITS} plus one per response")
            self.block_owes -= 1

        # requests
        if srq_valid:
            if n < RELEASE_CYCLE + QUIET_CYCLES:
                raise SearchError(f"request valid in cycle {n}, inside the quiet period")
            if srq_ready:
                self._check_request_epoch(unpack_tag(srq_tag)["epoch"])

        # responses
        outcome = None
        if srs_valid:
            if self.engine_credits == 0:
                raise SearchError(f"cycle {n}: engine responds without a credit")
            self.engine_credits -= 1
            fields = unpack_tag(srs_tag)
            self.block_owes += 1
            if n < RELEASE_CYCLE + QUIET_CYCLES:
                outcome = "dropped"
            elif self.epoch is None or fields["epoch"] != self.epoch:
                outcome = "dropped"
            elif fields["slice"] in closed_slices:
                outcome = "dropped"
            else:
                outcome = "applied"

        # the engine counts a pulse from the next edge
        if srs_credit:
            self.engine_credits += 1
            if self.engine_credits > CREDITS:
                raise SearchError(f"cycle {n}: engine holds more than {CREDITS} credits")
        return outcome

    def _hold_reset(self, power_on, srq_valid, srs_credit):
        if srq_valid or srs_credit:
            raise SearchError("srq_valid or srs_credit asserted while rst_n is low")
        # a power-on reset clears the epoch and its release inverts it
        if power_on:
            self.epoch = 1
        elif not self.in_reset and self.epoch is not None:
            self.epoch ^= 1
        self.in_reset = True
        self.block_owes = CREDITS
        self.engine_credits = 0

    def _check_request_epoch(self, epoch):
        # without a power-on reset seen, the first request sets the epoch
        if self.epoch is None:
            self.epoch = epoch
        elif epoch != self.epoch:
            raise SearchError(f"request epoch {epoch} where {self.epoch} is current")

    def check_quiescent(self):
        if self.block_owes != 0 or self.engine_credits != CREDITS:
            raise SearchError(f"credits lost: block owes {self.block_owes}, engine holds {self.engine_credits}")


# rewrite vectors

class Vector:
    def __init__(self, data, offset, action, label, tail=b""):
        self.data = bytearray(data[:HEADER_BYTES])
        self.offset = offset
        self.action = action
        self.label = label
        self.tail = bytes(tail)
        self.expected = rewrite_bytes(self.data, offset, action)

    def valid_ipv4(self):
        packet = self.data + self.tail
        if not rewrites_l3(self.data, self.offset):
            return False
        ihl = self.data[self.offset] & 0xF
        if ihl < 5 or self.offset + 4 * ihl > len(packet):
            return False
        stored = packet[self.offset + 10] << 8 | packet[self.offset + 11]
        return ipv4_checksum(packet, self.offset) == stored

    def line(self):
        return (f"{header_int(self.data):064x} {self.offset:02x} {self.action:016x} "
                f"{header_int(self.expected):064x} // {self.label}")


class VectorSet:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.vectors = []

    def bits(self, count):
        return self.rng.getrandbits(count)

    def pick(self, choices):
        return choices[self.bits(16) % len(choices)]

    def random_bytes(self, count):
        return bytearray(self.bits(8) for _ in range(count))

    def action(self, dscp=None):
        action = self.bits(64)
        if dscp is not None:
            action = action & ~(0x3F << DSCP_LSB) | dscp << DSCP_LSB
        return action

    def ipv4_packet(self, offset, ihl=5, ttl=None, tos=None, version=4, checksum=None, ident=None):
        length = max(HEADER_BYTES, offset + 4 * ihl)
        packet = self.random_bytes(length)
        packet[offset] = version << 4 | ihl
        packet[offset + 1] = self.bits(8) if tos is None else tos
        packet[offset + 2] = 0
        packet[offset + 3] = 4 * ihl + self.bits(6)
        if ident is not None:
            packet[offset + 4] = ident >> 8
            packet[offset + 5] = ident & 0xFF
        packet[offset + 8] = self.pick([1, 2, 17, 63, 64, 128, 254, 255]) if ttl is None else ttl
        packet[offset + 9] = self.pick([1, 6, 17, 47, 50, self.bits(8)])
        value = ipv4_checksum(packet, offset) if checksum is None else checksum
        packet[offset + 10] = value >> 8
        packet[offset + 11] = value & 0xFF
        return packet

    def add(self, packet, offset, action, label):
        self.vectors.append(Vector(packet[:HEADER_BYTES], offset, action, label, packet[HEADER_BYTES:]))

    def add_ipv4(self, offset, label, action=None, **fields):
        packet = self.ipv4_packet(offset, **fields)
        self.add(packet, offset, self.action() if action is None else action, label)

    def add_checksum_target(self, offset, label, before):
        # choose the identification field so that the old (before) or new
        # checksum is 0x0000, which needs a word sum of 0xFFFF
        action = self.action()
        packet = self.ipv4_packet(offset, ttl=self.pick([0, 1, 2, 64, 255]))
        packet[offset + 4] = packet[offset + 5] = 0
        probe = packet if before else rewrite_bytes(packet[:HEADER_BYTES], offset, action) + packet[HEADER_BYTES:]
        words = ~ipv4_checksum(probe, offset) & 0xFFFF
        ident = (0xFFFF - words) % 0xFFFF
        packet[offset + 4] = ident >> 8
        packet[offset + 5] = ident & 0xFF
        checksum = ipv4_checksum(packet, offset)
        packet[offset + 10] = checksum >> 8
        packet[offset + 11] = checksum & 0xFF
        self.add(packet, offset, action, label)

    def build(self):
        # typical ipv4 behind ethernet and 802.1q
        for offset in (14, 18):
            for index in range(40):
                ihl = 5 if index % 4 else 5 + self.bits(16) % 11
                self.add_ipv4(offset, f"ipv4 o={offset}", ihl=ihl)

        # offset sweep
        for offset in range(HEADER_BYTES):
            for index in range(2):
                if offset > 20:
                    packet = self.random_bytes(HEADER_BYTES)
                    packet[offset] = 0x40 | self.bits(4)
                else:
                    packet = self.ipv4_packet(offset)
                self.add(packet, offset, self.action(), f"sweep ipv4 o={offset}")
            packet = self.random_bytes(HEADER_BYTES)
            packet[offset] = self.pick([0x00, 0x60, 0x50, 0xF0]) | self.bits(4)
            self.add(packet, offset, self.action(), f"sweep non-ipv4 o={offset}")

        # ttl limits
        for ttl in (0, 1, 2, 255):
            for offset in (0, 8, 14, 18, 20):
                self.add_ipv4(offset, f"ttl {ttl} o={offset}", ttl=ttl)
                self.add_ipv4(offset, f"ttl {ttl} o={offset} dscp kept", ttl=ttl, tos=0x00,
                              action=self.action(dscp=0))

        # checksum carries
        for index in range(10):
            offset = self.pick([14, 18, 0, 20, 6])
            self.add_checksum_target(offset, f"old checksum 0000 o={offset}", before=True)
            self.add_checksum_target(offset, f"new checksum 0000 o={offset}", before=False)
        for offset in (14, 18):
            for ttl in (0, 1, 64):
                packet = self.ipv4_packet(offset, ttl=ttl, checksum=0xFFFF)
                self.add(packet, offset, self.action(), f"checksum ffff ttl {ttl} o={offset}")
            packet = self.ipv4_packet(offset, ttl=0, tos=0x00, checksum=0xFFFF)
            self.add(packet, offset, self.action(dscp=0), f"checksum ffff unchanged words o={offset}")
            packet = self.ipv4_packet(offset, ttl=0, tos=0x00, checksum=0x0000)
            self.add(packet, offset, self.action(dscp=0), f"checksum 0000 unchanged words o={offset}")

        # dscp with ecn set
        for ecn in (1, 2, 3):
            for dscp in (0x00, 0x2E, 0x3F):
                offset = self.pick([14, 18])
                tos = self.bits(6) << 2 | ecn
                self.add_ipv4(offset, f"dscp {dscp:#04x} ecn {ecn} o={offset}", tos=tos, action=self.action(dscp=dscp))

        # other versions
        for version in (6, 0, 5, 15):
            for offset in (14, 18, 4, 20):
                packet = self.ipv4_packet(offset, version=version)
                self.add(packet, offset, self.action(), f"version {version} o={offset}")

        # checksum beyond the header
        for offset in range(21, HEADER_BYTES):
            packet = self.ipv4_packet(offset)
            self.add(packet, offset, self.action(), f"ipv4 o={offset} not rewritten")

        # partial mac and vlan
        for offset in range(0, 18):
            packet = self.ipv4_packet(offset, ttl=self.pick([0, 1, 64]))
            self.add(packet, offset, self.action(), f"partial l2 o={offset}")

        # random
        for index in range(60):
            offset = self.bits(16) % 21
            self.add_ipv4(offset, f"random ipv4 o={offset}", ihl=5 + self.bits(2))
        for index in range(60):
            offset = self.bits(5)
            self.add(self.random_bytes(HEADER_BYTES), offset, self.action(), f"random o={offset}")
        return self.vectors


def check_fields(vector):
    # field by field, independent of rewrite_bytes
    before, after, offset = vector.data, vector.expected, vector.offset
    fields = unpack_action(vector.action)
    mac_bytes = ((before[offset - 18] & 0xFC if offset >= 18 else 0) << 40 | fields["mac"]).to_bytes(6, "big")
    want = bytearray(before)
    for index in range(6):
        position = offset - 18 + index
        if position >= 0:
            want[position] = mac_bytes[index] if index else (before[position] & 0xFC) | mac_bytes[0] & 0x03
    if offset >= 4:
        want[offset - 4] = (before[offset - 4] & 0xF0) | fields["vlan"] >> 8
    if offset >= 3:
        want[offset - 3] = fields["vlan"] & 0xFF
    ipv4 = offset <= 20 and before[offset] >> 4 == 4
    if ipv4:
        want[offset + 1] = fields["dscp"] << 2 | before[offset + 1] & 3
        want[offset + 8] = max(before[offset + 8] - 1, 0)
        want[offset + 10] = after[offset + 10]
        want[offset + 11] = after[offset + 11]
    if want != after:
        changed = [index for index in range(HEADER_BYTES) if want[index] != after[index]]
        raise ModelError(f"{vector.label}: bytes {changed} differ from the field rules")


def check_checksum(vector):
    if not vector.valid_ipv4():
        return False
    packet = vector.expected + vector.tail
    full = ipv4_checksum(packet, vector.offset)
    incremental = packet[vector.offset + 10] << 8 | packet[vector.offset + 11]
    if full != incremental:
        raise ModelError(f"{vector.label}: incremental checksum {incremental:04x}, full recomputation {full:04x}")
    return True


def build_vectors():
    vectors = VectorSet(VECTOR_SEED).build()
    checked = 0
    for vector in vectors:
        check_fields(vector)
        checked += check_checksum(vector)
    return vectors, checked


def vector_text(vectors):
    lines = [f"// generated by {VECTOR_COMMAND}; {len(vectors)} vectors, "
             "words per vector: header, offset, action, expected header"]
    lines += [vector.line() for vector in vectors]
    return "\n".join(lines) + "\n"


def write_vectors(path):
    vectors, checked = build_vectors()
    Path(path).write_text(vector_text(vectors))
    print(f"{len(vectors)} vectors written to {path}, {checked} checked against a full ipv4 checksum")


# selftest

def selftest_rewrite():
    # textbook header 4500 0073 0000 4000 4011 b861 c0a8 0001 c0a8 00c7 at o = 14
    ipv4 = bytes.fromhex("4500 0073 0000 4000 4011 b861 c0a8 0001 c0a8 00c7")
    packet = bytearray(14) + ipv4[:18]
    if ipv4_checksum(bytearray(14) + ipv4, 14) != 0xB861:
        raise ModelError("full checksum of the textbook header is not b861")
    action = pack_action(0, 3, 0, 0)
    out = header_bytes(rewrite(header_int(packet), 14, action))
    if out[22] != 0x3F or out[24:26] != b"\xb9\x61" or action_port(action) != 3:
        raise ModelError(f"textbook header rewrite gives ttl {out[22]:#x} checksum {out[24:26].hex()}")

    # ttl 0 kept, checksum ffff turns into 0000
    packet = bytearray(HEADER_BYTES)
    packet[14] = 0x45
    packet[24] = packet[25] = 0xFF
    out = header_bytes(rewrite(header_int(packet), 14, 0))
    if out[22] != 0 or out[24:26] != b"\x00\x00":
        raise ModelError("ttl 0 with checksum ffff")

    # end-around carry sums do not depend on order
    rng = random.Random(1)
    for _ in range(2000):
        terms = [rng.choice([0, 0xFFFF, rng.getrandbits(16)]) for _ in range(5)]
        total = sum(terms)
        while total > 0xFFFF:
            total = (total & 0xFFFF) + (total >> 16)
        shuffled = terms[:]
        rng.shuffle(shuffled)
        if ones_sum(shuffled) != total:
            raise ModelError(f"one's complement sum of {terms} depends on order")

    # narrowed mac, l3 untouched beyond o = 20
    header = rng.getrandbits(256)
    action = pack_action((1 << 48) - 1, 0, 0, 0)
    out = header_bytes(rewrite(header, 18, action))
    if out[0] != (header_bytes(header)[0] | 0x03) or out[1:6] != b"\xff" * 5:
        raise ModelError("mac narrowing")
    data = header_bytes(header)
    data[21] = 0x45
    if header_bytes(rewrite(header_int(data), 21, 0))[21:] != data[21:]:
        raise ModelError("l3 written at o = 21")


def selftest_vectors():
    vectors, checked = build_vectors()
    if len(vectors) < 200 or checked < 100:
        raise ModelError(f"{len(vectors)} vectors, {checked} checksum checks")
    again, _ = build_vectors()
    if vector_text(again) != vector_text(vectors):
        raise ModelError("vector generation is not deterministic")
    if not VECTOR_FILE.exists():
        raise ModelError(f"{VECTOR_FILE} missing, run {VECTOR_COMMAND}")
    if VECTOR_FILE.read_text() != vector_text(vectors):
        raise ModelError(f"{VECTOR_FILE} is stale, run {VECTOR_COMMAND}")
    return len(vectors), checked


def random_traffic(rng, headers=300, flows=5):
    # a legal run: responses in random order, any ready head leaves next
    model = OrderModel()
    events, tags, waiting = [], [], []
    free = [(slice_index, slot) for slice_index in range(SLICES) for slot in range(8)]
    accepted = 0
    while accepted < headers or model.outstanding():
        step = rng.random()
        if accepted < headers and free and step < 0.4:
            tag = free.pop(rng.randrange(len(free)))
            event = ("accept", rng.randrange(flows), rng.getrandbits(14), rng.getrandbits(256), rng.randrange(32), tag)
            model.accept(*event[1:])
            waiting.append(tag)
            accepted += 1
        elif waiting and step < 0.7:
            event = ("respond", waiting.pop(rng.randrange(len(waiting))), rng.getrandbits(64))
            model.respond(*event[1:])
        elif model.ready():
            head = rng.choice(model.ready())
            want = model.expected(head["flow"])
            event = ("dispatch", want["hdr"], want["flow"], want["len"], want["port"])
            model.dispatch(*event[1:])
            free.append(head["tag"])
        else:
            continue
        events.append(event)
        tags.append(head["tag"] if event[0] == "dispatch" else event[-1] if event[0] == "accept" else event[1])
    return events, tags


def selftest_order():
    rng = random.Random(7)
    events, tags = random_traffic(rng)
    reason = check_sequence(events)
    if reason:
        raise ModelError(f"legal sequence refused: {reason}")

    dispatches = [index for index, event in enumerate(events) if event[0] == "dispatch"]
    by_flow = {}
    for index in dispatches:
        by_flow.setdefault(events[index][2], []).append(index)
    first, second = next(indices[:2] for indices in by_flow.values() if len(indices) > 1)

    # per-flow order
    swapped = events[:]
    swapped[first], swapped[second] = swapped[second], swapped[first]
    # each header once
    doubled = events[:second] + [events[first]] + events[second:]
    # its own action
    responses = [index for index, event in enumerate(events) if event[0] == "respond"]
    wrong = events[:]
    one, other = responses[0], responses[1]
    wrong[one] = ("respond", events[one][1], events[other][2])
    wrong[other] = ("respond", events[other][1], events[one][2])
    # no dispatch before the response
    respond = next(index for index in responses if events[index][1] == tags[first])
    early = events[:respond] + [events[first]] + events[respond:first] + events[first + 1:]
    # no tag reuse while parked
    accept = next(index for index, event in enumerate(events) if event[0] == "accept")
    reused = events[:accept + 1] + [events[accept]] + events[accept + 1:]

    for name, sequence in (("swapped", swapped), ("doubled", doubled), ("wrong action", wrong),
                           ("reused tag", reused), ("early", early)):
        if check_sequence(sequence) is None:
            raise ModelError(f"illegal sequence accepted: {name}")
    return sum(event[0] == "dispatch" for event in events)


def search_run(model, cycles, **per_cycle):
    outcomes = []
    for _ in range(cycles):
        outcomes.append(model.cycle(True, **per_cycle))
    return outcomes


def selftest_search():
    model = SearchModel()
    model.cycle(False, power_on=True)

    # grant in cycles 18 to 25
    search_run(model, RELEASE_CYCLE + CREDIT_START - 1)
    search_run(model, CREDITS, srs_credit=True)
    if model.engine_credits != CREDITS:
        raise ModelError("initial grant not counted")

    # stale responses dropped in the quiet period, credit returned
    outcome = model.cycle(True, srs_valid=True, srs_tag=pack_tag(1, 3, 0, 5))
    model.cycle(True, srs_credit=True)
    if outcome != "dropped":
        raise ModelError("response inside the quiet period not dropped")
    search_run(model, RELEASE_CYCLE + QUIET_CYCLES - model.cycle_number - 1)
    model.cycle(True, srq_valid=True, srq_ready=True, srq_tag=pack_tag(1, 3, 0, 5))
    if model.cycle(True, srs_valid=True, srs_tag=pack_tag(0, 3, 0, 5)) != "dropped":
        raise ModelError("stale epoch applied")
    model.cycle(True, srs_credit=True)
    if model.cycle(True, srs_valid=True, srs_tag=pack_tag(1, 3, 0, 5)) != "applied":
        raise ModelError("current epoch dropped")
    if model.cycle(True, srs_valid=True, srs_tag=pack_tag(1, 3, 2, 5), closed_slices=(2,)) != "dropped":
        raise ModelError("response to an isolated slice applied")
    search_run(model, 2, srs_credit=True)
    model.check_quiescent()

    # epoch inverted by a core reset alone, set to 1 by a power-on reset
    model.cycle(False)
    search_run(model, RELEASE_CYCLE + QUIET_CYCLES - 1)
    model.cycle(True, srq_valid=True, srq_ready=True, srq_tag=pack_tag(0, 0, 0, 0))
    model.cycle(False, power_on=True)
    search_run(model, RELEASE_CYCLE + QUIET_CYCLES - 1)
    model.cycle(True, srq_valid=True, srq_ready=True, srq_tag=pack_tag(1, 0, 0, 0))

    # violations
    bad_cases = {
        "early credit": lambda m: search_run(m, RELEASE_CYCLE + CREDIT_START - 1, srs_credit=True),
        "request in quiet period": lambda m: search_run(m, 100, srq_valid=True),
        "over-grant": lambda m: (search_run(m, RELEASE_CYCLE + CREDIT_START - 1),
                                 search_run(m, CREDITS + 1, srs_credit=True)),
        "epoch kept": lambda m: (search_run(m, RELEASE_CYCLE + QUIET_CYCLES - 1),
                                 m.cycle(True, srq_valid=True, srq_ready=True, srq_tag=pack_tag(1, 0, 0, 0))),
        "response without credit": lambda m: m.cycle(True, srs_valid=True),
        "credit lost": lambda m: (search_run(m, RELEASE_CYCLE + CREDIT_START - 1),
                                  search_run(m, CREDITS - 1, srs_credit=True), m.check_quiescent()),
    }
    for name, run in bad_cases.items():
        model = SearchModel()
        model.cycle(False, power_on=True)
        search_run(model, RELEASE_CYCLE + QUIET_CYCLES - 1)
        model.cycle(True, srq_valid=True, srq_ready=True, srq_tag=pack_tag(1, 0, 0, 0))
        model.cycle(False)
        try:
            run(model)
        except SearchError:
            continue
        raise ModelError(f"search model accepted: {name}")


def selftest():
    selftest_rewrite()
    count, checked = selftest_vectors()
    dispatched = selftest_order()
    selftest_search()
    print(f"selftest pass: {count} rewrite vectors ({checked} full checksum checks), "
          f"{dispatched} ordered dispatches, search port cases")


def main(argv):
    if len(argv) == 3 and argv[1] == "vectors":
        write_vectors(argv[2])
    elif len(argv) == 2 and argv[1] == "selftest":
        selftest()
    else:
        print(__doc__.split("\n\n")[1], file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except ModelError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)
