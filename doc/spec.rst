Cobblestone-SIIT specification
==============================

Cobblestone-SIIT is one translation pipe of a data-center border switch. It takes VXLAN
frames on a 512-bit stream, swaps the inner IP header between IPv4 and IPv6 using a
per-tenant explicit address mapping (RFC 7757, RFC 7915), writes a new outer header toward
the destination VTEP, and sends every frame out exactly 20 cycles after it came in. The
switch carries 32 of these pipes, one per 400G port group. The block is hardened flat in
ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with twelve SRAM macros, full scan, memory BIST and a
TAP.

The ports, registers and counters are specified in the interface document. This document
covers the function, the pipeline, the clocks and resets, test, the floorplan and the budgets.

Data flow
---------

A frame enters on the west edge one 64-byte beat per cycle, with no backpressure. Every beat
goes into the delay line, and the first ``HDR_WINDOW_BYTES`` bytes of the frame (the header
window, 144 bytes in this build) are also captured by the parser. While the payload waits,
the header path looks up the tenant, maps both inner addresses and builds the new headers.
The realigner then reads the delayed beats, puts the rebuilt headers in front of the rest of
the frame and drives the east edge.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - ingress
     - ``ingress``
     - port registers, frame start, forced end at a gap, early-start check
   * - parser
     - ``parser``
     - window capture, every frame check, field extraction
   * - tenant lookup
     - ``tenant_lookup``
     - VNI hash, tenant read, VNI tag compare
   * - address mapping
     - ``addr_map``
     - source and destination lookups in a two-way table, posted writes
   * - translator
     - ``translator``
     - final drop decision, new inner IP header, L4 checksum update
   * - encapsulator
     - ``encapsulator``
     - new outer Ethernet, IP, UDP and VXLAN headers with their checksums
   * - delay line
     - ``delay_line``
     - four 64x256 macros in two banks, fixed delay of 11 cycles
   * - realigner
     - ``realigner``
     - merge of the new header with the shifted payload, L4 checksum patch, TKEEP and TLAST
   * - egress
     - ``egress``
     - port registers
   * - register port
     - ``ctrl_port``, ``table_access``, ``counters``
     - request/acknowledge port in ``clk_ctrl``, registers, table commands, init sweep, counters in ``clk_core``
   * - test
     - ``tap``, ``mbist``
     - IEEE 1149.1 TAP, March C- BIST of the twelve macros

A translated frame always swaps families between its two headers. A frame with an outer IPv6
and an inner IPv4 header leaves with an outer IPv4 and an inner IPv6 header, and the reverse.
Either way the rebuilt header is exactly 104 bytes long:

.. list-table::
   :header-rows: 1

   * - egress header
     - outer Ethernet
     - outer IP
     - UDP and VXLAN
     - inner Ethernet
     - inner IP
   * - outer IPv4, inner IPv6
     - 14
     - 20
     - 16
     - 14
     - 40
   * - outer IPv6, inner IPv4
     - 14
     - 40
     - 16
     - 14
     - 20

On ingress the headers up to the L4 header take ``L`` bytes, where ``L`` grows with an outer
VLAN tag, outer and inner IPv4 options and IPv6 extension headers. The egress frame is the
104-byte header followed by ingress bytes ``L`` onward, so the frame shrinks by the shift
``s = L - 104``. The shift is never negative for a frame whose two families differ (an outer
IPv4 header comes with at least a 40-byte inner IPv6 header, and an outer IPv6 header with at
least a 20-byte inner IPv4 header), and it is always even. A frame whose families are the same
can have ``L`` below 104, and is dropped as family. An egress frame is therefore
never longer than its ingress frame, and one beat per cycle in always fits one beat per
cycle out.

Pipeline schedule
-----------------

