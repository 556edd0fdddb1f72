#!/usr/bin/env python3
"""Reference model of the upstream reassembly subsystem, from the specification.

It works on copies and fragments rather than cycles, so a case must keep the two
copies of a frame apart in time: joins of copies in flight and byte sourcing
between legs are not modelled.
"""

import argparse
import json
import sys

GEM_HEADER_XOR = 0xB6AB31E055
HEC_POLY = 0x539
RTAG_ETHERTYPE = 0xF1C1
VLAN_ETHERTYPE = 0x8100
PAYLOAD_ETHERTYPE = 0x88B5
CRC32_RESIDUE = 0xDEBB20E3
MAX_FRAME_BYTES = 16384

COUNTERS = [
    "FRAMES_DELIVERED", "FRAMES_ABORTED", "DUPLICATES", "ROGUE", "FCS_ERRORS",
    "HEC_CORRECTED", "HEC_UNCORRECTABLE", "WINDOW_MISS", "TRUNCATED", "OVERSIZE",
    "AGE_EXPIRED", "UNTAGGED_DISCARDED", "FIFO_FULL_ABORTS", "LEG_FAULTS",
    "TYPEB_SWITCHES", "INGRESS_OVERFLOW",
]


# ethernet crc and gem header

def crc32_update(crc, data):
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0xEDB88320 if crc & 1 else crc >> 1
    return crc


def fcs_good(frame):
    return crc32_update(0xFFFFFFFF, frame) == CRC32_RESIDUE


def bch_remainder(info):
    remainder = 0
    for bit in range(26, -1, -1):
        feedback = ((remainder >> 11) & 1) ^ ((info >> bit) & 1)
        remainder = (remainder << 1) & 0xFFF
        if feedback:
            remainder ^= HEC_POLY
    return remainder


def header_plain(pli, port_id, pti):
    info = (pli & 0xFFF) << 15 | (port_id & 0xFFF) << 3 | (pti & 7)
    codeword = info << 12 | bch_remainder(info)
    parity = bin(codeword).count("1") & 1
    return codeword << 1 | parity


def header_syndrome(header):
    codeword = header >> 1
    return bch_remainder(codeword >> 12) ^ (codeword & 0xFFF)


def _error_patterns():
    # syndromes of every error of one or two bits in the 39 bch bits
    table = {}
    for first in range(39):
        table.setdefault(header_syndrome((1 << (first + 1))), (1 << (first + 1)))
    for first in range(39):
        for second in range(first + 1, 39):
            pattern = (1 << (first + 1)) | (1 << (second + 1))
            table.setdefault(header_syndrome(pattern), pattern)
    return table


ERROR_PATTERNS = _error_patterns()


def decode_header(line_header):
    """Return (header, corrected), or (None, False) when it cannot be corrected."""
    header = line_header ^ GEM_HEADER_XOR
    syndrome = header_syndrome(header)
    parity_odd = bin(header).count("1") & 1
    if syndrome == 0:
        return header ^ parity_odd, bool(parity_odd)
    pattern = ERROR_PATTERNS.get(syndrome)
    if pattern is None:
        return None, False
    weight = bin(pattern).count("1")

    # two bch errors leave the parity even, so odd parity there means three or more
    if weight == 2 and parity_odd:
        return None, False
    corrected = header ^ pattern
    if weight == 1 and not parity_odd:
        corrected ^= 1
    return corrected, True


# frames

def make_frame(frame_id, pair, index, length, seq, tagged=True, vlan=False, seed=1):
    data = [0x02, 0x55, 0x52, 0x45, pair & 0xFF, index & 0xFF, 0x02, 0x00,
            (frame_id >> 24) & 0xFF, (frame_id >> 16) & 0xFF, (frame_id >> 8) & 0xFF, frame_id & 0xFF]
    if vlan:
        data += [0x81, 0x00, index & 0x0F, index & 0xFF]
    if tagged:
        data += [0xF1, 0xC1, 0x00, 0x00, (seq >> 8) & 0xFF, seq & 0xFF]
    data += [PAYLOAD_ETHERTYPE >> 8, PAYLOAD_ETHERTYPE & 0xFF]
    state = (seed ^ (frame_id * 0x9E3779B9)) & 0xFFFFFFFF
    while len(data) < length - 4:
        state = (state * 1664525 + 1013904223) & 0xFFFFFFFF
        data.append(state >> 24)
    crc = crc32_update(0xFFFFFFFF, data) ^ 0xFFFFFFFF
    data += [crc & 0xFF, (crc >> 8) & 0xFF, (crc >> 16) & 0xFF, (crc >> 24) & 0xFF]
    return data


