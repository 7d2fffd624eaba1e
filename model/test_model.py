#!/usr/bin/env python3
"""Self-checks of the reference model against values worked out independently of it."""

import pathlib
import random
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import siit_model as model  # noqa: E402


def ones_sum(data):
    """RFC 1071 sum with the end-around carry after every word."""
    if len(data) % 2:
        data = bytes(data) + b"\0"
    total = 0
    for k in range(0, len(data), 2):
        total += data[k] << 8 | data[k + 1]
        total = (total & 0xFFFF) + (total >> 16)
    return total


def checksum(data):
    return ~ones_sum(data) & 0xFFFF


def pseudo_header(src, dst, proto, length):
    if len(src) == 16:
        return src + dst + length.to_bytes(4, "big") + bytes([0, 0, 0, proto])
    return src + dst + bytes([0, proto]) + length.to_bytes(2, "big")


def egress_l4(egress):
    """Inner addresses, protocol and L4 segment of an egress frame, read from its own headers."""
    if egress[12:14] == b"\x08\x00":
        inner = egress[64:104]
        length = int.from_bytes(inner[4:6], "big")
        return inner[8:24], inner[24:40], inner[6], egress[104:104 + length]
    inner = egress[84:104]
    length = int.from_bytes(inner[2:4], "big") - 20
    return inner[12:16], inner[16:20], inner[9], egress[104:104 + length]


class Tables:
    """A pipe with one tenant of each tunnel family and a few address pairs."""

    def __init__(self, window=model.WINDOW_BYTES):
        self.pipe = model.Pipe(window)
        self.pairs = {False: [], True: []}
        writes = model.config_writes(model.Config(local_mac=0x02005E000001, local_ipv4=0xC0000201,
                                                  local_ipv6=0x20010DB8FFFF00000000000000000001))
        self.tenants = {False: model.TenantEntry(vni=0x000123, new_vni=0x00ABCD, tag=0x321, tunnel_v6=False,
                                                 outer_dst=0xC6336401, nexthop_mac=0x020000000011),
                        True: model.TenantEntry(vni=0x045600, new_vni=0x0ABCD0, tag=0x654, tunnel_v6=True,
                                                outer_dst=0x20010DB800A000000000000000000002,
                                                nexthop_mac=0x020000000022)}
        for entry in self.tenants.values():
            writes += model.tenant_writes(entry)
        rng = random.Random(5)
        used = set()
        for v6, entry in self.tenants.items():
            while len(self.pairs[v6]) < 4:
                ipv4 = 0x0A000000 | rng.getrandbits(24)
                ipv6 = 0x20010DB8 << 96 | rng.getrandbits(96)
                mapping = model.MappingEntry(tag=entry.tag, key_v6=v6, ipv4=ipv4, ipv6=ipv6)
                if mapping.index in used:
                    continue
                used.add(mapping.index)
                writes += model.mapping_writes(mapping, 0)
                self.pairs[v6].append(ipv6 if v6 else ipv4)
        for address, data in writes:
            self.pipe.write(address, data)

    def frame(self, v6, **fields):
        settings = dict(inner_v6=v6, vni=self.tenants[v6].vni, inner_src=self.pairs[v6][0],
                        inner_dst=self.pairs[v6][1])
        settings.update(fields)
        return model.vxlan_frame(**settings).frame


def sample_frames(tables):
    """Frames of both directions and both L4 protocols, with the header shapes that move offsets."""
    rng = random.Random(9)
    frames = []
    for v6 in (False, True):
        for proto in (model.PROTO_TCP, model.PROTO_UDP):
            for length in (0, 1, 2, 17, 333, 1401):
                payload = bytes(rng.getrandbits(8) for _ in range(length))
                frames.append(tables.frame(v6, proto=proto, payload=payload, ttl=rng.randrange(2, 256),
                                           tos=rng.getrandbits(8)))
            frames.append(tables.frame(v6, proto=proto, payload=b"\x01\x02\x03", vlan=3,
                                       pad=bytes(range(1, 8))))
        frames.append(tables.frame(v6, payload=b"odd", pad=b"\xf1\xf2\xf3\xf4\xf5"))
    frames.append(tables.frame(False, proto=model.PROTO_TCP, payload=b"options", inner_options=bytes([1]) * 12))
    frames.append(tables.frame(True, proto=model.PROTO_TCP, payload=b"ext",
                               extensions=[(model.HOP_BY_HOP, 0), (model.ROUTING, 0, 0)],
                               outer_options=bytes([1]) * 4))
    return frames