Cycle 0 of a frame is the cycle in which its first beat is on the ``s_axis`` pins. A unit
output "at cycle N" is a register that holds the frame's value during cycle N. Beat ``i`` of
the frame is on the pins in cycle ``i``.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 1 + i
     - ingress port register holds beat i
   * - 2 + i
     - checked beat i (forced end, early start), written into the delay line
   * - 3
     - VNI extracted from beats 0 and 1
   * - 4
     - tenant read (macro address cycle)
   * - 6
     - tenant data registered; parser fields and checks complete
   * - 7
     - tenant compare result; mapping source read
   * - 8
     - mapping destination read
   * - 11
     - mapping way compare, held-write bypass and select complete
   * - 13
     - final drop decision, new inner header and L4 checksum; counters count here
   * - 16
     - new 104-byte header, shift and checksum patch ready for the realigner
   * - 13 + i
     - delay line read of beat i (11 cycles after its write)
   * - 15 + i
     - delayed beat i registered
   * - 19 + j
     - realigner output register holds egress beat j
   * - 20 + j
     - egress beat j on the ``m_axis`` pins

The latency ``L`` from first beat in to first beat out is therefore 20 cycles for every frame,
four below the limit of 24. The four spare cycles are the reserve for stages that placed
timing may ask for. If one is spent in the header path, a register stage is added to the
payload path ahead of the delay line, and the delay ``D`` stays at 11. ``D`` must be odd,
because the bank read in a cycle must not be the bank written, and an assertion in
``delay_line`` holds it so.

Egress beat ``j`` of a frame needs ingress bytes ``64j + s`` to ``64j + s + 63``, which for a
shift of up to 127 bytes lie in ingress beats ``j`` to ``j + 2``. The realigner keeps those
three beats, so beat ``j + 2`` arrives at cycle ``17 + j`` and leaves two register stages
(rotate, then merge) before the output register at ``19 + j``.

Frame checks
------------

The parser reads every field from the header window. A window byte at or past the end of the
frame, or at an index of ``HDR_WINDOW_BYTES`` or more, reads as zero, so a check on a short
frame reads zeros rather than stale data. A frame that cannot be translated is dropped whole
(``m_axis_tvalid`` stays low for all of its beats) and counted in exactly one class. Where
several classes apply, the lowest code wins.

.. list-table::
   :header-rows: 1

   * - code
     - class
     - condition
   * - 1
     - init
     - a lookup of the frame fell while the init sweep or BIST owned the tables
   * - 2
     - interface
     - the frame started one cycle after the previous start
   * - 3
     - not_vxlan
     - outer EtherType not IPv4 or IPv6, outer protocol or next header not UDP, UDP destination port not 4789, VXLAN I flag clear
   * - 4
     - malformed
     - wrong IP version, IPv4 IHL below 5, a routing header with segments left among the first four extension headers, an unexpired source route in the inner IPv4 options (Field offsets), inconsistent lengths (below)
   * - 5
     - fragment
     - outer or inner IPv4 with MF set or a fragment offset, an inner IPv6 fragment header among the first four extension headers
   * - 6
     - too_deep
     - the L4 checksum field or a padding byte lies beyond the window, or a fifth extension header
   * - 7
     - other_protocol
     - inner EtherType not IPv4 or IPv6 (an inner VLAN tag included), L4 protocol not TCP or UDP
   * - 8
     - ttl
     - inner TTL or hop limit of 1 or 0
   * - 9
     - udp_zero_checksum
     - inner UDP with a zero checksum, in either family
   * - 10
     - mtu
     - inner IPv4 without DF whose IPv6 form is longer than ``IPV6_MTU``, or inner IPv4 whose translated outer IPv4 total length (UDP length - 4*IHL + 60) is above 65,535
   * - 11
     - unknown_vni
     - the tenant entry at the VNI's index is not valid or its VNI tag differs
   * - 12
     - family
     - outer and inner family are the same, or the tenant's tunnel family is not the inner family
   * - 13
     - mapping_miss
     - the source or the destination lookup misses, in a frame that did not lose its source lookup to a held write
   * - 14
     - slot
     - the frame's source lookup slot was taken by a held mapping write

