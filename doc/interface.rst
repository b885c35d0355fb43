Sajama-RDP interface
====================

Sajama-RDP takes one 32-byte read burst per core-clock cycle for each of eight pseudo-channels from the TSV port, repairs its lanes, checks its parity, merges the core die's ECC severity into poison and error metadata, and returns it to the PHY read-return port at exactly the programmed read latency (RL) after its issue.
This document gives what is seen at the ports and registers of ``rdp_top`` and of the channel partition ``rdp_channel``, fully enough to verify the design from it.

Conventions
-----------

Cycle *n* is a period of ``core_clk``.
An input "in cycle *n*" is sampled by the rising edge that ends cycle *n*.
An output "in cycle *n*" changes after the rising edge that starts cycle *n* and holds until the next one.
Pseudo-channel *p* (0 to 7) is channel *p* / 2, pseudo-channel *p* mod 2, and lives in partition ``u_channel_<p/2>``.
Bit fields of per-pseudo-channel buses are packed by pseudo-channel: bus ``x`` of width *w* per pseudo-channel carries pseudo-channel *p* on bits ``x[w*p+w-1 : w*p]``.

``ROB_DEPTH`` is the reorder depth, a parameter of ``rdp_channel`` (48 to 64, 64 as built).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.2 GHz (0.833 ns) in ``func``, 100 MHz in ``shift``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core-side reset, active low, asserted asynchronously
   * - ``tsv_lane``
     - in
     - 2224
     - core
     - 278 physical TSV lanes per pseudo-channel
   * - ``cmd_valid``
     - in
     - 8
     - core
     - One read issue per pseudo-channel
   * - ``cmd_sid``
     - in
     - 16
     - core
     - Stack ID of the issue, 2 bits per pseudo-channel
   * - ``cmd_ready``
     - out
     - 8
     - core
     - The pseudo-channel accepts issues in this cycle
   * - ``phy_valid``
     - out
     - 8
     - core
     - A burst is released in this cycle
   * - ``phy_data``
     - out
     - 2048
     - core
     - 256 data bits per pseudo-channel
   * - ``phy_poison``
     - out
     - 8
     - core
     - The released data must not be used
   * - ``phy_severity``
     - out
     - 16
     - core
     - The core die's ECC severity of the burst, 2 bits per pseudo-channel
   * - ``phy_parity_error``
     - out
     - 8
     - core
     - The burst failed its TSV parity check
   * - ``phy_missing``
     - out
     - 8
     - core
     - No burst arrived for this read in time
   * - ``fuse_request``
     - out
     - 1
     - core
     - Lane maps are wanted
   * - ``fuse_valid``
     - in
     - 1
     - core
     - A map is presented
   * - ``fuse_addr``
     - in
     - 3
     - core
     - Pseudo-channel of the map
   * - ``fuse_map``
     - in
     - 54
     - core
     - Nine 6-bit group values, group *g* on ``fuse_map[6g+5:6g]``
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB-side reset, active low, asserted asynchronously
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - apb
     - Byte address, word aligned
   * - ``apb_pwdata``
     - in
     - 32
     - apb
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - apb
     - Read data, zero when not in an access phase with ``apb_pready``
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - apb
     - APB3 response
   * - ``irq_error``
     - out
     - 1
     - apb
     - Error interrupt, level
   * - ``scan_mode``
     - in
     - 1
     - static
     - Test mode: reset synchronizers are bypassed
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable
   * - ``scan_in``
     - in
     - 37
     - per chain
     - Chains 0 to 31 in the partitions (8 each, ``core_clk``), 32 to 35 in the top (``core_clk``), 36 in the top (``apb_clk``)
   * - ``scan_out``
     - out
     - 37
     - per chain
     - Chain outputs, low in functional mode until the chains are stitched

Every ``phy_*`` data and metadata output is zero in a cycle in which its ``phy_valid`` is low.
``scan_out`` is tied low in the RTL, and the scan stitch drives it.

TSV word and lane repair
------------------------