class ChecksumTests(unittest.TestCase):

    def test_textbook_header_checksum(self):
        # the IPv4 header example of the Internet checksum articles, checksum field cleared
        header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
        self.assertEqual(model.header_checksum(header), 0xB861)
        header = bytes.fromhex("4500003044224000800600008c7c19acae241e2b")
        self.assertEqual(model.header_checksum(header), 0x442E)

    def test_rfc1624_example(self):
        # RFC 1624 section 4: m = 0x5555 becomes 0x3285, old checksum 0xDD2F, recomputed 0x0000
        self.assertEqual(model.incremental_checksum(0xDD2F, [0x5555], [0x3285]), 0x0000)
        self.assertEqual(model.invert(model.csum(0xCD7A, 0x5555)), 0xDD2F)

    def test_fold(self):
        self.assertEqual(model.fold(0x1FFFE), 0xFFFF)
        self.assertEqual(model.fold(0x2FFFD), 0xFFFF)
        self.assertEqual(model.fold(0xFFFF0001), 0x0001)
        self.assertEqual(model.fold(0), 0)


class TranslationTests(unittest.TestCase):

    def setUp(self):
        self.tables = Tables()
        self.outcomes = [self.tables.pipe.process(frame) for frame in sample_frames(self.tables)]
        for outcome in self.outcomes:
            self.assertEqual(outcome.drop, model.NONE, outcome.reasons)

    def test_l4_checksum_recomputed(self):
        for outcome in self.outcomes:
            src, dst, proto, segment = egress_l4(outcome.egress)
            position = 16 if proto == model.PROTO_TCP else 6
            cleared = segment[:position] + b"\0\0" + segment[position + 2:]
            expected = checksum(pseudo_header(src, dst, proto, len(segment)) + cleared)
            if proto == model.PROTO_UDP and expected == 0:
                expected = 0xFFFF
            self.assertEqual(int.from_bytes(segment[position:position + 2], "big"), expected)

    def test_outer_udp_checksum_recomputed(self):
        checked = 0
        for outcome in self.outcomes:
            egress = outcome.egress
            if egress[12:14] != b"\x86\xdd":
                continue
            length = int.from_bytes(egress[58:60], "big")
            self.assertEqual(54 + length, len(egress))
            datagram = egress[54:58] + egress[58:60] + b"\0\0" + egress[62:54 + length]
            expected = checksum(pseudo_header(egress[22:38], egress[38:54], 17, length) + datagram)
            expected = expected or 0xFFFF
            self.assertEqual(int.from_bytes(egress[60:62], "big"), expected)
            checked += 1
        self.assertGreater(checked, 10)

    def test_ip_header_checksums_and_lengths(self):
        for outcome in self.outcomes:
            egress = outcome.egress
            if egress[12:14] == b"\x08\x00":
                self.assertEqual(ones_sum(egress[14:34]), 0xFFFF)
                self.assertEqual(int.from_bytes(egress[16:18], "big"), len(egress) - 14)
                self.assertEqual(int.from_bytes(egress[38:40], "big"), len(egress) - 34)
            else:
                self.assertEqual(ones_sum(egress[84:104]), 0xFFFF)
                self.assertEqual(int.from_bytes(egress[18:20], "big"), len(egress) - 54)


class CheckOrderTests(unittest.TestCase):

    def test_lowest_code_wins(self):
        tables = Tables()
        frame = tables.frame(False, ttl=1, vni=0x7F7F7F, l4_checksum_value=0)
        outcome = tables.pipe.process(frame)
        self.assertEqual(outcome.flags, {model.TTL, model.UDP_ZERO_CHECKSUM, model.UNKNOWN_VNI,
                                         model.MAPPING_MISS})
        self.assertEqual(outcome.drop, model.TTL)

    def test_counters(self):
        tables = Tables()
        pipe = tables.pipe
        pipe.process(tables.frame(False))
        pipe.process(tables.frame(True, ttl=0))
        self.assertEqual(pipe.read(model.REG_COUNTER + 4 * model.FRAMES_IN), 2)
        self.assertEqual(pipe.read(model.REG_COUNTER + 4 * model.FRAMES_OUT), 1)
        self.assertEqual(pipe.read(model.REG_COUNTER + 4 * model.drop_counter(model.TTL)), 1)
        pipe.write(model.REG_COUNTER + 4 * model.FRAMES_IN, 0)
        self.assertEqual(pipe.read(model.REG_COUNTER + 4 * model.FRAMES_IN), 0)