Field offsets
~~~~~~~~~~~~~

Let ``w[k]`` be window byte ``k``. The outer EtherType is at 12, or at 16 behind a VLAN tag
(TPID 0x8100), and the outer IP header starts two bytes after it at ``P``. The UDP header
starts at ``U = P + 4*IHL`` (outer IPv4) or ``U = P + 40`` (outer IPv6; an outer extension
header is not VXLAN). VXLAN follows at ``U + 8``, the inner Ethernet header at ``E = U + 16``,
and the inner IP header at ``I = E + 14``.

For an inner IPv4 header the L4 header starts at ``L = I + 4*IHL``. The options are not
translated, but an unexpired source route drops the packet (RFC 7915, section 4.1). Under an
outer IPv6 header, and when the L4 checksum lies in the window, we walk the options from
``I + 20`` to ``L``. End of options (0) ends the walk, no-operation (1) is one byte, and every
other option is type, length and data. A loose (131) or strict (137) source route whose
pointer does not exceed its length is unexpired and drops the frame as malformed, whatever its
length. A length below 2, or one that runs past ``L``, ends the walk.

For an inner IPv6 header we walk the extension headers from ``I + 40``. Hop-by-hop (0),
routing (43) and destination options (60) headers are skipped, each ``8 * (length + 1)``
bytes long. The walk stops at the first fragment header (44), which drops the frame as
fragment, at a routing header with a non-zero segments-left field (malformed), at a fifth
extension header (too_deep, whatever its type), or where the next header would start at or past
the end of the window (too_deep). The L4 header starts where the walk ends, and the inner L4
length in the length rules subtracts the headers walked before the stop.

The L4 checksum lies at ``L + 16`` for TCP and ``L + 6`` for UDP. It must lie inside the
window. For any protocol other than TCP, an extension header where the walk stops included, the
depth and length rules use the UDP sizes (an 8-byte header), so a deep ICMP packet is too_deep
before it is other_protocol.

A frame that fails a not_vxlan check is not examined further, because no lower class can
apply to it.

Length rules
~~~~~~~~~~~~

The lengths in the headers must agree with each other. Every rule below marks the frame
malformed when it fails:

- The outer IPv4 total length equals ``4*IHL`` plus the UDP length, and the outer IPv6 payload
  length equals the UDP length.
- The UDP length is at least ``16 + 14`` plus the inner IP packet length (IPv4 total length, or
  40 plus the IPv6 payload length).
- The inner L4 length (IPv4 total length less ``4*IHL``, or IPv6 payload length less the
  extension headers) covers at least the L4 header (20 bytes for TCP, 8 for UDP).
- A frame of at most three beats is exactly as long as its outer headers say: ``P`` plus the
  outer IPv4 total length, or ``P + 40`` plus the outer IPv6 payload length.

Bytes between the end of the inner IP packet and the end of the inner Ethernet frame are
padding. They are forwarded as they are and enter the outer IPv6 UDP checksum, so they must
lie inside the window (else too_deep). With an inner EtherType other than IPv4 or IPv6, only
the first and the last rule apply, and there is no padding.

A beat ended by a gap, rather than by TLAST, counts 64 bytes, since TKEEP is read only with
TLAST. A frame that starts one cycle after the previous start counts once in frames in, once in
the interface class and once in the interface-error counter; the one-beat frame before it keeps
its own class.

A frame longer than three beats ends after its first egress beat has left, so its real length
cannot drop it. Such a frame is forwarded as received, ending at its own TLAST, and if its
length differs from the headers' it is counted as a late length error. A dropped frame counts
none. Egress length fields always come from the headers, and TKEEP and TLAST from the ingress
TLAST.

Translation
-----------

The new inner header follows RFC 7915 with the mapped addresses.