Each pseudo-channel carries 269 functional lanes on 278 physical lanes, in nine repair groups.
Group *g* of 0 to 7 has 33 functional lanes on the 34 physical lanes ``34g`` to ``34g+33``: functional lane *i* below 32 is data bit ``32g+i``, and functional lane 32 is parity bit *g*.
Group 8 has 5 functional lanes on physical lanes 272 to 277: valid, severity[0], severity[1], SID[0] and SID[1], in that order.

Each group has a 6-bit map value *f* that names its failed physical lane, counted from the group's first lane.
Functional lane *i* of the group takes physical lane *i* when *i* < *f*, and physical lane *i*+1 otherwise.
The reset value is 63, so no lane is moved and each group's last physical lane (the spare) is unused.

After repair, a word whose valid lane is 0 is no burst and is ignored.
Parity is even: a group fails when the XOR of its 32 data bits and its parity bit is 1.
The burst's parity error is the OR of the eight group results.

.. list-table::
   :header-rows: 1

   * - Severity
     - Meaning
     - Poison
   * - 0
     - no error
     - no
   * - 1
     - single-bit error corrected by the core die
     - no
   * - 2
     - multi-bit error corrected by the core die
     - no
   * - 3
     - uncorrectable error
     - yes

Lane-map load
-------------

``fuse_request`` rises once the core side is out of reset, and stays high until all eight maps are loaded.
While it is high, a cycle with ``fuse_valid`` high loads ``fuse_map`` as the map of pseudo-channel ``fuse_addr``, and marks that map loaded.
A later load of the same pseudo-channel while ``fuse_request`` is high overwrites it.
A ``fuse_valid`` while ``fuse_request`` is low is ignored.
A load takes effect on a whole TSV word, never on part of one.
A load in cycle *n* acts on every word that reaches the TSV pins from cycle *n* + 5 - ⌊*p*/2⌋ on, *p* being ``fuse_addr``, and on no earlier word.
A core reset alone returns every map to 63 and every map to unloaded, so ``fuse_request`` rises again and the fuse controller reloads all eight.

Read issue and release
----------------------

The channel command logic presents ``cmd_valid[p]`` with ``cmd_sid[2p+1:2p]`` for each read, at most one per pseudo-channel per cycle.
An issue in a cycle in which ``cmd_ready[p]`` is low is dropped and counted in ``DROP_COUNT``.

An accepted issue in cycle *c* allocates the slot after the one allocated last (slot 0 after a core reset, wrapping after slot ``ROB_DEPTH`` - 1, and none for a refused issue) and appends it to the queue of its SID.
The slot is released in cycle *c* + RL exactly: ``phy_valid[p]`` is high in that cycle, and no other issue is released in it.
Releases therefore leave in issue order, one per cycle at most, at a fixed RL.

Core dies return each SID's bursts in issue order.
A burst of SID *s* that reaches the TSV pins in cycle *a* is handled as follows, in this order:

1. If the missing count of *s* is above zero, the burst is dropped and logged as ``LATE``, and the count falls by one.
2. Otherwise, if the queue of *s* is empty, the burst is dropped and logged as ``UNEXPECTED``.
3. Otherwise the burst claims the slot at the head of the queue, which leaves the queue.
   If *a* - *c_h* differs from ``SID_LATENCY`` of *s*, where *c_h* is the issue cycle of the claimed slot, the slot is poisoned and the burst is logged as ``TIMING``.
   The check is always on: while ``SID_LATENCY`` of *s* is 0 (its reset value), every claimed burst of *s* that arrives after its slot's issue cycle is poisoned, so a SID passes clean data only once its core-die latency is programmed.

A claimed slot whose burst arrived in cycle *a* ≤ *c* + RL - 8 is released with the burst: ``phy_data`` is the repaired data, ``phy_severity`` and ``phy_parity_error`` are the burst's, ``phy_missing`` is 0, and ``phy_poison`` is 1 for a parity error, a severity of 3 or a ``TIMING`` mismatch.
So a burst that arrives at the last moment leaves the south pins exactly 8 cycles after it reached the north pins.

A slot that has no burst in time is released as missing: ``phy_data``, ``phy_severity`` and ``phy_parity_error`` are 0, and ``phy_poison`` and ``phy_missing`` are 1.
It is logged as ``MISSING``.
What happens to the burst and the missing count depends on when the burst arrives, relative to the release cycle *d* = *c* + RL:

