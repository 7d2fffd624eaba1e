Design review
=============

The review findings on the plan, checked against the requirements before design work (rows R1
to R13), and a second set of failing cases worked through later (rows S1 to S5). Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it. Outcomes are those
of the bench and project scripts at the commit that the README names.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - row
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - Starts every two cycles keep the six mapping macros busy, so a table write never gets a slot and the register port hangs.
     - Posted mapping write in a holding register, acknowledged at once, bypassed to lookups, forced into a source-lookup slot after 64 cycles (that frame dropped as slot). Register and counter accesses never wait behind table accesses.
     - bench run ``tables``: pass (ack bounds, bypass, slot counter)
   * - R2
     - serious
     - A reset of one side of the toggle handshake repeats the last access or acknowledges a new one falsely; a TAP reset after BIST starts a run.
     - Both ends reset by either reset through synchronizers, port idle until both toggles read idle; BIST start is a level held by the instruction.
     - bench runs ``resets`` and ``bist``: pass
   * - R3
     - serious
     - A row of four delay-line macros does not fit east of centre, and the tables leave too little south edge.
     - Delay line as two columns of two in the north-east corner, realigner under it; core sized from 50% utilization at the first synthesis.
     - placement record ``place_window160``: macros legal on the designed floorplan; the floorplan check in CI passes
   * - R4
     - serious
     - Macro input hold at FF: 50 ps plus 8 ps against about 40 ps of clock-to-output, about -18 ps on 1,776 inputs.
     - Macro clocks early where setup allows, one delay cell per remaining input, counted in the hold-buffer figure.
     - sign-off of the run of record (``eleventh.rst``, eleventh run, commit 560362c): hold met in every mode at SS, TT and FF, worst 6.9 ps at FF, with no hold miss at any input, macro inputs included; hold buffers 3.12% of cell area. Closed
   * - R5
     - moderate
     - A length fault in a long frame shows at TLAST after its first beats have left.
     - Drops use only the window. Later disagreement is forwarded as received and counted as a late length error.
     - bench run ``mixed``: a 25-beat frame cut at beat 21, and one with trailing bytes: pass
   * - R6
     - moderate
     - With a window above about 167 bytes the shift reaches 64 bytes or more.
     - Two beats of lookahead, shifts up to 127 bytes.
     - bench run ``mixed`` at the largest shift of the 144-byte window (32 bytes): pass
   * - R7
     - moderate
     - Spending a reserve cycle makes ``D`` even, and the bank read is the bank written.
     - ``D`` fixed and odd; a reserve cycle in the header path is matched ahead of the delay line. An RTL assertion holds ``D`` odd.
     - the assertion in ``delay_line``, bench run ``workload``
   * - R8
     - moderate
     - Table valid bits come from uninitialized macros after reset.
     - 256-cycle init sweep after ``rst_core_n``.
     - four-state reset simulation (0 unknown control outputs) and bench run ``resets``: pass
   * - R9
     - moderate
     - The second reset-synchronizer stage was a scan flop without asynchronous reset.
     - Both stages are asynchronous-reset flops, out of scan.
     - four-state reset simulation with the resets asserted before the clocks start: pass
   * - R10
     - moderate
     - ``scan_en`` held in every mode, so its 10,000-load net was never timed.
     - ``scan_en`` free in ``shift`` with its 4.0 ns input delay.
     - sign-off ``shift`` timing of the run of record (``eleventh.rst``, eleventh run, commit 560362c): ``scan_en`` is timed on both edges, setup met (worst shift setup 2,484 ps) and hold met (worst 6.9 ps at FF, 22.5 ps at SS). Closed
   * - R11
     - moderate
     - Adding ``macro_mw`` counts each macro twice; the bump lattice gives about 3% against 2.4%.
     - No ``macro_mw``; bumps stated per rail; M8 and M9 sized from the first power run.
     - sign-off ``power`` and ``ir`` with the bump feed points (``signoff/bumps.toml``) on the run of record (``eleventh.rst``, eleventh run): pass, worst static drop VDD 1.45% and VSS 1.93% of 0.70 V at the workload's 95.6 mW, against the 2.4% limit. Closed
   * - R12
     - moderate
     - An IPv4 packet without DF whose IPv6 form exceeds 1,280 bytes must be fragmented, which the pipe cannot do.
     - ``IPV6_MTU`` register (reset 1280) and the mtu drop class.
     - bench runs ``mixed`` and ``config`` on both sides of the threshold, with the reset and a changed MTU: pass
   * - R13
     - moderate
     - A zero UDP checksum on outer IPv6 is discarded by receivers.
     - Outer IPv6 UDP checksum from header terms, using the valid translated inner checksum.
     - every bench run compares every outer IPv6 checksum with the reference model: pass
   * - S1
     - serious
     - The TAP had synchronous reset, so with ``tck`` stopped at power-up its instruction could be random and select BIST or scan mode.
     - TAP flops reset asynchronously by ``trst_n``.
     - bench run ``tap``: IDCODE after ``trst_n`` with ``tck`` stopped: pass
   * - S2
     - serious
     - A lookup that read the old mapping entry before the held write drained compares after the holding register is empty and uses the old address.
     - The holding register keeps the entry through its macro write, and the bypass is applied where the read data are registered, one cycle after the read, so every lookup that read the macros before the write still finds the entry held.
     - bench run ``tables``, drain case: pass
   * - S3
     - serious
     - A reset of one domain asserts asynchronously into the other domain's synchronous handshake logic.
     - The other domain's reset enters through a synchronizer in its own clock; the crossing data registers have no reset and change only when a new access starts; the core works from its own copy.
     - bench run ``resets``, each reset in each of 40 cycles of a transfer: pass
   * - S4
     - serious
     - A core reset during an access either hangs the port or repeats the access.
     - The register port keeps its pending access through a core reset and sends it once more; it is done and acknowledged once.
     - bench run ``resets``: pass
   * - S5
     - serious
     - A TAP reset in the middle of March C- leaves every table entry valid.
     - The init sweep runs whenever BIST releases the macros, after a finished or aborted run.
     - bench run ``bist``, abort case (frames then dropped as unknown VNI): pass
