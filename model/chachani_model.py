#!/usr/bin/env python3
# ============================================================================
# chachani_model.py
# Reference model of switch forwarding and registers
# ============================================================================

import argparse
import os
import sys
import zlib

# ============================================================================
# Constants
# ============================================================================

PORTS = 8
CELLS = 512
CELL_BYTES = 64
SETS = 512
MSG_QUEUES = 2
QUEUE_DEPTH = 8
MIN_FRAME_BYTES = 64
MAX_FRAME_BYTES = 1522
PD_RESERVE_RESET = 192
SHAPER_TICK_CYCLES = 1024
# The receive residue 0xC704DD7B, bit-reversed for the LSB-first register
CRC_RESIDUE = 0xDEBB20E3

CLASS_PD = 0
CLASS_MD = 1

UDP_PORT_PD = 0x4348
UDP_PORT_MD = 0x4349
ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_VLAN = 0x8100

# Frame kinds shared with the testbench
KIND_PD = 0
KIND_MD = 1
KIND_OTHER_UDP = 2
KIND_OTHER_ETHERTYPE = 3

OTHER_UDP_PORT = 0x0050
OTHER_ETHERTYPE = 0x86DD

# ============================================================================
# FCS
# ============================================================================


def crc32(data, crc=0xFFFFFFFF):
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ 0xEDB88320
            else:
                crc >>= 1
    return crc


def fcs(data):
    return crc32(data) ^ 0xFFFFFFFF


def append_fcs(data):
    value = fcs(data)
    return bytes(data) + value.to_bytes(4, "little")


def fcs_good(frame):
    return len(frame) >= 4 and crc32(frame) == CRC_RESIDUE


def stomp(data):
    # The stomped FCS is the correct CRC of the bytes sent, inverted
    value = fcs(data) ^ 0xFFFFFFFF
    return bytes(data) + value.to_bytes(4, "little")


def fcs_stomped(frame):
    if len(frame) < 4:
        return False
    value = int.from_bytes(frame[-4:], "little")
    return value == fcs(frame[:-4]) ^ 0xFFFFFFFF

# ============================================================================
# Frame builder
# ============================================================================