class CaseTests(unittest.TestCase):

    def test_mixed_egress_recomputed(self):
        import gen_cases
        case = gen_cases.Mixed(model.WINDOW_BYTES).build()
        checked = 0
        for record in case.records:
            outcome = record.outcome
            if outcome.egress is None or outcome.late_length:
                continue
            egress = outcome.egress
            src, dst, proto, segment = egress_l4(egress)
            position = 16 if proto == model.PROTO_TCP else 6
            cleared = segment[:position] + b"\0\0" + segment[position + 2:]
            expected = checksum(pseudo_header(src, dst, proto, len(segment)) + cleared)
            if proto == model.PROTO_UDP and expected == 0:
                expected = 0xFFFF
            self.assertEqual(int.from_bytes(segment[position:position + 2], "big"), expected, record.note)
            if egress[12:14] == b"\x86\xdd":
                length = int.from_bytes(egress[58:60], "big")
                datagram = egress[54:60] + b"\0\0" + egress[62:54 + length]
                expected = checksum(pseudo_header(egress[22:38], egress[38:54], 17, length) + datagram) or 0xFFFF
                self.assertEqual(int.from_bytes(egress[60:62], "big"), expected, record.note)
            checked += 1
        self.assertGreater(checked, 100)


def udp_length_frame(tables, udp_length, options=b"", proto=model.PROTO_UDP, df=True):
    """Outer IPv6 frame with inner IPv4 whose outer UDP length is udp_length."""
    header = 8 if proto == model.PROTO_UDP else 20
    payload = bytes(udp_length - 16 - 14 - 20 - len(options) - header)
    frame = tables.frame(False, proto=proto, payload=payload, inner_options=options, df=df)
    assert int.from_bytes(frame[58:60], "big") == udp_length
    return frame


class LengthLimitTests(unittest.TestCase):

    def setUp(self):
        self.tables = Tables()

    def process(self, frame):
        return self.tables.pipe.process(frame)

    def test_translated_lengths_at_the_limit(self):
        # new inner header: 40 bytes for an inner IPv4 header of 20, 24 or 52
        for options, last in ((b"", 65495), (bytes([1]) * 4, 65499), (bytes([1]) * 32, 65527)):
            outcome = self.process(udp_length_frame(self.tables, last, options))
            self.assertEqual(outcome.drop, model.NONE, outcome.reasons)
            egress = outcome.egress
            self.assertEqual(int.from_bytes(egress[16:18], "big"), 0xFFFF)
            self.assertEqual(int.from_bytes(egress[38:40], "big"), 0xFFFF - 20)
            self.assertEqual(len(egress), 14 + 0xFFFF)
            self.assertEqual(ones_sum(egress[14:34]), 0xFFFF)
            self.assertFalse(outcome.late_length)
            for udp_length in (last + 1, last + 21, 0xFFFF):
                if udp_length > 0xFFFF:
                    continue
                outcome = self.process(udp_length_frame(self.tables, udp_length, options))
                self.assertEqual(outcome.drop, model.MTU, outcome.reasons)
                self.assertEqual([code for code, _ in outcome.reasons], [model.MTU])

    def test_tcp_and_lower_classes(self):
        frame = udp_length_frame(self.tables, 65500, proto=model.PROTO_TCP)
        self.assertEqual(self.process(frame).drop, model.MTU)
        frame = udp_length_frame(self.tables, 65500, proto=model.PROTO_TCP, df=False)
        self.assertEqual([code for code, _ in self.process(frame).reasons], [model.MTU, model.MTU])
        layout = model.vxlan_frame(inner_v6=False, vni=self.tables.tenants[False].vni,
                                   inner_src=self.tables.pairs[False][0],
                                   inner_dst=self.tables.pairs[False][1], payload=bytes(65449), ttl=1)
        self.assertEqual(self.process(layout.frame).drop, model.TTL)

    def test_inner_ipv6_never_enlarges(self):
        # outer IPv4 total length 65535 behind a VLAN tag: 65553 bytes on the wire
        frame = self.tables.frame(True, payload=bytes(65535 - 20 - 16 - 14 - 40 - 8), vlan=5)
        self.assertEqual(len(frame), 18 + 0xFFFF)
        outcome = self.process(frame)
        self.assertEqual(outcome.drop, model.NONE, outcome.reasons)
        self.assertEqual(int.from_bytes(outcome.egress[18:20], "big"), 0xFFFF - 20 - 20)
        self.assertFalse(outcome.late_length)

    def test_late_length_past_16_bits(self):
        for v6 in (False, True):
            empty = len(self.tables.frame(v6, payload=b""))
            frame = self.tables.frame(v6, payload=bytes(65536 - empty))
            self.assertEqual(len(frame), 65536)
            outcome = self.process(frame)
            self.assertEqual(outcome.drop, model.NONE, outcome.reasons)
            self.assertFalse(outcome.late_length)
            for extra in (b"\0", bytes(65536)):
                outcome = self.process(frame + extra)
                self.assertTrue(outcome.late_length)