.. list-table::
   :header-rows: 1

   * - field
     - IPv4 to IPv6
     - IPv6 to IPv4
   * - version, header length
     - 6
     - 4, IHL 5
   * - traffic class / TOS
     - TOS
     - traffic class
   * - flow label / identification
     - 0
     - 0
   * - flags
     - none
     - DF set, MF clear, offset 0
   * - payload length / total length
     - total length - 4*IHL
     - payload length - extension headers + 20
   * - next header / protocol
     - protocol
     - last next header
   * - hop limit / TTL
     - TTL - 1
     - hop limit - 1
   * - addresses
     - mapped IPv6 source and destination
     - mapped IPv4 source and destination
   * - header checksum
     - none
     - computed

The L4 checksum is updated incrementally (RFC 1624, equation 3). The pseudo-header length and
protocol are the same in both families, so only the addresses change:
``c' = ~(~c + ~sum(old addresses) + sum(new addresses))`` in one's complement arithmetic.
A UDP result of zero is sent as 0xFFFF.

One's complement sums are exact: ``fold(x)`` adds the bits above bit 15 back into the low 16
bits until the value fits in 16 bits, and a sum over bytes takes 16-bit big-endian words with
a trailing odd byte as the high byte.

Encapsulation
-------------

The outer header is written toward the tenant's VTEP:

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - Ethernet destination
     - tenant next-hop MAC
   * - Ethernet source
     - ``LOCAL_MAC``
   * - outer IPv4
     - IHL 5, TOS 0, identification 0, DF, TTL ``OUTER_HOP_LIMIT``, protocol 17, checksum, source ``LOCAL_IPV4``, tenant destination
   * - outer IPv6
     - traffic class and flow label 0, next header 17, hop limit ``OUTER_HOP_LIMIT``, source ``LOCAL_IPV6``, tenant destination
   * - UDP
     - source port kept, destination port 4789, length from the headers, checksum below
   * - VXLAN
     - flags 0x08, the tenant's new VNI
   * - inner Ethernet
     - addresses as received, EtherType of the new inner family

The UDP length is the ingress UDP length less the ingress inner IP header length plus the new
one (40 or 20). On IPv4 the UDP checksum is 0, which RFC 7348 allows. IPv6 receivers discard a
zero UDP checksum (RFC 8200, section 8.1), so on IPv6 we compute it from header terms alone.
The translated inner L4 checksum is valid, so the one's complement sum of the inner L4 segment
is the complement of its new pseudo-header sum. The outer checksum is then the complement of
the sum of the outer pseudo-header, the UDP and VXLAN headers, the inner Ethernet header, the
new inner IPv4 header, that complement, and the padding bytes. A zero result is sent as
0xFFFF. Note that an inner segment that arrived with a bad checksum therefore leaves with a bad
outer checksum too, and the receiving VTEP drops it.

The L4 checksum of the egress frame always lands at egress bytes 120 and 121 (TCP) or 110 and
111 (UDP), both in egress beat 1, because the new header has a fixed length.

Tables
------

Every table macro sits behind a wrapper that holds its BIST mux. A table entry is written in
one core cycle across all of its macros, so a lookup sees the old or the new entry, never a
mix. Every address in an entry or register holds its first byte on the wire in its top bits.

Tenant table
~~~~~~~~~~~~

256 entries of 256 bits in two ``fakeram_256x128`` macros (bits 127:0 in the first). The index
is ``vni[7:0] ^ vni[15:8] ^ vni[23:16]``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - valid
   * - 24:1
     - VNI tag (the full VNI)
   * - 48:25
     - new VNI
   * - 60:49
     - tenant tag
   * - 61
     - tunnel family (0 IPv4, 1 IPv6)
   * - 189:62
     - outer destination address (IPv4 in 93:62)
   * - 237:190
     - next-hop MAC
   * - 255:238
     - zero

