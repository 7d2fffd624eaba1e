"""Frame-level reference model of the Cobblestone-SIIT pipe.

Cycle-level effects (init sweep, BIST ownership of the tables, slot drops, interface timing) are
outside this model; Pipe.receive applies only the two interface rules that a gap schedule decides.
"""

from dataclasses import dataclass, field
from typing import NamedTuple

WINDOW_BYTES = 144
BEAT_BYTES = 64
NEW_HEADER_BYTES = 104
VXLAN_PORT = 4789

ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_IPV6 = 0x86DD
ETHERTYPE_VLAN = 0x8100
PROTO_TCP = 6
PROTO_UDP = 17
HOP_BY_HOP = 0
ROUTING = 43
FRAGMENT_HEADER = 44
DESTINATION_OPTIONS = 60
EXTENSION_HEADERS = (HOP_BY_HOP, ROUTING, DESTINATION_OPTIONS, FRAGMENT_HEADER)
MAX_EXTENSION_HEADERS = 4
END_OF_OPTIONS = 0
NO_OPERATION = 1
LOOSE_SOURCE_ROUTE = 131
STRICT_SOURCE_ROUTE = 137
LENGTH_LIMIT = 0xFFFF

# drop classes, the lowest code that applies wins
(NONE, INIT, INTERFACE, NOT_VXLAN, MALFORMED, FRAGMENT, TOO_DEEP, OTHER_PROTOCOL, TTL,
 UDP_ZERO_CHECKSUM, MTU, UNKNOWN_VNI, FAMILY, MAPPING_MISS, SLOT) = range(15)

DROP_NAMES = ("none", "init", "interface", "not_vxlan", "malformed", "fragment", "too_deep",
              "other_protocol", "ttl", "udp_zero_checksum", "mtu", "unknown_vni", "family",
              "mapping_miss", "slot")

# counters
FRAMES_IN = 0
FRAMES_OUT = 1
LATE_LENGTH = 16
INTERFACE_ERRORS = 17
COUNTER_COUNT = 18
COUNTER_MASK = 0xFFFFFFFF


def drop_counter(code):
    return code + 1


# registers
REG_ID = 0x0000
REG_STATUS = 0x0004
REG_LOCAL_MAC_LO = 0x0010
REG_LOCAL_MAC_HI = 0x0014
REG_LOCAL_IPV4 = 0x0018
REG_LOCAL_IPV6 = 0x0020
REG_OUTER_HOP_LIMIT = 0x0030
REG_IPV6_MTU = 0x0034
REG_TENANT_DATA = 0x0100
REG_TENANT_CMD = 0x0120
REG_MAP_DATA = 0x0140
REG_MAP_CMD = 0x0160
REG_COUNTER = 0x0200
ID_VALUE = 0x51170100
TENANT_DATA_WORDS = 8
MAP_DATA_WORDS = 6
CMD_WRITE = 1 << 8
CMD_WAY = 1 << 9


# one's complement arithmetic
def fold(value):
    while value >> 16:
        value = (value & 0xFFFF) + (value >> 16)
    return value


def csum(*terms):
    return fold(sum(terms))


def invert(value):
    return ~value & 0xFFFF


def words(data):
    if len(data) % 2:
        data = bytes(data) + b"\0"
    return [data[k] << 8 | data[k + 1] for k in range(0, len(data), 2)]


def address_words(address, v6):
    return words(address.to_bytes(16 if v6 else 4, "big"))


def header_checksum(header):
    """IPv4 header checksum of a header whose checksum field holds zero."""
    return invert(csum(*words(header)))


def incremental_checksum(checksum, old_words, new_words):
    """RFC 1624 equation 3, with the old and new fields summed first."""
    return invert(csum(invert(checksum), invert(csum(*old_words)), csum(*new_words)))


def pseudo_header_words(src, dst, proto, length, v6):
    if v6:
        return address_words(src, True) + address_words(dst, True) + [length >> 16, length & 0xFFFF, proto]
    return address_words(src, False) + address_words(dst, False) + [proto, length]


# tables
def tenant_index(vni):
    return (vni ^ vni >> 8 ^ vni >> 16) & 0xFF


def mapping_index(tag, address, v6):
    index = (tag & 0xFF) ^ (tag >> 8 & 0xF)
    for byte in address.to_bytes(16 if v6 else 4, "big"):
        index ^= byte
    return index


@dataclass
class TenantEntry:
    vni: int
    new_vni: int
    tag: int
    tunnel_v6: bool
    outer_dst: int
    nexthop_mac: int
    valid: bool = True

    @property
    def index(self):
        return tenant_index(self.vni)

    def pack(self):
        return (int(self.valid)
                | (self.vni & 0xFFFFFF) << 1
                | (self.new_vni & 0xFFFFFF) << 25
                | (self.tag & 0xFFF) << 49
                | int(self.tunnel_v6) << 61
                | (self.outer_dst & (1 << 128) - 1) << 62
                | (self.nexthop_mac & (1 << 48) - 1) << 190)

    @classmethod
    def unpack(cls, bits):
        return cls(vni=bits >> 1 & 0xFFFFFF,
                   new_vni=bits >> 25 & 0xFFFFFF,
                   tag=bits >> 49 & 0xFFF,
                   tunnel_v6=bool(bits >> 61 & 1),
                   outer_dst=bits >> 62 & (1 << 128) - 1,
                   nexthop_mac=bits >> 190 & (1 << 48) - 1,
                   valid=bool(bits & 1))