def rtag_end(frame_prefix):
    """Offset after which the sequence is known, 'untagged', or None while unknown."""
    if len(frame_prefix) < 14:
        return None
    ethertype = frame_prefix[12] << 8 | frame_prefix[13]
    if ethertype == RTAG_ETHERTYPE:
        return 18
    if ethertype == VLAN_ETHERTYPE:
        if len(frame_prefix) < 18:
            return None
        inner = frame_prefix[16] << 8 | frame_prefix[17]
        return 22 if inner == RTAG_ETHERTYPE else "untagged"
    return "untagged"


# framer cycles from a case

class Case:
    def __init__(self, case):
        self.case = case
        self.config = case["config"]
        self.window_base = [int(str(value), 0) for value in self.config["window_base"]]
        self.frames = {}
        for name, spec in case["frames"].items():
            self.frames[name] = make_frame(spec["id"], spec["pair"], spec["index"], spec["length"],
                                           spec.get("seq", 0), spec.get("tagged", True), spec.get("vlan", False),
                                           case.get("seed", 1))
        self.frame_specs = case["frames"]

    def port_cycles(self, port):
        """List of (valid, start, end, los, lof, data) for one port."""
        cycles = []
        for step in self.case["ports"].get(str(port), []):
            if "idle" in step:
                cycles += [(0, 0, 0, 0, 0, 0)] * step["idle"]
            elif "fault" in step:
                lof = step.get("kind", "los") == "lof"
                cycles += [(0, 0, 0, int(not lof), int(lof), 0)] * step["fault"]
            elif "burst" in step:
                data = []
                for gem in step["burst"]:
                    if gem.get("frame") is None:
                        header = header_plain(0, 0, 0)
                        payload = []
                    else:
                        spec = self.frame_specs[gem["frame"]]
                        frame = self.frames[gem["frame"]]
                        offset = gem.get("offset", 0)
                        length = gem.get("length", len(frame) - offset)
                        last = gem.get("last", offset + length == len(frame))
                        port_id = (self.window_base[port] + spec["index"] + gem.get("port_id_shift", 0)) & 0xFFF
                        header = header_plain(length, port_id, 1 if last else 0)
                        payload = list(frame[offset:offset + length])
                        if "corrupt_at" in gem:
                            payload[gem["corrupt_at"] - offset] ^= 0x5A
                    header ^= GEM_HEADER_XOR ^ int(str(gem.get("header_flip", 0)), 0)
                    data += [(header >> (32 - 8 * n)) & 0xFF for n in range(5)] + payload
                cut = step.get("cut")
                if cut is not None:
                    data = data[:cut]
                for n, byte in enumerate(data):
                    end = n == len(data) - 1 and step.get("end_mark", True)
                    cycles.append((1, int(n == 0), int(end), 0, 0, byte))
        return cycles

    def all_cycles(self, ports=8):
        per_port = [self.port_cycles(port) for port in range(ports)]
        length = max(len(cycles) for cycles in per_port)
        idle = (0, 0, 0, 0, 0, 0)
        return [[per_port[port][n] if n < len(per_port[port]) else idle for port in range(ports)]
                for n in range(length)]


# partition: framer cycles to copy events