.. list-table::
   :header-rows: 1

   * - Burst arrives in
     - Slot
     - Burst
     - Missing count of the SID
   * - *d* - 8 or earlier
     - released with data
     - claimed
     - unchanged
   * - *d* - 7
     - released missing
     - claimed, then dropped and logged ``LATE``; its data is never written
     - unchanged
   * - *d* - 6
     - released missing, removed from its queue
     - dropped and logged ``LATE``
     - unchanged
   * - *d* - 5 or later, or never
     - released missing, removed from its queue
     - dropped and logged ``LATE`` by rule 1 when it comes
     - rises by one at the release, falls by one when the burst comes

A slot that leaves its queue is never the target of a later burst, and a slot that was released is never written again until it is allocated anew.
The filled state of a slot is cleared when the slot is allocated.

A pop and an append of one SID in one cycle on a queue of one entry leave the appended slot at the head.
The removal of a missing slot counts as a pop, so a removal and an append of one SID on a one-entry queue also leave the appended slot at the head.
A rise (a missing release) and a fall (a ``LATE`` drop) of one SID's missing count in one cycle leave it unchanged.
The missing count saturates at 127.
A burst that never comes keeps the missing count of its SID above zero until a core reset, so every later read of that SID leaves missing or poisoned.
Its burst is either dropped as ``LATE``, or claims an earlier read's slot and is poisoned as ``TIMING``.
Wrong data never leaves unpoisoned, because with ``SID_LATENCY`` programmed the shifted arrival misses the claimed slot's latency, and with ``SID_LATENCY`` at 0 the burst arrives after the claimed slot's issue cycle.

Core dies must return a burst only for an accepted issue, never before its issue cycle (*a* ≥ *c*).
Four cases are not detected, because the TSV word carries no sequence tag and group 8 (valid, severity, SID) has no parity:

- a spurious burst, such as one whose SID lanes were corrupted, that reaches a SID's head slot at exactly its ``SID_LATENCY``;
- a spurious burst that claims a head slot (poisoned as ``TIMING``), followed by that slot's genuine burst, which then claims the next slot at that slot's exact ``SID_LATENCY``;
- a burst of a refused issue that arrives more than 255 cycles after its issue, later than any ``SID_LATENCY``, and reaches a new read's slot at exactly that slot's ``SID_LATENCY``;
- a burst of a refused issue that claims the slot of an issue accepted in the four cycles after it, when firmware has changed that SID's ``SID_LATENCY`` in between so that the claim matches it (see "Refusal hold-off").

Each leaves one slot with another read's data unpoisoned.

An accepted issue that finds all ``ROB_DEPTH`` slots allocated is refused: no slot is allocated, nothing is released for it, it is logged as ``REFUSED``, and hardware clears ``ENABLE`` of that pseudo-channel, so ``cmd_ready`` falls.
The core die still returns a burst for the refused issue, and the refusal hold-off below keeps that burst away from the slots of later reads.

Refusal hold-off
~~~~~~~~~~~~~~~~

Release 1.1 adds the hold-off. Release 1.0 lacks it, and there firmware must reset the core side after a refusal before it enables the pseudo-channel again.

When the issue of pseudo-channel *p* in cycle *c* is refused, ``cmd_ready[p]`` is low in every cycle from *c* + 5 to *c* + 260, whatever firmware writes meanwhile.
From cycle *c* + 261 on, ``cmd_ready[p]`` follows the rules of section ``cmd_ready`` again.
The register file sees the refusal in cycle *c* + 4, and ``PC_STATUS.HOLD_OFF[p]`` is set from cycle *c* + 4 to cycle *c* + 259, one cycle ahead of the low ``cmd_ready``.
A refusal during a hold-off starts the hold-off again from its own issue cycle, and clears ``ENABLE`` again when the register file sees it.
The ``ID`` register reads 0x5244_5002 in release 1.1 and 0x5244_5001 in release 1.0, so that firmware can tell whether the hold-off is present.