@dataclass
class MappingEntry:
    tag: int
    key_v6: bool
    ipv4: int
    ipv6: int
    valid: bool = True

    @property
    def index(self):
        return mapping_index(self.tag, self.ipv6 if self.key_v6 else self.ipv4, self.key_v6)

    def pack(self):
        return (int(self.valid)
                | int(self.key_v6) << 1
                | (self.tag & 0xFFF) << 2
                | (self.ipv4 & 0xFFFFFFFF) << 14
                | (self.ipv6 & (1 << 128) - 1) << 46)

    @classmethod
    def unpack(cls, bits):
        return cls(tag=bits >> 2 & 0xFFF,
                   key_v6=bool(bits >> 1 & 1),
                   ipv4=bits >> 14 & 0xFFFFFFFF,
                   ipv6=bits >> 46 & (1 << 128) - 1,
                   valid=bool(bits & 1))


@dataclass
class Config:
    local_mac: int = 0
    local_ipv4: int = 0
    local_ipv6: int = 0
    hop_limit: int = 64
    mtu: int = 1280


# stream beats
class Beat(NamedTuple):
    last: bool
    keep: int
    data: bytes


def keep_count(keep):
    return keep.bit_length()


def frame_to_beats(frame, filler=b"\0"):
    """Beats of a frame, TKEEP all ones except on the last beat; unkept lanes get filler."""
    count = max(1, -(-len(frame) // BEAT_BYTES))
    beats = []
    for index in range(count):
        data = bytes(frame[index * BEAT_BYTES:(index + 1) * BEAT_BYTES])
        used = len(data)
        data += (filler * BEAT_BYTES)[:BEAT_BYTES - used]
        last = index == count - 1
        keep = (1 << used) - 1 if last else (1 << BEAT_BYTES) - 1
        beats.append(Beat(last, keep, data))
    return beats


class Window:
    """Frame bytes 0..size-1; a byte at or past the frame's end reads as zero."""

    def __init__(self, frame, size):
        self.frame = frame
        self.limit = min(len(frame), size)

    def __getitem__(self, offset):
        return self.frame[offset] if 0 <= offset < self.limit else 0

    def number(self, offset, count):
        value = 0
        for k in range(count):
            value = value << 8 | self[offset + k]
        return value

    def bytes(self, offset, count):
        return bytes(self[offset + k] for k in range(count))


@dataclass
class Parsed:
    flags: set = field(default_factory=set)
    reasons: list = field(default_factory=list)
    vlan: bool = False
    outer_v6: bool = False
    inner_ip: bool = False
    inner_v6: bool = False
    vni: int = 0
    sport: int = 0
    ulen: int = 0
    exp_len: int = 0
    udp_offset: int = 0
    inner_eth_offset: int = 0
    inner_ip_offset: int = 0
    l4_offset: int = 0
    hin: int = 0
    ip_len: int = 0
    l4_len: int = 0
    proto: int = 0
    tcp: bool = False
    l4_checksum: int = 0
    tos: int = 0
    ttl: int = 0
    src: int = 0
    dst: int = 0
    inner_mac: bytes = b""
    pad: int = 0
    pad_sum: int = 0

    @property
    def drop(self):
        return min(self.flags) if self.flags else NONE


def parse(frame, nbeats, window, mtu):
    """Header checks of the specification, section Frame format and checks."""
    w = Window(frame, window)
    p = Parsed()

    def flag(code, condition):
        p.flags.add(code)
        p.reasons.append((code, condition))

    # outer Ethernet
    o = 12
    if w.number(12, 2) == ETHERTYPE_VLAN:
        p.vlan = True
        o = 16
    ethertype = w.number(o, 2)
    outer = o + 2

    # outer IP
    if ethertype == ETHERTYPE_IPV4:
        version = w[outer] >> 4
        ihl = w[outer] & 0xF
        total_length = w.number(outer + 2, 2)
        more_fragments = w[outer + 6] >> 5 & 1
        offset = (w[outer + 6] & 0x1F) << 8 | w[outer + 7]
        if w[outer + 9] != PROTO_UDP:
            flag(NOT_VXLAN, "outer protocol")
        if version != 4 or ihl < 5:
            flag(MALFORMED, "outer version or IHL")
        if more_fragments or offset:
            flag(FRAGMENT, "outer fragment")
        udp = outer + 4 * ihl
        p.exp_len = outer + total_length
    elif ethertype == ETHERTYPE_IPV6:
        p.outer_v6 = True
        version = w[outer] >> 4
        payload_length = w.number(outer + 4, 2)
        if w[outer + 6] != PROTO_UDP:
            flag(NOT_VXLAN, "outer next header")
        if version != 6:
            flag(MALFORMED, "outer version")
        udp = outer + 40
        p.exp_len = outer + 40 + payload_length
    else:
        flag(NOT_VXLAN, "outer ethertype")
        return p

    # UDP and VXLAN
    p.udp_offset = udp
    p.sport = w.number(udp, 2)
    p.ulen = w.number(udp + 4, 2)
    if w.number(udp + 2, 2) != VXLAN_PORT:
        flag(NOT_VXLAN, "UDP port")
    vxlan = udp + 8
    if not w[vxlan] & 0x08:
        flag(NOT_VXLAN, "VXLAN flag")
    p.vni = w.number(vxlan + 4, 3)

    # no check below has a lower code, and their offsets are meaningless here
    if NOT_VXLAN in p.flags:
        return p

    # outer lengths
    if p.outer_v6:
        if payload_length != p.ulen:
            flag(MALFORMED, "outer payload length")
    elif total_length != 4 * ihl + p.ulen:
        flag(MALFORMED, "outer total length")
    if nbeats <= 3 and len(frame) != p.exp_len:
        flag(MALFORMED, "frame length")

    # inner Ethernet
    inner_eth = vxlan + 8
    p.inner_eth_offset = inner_eth
    p.inner_mac = w.bytes(inner_eth, 12)
    inner_ethertype = w.number(inner_eth + 12, 2)
    if inner_ethertype not in (ETHERTYPE_IPV4, ETHERTYPE_IPV6):
        flag(OTHER_PROTOCOL, "inner ethertype")
        return p
    p.inner_ip = True
    p.inner_v6 = inner_ethertype == ETHERTYPE_IPV6
    if p.inner_v6 == p.outer_v6:
        flag(FAMILY, "same family")

    # inner IP
    inner = inner_eth + 14
    p.inner_ip_offset = inner
    if not p.inner_v6:
        version = w[inner] >> 4
        ihl = w[inner] & 0xF
        p.tos = w[inner + 1]
        total_length = w.number(inner + 2, 2)
        dont_fragment = w[inner + 6] >> 6 & 1
        more_fragments = w[inner + 6] >> 5 & 1
        offset = (w[inner + 6] & 0x1F) << 8 | w[inner + 7]
        p.ttl = w[inner + 8]
        p.proto = w[inner + 9]
        p.src = w.number(inner + 12, 4)
        p.dst = w.number(inner + 16, 4)
        # The options are walked only where the packet can be translated, under an outer IPv6
        # header, and only when the L4 checksum lies in the window (a deeper header is too_deep).
        walked = p.outer_v6 and inner + 4 * ihl + (18 if p.proto == PROTO_TCP else 8) <= window
        if version != 4 or ihl < 5:
            flag(MALFORMED, "inner version or IHL")
        elif walked and unexpired_source_route(w, inner + 20, inner + 4 * ihl):
            flag(MALFORMED, "unexpired source route")
        if more_fragments or offset:
            flag(FRAGMENT, "inner fragment")
        p.l4_offset = inner + 4 * ihl
        p.hin = 4 * ihl
        p.ip_len = total_length
        p.l4_len = total_length - 4 * ihl
    else:
        version = w[inner] >> 4
        p.tos = (w[inner] & 0xF) << 4 | w[inner + 1] >> 4
        payload_length = w.number(inner + 4, 2)
        next_header = w[inner + 6]
        p.ttl = w[inner + 7]
        p.src = w.number(inner + 8, 16)
        p.dst = w.number(inner + 24, 16)
        if version != 6:
            flag(MALFORMED, "inner version")

        # extension walk
        position = inner + 40
        count = 0
        while next_header in EXTENSION_HEADERS:
            if count == MAX_EXTENSION_HEADERS:
                flag(TOO_DEEP, "extension count")
                break
            if next_header == FRAGMENT_HEADER:
                flag(FRAGMENT, "fragment header")
                break
            if next_header == ROUTING and w[position + 3] != 0:
                flag(MALFORMED, "segments left")
                break
            if position + 2 > window:
                flag(TOO_DEEP, "extension walk")
                break
            next_header = w[position]
            position += 8 * (w[position + 1] + 1)
            count += 1
        p.proto = next_header
        p.l4_offset = position
        extension_bytes = position - (inner + 40)
        p.hin = 40 + extension_bytes
        p.ip_len = 40 + payload_length
        p.l4_len = payload_length - extension_bytes

    # L4
    l4 = p.l4_offset
    p.tcp = p.proto == PROTO_TCP
    udp_inner = p.proto == PROTO_UDP
    if not (p.tcp or udp_inner):
        flag(OTHER_PROTOCOL, "inner protocol")
    if l4 + (18 if p.tcp else 8) > window:
        flag(TOO_DEEP, "L4 header depth")
    p.l4_checksum = w.number(l4 + (16 if p.tcp else 6), 2)
    if p.ttl <= 1:
        flag(TTL, "TTL")
    if udp_inner and p.l4_checksum == 0:
        flag(UDP_ZERO_CHECKSUM, "UDP checksum")
    if not p.inner_v6 and not dont_fragment and p.l4_len + 40 > mtu:
        flag(MTU, "MTU")

    # Translation enlarges an inner IPv4 header, and the 16-bit length fields must still hold
    # the translated UDP length and, on an outer IPv4 header, its total length.
    new_udp_length = p.ulen - p.hin + (20 if p.inner_v6 else 40)
    if new_udp_length + (0 if p.inner_v6 else 20) > LENGTH_LIMIT:
        flag(MTU, "translated length")

    # inner lengths
    if p.ulen < 16 + 14 + p.ip_len:
        flag(MALFORMED, "UDP length")
    if p.l4_len < (20 if p.tcp else 8):
        flag(MALFORMED, "L4 length")
    p.pad = p.ulen - 16 - 14 - p.ip_len
    pad_end = inner_eth + p.ulen - 16
    if p.pad > 0:
        if pad_end > window:
            flag(TOO_DEEP, "padding depth")
        for offset in range(inner + p.ip_len, pad_end):
            p.pad_sum += w[offset] << 8 if offset % 2 == 0 else w[offset]
    return p


def unexpired_source_route(w, start, end):
    """RFC 7915 section 4.1: a loose or strict source route whose pointer does not exceed its
    length. The walk stops at end of options and at a length that cannot move it on."""
    position = start
    while position < end:
        kind = w[position]
        if kind == END_OF_OPTIONS:
            return False
        if kind == NO_OPERATION:
            position += 1
            continue
        length = w[position + 1]
        if kind in (LOOSE_SOURCE_ROUTE, STRICT_SOURCE_ROUTE) and w[position + 2] <= length:
            return True
        if length < 2:
            return False
        position += length
    return False


@dataclass
class Outcome:
    drop: int
    egress: bytes = None
    late_length: bool = False
    interface_error: bool = False
    parsed: Parsed = None
    reasons: list = field(default_factory=list)

    @property
    def flags(self):
        return {code for code, _ in self.reasons}


class Pipe:
    """Tables, registers and counters of one pipe, fed whole frames."""

    def __init__(self, window=WINDOW_BYTES):
        if not 144 <= window <= 192:
            raise ValueError(f"window {window} outside 144..192")
        self.window = window
        self.config = Config()
        self.tenants = [0] * 256
        self.mappings = [[0] * 256, [0] * 256]
        self.tenant_data = [0] * TENANT_DATA_WORDS
        self.map_data = [0] * MAP_DATA_WORDS
        self.counters = [0] * COUNTER_COUNT
        self.previous_beats = None
        self.previous_forced = False

    # register port
    def write(self, address, data):
        address &= 0xFFFC
        data &= 0xFFFFFFFF
        config = self.config
        if address == REG_LOCAL_MAC_LO:
            config.local_mac = config.local_mac & ~0xFFFFFFFF | data
        elif address == REG_LOCAL_MAC_HI:
            config.local_mac = (data & 0xFFFF) << 32 | config.local_mac & 0xFFFFFFFF
        elif address == REG_LOCAL_IPV4:
            config.local_ipv4 = data
        elif REG_LOCAL_IPV6 <= address < REG_LOCAL_IPV6 + 16:
            shift = 96 - 8 * (address - REG_LOCAL_IPV6)
            config.local_ipv6 = config.local_ipv6 & ~(0xFFFFFFFF << shift) | data << shift
        elif address == REG_OUTER_HOP_LIMIT:
            config.hop_limit = data & 0xFF
        elif address == REG_IPV6_MTU:
            config.mtu = data & 0xFFFF
        elif REG_TENANT_DATA <= address < REG_TENANT_DATA + 4 * TENANT_DATA_WORDS:
            self.tenant_data[(address - REG_TENANT_DATA) // 4] = data
        elif address == REG_TENANT_CMD:
            index = data & 0xFF
            if data & CMD_WRITE:
                self.tenants[index] = join_words(self.tenant_data)
            else:
                self.tenant_data = split_words(self.tenants[index], TENANT_DATA_WORDS)
        elif REG_MAP_DATA <= address < REG_MAP_DATA + 4 * MAP_DATA_WORDS:
            self.map_data[(address - REG_MAP_DATA) // 4] = data
        elif address == REG_MAP_CMD:
            index = data & 0xFF
            way = int(bool(data & CMD_WAY))
            if data & CMD_WRITE:
                self.mappings[way][index] = join_words(self.map_data)
            else:
                self.map_data = split_words(self.mappings[way][index], MAP_DATA_WORDS)
        elif REG_COUNTER <= address < REG_COUNTER + 4 * COUNTER_COUNT:
            self.counters[(address - REG_COUNTER) // 4] = 0

    def read(self, address):
        address &= 0xFFFC
        config = self.config
        if address == REG_ID:
            return ID_VALUE
        if address == REG_LOCAL_MAC_LO:
            return config.local_mac & 0xFFFFFFFF
        if address == REG_LOCAL_MAC_HI:
            return config.local_mac >> 32
        if address == REG_LOCAL_IPV4:
            return config.local_ipv4
        if REG_LOCAL_IPV6 <= address < REG_LOCAL_IPV6 + 16:
            return config.local_ipv6 >> 96 - 8 * (address - REG_LOCAL_IPV6) & 0xFFFFFFFF
        if address == REG_OUTER_HOP_LIMIT:
            return config.hop_limit
        if address == REG_IPV6_MTU:
            return config.mtu
        if REG_TENANT_DATA <= address < REG_TENANT_DATA + 4 * TENANT_DATA_WORDS:
            return self.tenant_data[(address - REG_TENANT_DATA) // 4]
        if REG_MAP_DATA <= address < REG_MAP_DATA + 4 * MAP_DATA_WORDS:
            return self.map_data[(address - REG_MAP_DATA) // 4]
        if REG_COUNTER <= address < REG_COUNTER + 4 * COUNTER_COUNT:
            return self.counters[(address - REG_COUNTER) // 4]
        return 0

    # lookups
    def tenant(self, vni):
        return TenantEntry.unpack(self.tenants[tenant_index(vni)])

    def map_address(self, tag, v6, address):
        index = mapping_index(tag, address, v6)
        for way in (0, 1):
            entry = MappingEntry.unpack(self.mappings[way][index])
            key = entry.ipv6 if entry.key_v6 else entry.ipv4
            if entry.valid and entry.key_v6 == v6 and entry.tag == tag and key == address:
                return entry.ipv4 if v6 else entry.ipv6
        return None

    # frames
    def count(self, index):
        self.counters[index] = self.counters[index] + 1 & COUNTER_MASK

    def receive(self, beats, gap):
        """One frame record of a case file: beats in consecutive cycles, gap idle cycles before."""
        for beat in beats[:-1]:
            if beat.last:
                raise ValueError("TLAST before the final beat of a record")
        if self.previous_forced and gap == 0:
            raise ValueError("a record without TLAST must be followed by a gap")
        early = self.previous_beats == 1 and gap == 0
        forced = not beats[-1].last
        self.previous_beats = len(beats)
        self.previous_forced = forced

        final = beats[-1]
        count = BEAT_BYTES if forced else keep_count(final.keep)
        frame = b"".join(beat.data for beat in beats[:-1]) + final.data[:count]
        if early:
            self.count(FRAMES_IN)
            self.count(drop_counter(INTERFACE))
            self.count(INTERFACE_ERRORS)
            return Outcome(INTERFACE, interface_error=True, reasons=[(INTERFACE, "early start")])
        outcome = self.process(frame, len(beats))
        if forced:
            self.count(INTERFACE_ERRORS)
            outcome.interface_error = True
        return outcome

    def process(self, frame, nbeats=None):
        if nbeats is None:
            nbeats = max(1, -(-len(frame) // BEAT_BYTES))
        self.count(FRAMES_IN)
        outcome = self.classify(frame, nbeats)
        if outcome.drop == NONE:
            self.count(FRAMES_OUT)
            if outcome.late_length:
                self.count(LATE_LENGTH)
        else:
            self.count(drop_counter(outcome.drop))
        return outcome

    def classify(self, frame, nbeats):
        parsed = parse(frame, nbeats, self.window, self.config.mtu)
        reasons = list(parsed.reasons)
        outcome = Outcome(NONE, parsed=parsed, reasons=reasons)
        if parsed.inner_ip:
            tenant = self.tenant(parsed.vni)
            if not (tenant.valid and tenant.vni == parsed.vni):
                reasons.append((UNKNOWN_VNI, "tenant miss"))
            elif tenant.tunnel_v6 != parsed.inner_v6:
                reasons.append((FAMILY, "tunnel family"))
            new_src = self.map_address(tenant.tag, parsed.inner_v6, parsed.src)
            new_dst = self.map_address(tenant.tag, parsed.inner_v6, parsed.dst)
            if new_src is None:
                reasons.append((MAPPING_MISS, "source miss"))
            if new_dst is None:
                reasons.append((MAPPING_MISS, "destination miss"))
        outcome.drop = min(outcome.flags) if reasons else NONE
        if outcome.drop == NONE:
            outcome.egress = self.egress(frame, parsed, tenant, new_src, new_dst)
            outcome.late_length = nbeats > 3 and len(frame) != parsed.exp_len
        return outcome

    # translation and encapsulation
    def egress(self, frame, parsed, tenant, new_src, new_dst):
        header, l4_checksum = self.new_header(parsed, tenant, new_src, new_dst)
        payload = bytearray(frame[parsed.l4_offset:])
        position = 16 if parsed.tcp else 6
        payload[position:position + 2] = l4_checksum.to_bytes(2, "big")
        return bytes(header) + bytes(payload)

    def new_header(self, parsed, tenant, new_src, new_dst):
        config = self.config
        to_v6 = not parsed.inner_v6
        old_words = address_words(parsed.src, parsed.inner_v6) + address_words(parsed.dst, parsed.inner_v6)
        new_src = new_src & ((1 << 128) - 1 if to_v6 else 0xFFFFFFFF)
        new_dst = new_dst & ((1 << 128) - 1 if to_v6 else 0xFFFFFFFF)
        new_words = address_words(new_src, to_v6) + address_words(new_dst, to_v6)
        l4_checksum = incremental_checksum(parsed.l4_checksum, old_words, new_words)
        if not parsed.tcp and l4_checksum == 0:
            l4_checksum = 0xFFFF

        # new inner IP header
        hout = 40 if to_v6 else 20
        ulen2 = parsed.ulen - parsed.hin + hout & 0xFFFF
        ttl = parsed.ttl - 1 & 0xFF
        if to_v6:
            inner = (bytes([0x60 | parsed.tos >> 4, (parsed.tos & 0xF) << 4, 0, 0])
                     + (parsed.l4_len & 0xFFFF).to_bytes(2, "big")
                     + bytes([parsed.proto, ttl])
                     + new_src.to_bytes(16, "big") + new_dst.to_bytes(16, "big"))
        else:
            inner = bytearray([0x45, parsed.tos]) + (parsed.l4_len + 20 & 0xFFFF).to_bytes(2, "big")
            inner += bytes([0, 0, 0x40, 0, ttl, parsed.proto, 0, 0])
            inner += new_src.to_bytes(4, "big") + new_dst.to_bytes(4, "big")
            inner[10:12] = header_checksum(inner).to_bytes(2, "big")
            inner = bytes(inner)

        # outer headers
        ethernet = tenant.nexthop_mac.to_bytes(6, "big") + config.local_mac.to_bytes(6, "big")
        vxlan = bytes([0x08, 0, 0, 0]) + tenant.new_vni.to_bytes(3, "big") + b"\0"
        inner_ethernet = parsed.inner_mac + (ETHERTYPE_IPV6 if to_v6 else ETHERTYPE_IPV4).to_bytes(2, "big")
        sport = parsed.sport.to_bytes(2, "big")
        port = VXLAN_PORT.to_bytes(2, "big")
        length = ulen2.to_bytes(2, "big")
        if to_v6:
            outer = bytearray([0x45, 0]) + (ulen2 + 20 & 0xFFFF).to_bytes(2, "big")
            outer += bytes([0, 0, 0x40, 0, config.hop_limit, PROTO_UDP, 0, 0])
            outer += config.local_ipv4.to_bytes(4, "big") + (tenant.outer_dst & 0xFFFFFFFF).to_bytes(4, "big")
            outer[10:12] = header_checksum(outer).to_bytes(2, "big")
            udp = sport + port + length + b"\0\0"
            header = (ethernet + ETHERTYPE_IPV4.to_bytes(2, "big") + bytes(outer) + udp + vxlan
                      + inner_ethernet + inner)
        else:
            outer_dst = tenant.outer_dst & (1 << 128) - 1
            outer = (bytes([0x60, 0, 0, 0]) + length + bytes([PROTO_UDP, config.hop_limit])
                     + config.local_ipv6.to_bytes(16, "big") + outer_dst.to_bytes(16, "big"))
            proto = PROTO_TCP if parsed.tcp else PROTO_UDP
            segment = invert(csum(*pseudo_header_words(new_src, new_dst, proto, parsed.l4_len & 0xFFFF, False)))
            udp_checksum = invert(csum(*address_words(config.local_ipv6, True),
                                       *address_words(outer_dst, True),
                                       ulen2, PROTO_UDP, parsed.sport, VXLAN_PORT, ulen2,
                                       *words(vxlan), *words(inner_ethernet), *words(inner),
                                       segment, parsed.pad_sum))
            if udp_checksum == 0:
                udp_checksum = 0xFFFF
            udp = sport + port + length + udp_checksum.to_bytes(2, "big")
            header = (ethernet + ETHERTYPE_IPV6.to_bytes(2, "big") + outer + udp + vxlan
                      + inner_ethernet + inner)
        assert len(header) == NEW_HEADER_BYTES
        return header, l4_checksum


def join_words(values):
    bits = 0
    for k, value in enumerate(values):
        bits |= value << 32 * k
    return bits


def split_words(bits, count):
    return [bits >> 32 * k & 0xFFFFFFFF for k in range(count)]


def tenant_writes(entry, index=None):
    """Register writes that load one tenant entry."""
    index = entry.index if index is None else index
    writes = [(REG_TENANT_DATA + 4 * k, value)
              for k, value in enumerate(split_words(entry.pack(), TENANT_DATA_WORDS))]
    return writes + [(REG_TENANT_CMD, CMD_WRITE | index)]


def mapping_writes(entry, way, index=None):
    """Register writes that load one mapping entry into a way."""
    index = entry.index if index is None else index
    writes = [(REG_MAP_DATA + 4 * k, value)
              for k, value in enumerate(split_words(entry.pack(), MAP_DATA_WORDS))]
    return writes + [(REG_MAP_CMD, CMD_WRITE | way * CMD_WAY | index)]


def config_writes(config):
    ipv6 = split_words(config.local_ipv6, 4)
    return [(REG_LOCAL_MAC_LO, config.local_mac & 0xFFFFFFFF),
            (REG_LOCAL_MAC_HI, config.local_mac >> 32),
            (REG_LOCAL_IPV4, config.local_ipv4),
            (REG_LOCAL_IPV6, ipv6[3]),
            (REG_LOCAL_IPV6 + 4, ipv6[2]),
            (REG_LOCAL_IPV6 + 8, ipv6[1]),
            (REG_LOCAL_IPV6 + 12, ipv6[0]),
            (REG_OUTER_HOP_LIMIT, config.hop_limit),
            (REG_IPV6_MTU, config.mtu)]


# frame builders
def ethernet_header(dst, src, ethertype, vlan=None):
    header = dst.to_bytes(6, "big") + src.to_bytes(6, "big")
    if vlan is not None:
        header += ETHERTYPE_VLAN.to_bytes(2, "big") + vlan.to_bytes(2, "big")
    return header + ethertype.to_bytes(2, "big")


def ipv4_header(src, dst, proto, payload_length, *, ttl=64, tos=0, ident=0, df=True, mf=False,
                offset=0, options=b"", version=4, ihl=None, total_length=None):
    if len(options) % 4:
        raise ValueError("IPv4 options must fill whole words")
    size = 20 + len(options)
    ihl = size // 4 if ihl is None else ihl
    total_length = size + payload_length if total_length is None else total_length
    flags = int(df) << 14 | int(mf) << 13 | offset
    header = bytearray([version << 4 | ihl, tos]) + total_length.to_bytes(2, "big")
    header += ident.to_bytes(2, "big") + flags.to_bytes(2, "big") + bytes([ttl, proto, 0, 0])
    header += src.to_bytes(4, "big") + dst.to_bytes(4, "big") + options
    header[10:12] = header_checksum(header).to_bytes(2, "big")
    return bytes(header)


def ipv6_header(src, dst, next_header, payload_length, *, hop=64, traffic_class=0, flow=0, version=6):
    first = version << 28 | traffic_class << 20 | flow
    return (first.to_bytes(4, "big") + payload_length.to_bytes(2, "big") + bytes([next_header, hop])
            + src.to_bytes(16, "big") + dst.to_bytes(16, "big"))


def extension_header(kind, next_header, units=0, segments_left=0):
    """One IPv6 extension header of 8 * (units + 1) bytes."""
    size = 8 * (units + 1)
    if kind == FRAGMENT_HEADER:
        return bytes([next_header, 0, 0, 1, 0x12, 0x34, 0x56, 0x78])
    if kind == ROUTING:
        return bytes([next_header, units, 4, segments_left]) + bytes(size - 4)
    return bytes([next_header, units, 1, size - 4]) + bytes(size - 4)


def l4_checksum(segment, src, dst, proto, v6):
    """Checksum of a TCP or UDP segment whose checksum field holds zero."""
    value = invert(csum(*pseudo_header_words(src, dst, proto, len(segment), v6), *words(segment)))
    if proto == PROTO_UDP and value == 0:
        value = 0xFFFF
    return value


def udp_segment(sport, dport, payload, src, dst, v6, checksum=None):
    segment = bytearray(sport.to_bytes(2, "big") + dport.to_bytes(2, "big")
                        + (8 + len(payload)).to_bytes(2, "big") + b"\0\0" + payload)
    if checksum is None:
        checksum = l4_checksum(segment, src, dst, PROTO_UDP, v6)
    segment[6:8] = checksum.to_bytes(2, "big")
    return bytes(segment)


def tcp_segment(sport, dport, payload, src, dst, v6, seq=0x01020304, ack=0x0A0B0C0D, checksum=None):
    segment = bytearray(sport.to_bytes(2, "big") + dport.to_bytes(2, "big") + seq.to_bytes(4, "big")
                        + ack.to_bytes(4, "big") + bytes([0x50, 0x18]) + (0xFFFF).to_bytes(2, "big")
                        + b"\0\0\0\0" + payload)
    if checksum is None:
        checksum = l4_checksum(segment, src, dst, PROTO_TCP, v6)
    segment[16:18] = checksum.to_bytes(2, "big")
    return bytes(segment)


def vxlan_header(vni, flags=0x08):
    return bytes([flags, 0, 0, 0]) + vni.to_bytes(3, "big") + b"\0"


class Layout(NamedTuple):
    frame: bytes
    outer_ip: int
    udp: int
    vxlan: int
    inner_eth: int
    inner_ip: int
    l4: int


def vxlan_frame(*, inner_v6, vni, inner_src, inner_dst, outer_v6=None, proto=PROTO_UDP, payload=b"",
                outer_src=None, outer_dst=None, outer_mac_dst=0x020000000001, outer_mac_src=0x020000000002,
                vlan=None, outer_options=b"", outer_hop=64, sport=0xC001, dport=VXLAN_PORT,
                vxlan_flags=0x08, inner_mac_dst=0x0A0000000001, inner_mac_src=0x0A0000000002,
                inner_ethertype=None, inner_options=b"", extensions=(), ttl=64, tos=0, flow=0,
                df=True, mf=False, offset=0, ident=0, ports=(40000, 443), pad=b"", segment=None,
                l4_checksum_value=None):
    """A VXLAN frame with a valid inner L4 checksum; extensions are (kind, units, segments_left)."""
    if outer_v6 is None:
        outer_v6 = not inner_v6

    # inner L4
    if segment is None:
        if proto == PROTO_TCP:
            segment = tcp_segment(*ports, payload, inner_src, inner_dst, inner_v6, checksum=l4_checksum_value)
        elif proto == PROTO_UDP:
            segment = udp_segment(*ports, payload, inner_src, inner_dst, inner_v6, checksum=l4_checksum_value)
        else:
            segment = payload

    # inner IP
    if inner_v6:
        chain = b""
        kinds = [extension[0] for extension in extensions] + [proto]
        for k, extension in enumerate(extensions):
            kind, units, segments_left = (tuple(extension) + (0, 0))[:3]
            chain += extension_header(kind, kinds[k + 1], units, segments_left)
        first = kinds[0]
        inner_ip = ipv6_header(inner_src, inner_dst, first, len(chain) + len(segment), hop=ttl,
                               traffic_class=tos, flow=flow) + chain
        inner_ip_size = 40 + len(chain)
    else:
        inner_ip = ipv4_header(inner_src, inner_dst, proto, len(segment), ttl=ttl, tos=tos, ident=ident,
                               df=df, mf=mf, offset=offset, options=inner_options)
        inner_ip_size = 20 + len(inner_options)
    if inner_ethertype is None:
        inner_ethertype = ETHERTYPE_IPV6 if inner_v6 else ETHERTYPE_IPV4
    inner_frame = (ethernet_header(inner_mac_dst, inner_mac_src, inner_ethertype)
                   + inner_ip + segment + pad)

    # outer headers
    vxlan = vxlan_header(vni, vxlan_flags)
    udp_length = 16 + len(inner_frame)
    outer_eth = ethernet_header(outer_mac_dst, outer_mac_src,
                                ETHERTYPE_IPV6 if outer_v6 else ETHERTYPE_IPV4, vlan)
    if outer_v6:
        outer_src = 0x20010DB8000000000000000000000001 if outer_src is None else outer_src
        outer_dst = 0x20010DB8000000000000000000000002 if outer_dst is None else outer_dst
        udp = bytearray(sport.to_bytes(2, "big") + dport.to_bytes(2, "big")
                        + udp_length.to_bytes(2, "big") + b"\0\0" + vxlan + inner_frame)
        udp[6:8] = l4_checksum(udp, outer_src, outer_dst, PROTO_UDP, True).to_bytes(2, "big")
        outer_ip = ipv6_header(outer_src, outer_dst, PROTO_UDP, udp_length, hop=outer_hop)
        outer_ip_size = 40
    else:
        outer_src = 0xC0000201 if outer_src is None else outer_src
        outer_dst = 0xC0000202 if outer_dst is None else outer_dst
        udp = bytearray(sport.to_bytes(2, "big") + dport.to_bytes(2, "big")
                        + udp_length.to_bytes(2, "big") + b"\0\0" + vxlan + inner_frame)
        outer_ip = ipv4_header(outer_src, outer_dst, PROTO_UDP, udp_length, ttl=outer_hop,
                               options=outer_options)
        outer_ip_size = 20 + len(outer_options)
    frame = outer_eth + outer_ip + bytes(udp)
    outer_ip_offset = len(outer_eth)
    udp_offset = outer_ip_offset + outer_ip_size
    inner_eth = udp_offset + 16
    inner_ip_offset = inner_eth + 14
    return Layout(frame, outer_ip_offset, udp_offset, udp_offset + 8, inner_eth, inner_ip_offset,
                  inner_ip_offset + inner_ip_size)


def patch(frame, offset, data):
    """A copy of frame with data written at offset."""
    frame = bytearray(frame)
    frame[offset:offset + len(data)] = data
    return bytes(frame)