A frame uses the tenant table in one cycle, and starts are at least two cycles apart, so the
table is busy one cycle in two at most and a command waits one cycle at most.

Mapping table
~~~~~~~~~~~~~

Two ways of 256 entries of 192 bits, each way in three ``fakeram_256x64`` macros (bits 63:0 in
the first). The index is the XOR of all bytes of the key address (4 or 16) with
``tag[7:0]`` and ``{4'h0, tag[11:8]}``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - valid
   * - 1
     - key family (0 the key is the IPv4 address, 1 the IPv6 address)
   * - 13:2
     - tenant tag
   * - 45:14
     - IPv4 address
   * - 173:46
     - IPv6 address
   * - 191:174
     - zero

A way hits when the entry is valid, its key family is the frame's inner family, its tenant
tag is the frame's, and its key address equals the looked-up address. If both ways hit, way
0 wins. The result is the entry's address of the other family. A two-way mapping needs two
entries, one keyed by each address.

Each frame reads both ways twice, for the source at cycle 7 and for the destination at cycle
8. Starts every two cycles, which the interface allows for any length of time, therefore
leave the mapping table no free cycle. A mapping write is posted: it is loaded into a
one-entry holding register and acknowledged at once. The way-select stage compares the held
entry's way and index with every lookup, so lookups see the new entry from the acknowledge
on. The held entry is written to its way in the next cycle without a lookup. If none comes
within 64 cycles, it takes the next source-lookup slot, and the frame that loses its lookup is
dropped as slot. A write still held when BIST or the init sweep takes the tables is dropped,
since the sweep clears every entry. The holding register keeps the entry through the cycle of its macro write,
and the bypass is applied where the read data are registered, one cycle after the read. A
lookup that read the macros before the write therefore still finds the entry in the holding
register, and no lookup can see the old entry after the acknowledge. A lookup sees the new
entry when the write was held by the end of its read cycle, so every frame that starts after
the acknowledge sees it, while a frame in flight may see it in its destination lookup only.
A table read from the register port waits until no write is held, then follows the same
bound, and its data reach ``MAP_DATA`` two cycles after the read.

Init sweep
~~~~~~~~~~

The valid bits live in the macros, which power up with random contents. After
``rst_core_n`` ends, and each time BIST releases the macros (after a finished or an aborted
run), a sweep of 256 cycles writes zero to every entry of every table macro. While it runs,
frames are dropped as init, table commands wait, and ``STATUS[0]`` is set.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - ``clk_core``
     - ``clk_core``
     - 1.0 ns (10 ns in shift)
     - pipe, tables, registers, counters, BIST
   * - ``clk_ctrl``
     - ``clk_ctrl``
     - 4.0 ns (10 ns in shift, same source and phase as ``clk_core``)
     - register port
   * - ``tck``
     - ``tck``
     - 20 ns
     - TAP

The three clocks are mutually asynchronous in function. Every crossing uses a wrapper: the
two-flop synchronizer ``sync_2ff``, the toggle request and acknowledge between ``clk_ctrl``
and ``clk_core`` with the data held stable while the toggle crosses, and level signals from
the TAP (test mode, BIST run) that are static while a test runs.

Resets
------

Each domain has a ``reset_sync`` of two asynchronous-reset flops (asynchronous assert,
synchronous deassert). Every other register uses a synchronous reset, because no ASAP7 scan
flop has an asynchronous one. The TAP is the exception: its flops are reset asynchronously by
``trst_n`` so that it leaves any power-up state without TCK. In test mode the reset
synchronizers are bypassed and the reset pins act directly.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what a reset of this domain alone does to the others
   * - ``rst_core_n``
     - 16 ns
     - pipeline, registers (to their reset values), counters, holding register, command state
     - frames in flight are lost, and one that is leaving on ``m_axis`` ends without TLAST (the interface document, section Stream); the register port keeps its pending access and sends it again once the core is out of reset, done once and acknowledged once; the init sweep then runs 256 cycles
   * - ``rst_ctrl_n``
     - 16 ns
     - register port
     - an access that the core has taken completes (a table write lands) but is not acknowledged, and the core takes the next access only once it is done (a table command that waits for the sweep or BIST completes after them); tables, counters and registers keep their contents
   * - ``trst_n``
     - 20 ns
     - TAP state (Test-Logic-Reset), instruction (IDCODE), test mode, BIST run
     - a BIST run is aborted and the macros are released when ``trst_n`` asserts, and the init sweep clears them

At power-up both ``rst_core_n`` and ``rst_ctrl_n`` must be asserted together, because the
register port's holding registers have no reset. An access that the core finished just before
``rst_core_n`` asserted can still be acknowledged up to three ``clk_ctrl`` cycles after the
assertion; it is not repeated, and the reset clears its effect.

The minimum lengths cover the synchronizers that carry each reset into the other domain of the
register handshake (two ``clk_ctrl`` cycles plus margin). Both ends of the handshake are reset
when either domain is reset, each through a synchronizer in its own clock, and the port takes
no access until request and acknowledge both read idle. A one-sided reset can then neither
repeat an old access nor acknowledge a new one falsely. No port accepts a transfer while the
logic behind it is in reset: frames during a core reset are ignored and not counted, and
``ctrl_ack`` stays low while either side is in reset.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk_core``
     - ``clk_ctrl``
     - ``tck``
     - held by case analysis
   * - ``func``
     - 1.0 ns
     - 4.0 ns
     - 20 ns
     - ``scan_en`` 0, test mode 0, BIST select 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 20 ns
     - test mode 1; ``scan_en`` free with its 4.0 ns input delay, so both edges are timed
   * - ``capture``
     - 1.0 ns
     - 4.0 ns
     - 20 ns
     - ``scan_en`` 0, test mode 1
   * - ``bist``
     - 1.0 ns
     - 4.0 ns
     - 20 ns
     - BIST select 1, test mode 0, ``scan_en`` 0

Test mode changes only the resets (section Resets). With ``scan_en`` low, everything else works
as in ``func``.

At-speed test is launch-on-capture (the at-speed test reference, section 3.2, Broadside).
After the last shift, ``scan_en`` falls and settles during a dead cycle of one full shift
period, then two ``clk_core`` pulses 1.0 ns apart launch and capture. The slow ``scan_en``
net, with more than 10,000 loads, is timed in ``shift`` on both edges, and capture timing is
functional timing with test mode on. Launch-off-shift is not supported.

Test
----

All registers of ``clk_core`` and ``clk_ctrl`` are scan flops (``SDFH*``, QN output only, so
chains invert) in 24 chains whose lengths lie within 2% of each other, stitched by placement.
A ``DLLx1`` lockup latch goes wherever a chain passes from one clock to the other. The TAP and
the two stages of each reset synchronizer are the only registers left out. No chain ends on a
synchronizer's first stage, and none passes from one into a lockup latch. Clock gates are
``ICGx1`` behind the ``clock_gate`` wrapper, with ``SE`` on ``scan_en``.

The TAP has a 4-bit instruction register. There is no boundary-scan register, since the block
has no pads.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
     - effect
   * - IDCODE
     - 0001 (after reset)
     - 32 bits, 0x15117001
     -
   * - SCAN_MODE
     - 0010
     - bypass
     - holds test mode
   * - BIST_RUN
     - 0011
     - BIST status
     - holds BIST run; the run starts when the instruction is updated and is aborted when it is left
   * - BIST_STATUS
     - 0100
     - BIST status
     -
   * - BYPASS
     - 1111 and every other code
     - 1 bit
     -

The BIST status register holds done (bit 0), pass (bit 1) and one fail bit per macro (bits 13:2,
in the order delay line 0 low, 0 high, 1 low, 1 high, tenant 0 and 1, mapping way 0 macros 0 to
2, way 1 macros 0 to 2). The controller runs March C- (10N) at 1.0 GHz on all twelve macros
in parallel, each to its own depth: up w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; up r0.
A core reset during a run stops it; if BIST_RUN is still
the instruction when the reset ends, a fresh run starts, since the instruction still asks for
one. Each read is compared in the wrapper one cycle later, and a mismatch sets the macro's sticky
fail bit. A run takes 2,567 core cycles from the falling TCK edge that updates BIST_RUN to done,
well within the limit of 50,000, and with TCK at 20 ns the status register first captures done
at the 131st rising TCK edge after that update.

BIST takes the table macros as the run starts, so that every later lookup drops its frame as
init. A frame that started before then may still be forwarded, so the delay-line macros are
taken, and the march begins, only once no beat of such a frame is left in the delay line. On
an idle pipe that is at once and the run takes the 2,567 cycles above. On a loaded pipe it is
longer by at most the beats of the last such frame still to come at the update, plus 12
cycles.

Memories
--------

.. list-table::
   :header-rows: 1

   * - table
     - macros
     - organization
   * - delay line
     - 4 x ``fakeram7_64x256``
     - bank 0 and bank 1, each two macros side by side for 512 bits; bank by write-cycle parity
   * - tenant
     - 2 x ``fakeram_256x128``
     - 256 entries of 256 bits
   * - mapping
     - 6 x ``fakeram_256x64``
     - two ways of 256 entries, three macros a way

The delay line writes each checked beat in the cycle after the ingress register. The beat
written in a cycle with write counter ``t`` goes to bank ``t[0]`` at address ``t[6:1]``, and
in the same cycle the other bank is read at the beat written 11 cycles earlier. Two banks of
64 entries hold 128 beats, far more than the 11 in flight. Validity, start, end and byte count
travel in a register line beside the macros.

The kit ships no behavioural model of ``fakeram7_64x256``, so the project models all three
macros itself. The kit gives the macros a typical Liberty view only, so they carry a 10%
derate at every corner, and every figure that depends on them is an estimate.

Floorplan
---------

The die is a rectangle 1.5 times as wide as it is tall, fixed at RTL freeze from 50%
utilization of the frozen synthesis, counting standard-cell and macro area (10,135 and
13,247 um2). That gives a core of about 46,760 um2 behind a 2.16 um margin, and the die is
rounded to whole steps of 2.16 um, which are both rows and M4 tracks. It is 126 by 84 steps,
272.16 x 181.44 um (49,380 um2), with a core of 267.84 x 177.12 um. Signals route on M1 to
M7, and M8 and M9 carry power only.

::

   north +----------------------------------------------------------------+
         |                                         |[ch|DL0 lo][ch|DL0 hi] |
         |  window, parser      lookup logic       |[ch|DL1 lo][ch|DL1 hi] |
   west  |                      translator         |  delay-line block     | east
   s_axis|  ingress regs        encapsulator       +-----------------------+ m_axis
         |      delay-line write bus  ------->     |  realigner,           |
         |                                         |  egress regs          |
         |  [tenant pair][mapping s0/s1][mapping s2]   ctrl, TAP, BIST     |
   south +----------------------------------------------------------------+
            register port, test pins and clk_core on the south edge

The fakeram pins are all on one vertical edge on M4, and the macros block M1 to M4, so every
macro is placed R0 or MY with its pin edge toward the logic it serves, across a channel of
about 12 um. The delay line is a block of two columns of two in the north-east corner, about
90 x 94 um. Each column carries one half of the 512 bits, with bank 0 over bank 1 on the same
lanes, and its pins face a channel on its west side. Read data leave the channels southward to
the realigner, which sits under the block beside the egress pins, so the rotate's own wiring
does not cross macros. The tables sit along the south edge west of centre, in pairs facing
shared channels, under the lookup logic, and a segment of the south edge stays free for the
register port and test pins. Macros lie flush with the core edge or at least 14 um from it,
because shorter rows get no taps.

Ingress pins run from byte lane 0 at the south end to lane 63 at the north end, each lane's
eight data bits followed by its TKEEP bit, with TVALID and TLAST south of lane 0. Egress pins
use the same order along the east edge south of the delay-line block. This order is the
neighbours' order and is delivered as the pin-order view.

Power
-----

Followpin rails on M1 and M2, straps on M5 and M6 over the core and the macros (whose supply
pins are on M4), and a mesh on M7, M8 and M9. Bumps lie on a 50 um grid over the block, VDD and
VSS alternating as a checkerboard, so each rail has one bump per 5,000 um2, about 71 um apart
on the diagonals. Each bump is given to sign-off as feed points on the M9 straps under its pad.

Most of the static drop comes from the sideways spread in M8 and M9 away from the bumps,
since these two layers carry about two thirds of the mesh's sideways conductance. Their straps
are 2 um wide, the widest that the kit allows, at the 1 um spacing of wide metal. M8 pairs
repeat every 10.8 um with M7, and M9 pairs every 8 um, half a 16 um pad, so every pad covers
two straps of its own rail wherever the chip's lattice falls.

The limit is 3% static drop per rail at 1.25 times the power of back-to-back minimum-size
translating frames, counting 2.5 mW per macro. Static drop is linear in the load current, so
this equals 3% / 1.25 = 2.4% at the workload's own power. Sign-off counts each macro with its
Liberty power (2.69 pJ a clock cycle plus leakage, about 2.7 to 2.8 mW at 1.0 GHz), slightly
above the 2.5 mW of the requirement, so the check is on the safe side.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - uncertainty
     - setup 30 ps, hold 8 ps, every clock and mode; hold also at FF
   * - ingress
     - 400 ps input delay, leaving about 500 ps for the pin-to-register path
   * - egress
     - 500 ps output delay (a far neighbour), leaving about 400 ps after the register
   * - register port
     - 1.8 ns in and out against ``clk_ctrl``
   * - test pins
     - 40% of the 10 ns shift period, 4.0 ns, in and out
   * - drivers and loads
     - ``BUFx2_ASAP7_75t_R`` on every input, 10 fF on egress outputs, 5 fF on the others
   * - on-chip variation
     - 5% early and late on cells and nets; 10% on the macros, which have a typical view only
   * - port registers
     - within 5% of the period (50 ps at 1.0 GHz) of their mean clock arrival
   * - macro inputs
     - 50 ps hold plus 8 ps uncertainty at every corner

A flop's clock-to-output at FF is about 40 ps, so a macro input fed straight from a flop misses
hold by about 18 ps. We clock the macros early by that deficit where the address and data
setup at SS allows, and each remaining input gets one delay cell at its channel mouth, counted
in the hold-buffer figure (1,776 macro inputs, 180 to 650 um2).

Sizes
-----

The header window sets most of the size. It may lie between 144 and 192 bytes, and the build
uses the value that comes nearest the planned 50,000 placed instances. The first full
synthesis at 160 bytes gave 73,100 cells, and its placement 83,300 instances; the parser alone
drops from 17,500 to 15,400 cells at 144 bytes and grows to 22,200 at 192. No setting comes
near 50,000, because the flops of the 512-bit pipeline (about 18,900, each with the inverter
that the QN-only scan flops need) already take most of the count. The build therefore uses 144
bytes, the smallest accepted window, and no function was cut or padded to move the count.

At 144 bytes the window still holds an outer VLAN and IPv4 options with an inner IPv6 header
and two extension headers, or an outer IPv6 header with inner IPv4 options. The largest shift
is ``144 - 8 - 104 = 32`` bytes for UDP. The realigner covers up to 127 bytes, so any window in
the accepted range works without changes to it.
