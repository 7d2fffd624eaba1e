Cobblestone-SIIT interface
==========================

This document gives what is seen at the ports and registers of ``siit_pipe``, fully enough to
verify the block from. The function behind it is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - core clock, 1.0 GHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``clk_ctrl``
     - in
     - 1
     -
     - south
     - register port clock, 250 MHz
   * - ``rst_ctrl_n``
     - in
     - 1
     - async
     - south
     - register port reset, active low
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``
     - in
     - 1
     - ``tck``
     - south
     - IEEE 1149.1 TAP
   * - ``tdo``, ``tdo_en``
     - out
     - 1
     - ``tck`` falling
     - south
     - TAP data out and its enable (Shift-IR, Shift-DR)
   * - ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - 1
     - ``clk_core``
     - west
     - ingress beat valid and frame end
   * - ``s_axis_tdata``
     - in
     - 512
     - ``clk_core``
     - west
     - ingress data, byte lane k in bits 8k+7:8k, lane 0 first on the wire
   * - ``s_axis_tkeep``
     - in
     - 64
     - ``clk_core``
     - west
     - ingress byte enables, read on the last beat only
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 1
     - ``clk_core``
     - east
     - egress beat valid and frame end
   * - ``m_axis_tdata``, ``m_axis_tkeep``
     - out
     - 512, 64
     - ``clk_core``
     - east
     - egress data and byte enables, same format as ingress
   * - ``ctrl_req``, ``ctrl_we``
     - in
     - 1
     - ``clk_ctrl``
     - south
     - access request and direction (1 write)
   * - ``ctrl_addr``
     - in
     - 16
     - ``clk_ctrl``
     - south
     - byte address, bits 1:0 ignored
   * - ``ctrl_wdata``
     - in
     - 32
     - ``clk_ctrl``
     - south
     - write data
   * - ``ctrl_ack``
     - out
     - 1
     - ``clk_ctrl``
     - south
     - access done, one cycle
   * - ``ctrl_rdata``
     - out
     - 32
     - ``clk_ctrl``
     - south
     - read data, valid with ``ctrl_ack``, zero otherwise
   * - ``scan_en``
     - in
     - 1
     - shift
     - south
     - scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24
     - shift
     - south
     - scan chain ends

Stream
------

Both streams are AXI4-Stream without TREADY. A frame is a run of beats with TVALID high in
consecutive cycles, ending with a beat that has TLAST high. All beats but the last carry 64
bytes. On the last beat the byte count is the index of the highest set TKEEP bit plus one, and
egress TKEEP is always contiguous from lane 0. A last beat with no TKEEP bit set carries no
byte, and the frame ends with the beat before. Frame starts must be at least two cycles apart.

The first beat of every translated frame leaves on ``m_axis`` exactly 20 ``clk_core`` cycles
after its first beat entered on ``s_axis``, and its beats leave in consecutive cycles. Between
frames, and for the whole length of a dropped frame, ``m_axis_tvalid`` is low. The egress frame
is the ingress frame less ``s`` bytes (the specification, section Data flow), so an egress
frame ends ``s / 64`` beats or so before the ingress frame's length would suggest, and the
remaining cycles show ``m_axis_tvalid`` low.

Outcomes where the upstream breaks the stream rules, and around a core reset:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - TVALID low inside a frame (a gap)
     - the beat before the gap ends the frame; the next valid beat starts a new frame; the interface-error counter counts one. A frame cut inside its first three beats is then malformed when its length differs from its headers' (the specification, section Length rules); a longer one is forwarded as far as received and counted as a late length error when its length disagrees
   * - a start one cycle after the previous start
     - the later frame is dropped as interface and the interface-error counter counts one (the earlier one-beat frame is always malformed)
   * - TKEEP with holes on the last beat
     - the byte count is taken from the highest set bit; the holes are treated as data
   * - TKEEP not all ones on a beat that is not the last
     - ignored; the beat carries 64 bytes
   * - a frame in progress when ``rst_core_n`` ends
     - its remaining beats form a new frame, which is dropped (init, during the sweep)
   * - a frame leaving on ``m_axis`` when ``rst_core_n`` asserts
     - ``m_axis_tvalid`` falls at the first ``clk_core`` edge of the reset, and the frame ends without TLAST

Register port
-------------

The master raises ``ctrl_req`` with ``ctrl_we``, ``ctrl_addr`` and ``ctrl_wdata`` and holds all
four until the cycle in which ``ctrl_ack`` is high. ``ctrl_ack`` is high for exactly one cycle,
with ``ctrl_rdata`` valid in that cycle for a read. The master takes ``ctrl_req`` low in the
next cycle, and the port takes a new access only after it has seen ``ctrl_req`` low. Reads of
unmapped addresses return zero. Writes to unmapped addresses and to read-only registers are
ignored. All are acknowledged.

Every access crosses into ``clk_core``, where all registers live, and back. Register and
counter accesses complete one core cycle after the core takes them, and they wait behind a
table access only after a register-port reset (section Where requests meet). The acknowledge
comes within these bounds, counted in ``clk_ctrl`` cycles from the first cycle of ``ctrl_req``
and outside the init sweep and BIST:

.. list-table::
   :header-rows: 1

   * - access
     - acknowledge within
   * - register or counter, tenant command
     - 12 cycles
   * - mapping write (a posted write already held drains first)
     - 30 cycles
   * - mapping read
     - 48 cycles

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x0000
     - ``ID``
     - RO
     - 0x51170100
     - block identifier
   * - 0x0004
     - ``STATUS``
     - RO
     - 0
     - [0] init sweep running, [1] BIST owns the tables, [2] a posted mapping write is held
   * - 0x0010
     - ``LOCAL_MAC_LO``
     - RW
     - 0
     - MAC[31:0]
   * - 0x0014
     - ``LOCAL_MAC_HI``
     - RW
     - 0
     - [15:0] MAC[47:32]
   * - 0x0018
     - ``LOCAL_IPV4``
     - RW
     - 0
     - outer IPv4 source address
   * - 0x0020 to 0x002C
     - ``LOCAL_IPV6_0`` to ``_3``
     - RW
     - 0
     - outer IPv6 source address, ``_0`` holds bits 127:96
   * - 0x0030
     - ``OUTER_HOP_LIMIT``
     - RW
     - 64
     - [7:0] outer TTL and hop limit
   * - 0x0034
     - ``IPV6_MTU``
     - RW
     - 1280
     - [15:0] IPv6 MTU for the mtu drop class
   * - 0x0100 + 4k
     - ``TENANT_DATA0`` to ``7``
     - RW
     - 0
     - tenant entry bits 32k+31:32k; bits 31:14 of ``TENANT_DATA7`` read as zero
   * - 0x0120
     - ``TENANT_CMD``
     - WO
     -
     - [7:0] index, [8] 1 write, 0 read into ``TENANT_DATA``
   * - 0x0140 + 4k
     - ``MAP_DATA0`` to ``5``
     - RW
     - 0
     - mapping entry bits 32k+31:32k; bits 31:14 of ``MAP_DATA5`` read as zero
   * - 0x0160
     - ``MAP_CMD``
     - WO
     -
     - [7:0] index, [8] 1 write, 0 read into ``MAP_DATA``, [9] way
   * - 0x0200 + 4k
     - ``COUNTER0`` to ``17``
     - RO, write clears
     - 0
     - 32-bit frame counters, wrapping

Bits outside a register's fields read as zero, and reads of ``TENANT_CMD`` and ``MAP_CMD``
return zero. The byte order of the address registers is given in the specification, section
Tables.

The entry formats and hash functions are in the specification, section Tables. The header
path reads each configuration register once for every frame, so a write may come during
traffic. Every frame that starts after the acknowledge carries the new value, and a frame that
starts up to 36 core cycles before it may carry either. A frame carries one value of each
register throughout its header and checksums.

Counters
--------

.. list-table::
   :header-rows: 1

   * - k
     - counts
   * - 0
     - frames in (every frame start)
   * - 1
     - frames out (translated)
   * - 2 to 15
     - frames dropped in class k - 1 (2 init, 3 interface, 4 not_vxlan, 5 malformed, 6 fragment, 7 too_deep, 8 other_protocol, 9 ttl, 10 udp_zero_checksum, 11 mtu, 12 unknown_vni, 13 family, 14 mapping_miss, 15 slot)
   * - 16
     - late length errors
   * - 17
     - interface errors (gaps and early starts)

A frame is counted in frames in at its start (cycle 2), and in frames out or one drop class at
its drop decision (cycle 13), in the cycles of the specification, section Pipeline schedule. An
interface error counts at cycle 2 of the later frame for an early start and at cycle 3 + i for a
gap after beat i, and a late length error at cycle 17 + n of a frame of n beats. The counter
steps one cycle after the cycle of its event. In a quiet pipe, frames in equals frames out plus
all drops.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - tenant command and a lookup in the same cycle
     - the lookup goes first; the command takes the next cycle, which is free because starts are two cycles apart. A lookup sees the old or the new entry
   * - mapping write (posted) and a lookup of the same entry
     - a lookup sees the new entry when the write was held by the end of the lookup's read cycle, also during and after the macro write; every frame that starts after the acknowledge sees it
   * - mapping write under full load
     - acknowledged at once; written in the next free cycle, or after 64 cycles in the next source-lookup slot, whose frame is dropped as slot
   * - second mapping write while one is held
     - waits until the first is written (at most about 68 cycles), then is acknowledged
   * - mapping read under full load
     - waits until no write is held, then reads in the next free cycle or after 64 cycles in a source-lookup slot (that frame dropped as slot)
   * - table command during the init sweep or BIST
     - waits until the sweep ends
   * - mapping write held when BIST takes the tables
     - dropped; the sweep after the run leaves the entry zero like every other
   * - counter read while counting
     - returns the count at the core cycle of the read; the order of a read and an increment in that cycle is free
   * - counter clear in the cycle in which the counter steps
     - the counter holds that step (1)
   * - register access while a table command waits
     - happens only after ``rst_ctrl_n`` (below), because the master otherwise waits for the acknowledge of the table command first
   * - ``rst_core_n`` during an access
     - the access is sent again after the core reset and is done and acknowledged exactly once
   * - ``rst_ctrl_n`` during an access
     - an access that reached the core completes but is not acknowledged, and the core takes the next access only once it is done (a table command that waits for the sweep or BIST completes after them); the master starts again after its reset
   * - ``trst_n`` during BIST
     - the run is aborted and the macros are released within three ``clk_core`` cycles of the assertion, then the init sweep clears the tables

Test access port
----------------

The BIST fail bits name macros by their instances: ``u_delay_line/u_bank0_lo``, ``u_bank0_hi``,
``u_bank1_lo``, ``u_bank1_hi`` (bits 2 to 5), the tenant macros (bits 6 and 7) and the six
mapping macros (bits 8 to 13), in the order of the specification, section Test.

The TAP follows IEEE 1149.1 with a 4-bit instruction register (the specification, section
Test). Instructions are shifted in least significant bit first. The status register captures
done in bit 0, pass in bit 1 and the fail bits in 13:2. ``tdo`` changes on the falling edge of
``tck``. ``trst_n`` resets the TAP without ``tck``.