def ip_checksum(header):
    total = 0
    for index in range(0, len(header), 2):
        total += (header[index] << 8) | header[index + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def build_frame(ingress, kind, comid, vlan, ident, length):
    """Frame of `length` bytes with FCS, laid out as the testbench builds it."""
    data = bytearray([0x02, 0x43, 0x4E, 0x00, 0x00, 0x00])
    data += bytes([0x02, 0x43, 0x4E, 0x00, 0x01, ingress])
    if vlan != 0:
        data += bytes([0x81, 0x00, (vlan >> 8) & 0x0F, vlan & 0xFF])
    ethertype = OTHER_ETHERTYPE if kind == KIND_OTHER_ETHERTYPE else ETHERTYPE_IPV4
    data += ethertype.to_bytes(2, "big")
    header_bytes = len(data)

    total_length = (length - 4 - header_bytes) & 0xFFFF
    ip = bytearray([0x45, 0x00])
    ip += total_length.to_bytes(2, "big")
    ip += (ident & 0xFFFF).to_bytes(2, "big")
    ip += bytes([0x40, 0x00, 0x40, 0x11, 0x00, 0x00])
    ip += bytes([10, 0, 0, ingress + 1, 10, 0, 1, 0])
    checksum = ip_checksum(ip)
    ip[10] = checksum >> 8
    ip[11] = checksum & 0xFF
    data += ip

    if kind == KIND_PD:
        destination = UDP_PORT_PD
    elif kind == KIND_MD:
        destination = UDP_PORT_MD
    else:
        destination = OTHER_UDP_PORT
    udp_length = (total_length - 20) & 0xFFFF
    data += bytes([0xC0, ingress])
    data += destination.to_bytes(2, "big")
    data += udp_length.to_bytes(2, "big")
    data += bytes([0x00, 0x00])

    data += (ident & 0xFFFFFFFF).to_bytes(4, "big")
    data += bytes([0x01, 0x00])
    data += bytes([0x4D, 0x6E]) if kind == KIND_MD else bytes([0x50, 0x64])
    data += (comid & 0xFFFFFFFF).to_bytes(4, "big")

    while len(data) < length - 4:
        data.append((ident * 7 + len(data)) & 0xFF)
    return append_fcs(bytes(data[:length - 4]))

# ============================================================================
# Parser and hash
# ============================================================================


def parse(frame):
    """Returns (trdp, key) for the bytes received before the FCS check."""
    if len(frame) < 14:
        return False, 0
    ethertype = (frame[12] << 8) | frame[13]
    vlan = 0
    header_bytes = 14
    if ethertype == ETHERTYPE_VLAN:
        if len(frame) < 18:
            return False, 0
        vlan = ((frame[14] << 8) | frame[15]) & 0xFFF
        ethertype = (frame[16] << 8) | frame[17]
        header_bytes = 18
    h = header_bytes
    if len(frame) < h + 40:
        return False, 0
    if ethertype != ETHERTYPE_IPV4 or frame[h] != 0x45 or frame[h + 9] != 17:
        return False, 0
    destination = (frame[h + 22] << 8) | frame[h + 23]
    if destination not in (UDP_PORT_PD, UDP_PORT_MD):
        return False, 0
    comid = int.from_bytes(frame[h + 36:h + 40], "big")
    return True, (vlan << 32) | comid


def rotate_set(value, amount):
    return ((value << amount) | (value >> (9 - amount))) & 0x1FF


def key_chunks(key):
    return [(key >> (9 * index)) & 0x1FF for index in range(4)] + [(key >> 36) & 0xFF]


def set_index0(key):
    result = 0
    for chunk in key_chunks(key):
        result ^= chunk
    return result


def set_index1(key):
    chunks = key_chunks(key)
    result = chunks[0]
    for index in range(1, 5):
        result ^= rotate_set(chunks[index], index)
    return result


def set_index(key, way):
    return set_index0(key) if way == 0 else set_index1(key)

# ============================================================================
# Table
# ============================================================================


def parity64(word):
    return bin(word).count("1") & 1


def encode_entry(comid, vlan, mask, traffic_class, queue, bad_parity=False):
    word = (1 << 63) | (comid << 31) | (vlan << 19) | (mask << 11)
    word |= (traffic_class << 10) | (queue << 8)
    word |= parity64(word) << 7
    if bad_parity:
        word ^= 1 << 7
    return word


def decode_entry(word):
    return {
        "valid": (word >> 63) & 1,
        "comid": (word >> 31) & 0xFFFFFFFF,
        "vlan": (word >> 19) & 0xFFF,
        "mask": (word >> 11) & 0xFF,
        "class": (word >> 10) & 1,
        "queue": min((word >> 8) & 3, MSG_QUEUES - 1),
        "parity_ok": parity64(word) == 0,
    }


def entry_key(word):
    fields = decode_entry(word)
    return (fields["vlan"] << 32) | fields["comid"]


class Table:
    def __init__(self):
        self.ways = [[0] * SETS for _ in range(2)]

    def write(self, way, set_number, word):
        self.ways[way][set_number] = word

    def read(self, way, set_number):
        return self.ways[way][set_number]

    def place(self, word):
        """Way 0 first, the other way when the key collides there."""
        key = entry_key(word)
        for way in range(2):
            index = set_index(key, way)
            if not (self.ways[way][index] >> 63) & 1:
                self.ways[way][index] = word
                return way, index
        raise ValueError("both ways taken for key %x" % key)

    def lookup(self, key):
        """Returns (hit, entry fields, parity error)."""
        parity_error = False
        for way in range(2):
            word = self.ways[way][set_index(key, way)]
            fields = decode_entry(word)
            if fields["valid"] and entry_key(word) == key:
                if not fields["parity_ok"]:
                    parity_error = True
                    continue
                return True, fields, parity_error
        return False, None, parity_error

    def clear(self):
        self.ways = [[0] * SETS for _ in range(2)]

# ============================================================================
# Shaper and egress order
# ============================================================================


class Shaper:
    def __init__(self):
        self.rate = 0xFFFF
        self.burst = 0xFFFF
        self.bucket = 0xFFFF

    def set_burst(self, value):
        self.burst = value
        self.bucket = value

    def tick(self):
        self.bucket = min(self.bucket + self.rate, self.burst)

    def eligible(self):
        return self.bucket >= 0

    def start(self, length):
        self.bucket -= length

    def full(self):
        return self.bucket >= self.burst


class EgressPort:
    """Descriptor FIFOs and the scheduler of one egress port."""

    def __init__(self):
        self.pd = []
        self.md = [[] for _ in range(MSG_QUEUES)]
        self.shapers = [Shaper() for _ in range(MSG_QUEUES)]
        self.sending = None
        self.resend = None

    def space(self, traffic_class, queue=0):
        fifo = self.pd if traffic_class == CLASS_PD else self.md[queue]
        return len(fifo) < QUEUE_DEPTH

    def offer_pd(self, descriptor):
        if len(self.pd) >= QUEUE_DEPTH:
            return False
        self.pd.append(descriptor)
        return True

    def offer_md(self, queue, descriptor):
        if len(self.md[queue]) >= QUEUE_DEPTH:
            return False
        self.md[queue].append(descriptor)
        return True

    def next_frame(self):
        """A held resend, then strict priority for PD, then eligible MD
        queues in queue order."""
        if self.resend is not None:
            descriptor, self.resend = self.resend, None
            return descriptor
        if self.pd:
            return self.pd.pop(0)
        for queue in range(MSG_QUEUES):
            if self.md[queue] and self.shapers[queue].eligible():
                descriptor = self.md[queue].pop(0)
                self.shapers[queue].start(descriptor["length"])
                return descriptor
        return None

    def discard_next(self):
        """Oldest copy of a disabled port, in the order of next_frame but
        with no shaper charged or consulted."""
        if self.resend is not None:
            descriptor, self.resend = self.resend, None
            return descriptor
        if self.pd:
            return self.pd.pop(0)
        for fifo in self.md:
            if fifo:
                return fifo.pop(0)
        return None

    def tick(self):
        for shaper in self.shapers:
            shaper.tick()

    def tick_running(self):
        return any(not shaper.full() for shaper in self.shapers)

# ============================================================================
# Switch
# ============================================================================


class Switch:
    """Frame-level model, one frame at a time. receive() forwards to idle
    egress ports without contention. store() queues the copies, which
    start() and end() then send, or discard while the port is disabled."""

    def __init__(self):
        self.table = Table()
        self.reset()

    def reset(self):
        self.table.clear()
        self.rx_frames = [0] * PORTS
        self.rx_errors = [0] * PORTS
        self.drops = [0] * PORTS
        self.tx_frames = [0] * PORTS
        self.port_enable = [1] * PORTS
        self.parity_errors = 0
        self.irq_status = 0
        self.free_cells = CELLS
        self.pd_reserve = PD_RESERVE_RESET
        self.egress = [EgressPort() for _ in range(PORTS)]

    def write_entry(self, way, set_number, word_without_parity, bad_parity=False):
        word = word_without_parity & ~(1 << 7)
        word |= parity64(word) << 7
        if bad_parity:
            word ^= 1 << 7
        self.table.write(way, set_number, word)
        return word

    def classify(self, frame):
        trdp, key = parse(frame)
        if not trdp:
            return None
        hit, fields, parity_error = self.table.lookup(key)
        if parity_error:
            self.parity_errors += 1
            self.irq_status |= 2
        return fields if hit else None

    def receive(self, ingress, frame, rx_error=False):
        """Returns a list of (egress, bytes on the wire after the SFD)."""
        if not self.port_enable[ingress]:
            self.drops[ingress] += 1
            return []
        oversize = len(frame) > MAX_FRAME_BYTES
        stored = frame[:MAX_FRAME_BYTES]
        bad = rx_error or oversize or len(frame) < MIN_FRAME_BYTES or not fcs_good(frame)
        fields = self.classify(stored)
        mask = 0
        if fields is not None:
            mask = fields["mask"] & ~(1 << ingress) & 0xFF
        if bad:
            self.rx_errors[ingress] += 1
            if fields is None or fields["class"] != CLASS_PD:
                return []
            # A PD copy already under way ends with a stomped FCS
            outcome = []
            for egress in self.check_copies(mask):
                self.tx_frames[egress] += 1
                outcome.append((egress, stomp(stored[:-4])))
            return outcome
        self.rx_frames[ingress] += 1
        if fields is None:
            self.drops[ingress] += 1
            return []
        accepted = self.check_copies(mask, fields["class"], fields["queue"])
        if not accepted:
            self.drops[ingress] += 1
            return []
        outcome = []
        for egress in accepted:
            self.tx_frames[egress] += 1
            outcome.append((egress, bytes(frame)))
        return outcome

    def check_copies(self, mask, traffic_class=CLASS_PD, queue=0):
        """Egress ports that take a copy. A copy for a disabled port, or one
        that its FIFO cannot take, is refused and counted in that port's
        DROPS, and it is no reader of the frame."""
        accepted = []
        for egress in range(PORTS):
            if not (mask >> egress) & 1:
                continue
            if self.port_enable[egress] and self.egress[egress].space(traffic_class, queue):
                accepted.append(egress)
            else:
                self.drops[egress] += 1
        return accepted

    def cells(self, length):
        return (min(length, MAX_FRAME_BYTES) + CELL_BYTES - 1) // CELL_BYTES

    def admit_md(self, length):
        """Store-and-forward admission against the PD reserve."""
        needed = self.cells(length)
        if self.free_cells <= self.pd_reserve:
            return False
        taken = 1
        while taken < needed:
            if self.free_cells - taken <= self.pd_reserve:
                return False
            taken += 1
        self.free_cells -= needed
        return True

    def admit_pd(self, length):
        """Cut-through admission: PD takes cells while any cell is free."""
        needed = self.cells(length)
        if needed > self.free_cells:
            return False
        self.free_cells -= needed
        return True

    def release(self, length):
        self.free_cells += self.cells(length)
        assert self.free_cells <= CELLS

    # Queued copies

    def store(self, ingress, traffic_class, mask, length, queue=0):
        """Stores a good frame and queues its copies without sending them.
        Returns the accepted egress ports."""
        mask &= ~(1 << ingress) & 0xFF
        needed = self.cells(length)

        # MD is checked at its last byte, PD at its decision
        if traffic_class == CLASS_MD:
            if not self.admit_md(length):
                self.drops[ingress] += 1
                return []
            taken = needed
            accepted = self.check_copies(mask, CLASS_MD, queue)
        else:
            accepted = self.check_copies(mask)
            if self.admit_pd(length):
                taken = needed
            else:
                taken = self.free_cells
                self.free_cells = 0
                self.drops[ingress] += 1
            if taken == 0:
                accepted = []

        if not accepted:
            if taken == needed:
                self.drops[ingress] += 1
            self.free_cells += taken
            return []

        # A PD frame cut short by a refused cell keeps its readers, which
        # send it with a stomped FCS
        record = {"cells": taken, "readers": len(accepted)}
        for egress in accepted:
            descriptor = {"frame": record, "length": length}
            if traffic_class == CLASS_PD:
                self.egress[egress].offer_pd(descriptor)
            else:
                self.egress[egress].offer_md(queue, descriptor)
        return accepted

    def finish_copy(self, descriptor):
        """A sent or discarded copy. The last reader frees the frame."""
        record = descriptor["frame"]
        record["readers"] -= 1
        if record["readers"] == 0:
            self.free_cells += record["cells"]
            assert self.free_cells <= CELLS

    def start(self, port):
        """One step of a port's scheduler. An enabled port starts its next
        frame. A disabled port discards one queued copy instead, which
        counts in its DROPS when the discard starts and never in TX_FRAMES."""
        egress = self.egress[port]
        if egress.sending is not None:
            return None
        if self.port_enable[port]:
            egress.sending = egress.next_frame()
            return egress.sending
        descriptor = egress.discard_next()
        if descriptor is not None:
            self.drops[port] += 1
            self.finish_copy(descriptor)
        return descriptor

    def end(self, port):
        """A frame on the pins ends normally, also after its port is disabled."""
        egress = self.egress[port]
        descriptor, egress.sending = egress.sending, None
        self.tx_frames[port] += 1
        self.finish_copy(descriptor)

    def rmii_reset(self, port, cut):
        """A started frame past its first preamble dibits is cut and counts
        in TX_FRAMES. Any other is held and started again from its head."""
        egress = self.egress[port]
        if egress.sending is None:
            return
        if cut:
            self.end(port)
        else:
            egress.resend, egress.sending = egress.sending, None

# ============================================================================
# Test cases
# ============================================================================

# Table image: slot -> (comid, vlan, mask, class, queue, bad parity)
PD_COMID = 0x00010000
MD_COMID = 0x00020000
MD_VLAN = 100
MISS_COMID = 0x0BAD0000


def table_slots():
    slots = {}
    for port in range(PORTS):
        egress = 1 << ((port + 1) % PORTS)
        slots[port] = (PD_COMID + port, 0, egress, CLASS_PD, 0, False)
        slots[8 + port] = (MD_COMID + port, MD_VLAN, egress, CLASS_MD, port % MSG_QUEUES, False)
    slots[16] = (0x00030000, 0, 0x54, CLASS_PD, 0, False)
    slots[17] = (0x00030001, 0, 0xFF, CLASS_PD, 0, False)
    slots[18] = (0x00030002, 0, 0x28, CLASS_PD, 0, False)
    slots[20] = (0x00050006, MD_VLAN, 0x40, CLASS_MD, 0, False)
    slots[21] = (0x00050007, MD_VLAN, 0x80, CLASS_MD, 1, False)
    slots[24] = (0x00060000, 0, 0x04, CLASS_PD, 0, True)
    slots[25] = (0x00070000, MD_VLAN, 0x02, CLASS_MD, 3, False)
    taken = {set_index0((vlan << 32) | comid) for comid, vlan, *_ in slots.values()}
    first, second = colliding_comids(taken)
    slots[22] = (first, 0, 0x10, CLASS_PD, 0, False)
    slots[23] = (second, 0, 0x20, CLASS_PD, 0, False)
    return slots


def colliding_comids(taken):
    """Two ComIds (VLAN 0) on one set of way 0 and different sets of way 1."""
    base = 0x00040000
    seen = {}
    for offset in range(4096):
        comid = base + offset
        index = set_index0(comid)
        if index in taken:
            continue
        if index in seen and set_index1(seen[index]) != set_index1(comid):
            return seen[index], comid
        seen.setdefault(index, comid)
    raise RuntimeError("no colliding pair")


def build_table_image():
    """Places every slot as the testbench loads them (in slot order)."""
    table = Table()
    image = {}
    for slot, (comid, vlan, mask, traffic_class, queue, bad) in sorted(table_slots().items()):
        word = encode_entry(comid, vlan, mask, traffic_class, queue, bad)
        clean = encode_entry(comid, vlan, mask, traffic_class, queue)
        way, index = table.place(clean)
        table.write(way, index, word)
        image[slot] = (word, way, index)
    return image


# Error cases: (ingress, kind, vlan, comid, length, bad fcs, rx_er byte)
NO_RX_ER = 0xFFFF


def error_cases():
    return [
        (0, KIND_PD, 0, PD_COMID + 0, 64, False, NO_RX_ER),
        (0, KIND_PD, 0, PD_COMID + 0, 200, True, NO_RX_ER),
        (2, KIND_MD, MD_VLAN, MD_COMID + 2, 200, True, NO_RX_ER),
        (2, KIND_MD, MD_VLAN, MD_COMID + 2, 200, False, 100),
        (0, KIND_PD, 0, PD_COMID + 0, 200, False, 120),
        (0, KIND_PD, 0, PD_COMID + 0, 40, False, NO_RX_ER),
        (0, KIND_OTHER_UDP, 0, PD_COMID + 0, 64, False, NO_RX_ER),
        (2, KIND_MD, MD_VLAN, MISS_COMID, 64, False, NO_RX_ER),
        (2, KIND_OTHER_ETHERTYPE, 0, PD_COMID + 2, 64, False, NO_RX_ER),
        (2, KIND_MD, MD_VLAN, MD_COMID + 2, 64, False, NO_RX_ER),
        (0, KIND_PD, 0, PD_COMID + 0, 64, False, NO_RX_ER),
    ]


def run_error_cases():
    """Forwards every error case; returns per-case masks and the counters."""
    switch = Switch()
    for slot in (0, 10):
        comid, vlan, mask, traffic_class, queue, bad = table_slots()[slot]
        word = encode_entry(comid, vlan, mask, traffic_class, queue)
        switch.table.place(word)
    results = []
    for ident, case in enumerate(error_cases(), start=1):
        ingress, kind, vlan, comid, length, bad_fcs, rx_er_byte = case
        frame = bytearray(build_frame(ingress, kind, comid, vlan, ident, length))
        if bad_fcs:
            frame[-1] ^= 0x01
        outcome = switch.receive(ingress, bytes(frame), rx_error=rx_er_byte != NO_RX_ER)
        good_mask = 0
        stomp_mask = 0
        for egress, sent in outcome:
            if fcs_good(sent):
                assert sent == bytes(frame)
                good_mask |= 1 << egress
            else:
                assert fcs_stomped(sent)
                stomp_mask |= 1 << egress
        results.append((case, good_mask, stomp_mask))
    counters = []
    for port in range(PORTS):
        counters += [switch.rx_frames[port], switch.rx_errors[port],
                     switch.drops[port], switch.tx_frames[port]]
    return results, counters

# ============================================================================
# Case files
# ============================================================================


def reference_frames():
    return [
        (3, KIND_PD, 0, PD_COMID + 3, 0x11, 64),
        (4, KIND_MD, MD_VLAN, MD_COMID + 4, 0x12345678, 64),
        (5, KIND_OTHER_UDP, 7, 0x00ABCDEF, 0x22, 100),
        (6, KIND_OTHER_ETHERTYPE, 0, 0x01020304, 0x33, 70),
        (1, KIND_PD, 0, PD_COMID + 1, 0x44, 40),
        (7, KIND_MD, MD_VLAN, MD_COMID + 7, 0x55, 1600),
    ]


def header(lines, generator_note):
    return ["// Generated by model/chachani_model.py --generate (%s)" % generator_note] + lines


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def generate(directory):
    os.makedirs(directory, exist_ok=True)
    image = build_table_image()
    lines = []
    for slot in range(32):
        if slot in image:
            word, way, index = image[slot]
            lines.append("%016x" % word)
            lines.append("%016x" % ((way << 16) | index))
        else:
            lines.append("%016x" % 0)
            lines.append("%016x" % 0)
    write_lines(os.path.join(directory, "table.hex"),
                header(lines, "table entries, then way and set, per slot"))

    lines = []
    for ingress, kind, vlan, comid, ident, length in reference_frames():
        frame = build_frame(ingress, kind, comid, vlan, ident, length)
        fields = [ingress, kind, vlan >> 8, vlan & 0xFF]
        fields += list(comid.to_bytes(4, "big")) + list(ident.to_bytes(4, "big"))
        fields += list(length.to_bytes(2, "big"))
        lines.append(" ".join("%02x" % value for value in fields))
        lines.append(" ".join("%02x" % value for value in frame))
    lines.append(" ".join(["ff"] * 14))
    write_lines(os.path.join(directory, "frames.hex"),
                header(lines, "reference frames with FCS"))

    results, counters = run_error_cases()
    lines = []
    for case, good_mask, stomp_mask in results:
        ingress, kind, vlan, comid, length, bad_fcs, rx_er_byte = case
        fields = [ingress, kind, vlan >> 8, vlan & 0xFF]
        fields += list(comid.to_bytes(4, "big")) + list(length.to_bytes(2, "big"))
        fields += [int(bad_fcs)] + list(rx_er_byte.to_bytes(2, "big"))
        fields += [good_mask, stomp_mask, 0]
        lines.append(" ".join("%02x" % value for value in fields))
    lines.append(" ".join(["ff"] * 16))
    write_lines(os.path.join(directory, "errors.hex"),
                header(lines, "error cases and their expected copies"))

    lines = ["%08x" % value for value in counters]
    write_lines(os.path.join(directory, "errors_counters.hex"),
                header(lines, "RX_FRAMES RX_ERRORS DROPS TX_FRAMES per port"))

# ============================================================================
# Self-test
# ============================================================================


def self_test():
    # FCS
    assert fcs(b"123456789") == 0xCBF43926
    assert fcs(b"123456789") == zlib.crc32(b"123456789")
    frame = build_frame(0, KIND_PD, PD_COMID, 0, 1, 64)
    assert len(frame) == 64 and fcs_good(frame)
    assert crc32(frame) == CRC_RESIDUE
    stomped = stomp(frame[:-4])
    assert not fcs_good(stomped) and fcs_stomped(stomped)

    # Parse
    assert parse(frame) == (True, PD_COMID)
    assert frame[50:54] == PD_COMID.to_bytes(4, "big")
    tagged = build_frame(1, KIND_MD, MD_COMID, MD_VLAN, 2, 64)
    assert parse(tagged) == (True, (MD_VLAN << 32) | MD_COMID)
    assert tagged[54:58] == MD_COMID.to_bytes(4, "big")
    assert parse(build_frame(1, KIND_OTHER_UDP, MD_COMID, 0, 3, 64)) == (False, 0)
    assert parse(build_frame(1, KIND_OTHER_ETHERTYPE, MD_COMID, 0, 3, 64)) == (False, 0)
    assert parse(build_frame(1, KIND_PD, MD_COMID, 0, 3, 40)) == (False, 0)
    assert ip_checksum(frame[14:34]) == 0

    # Hash
    assert set_index0(0) == 0 and set_index1(0) == 0
    assert set_index0(0x1FF) == 0x1FF and set_index1(0x1FF) == 0x1FF
    assert set_index0(1 << 9) == 1 and set_index1(1 << 9) == 2
    assert set_index0(1 << 36) == 1 and set_index1(1 << 36) == 16
    assert set_index1(1 << 17) == 0x001 and set_index0(1 << 17) == 0x100
    assert set_index1(1 << 43) == rotate_set(0x80, 4)
    worked = [(0x000, 0x00002710, 0x103, 0x136),
              (0x064, 0x00002710, 0x185, 0x154),
              (0x123, 0xDEADBEEF, 0x1F2, 0x107)]
    for vlan, comid, expected0, expected1 in worked:
        key = (vlan << 32) | comid
        assert set_index0(key) == expected0 and set_index1(key) == expected1

    # Entries and parity
    assert encode_entry(0x00002710, 0x064, 0x06, CLASS_PD, 0) == 0x8000138803203080
    word = encode_entry(0x12345678, 0xABC, 0x5A, CLASS_MD, 1)
    assert parity64(word) == 0
    assert decode_entry(word)["comid"] == 0x12345678
    assert decode_entry(word)["vlan"] == 0xABC
    assert decode_entry(word)["mask"] == 0x5A
    assert decode_entry(word)["class"] == CLASS_MD
    assert decode_entry(encode_entry(1, 0, 1, 1, 3))["queue"] == MSG_QUEUES - 1
    assert parity64(encode_entry(1, 2, 3, 0, 0, bad_parity=True)) == 1

    # Collision: second key goes to way 1 and both are found
    first, second = colliding_comids(set())
    assert set_index0(first) == set_index0(second)
    table = Table()
    assert table.place(encode_entry(first, 0, 0x10, CLASS_PD, 0))[0] == 0
    assert table.place(encode_entry(second, 0, 0x20, CLASS_PD, 0))[0] == 1
    assert table.lookup(first)[1]["mask"] == 0x10
    assert table.lookup(second)[1]["mask"] == 0x20
    image = build_table_image()
    assert image[22][1] == 0 and image[23][1] == 1

    # Forwarding, drops, errors, parity
    switch = Switch()
    switch.table.place(encode_entry(PD_COMID, 0, 0x03, CLASS_PD, 0))
    outcome = switch.receive(0, frame)
    assert outcome == [(1, frame)]
    assert switch.rx_frames[0] == 1 and switch.tx_frames[1] == 1
    assert switch.receive(0, build_frame(0, KIND_PD, MISS_COMID, 0, 5, 64)) == []
    assert switch.drops[0] == 1
    bad = bytearray(build_frame(0, KIND_PD, PD_COMID, 0, 6, 200))
    bad[-1] ^= 1
    outcome = switch.receive(0, bytes(bad))
    assert len(outcome) == 1 and fcs_stomped(outcome[0][1])
    assert outcome[0][1][:-4] == bytes(bad[:-4])
    assert switch.rx_errors[0] == 1 and switch.drops[0] == 1
    oversize = build_frame(0, KIND_PD, PD_COMID, 0, 7, 1600)
    outcome = switch.receive(0, oversize)
    assert len(outcome) == 1 and len(outcome[0][1]) == MAX_FRAME_BYTES
    assert fcs_stomped(outcome[0][1])
    parity_word = encode_entry(0x00060000, 0, 0x04, CLASS_PD, 0, bad_parity=True)
    way, index = switch.table.place(encode_entry(0x00060000, 0, 0x04, CLASS_PD, 0))
    switch.table.write(way, index, parity_word)
    assert switch.receive(1, build_frame(1, KIND_PD, 0x00060000, 0, 8, 64)) == []
    assert switch.parity_errors == 1 and switch.irq_status == 2

    # Multicast clears the ingress bit
    switch = Switch()
    switch.table.place(encode_entry(0x00030001, 0, 0xFF, CLASS_PD, 0))
    outcome = switch.receive(0, build_frame(0, KIND_PD, 0x00030001, 0, 9, 64))
    assert [egress for egress, _ in outcome] == list(range(1, 8))

    # Admission against the PD reserve
    switch = Switch()
    switch.pd_reserve = 448
    admitted = [switch.admit_md(1000) for _ in range(5)]
    assert admitted == [True, True, True, True, False]
    assert switch.free_cells == 448
    assert switch.admit_pd(64) and switch.free_cells == 447
    switch.release(64)
    for _ in range(4):
        switch.release(1000)
    assert switch.free_cells == CELLS

    # Copies for a disabled port are refused at the check, PD and MD alike
    switch = Switch()
    switch.port_enable[3] = 0
    switch.table.place(encode_entry(0x00030001, 0, 0xFF, CLASS_PD, 0))
    switch.table.place(encode_entry(MD_COMID, MD_VLAN, 0x08, CLASS_MD, 0))
    outcome = switch.receive(0, build_frame(0, KIND_PD, 0x00030001, 0, 10, 64))
    assert [egress for egress, _ in outcome] == [1, 2, 4, 5, 6, 7]
    assert switch.drops[3] == 1 and switch.tx_frames[3] == 0 and switch.drops[0] == 0
    assert switch.receive(0, build_frame(0, KIND_MD, MD_COMID, MD_VLAN, 11, 64)) == []
    assert switch.drops[3] == 2 and switch.drops[0] == 1
    assert switch.store(0, CLASS_MD, 0x08, 64) == [] and switch.drops[3] == 3
    assert switch.drops[0] == 2 and switch.free_cells == CELLS

    # PD takes any free cell, whatever its mask holds
    switch = Switch()
    switch.port_enable[5] = 0
    switch.pd_reserve = 448
    admitted = [switch.store(0, CLASS_PD, 0x22, 1000) for _ in range(5)]
    assert admitted == [[1]] * 5 and switch.drops[5] == 5
    assert switch.free_cells == 432
    while switch.start(1) is not None:
        switch.end(1)
    assert switch.tx_frames[1] == 5 and switch.free_cells == CELLS

    # A disabled port finishes its frame on the pins, then discards the rest
    switch = Switch()
    port = switch.egress[2]
    port.shapers[0].rate = 32
    port.shapers[0].set_burst(128)
    assert switch.store(0, CLASS_PD, 0x04, 200) == [2]
    assert switch.store(1, CLASS_MD, 0x04, 300) == [2]
    assert switch.store(3, CLASS_PD, 0x04, 100) == [2]
    assert switch.free_cells == CELLS - 11
    sending = switch.start(2)
    assert sending["length"] == 200
    switch.port_enable[2] = 0
    assert switch.start(2) is None
    switch.end(2)
    assert switch.tx_frames[2] == 1 and switch.drops[2] == 0
    assert switch.start(2)["length"] == 100 and switch.drops[2] == 1
    assert switch.start(2)["length"] == 300 and switch.drops[2] == 2
    assert switch.start(2) is None and switch.drops[2] == 2
    assert switch.tx_frames[2] == 1 and port.shapers[0].bucket == 128
    assert switch.free_cells == CELLS

    # A copy held for a resend is discarded once its port is disabled
    switch = Switch()
    assert switch.store(0, CLASS_PD, 0x06, 128) == [1, 2]
    switch.start(1)
    switch.start(2)
    switch.rmii_reset(1, cut=False)
    switch.rmii_reset(2, cut=True)
    assert switch.tx_frames[2] == 1 and switch.free_cells == CELLS - 2
    switch.port_enable[1] = 0
    assert switch.start(1)["length"] == 128
    assert switch.drops[1] == 1 and switch.tx_frames[1] == 0
    assert switch.free_cells == CELLS

    # A PD frame cut short by a refused cell keeps its readers
    switch = Switch()
    switch.free_cells = 3
    assert switch.store(0, CLASS_PD, 0x02, 1000) == [1]
    assert switch.drops[0] == 1 and switch.free_cells == 0
    switch.start(1)
    switch.end(1)
    assert switch.tx_frames[1] == 1 and switch.free_cells == 3

    # Egress order and shaping
    port = EgressPort()
    port.shapers[0].rate = 32
    port.shapers[0].set_burst(128)
    for number in range(4):
        assert port.offer_md(0, {"id": number, "length": 64})
    assert port.offer_pd({"id": 9, "length": 0})
    assert port.next_frame()["id"] == 9
    assert [port.next_frame()["id"] for _ in range(3)] == [0, 1, 2]
    assert port.next_frame() is None and port.shapers[0].bucket == -64
    port.tick()
    assert port.next_frame() is None
    port.tick()
    assert port.next_frame()["id"] == 3
    for _ in range(8):
        port.tick()
    assert not port.tick_running()
    for number in range(QUEUE_DEPTH):
        assert port.offer_pd({"id": number, "length": 0})
    assert not port.offer_pd({"id": 99, "length": 0})

    # Error cases give what the testbench expects
    results, counters = run_error_cases()
    assert results[1][2] == 0x02 and results[1][1] == 0
    assert results[2][1] == 0 and results[2][2] == 0
    assert counters[0:4] == [3, 3, 1, 0]
    assert counters[4:8] == [0, 0, 0, 4]
    assert counters[8:12] == [3, 2, 2, 0]
    assert counters[12:16] == [0, 0, 0, 1]
    print("model self-test passed")


def main():
    parser = argparse.ArgumentParser(description="Chachani-CNS reference model")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--generate", metavar="DIRECTORY")
    arguments = parser.parse_args()
    if arguments.self_test:
        self_test()
    if arguments.generate:
        generate(arguments.generate)
    if not arguments.self_test and not arguments.generate:
        parser.print_help()
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