def route(kind, pointer, addresses=1):
    return bytes([kind, 3 + 4 * addresses, pointer]) + bytes(range(1, 1 + 4 * addresses))


def padded(options):
    return options + bytes(-len(options) % 4)


class SourceRouteTests(unittest.TestCase):

    def setUp(self):
        self.tables = Tables()

    def classify(self, options, tables=None):
        tables = tables or self.tables
        frame = tables.frame(False, inner_options=padded(options))
        return tables.pipe.process(frame).drop

    def test_unexpired(self):
        timestamp = bytes([68, 12, 13, 0]) + bytes(8)
        record_route = bytes([7, 7, 4]) + bytes(4)
        for kind in (model.LOOSE_SOURCE_ROUTE, model.STRICT_SOURCE_ROUTE):
            for options in (route(kind, 4), route(kind, 4) + b"\0", bytes([1]) * 3 + route(kind, 4),
                            timestamp + route(kind, 8, 2), record_route + bytes([1]) + route(kind, 4),
                            route(kind, 7), route(kind, 4, 9), bytes([1]) * 33 + route(kind, 4)):
                # IHL 14 and 15 put the UDP checksum past a 144-byte window, and such a
                # header's options are not walked
                deep = len(padded(options)) > 32
                self.assertEqual(self.classify(options), model.TOO_DEEP if deep else model.MALFORMED,
                                 options.hex())
                self.assertEqual(self.classify(options, Tables(192)), model.MALFORMED, options.hex())

    def test_translated(self):
        for kind in (model.LOOSE_SOURCE_ROUTE, model.STRICT_SOURCE_ROUTE):
            hidden = route(kind, 4)
            for options in (route(kind, 8), route(kind, 0xFF),
                            b"\0" + hidden, bytes([1, 0]) + hidden,
                            bytes([7, 11, 4]) + hidden + bytes(1),
                            bytes([148, 4, 0, 0]) + route(kind, 12, 2)):
                self.assertEqual(self.classify(options), model.NONE, options.hex())

            # IHL 15 puts the L4 header past a 144-byte window, whose options are not walked
            self.assertEqual(self.classify(route(kind, 40, 9)), model.TOO_DEEP)
            self.assertEqual(self.classify(route(kind, 40, 9), Tables(192)), model.NONE)
            self.assertEqual(self.classify(route(kind, 36, 9)), model.TOO_DEEP)
            self.assertEqual(self.classify(route(kind, 36, 9), Tables(192)), model.MALFORMED)

    def test_outer_ipv4_not_walked(self):
        options = padded(route(model.LOOSE_SOURCE_ROUTE, 4))
        frame = self.tables.frame(False, inner_options=options, outer_v6=False)
        self.assertEqual(self.tables.pipe.process(frame).drop, model.FAMILY)


if __name__ == "__main__":
    unittest.main()