The length follows from the pipeline.
A burst that reaches the TSV pins in cycle *a* is looked up in its SID queue in cycle *a* + 2, and an issue in cycle *i* is appended to its queue in cycle *i* + 1.
A lookup sees the queue as it was before an append in the same cycle.
A burst of the refused issue arrives by cycle *c* + 255 when it comes at its SID's latency, because ``SID_LATENCY`` is at most 255, and is looked up by cycle *c* + 257.
So every issue from cycle *c* + 256 on is appended after that lookup, and the burst is dropped as ``UNEXPECTED`` or claims the slot of an earlier read of its SID (which the ``TIMING`` check then poisons).
The refusal reaches the register file four cycles after its issue (the partition's record flop and two stations in the top), so ``cmd_ready`` can fall at *c* + 5 at the earliest, and the shortest hold-off that works keeps it low from *c* + 5 to *c* + 255 (251 cycles).
The design keeps it low for 256 cycles, one 8-bit count, which is 5 cycles longer.

Issues in cycles *c* + 1 to *c* + 4 meet ``cmd_ready`` as it was before the refusal, and those accepted are appended before the burst of the refused issue can be looked up.
Such a burst that claims one of their slots arrives 1 to 4 cycles too early for that slot's ``SID_LATENCY`` and is poisoned as ``TIMING``.
This holds only while ``SID_LATENCY`` stays unchanged, so you must not write ``SID_LATENCY`` between a refusal and the end of its hold-off (in general, never while reads of that SID are in flight).

The outcome of writes and resets that meet a hold-off is as follows, for a single refusal unless the row says otherwise.
A write of ``PC_CFG`` "in cycle *n*" is one that takes effect in the register file in cycle *n*, so that ``ENABLE`` holds the written value from cycle *n* + 1.
Cycle *c* + 4, in which the register file sees the refusal and clears ``ENABLE``, is called the clear cycle below.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - Write of ``ENABLE`` = 1 in cycle *c* to *c* + 3, before the clear cycle
     - The hardware clear in cycle *c* + 4 overrides it, so ``ENABLE`` is 0 after the hold-off and ``cmd_ready`` stays low.
   * - Write of ``ENABLE`` = 1 in cycle *c* + 4, the clear cycle
     - The write wins over the hardware clear, so ``ENABLE`` stays set, and the hold-off starts as usual. ``cmd_ready`` rises in cycle *c* + 261 if the pseudo-channel has drained by then.
   * - Write of ``ENABLE`` = 1 in any cycle of the hold-off up to its last, *c* + 259
     - ``cmd_ready`` rises in cycle *c* + 261 if the pseudo-channel has drained by then.
   * - Write of ``ENABLE`` = 1 in cycle *c* + 260, the first after the hold-off
     - ``cmd_ready`` rises in cycle *c* + 262 if the pseudo-channel has drained by then.
   * - Write of ``ENABLE`` = 0 during the hold-off
     - ``ENABLE`` is cleared and ``cmd_ready`` stays low after the hold-off.
   * - A second refusal of pseudo-channel *p*, issued in cycle *c'* from *c* + 1 to *c* + 4
     - The hold-off ends in cycle *c'* + 259 instead, and ``cmd_ready`` is low up to cycle *c'* + 260. Its own clear in cycle *c'* + 4 overrides a write of ``ENABLE`` made before that cycle, and a write in cycle *c'* + 4 wins over it.
   * - Core reset during the hold-off
     - The hold-off ends with every other core-side register. ``cmd_ready`` stays low through the reset and the quiet period after it, as in section "Resets".
   * - Core reset that reaches the logic around the refusal, in cycle *c* - 1 to *c* + 3
     - Either outcome can occur, depending on where the reset falls. The refusal can be lost with the record and station flops, so that no hold-off, ``REFUSED`` record or ``ERROR_STATUS`` bit follows. Or, because a partition takes the reset one cycle after the top, its refusal record can reach the top after the reset, and the refusal is then logged and counted and starts a hold-off as usual.
   * - APB reset during the hold-off
     - No effect on the hold-off or on ``cmd_ready``.
   * - Issue in cycle *c* + 261, the first in which ``cmd_ready`` is high again
     - Accepted, as any issue in the first cycle in which ``cmd_ready`` is high.

Because a core reset clears the hold-off and can even drop a refusal before the register file sees it, and the quiet period lasts only 128 cycles, the hold-off does not protect a pseudo-channel across a core reset.
After every core reset, unless the core dies were reset too, keep ``ENABLE`` clear until 256 core cycles (214 ns) after ``RESET_STATUS.CORE_IN_RESET`` reads 0.

The hold-off lasts only 214 ns, so a read of ``PC_STATUS`` made in answer to the interrupt usually finds ``HOLD_OFF`` clear already, and a poll right after the refusal sees it set.
To recover from a refusal, read the ``REFUSED`` record from the log and find its cause, which is an RL above the legal range.
Wait until ``PC_STATUS`` shows the pseudo-channel drained and ``HOLD_OFF`` clear, write ``PC_CFG`` with ``ENABLE`` = 0 and a legal RL, read RL back, and then write ``ENABLE`` = 1.
A write of ``ENABLE`` = 1 during the hold-off is also safe, because ``cmd_ready`` cannot rise before the hold-off ends, but a second refusal can clear it again, and an RL written while the pseudo-channel is enabled or not drained is not taken.

Legal read latency
~~~~~~~~~~~~~~~~~~

RL is legal from 12 to ``ROB_DEPTH`` + 4 (68 as built).
At one issue per cycle, a slot is allocated for at most RL - 4 cycles, so a legal RL never refuses an issue.
``SID_LATENCY`` of a SID must be at most RL - 8 for its bursts to leave with data, and you program it from 2 to RL - 8.
The ``PC_CFG`` register takes RL values from 12 to 127: an RL above the legal range is accepted and can cause refusals.

``cmd_ready``
~~~~~~~~~~~~~

``cmd_ready[p]`` is high only when all of these hold:

- the core side is out of reset, and the quiet period of 128 cycles after its reset has ended;
- the map of pseudo-channel *p* is loaded;
- ``ENABLE`` of pseudo-channel *p* is set, and the pseudo-channel was drained (no slot allocated and no issue in flight) at some time since ``ENABLE`` last changed from 0 to 1;
- no refusal hold-off of pseudo-channel *p* is running (release 1.1).

So clearing ``ENABLE`` stops issues at once, while bursts are still accepted until every allocated slot is released.
Setting ``ENABLE`` again raises ``cmd_ready`` only once that drain is complete.
With ``ENABLE`` set, ``cmd_ready`` rises in cycle *d* - 1, where *d* is the release of the last allocated slot, or two cycles after the write of ``ENABLE`` if that is later.
Bursts are taken from cycle *r* + 133, and ``cmd_ready`` can be high from cycle *r* + 134, where ``core_rst_n`` rises in cycle *r*.
Bursts that arrive during the quiet period, or before the pseudo-channel's map is loaded, are dropped and counted in ``DROP_COUNT``, and are not logged.

An issue in the first cycle in which ``cmd_ready`` is high is accepted.

Error records
-------------

Each pseudo-channel offers at most one 64-bit record per cycle, which joins every event of that pseudo-channel in that cycle.
The record enters a 4-entry FIFO of its pseudo-channel.
A round-robin arbiter moves one record per cycle from the FIFOs into the active bank of the error log, starting its search at the pseudo-channel after the one it last served.
A record that finds its FIFO full, or reaches the arbiter while the active bank is full, is dropped and counted in ``LOG_DROPS``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:48
     - ``time``
     - Low 16 bits of a core-cycle counter that a core reset clears, taken as the record enters its FIFO. It lies within 16 cycles before or after the events' pin cycles, counting pin cycles from the cycle in which ``core_rst_n`` last rose. Records of one pseudo-channel are in time order, and records of different pseudo-channels follow the arbiter.
   * - 47:45
     - ``pc``
     - Pseudo-channel
   * - 44
     - ``REFUSED``
     - An issue was refused
   * - 43
     - ``MISSING``
     - A slot was released missing
   * - 42
     - ``UNEXPECTED``
     - A burst was dropped with an empty queue
   * - 41
     - ``LATE``
     - A burst was dropped as late
   * - 40
     - ``TIMING``
     - A claimed burst missed ``SID_LATENCY``
   * - 39
     - ``SEVERITY``
     - A claimed burst had a severity above 0
   * - 38
     - ``PARITY``
     - A claimed burst failed parity
   * - 37:32
     - ``release_slot``
     - Slot of the ``MISSING`` release, else 0
   * - 31:26
     - ``burst_slot``
     - Slot claimed by the burst of a ``TIMING``, ``SEVERITY`` or ``PARITY`` event, else 0
   * - 25:24
     - ``burst_sid``
     - SID of the burst of a ``LATE``, ``UNEXPECTED``, ``TIMING``, ``SEVERITY`` or ``PARITY`` event, else 0
   * - 23:22
     - ``severity``
     - Severity of the burst of a ``SEVERITY`` event, else 0
   * - 21:14
     - ``parity_groups``
     - Failing parity groups of a ``PARITY`` event, else 0
   * - 13:12
     - ``refused_sid``
     - SID of the ``REFUSED`` issue, else 0
   * - 11:0
     -
     - Zero

A burst dropped as ``LATE`` at *d* - 7 (a claim whose write is cancelled) carries ``LATE`` alone in its record, and counts in ``DROP_COUNT`` only, whatever its severity, parity or latency.

The error log is two banks of 256 records.
Hardware writes records into the active bank at increasing addresses from 0.
Firmware reads the other bank, and swaps the banks by writing ``LOG_CTRL.SWAP``.
The swap takes effect in one cycle: a record written in that cycle goes to the old bank, and later records go to the new one from address 0.
The old bank's record count is kept in ``LOG_STATUS.READY_COUNT``.
A read of the log (a write to ``LOG_RDADDR``) always reads the bank that is not active when the write takes effect, so a swap and a read are ordered by their APB order.

Registers
---------

The APB slave is APB3 with wait states.
Every register is 32 bits, at a word-aligned address, and bits not listed read 0 and ignore writes.
``RESET_STATUS`` and ``ID`` are held on the APB side.
Every other register is held on the core side, and the APB slave reaches it through a request and acknowledge handshake.
With the ``func`` clocks, an access to a core-side register takes 4 wait states.
The first access after an APB reset can take up to 7, if its setup phase starts at the first ``apb_clk`` edge after ``apb_rst_n`` rises, because the slave stays in reset until the fourth or fifth edge after that rise, or after a short reset waits for the acknowledge of an access that the reset cut off to fall.
These figures hold while four ``core_clk`` periods and the set-up of a synchronizer flop fit into one ``apb_clk`` period, and a slower ``core_clk`` adds wait states.
An access to a core-side register while the core side is in reset, or one during which the core reset arrives, ends with ``apb_pslverr`` high, and a read returns 0.
An access to an unmapped address ends with ``apb_pslverr`` high and changes nothing.
An access that the master holds through an APB reset after the slave has passed it to the core side also ends with ``apb_pslverr`` high (section "Resets").
A write to a read-only register ends without ``apb_pslverr`` and changes nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5244_5002
     - Design identifier of release 1.1 (0x5244_5001 in release 1.0)
   * - 0x004
     - ``RESET_STATUS``
     - RO, W1C
     - 0x0
     - [0] ``CORE_RESET``, set while the core side is in reset and sticky after it, cleared by writing 1; [1] ``CORE_IN_RESET``, live. A read that shows ``CORE_IN_RESET`` also shows ``CORE_RESET``.
   * - 0x010 + 4*p*
     - ``PC_CFG[p]``
     - RW
     - 0x0000_2800
     - [0] ``ENABLE``; [14:8] ``RL`` (reset 40)
   * - 0x030
     - ``SID_LATENCY``
     - RW
     - 0x0
     - [8s+7:8s] core-die latency of SID *s* in cycles; 0 (unprogrammed) poisons every burst of that SID that arrives after its issue cycle
   * - 0x034
     - ``IRQ_ENABLE``
     - RW
     - 0x0
     - [7:0] per pseudo-channel; [8] log full; [9] log drop
   * - 0x038
     - ``ERROR_STATUS``
     - RO, W1C
     - 0x0
     - [7:0] a record of that pseudo-channel was formed; [8] the active bank became full; [9] a record was dropped; [23:16] a refusal in that pseudo-channel
   * - 0x040
     - ``PC_STATUS``
     - RO
     - 0x0000_FF00
     - [7:0] map loaded; [15:8] drained (no slot allocated); [23:16] ``cmd_ready``; [31:24] ``HOLD_OFF``, a refusal hold-off is running (release 1.1, reads 0 in release 1.0)
   * - 0x044
     - ``LOG_CTRL``
     - RW
     - 0x0
     - write [0] ``SWAP`` (1 swaps, reads as the active bank number)
   * - 0x048
     - ``LOG_STATUS``
     - RO
     - 0x0
     - [8:0] ``READY_COUNT``, records in the bank that is not active; [24:16] ``ACTIVE_COUNT``
   * - 0x04C
     - ``LOG_RDADDR``
     - RW
     - 0x0
     - [7:0] a write reads that record of the bank that is not active into ``LOG_RDATA``
   * - 0x050
     - ``LOG_RDATA_LO``
     - RO
     - 0x0
     - Bits 31:0 of the record last read
   * - 0x054
     - ``LOG_RDATA_HI``
     - RO
     - 0x0
     - Bits 63:32 of the record last read
   * - 0x058
     - ``LOG_DROPS``
     - RO, write clears
     - 0x0
     - [15:0] records dropped, saturating
   * - 0x080 + 16*p*
     - ``ERROR_COUNT[p]``
     - RO, write clears
     - 0x0
     - [15:0] claimed bursts with ``PARITY``, ``SEVERITY`` or ``TIMING``, saturating
   * - 0x084 + 16*p*
     - ``MISSING_COUNT[p]``
     - RO, write clears
     - 0x0
     - [15:0] missing releases, saturating
   * - 0x088 + 16*p*
     - ``DROP_COUNT[p]``
     - RO, write clears
     - 0x0
     - [15:0] issues dropped while ``cmd_ready`` was low, bursts dropped before the map was loaded or in the quiet period, ``LATE``, ``UNEXPECTED`` and ``REFUSED``, saturating
   * - 0x08C + 16*p*
     - ``RELEASE_COUNT[p]``
     - RO, write clears
     - 0x0
     - [15:0] bursts released with data, saturating

A counter or an ``ERROR_STATUS`` bit takes an event within 16 cycles of its pin cycle.
A counter that counts an event in the cycle in which firmware clears it ends at 0 (the clear wins).
A W1C write and a new event on the same status bit in one cycle leave the bit set (the event wins).
A write to ``PC_CFG[p]`` takes its ``RL`` field only if the pseudo-channel was disabled and drained before the write and the value is 12 or more; otherwise ``RL`` keeps its value, the ``ENABLE`` field still takes effect, and no error is signalled, so firmware reads ``RL`` back to confirm.
A hardware clear of ``ENABLE`` after a refusal and a firmware write of ``PC_CFG`` in one cycle leave the firmware's value.
A write of ``LOG_CTRL`` with ``SWAP`` while ``ACTIVE_COUNT`` is 0 still swaps.

``irq_error`` is high while any bit of ``ERROR_STATUS[9:0]`` is set together with its ``IRQ_ENABLE`` bit, or any bit of ``ERROR_STATUS[23:16]`` is set.
It follows ``ERROR_STATUS`` and ``IRQ_ENABLE`` within 4 ``apb_clk`` cycles.

Resets
------

Both resets are asserted asynchronously and released through synchronizers in their own domains.
Each synchronizer keeps an asynchronously cleared pair of flops to catch a short pulse, followed by two ordinary flops, so that the assertion too reaches the logic only at a clock edge of its own domain.

A core reset alone returns every core-side register to its reset value (every pseudo-channel disabled and ``cmd_ready`` low), clears the reorder buffers, the maps, the error-log state and the counters, and sets ``RESET_STATUS.CORE_RESET``.
When ``core_rst_n`` falls in cycle *x*, releases due up to cycle *x* + 4 still leave, ``phy_valid`` is low from cycle *x* + 5 and ``cmd_ready`` from cycle *x* + 4.
Bursts and issues during the reset and its quiet period are dropped.
Records, counts and status bits of events in the last cycles before a core reset reaches the logic can be lost, or, after a short reset, appear after it with a time near 0.
APB accesses to core-side registers meanwhile end with ``apb_pslverr``, and the first one after the reset ends sees the reset values.

An APB reset alone resets only the APB slave, ``RESET_STATUS``, ``irq_error`` and the APB side of the handshakes.
Core-side traffic and registers continue untouched.
While the APB reset holds the slave, it completes no access.
The reset reaches the slave at the second ``apb_clk`` edge after ``apb_rst_n`` falls.
An access to a core-side register that the slave has passed to the core side by then, which is the case for an access whose setup phase lies in the cycle in which ``apb_rst_n`` falls or earlier, is not passed on again.
If the master holds such an access through the reset, it ends with ``apb_pslverr`` as soon as the slave leaves reset, with read data 0, and its write has taken effect once or not at all.
Every other access that the master holds through the reset completes normally after it, with its one effect.
Whether the write of an access that the master abandons during the reset took effect is not defined.
An APB reset clears ``CORE_RESET`` unless the core side is still in reset, as the APB side sees it through its synchronizer, when the APB reset ends.

Partition ports
---------------

``rdp_channel`` serves two pseudo-channels (local index *q*, 0 or 1) and is clocked by its ``core_clk`` pin.
Its signal pins are on its north edge (``tsv_lane``) and its south edge (everything else).
Every input is driven by a flop in the top, and every output is driven by a flop inside the partition.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock, from the top's clock trunk
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, already synchronized and registered in the top
   * - ``tsv_lane``
     - in
     - 556
     - Physical TSV lanes, 278 per pseudo-channel, through the top's north-strip buffers in the same cycle
   * - ``map_valid``
     - in
     - 1
     - Load ``map_value`` into the map of pseudo-channel ``map_sel``
   * - ``map_sel``
     - in
     - 1
     - Local pseudo-channel of the map
   * - ``map_value``
     - in
     - 54
     - Nine 6-bit group values
   * - ``burst_open``
     - in
     - 2
     - Bursts are accepted (quiet period over and map loaded)
   * - ``cmd_valid``
     - in
     - 2
     - Accepted issue, one cycle after the top captured it
   * - ``cmd_sid``
     - in
     - 4
     - SID of the issue
   * - ``cfg_rl``
     - in
     - 14
     - RL, 7 bits per pseudo-channel, changed only while drained
   * - ``cfg_sid_latency``
     - in
     - 32
     - ``SID_LATENCY``
   * - ``phy_valid``, ``phy_data``, ``phy_poison``, ``phy_severity``, ``phy_parity_error``, ``phy_missing``
     - out
     - 2, 512, 2, 4, 2, 2
     - Released bursts, one cycle before the top's output stage
   * - ``busy``
     - out
     - 2
     - A slot is allocated. It falls two cycles before the partition's ``phy_valid`` of the last allocated slot.
   * - ``burst_dropped``
     - out
     - 2
     - A burst was dropped because ``burst_open`` was low
   * - ``rec_valid``
     - out
     - 2
     - A record is offered
   * - ``rec_data``
     - out
     - 90
     - Record bits 44:0 (flags and fields, without ``time`` and ``pc``), 45 per pseudo-channel
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - Scan chains, ``scan_out`` tied low in the RTL

The top only buffers ``tsv_lane`` in its north strip, and the partition captures it in its north rows with no logic ahead of the flops.
The top captures ``cmd_*`` at its south edge, so the partition's ``cmd_*`` pins are one cycle behind the top's pins.
The top's output stage adds one cycle after the partition's ``phy_*`` pins.
The latencies at the top's pins above include these stations.

Port drivers and loads
----------------------

Every top input is driven by a ``BUFx4_ASAP7_75t_R`` outside the block, and every top output drives 4 fF, which stands for the PHY serializer's input and the short wire to it.
``core_clk`` and ``apb_clk`` are driven the same way.