class Partition:
    def __init__(self, model, port):
        self.model = model
        self.port = port
        self.pair = port // 2
        self.leg = port % 2
        self.header = []
        self.remaining = 0
        self.fragment = None
        self.dropping = False
        self.contexts = {}
        self.faulted = False

    def fault(self, cycle):
        if not self.faulted:
            self.model.count("LEG_FAULTS")
            if self.fragment is not None:
                self.model.count("TRUNCATED")
            self.fragment = None
            self.header = []
            self.remaining = 0
            for index in list(self.contexts):
                self.model.copy_closed(cycle, self.pair, self.leg, index)
            self.contexts = {}
        self.faulted = True

    def burst_cut(self, cycle):
        if self.fragment is not None or self.header:
            if self.fragment is not None:
                self.model.count("TRUNCATED")
                index = self.fragment
                self.contexts.pop(index, None)
                self.model.copy_closed(cycle, self.pair, self.leg, index)
            self.fragment = None
            self.header = []
            self.remaining = 0

    def byte(self, cycle, start, end, data):
        self.faulted = False
        if start:
            self.burst_cut(cycle)
            self.dropping = False
        if self.dropping:
            if end:
                self.dropping = False
            return
        if self.remaining == 0:
            self.header.append(data)
            if len(self.header) == 5:
                value = 0
                for byte in self.header:
                    value = value << 8 | byte
                self.header = []
                header, corrected = decode_header(value)
                if header is None:
                    self.model.count("HEC_UNCORRECTABLE")
                    self.dropping = not end
                    return
                if corrected:
                    self.model.count("HEC_CORRECTED")
                pli = header >> 28
                port_id = (header >> 16) & 0xFFF
                pti = (header >> 13) & 7
                if pli == 0:
                    return
                index = (port_id - self.model.window_base[self.port]) & 0xFFF
                self.remaining = pli
                self.last = bool(pti & 1)
                if index > 255:
                    self.model.count("WINDOW_MISS")
                    self.fragment = -1
                else:
                    self.fragment = index
                    context = self.contexts.get(index)
                    first = context is None
                    if first:
                        context = {"bytes": [], "decided": False}
                        self.contexts[index] = context
                    context["fragment_first"] = first
                    self.model.fragment_start(cycle, self.pair, self.leg, index, first)
            elif end:
                self.header = []
            return
        self.remaining -= 1
        finished = self.remaining == 0
        if self.fragment is not None and self.fragment >= 0:
            index = self.fragment
            context = self.contexts[index]
            context["bytes"].append(data)
            if not context["decided"]:
                verdict = rtag_end(context["bytes"])
                if verdict == "untagged" or (verdict is not None and len(context["bytes"]) >= verdict):
                    context["decided"] = True
                    sequence = None if verdict == "untagged" else (
                        context["bytes"][verdict - 2] << 8 | context["bytes"][verdict - 1])
                    self.model.decide(cycle, self.pair, self.leg, index, sequence, list(context["bytes"]))
            if len(context["bytes"]) >= MAX_FRAME_BYTES:
                self.model.count("OVERSIZE")
                self.contexts.pop(index, None)
                self.model.copy_ended(cycle, self.pair, self.leg, index, list(context["bytes"]), False, True)
                self.fragment = -1
        if finished:
            if self.fragment is not None and self.fragment >= 0:
                index = self.fragment
                context = self.contexts[index]
                if self.last:
                    good = fcs_good(context["bytes"])
                    if not good:
                        self.model.count("FCS_ERRORS")
                    self.contexts.pop(index)
                    self.model.copy_ended(cycle, self.pair, self.leg, index, context["bytes"], good, False)
                else:
                    self.model.fragment_end(cycle, self.pair, self.leg, index, list(context["bytes"]),
                                            context["decided"])
            self.fragment = None
        if end and not finished:
            self.burst_cut(cycle)


# top: sequence recovery

class Stream:
    def __init__(self):
        self.valid = False
        self.recovery = 0
        self.marked = set()
        self.open = None
        self.held = [False, False]
        self.copies = [None, None]


class Model:
    def __init__(self, case):
        self.case = case
        config = case.config
        self.port_enable = int(str(config.get("port_enable", "0xFFFF")), 0)
        self.pair_mode = int(str(config.get("pair_mode", 0)), 0)
        self.active_leg = int(str(config.get("active_leg", 0)), 0)
        self.untagged = int(str(config.get("untagged", 0)), 0)
        self.window_base = case.window_base
        self.counters = {name: 0 for name in COUNTERS}
        self.streams = {}
        self.east = []

    def count(self, name, amount=1):
        self.counters[name] += amount

    def stream(self, pair, index):
        return self.streams.setdefault((pair, index), Stream())

    def type_c(self, pair):
        return bool(self.pair_mode >> pair & 1)

    def taken(self, pair, leg):
        return self.type_c(pair) or (self.active_leg >> pair & 1) == leg

    def emit(self, pair, leg, index, data, abort):
        self.east.append({"stream": pair << 9 | leg << 8 | index, "bytes": list(data), "abort": abort})
        self.count("FRAMES_ABORTED" if abort else "FRAMES_DELIVERED")

    def classify(self, stream, sequence):
        if not stream.valid:
            return "new"
        distance = (sequence - stream.recovery) & 0xFFFF
        if 1 <= distance <= 32767:
            return "new"
        behind = (stream.recovery - sequence) & 0xFFFF
        if behind <= 15:
            return "duplicate" if behind == 0 or sequence in stream.marked else "new"
        return "rogue"

    def commit(self, stream, sequence):
        if not stream.valid:
            stream.valid = True
            stream.recovery = sequence
            stream.marked = set()
            return
        distance = (sequence - stream.recovery) & 0xFFFF
        if 1 <= distance <= 32767:
            stream.marked = {value for value in stream.marked | {stream.recovery}
                             if ((sequence - value) & 0xFFFF) <= 15}
            stream.recovery = sequence
        else:
            stream.marked.add(sequence)

    # events from the partitions

    def fragment_start(self, cycle, pair, leg, index, first):
        pass

    def fragment_end(self, cycle, pair, leg, index, data, decided):
        stream = self.stream(pair, index)
        if decided or not self.taken(pair, leg):
            return
        # a head that ends before its sequence is known goes east on its own leg's stream
        if stream.copies[leg] is None:
            stream.copies[leg] = {"state": "undecided", "bytes": list(data)}

    def decide(self, cycle, pair, leg, index, sequence, data):
        stream = self.stream(pair, index)
        copy = stream.copies[leg]
        undecided = copy is not None and copy["state"] == "undecided"
        if sequence is None:
            selected = self.untagged >> pair & 1 and (self.untagged >> (8 + pair) & 1) == leg
            if selected and (stream.open is None or stream.open["opener"] != leg):
                stream.copies[leg] = {"state": "untagged", "bytes": list(data)}
            else:
                self.count("UNTAGGED_DISCARDED")
                stream.copies[leg] = {"state": "drop"}
            return
        if not self.taken(pair, leg):
            stream.copies[leg] = {"state": "drop"}
            return
        if stream.open is not None and stream.open["sequence"] == sequence:
            if undecided:
                self.emit(pair, leg, index, [], True)
            stream.copies[leg] = {"state": "member"}
            return
        outcome = self.classify(stream, sequence)
        if outcome != "new":
            self.count("DUPLICATES" if outcome == "duplicate" else "ROGUE")
            if undecided:
                self.emit(pair, leg, index, [], True)
            stream.copies[leg] = {"state": "drop"}
            return
        held = self.type_c(pair) and stream.held[leg] and (
            not stream.valid or sequence != (stream.recovery + 1) & 0xFFFF)
        if stream.open is not None or held:
            if undecided:
                self.emit(pair, leg, index, [], True)
            if self.type_c(pair):
                stream.held[leg] = True
            stream.copies[leg] = {"state": "drop"}
            return
        stream.held[leg] = False
        stream.open = {"sequence": sequence, "opener": leg, "source": leg}
        stream.copies[leg] = {"state": "source"}

    def copy_ended(self, cycle, pair, leg, index, data, good, oversize):
        stream = self.stream(pair, index)
        copy = stream.copies[leg]
        stream.copies[leg] = None
        if copy is None:
            return
        if copy["state"] == "untagged":
            self.emit(pair, leg, index, data, not good)
            return
        if copy["state"] == "undecided":
            # ended before its sequence was known: a frame too short to carry it
            self.emit(pair, leg, index, [], True)
            return
        if copy["state"] != "source":
            return
        opened = stream.open
        if good and not oversize:
            self.emit(pair, opened["opener"], index, data, False)
            self.commit(stream, opened["sequence"])
        else:
            self.emit(pair, opened["opener"], index, [], True)
            if self.type_c(pair):
                stream.held[leg] = True
        stream.open = None

    def copy_closed(self, cycle, pair, leg, index):
        stream = self.stream(pair, index)
        copy = stream.copies[leg]
        stream.copies[leg] = None
        if copy is None:
            return
        if copy["state"] in ("undecided", "untagged"):
            self.emit(pair, leg, index, [], True)
        elif copy["state"] == "source":
            self.emit(pair, stream.open["opener"], index, [], True)
            stream.open = None
            if self.type_c(pair):
                stream.held[leg] = True

    def run(self, cycles):
        partitions = [Partition(self, port) for port in range(len(cycles[0]) if cycles else 0)]
        for cycle, ports in enumerate(cycles):
            for port, (valid, start, end, los, lof, data) in enumerate(ports):
                if not self.port_enable >> port & 1:
                    continue
                if los or lof:
                    partitions[port].fault(cycle)
                    continue
                partitions[port].faulted = False
                if valid:
                    partitions[port].byte(cycle, start, end, data)
        return self.east, self.counters


def evaluate(case_json):
    case = Case(case_json)
    cycles = case.all_cycles(case_json.get("ports_used", 8))
    model = Model(case)
    east, counters = model.run(cycles)
    return case, cycles, east, counters


def main():
    parser = argparse.ArgumentParser(description="expected east frames and counters of a case")
    parser.add_argument("case", help="case description, JSON")
    args = parser.parse_args()
    with open(args.case) as handle:
        case_json = json.load(handle)
    _, cycles, east, counters = evaluate(case_json)
    json.dump({"cycles": len(cycles), "east": [
        {"stream": "%03x" % frame["stream"], "abort": frame["abort"], "length": len(frame["bytes"])}
        for frame in east], "counters": counters}, sys.stdout, indent=1)
    print()


if __name__ == "__main__":
    main()
