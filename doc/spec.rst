Rottnest-RSC specification
==========================

Rottnest-RSC is the receive segment coalescing engine for one 200 Gb/s port
of the NIC. It takes received frames from the steering stage on a 256-bit
stream, merges in-sequence TCP segments of up to 192 open flows (256 in the four-way
derivative) into host buffers, writes those buffers into host memory over the host fabric, and posts
one 128-bit completion for every buffer it closes. Frames that cannot be merged
are written whole to a buffer of their own. The block is one flat ASAP7 hard
macro, placed twice on the NIC.

The port list and the rules that you see at each interface are in the
interface specification. This document gives the function, the pipeline, the
memories and the physical plan.

The RTL was frozen at commit 5be3023, after the first pass through the back
end, and changed since at 865b7da, 75e0503 and a393f80: the SEL stage's
registered compares (a setup report), the guarded way reads (review row R26),
the always-1 register bits (the rtl comparison), and the CHK stage's append
limits as single compares with the SEL stage's flags taken one edge early (a
setup report: run r12 missed by 21.7 ps at SS on 143 endpoints). It changed
again at fe34b84, 758101e and da27c9f for failing bench runs: the register port after a
cfg reset, the frame tracker through resets, one buffer size per frame, the
room for a close, the completion queue and the first writes of the write
budget's listed mix. A later RTL change needs a
reason from a report, a review or a failing test, which its commit message
quotes.

Clocks and resets
-----------------

=============  ============================  ==============  ================
Clock port     Frequency                     Reset port      Domain
=============  ============================  ==============  ================
``core_clk``   937.5 MHz (1.0667 ns)         ``core_rst_n``  stream, context store, packer, flush, write side of the crossings
``dma_clk``    1.0 GHz, asynchronous         ``dma_rst_n``   host fabric ports, read side of the crossings
``cfg_clk``    125 MHz, asynchronous         ``cfg_rst_n``   register port and register file
``scan_clk``   100 MHz, scan shift only      none            every register while ``scan_mode`` is high
=============  ============================  ==============  ================

The core clock is 1.2 times the 781.25 MHz that 200 Gb/s needs on 256 bits.
The margin covers short frames, because a 65-byte frame occupies three beats.

Each functional clock passes a clock mux (``rsc_clk_mux``) at its root, which
selects ``scan_clk`` while ``scan_mode`` is high. In functional mode
``scan_mode`` and ``scan_en`` are held low.

Every reset is active low. It is asserted asynchronously into a reset
synchronizer (``rsc_rst_sync``, two flip-flops with asynchronous clear) and
released on a clock edge. The synchronizer output then passes two plain
flip-flops of the same domain, and only the second of these drives the
synchronous resets of the domain. Assertion therefore reaches every other
flip-flop on a clock edge, so that no register of a live interface clears
between edges. No ASAP7 scan flip-flop has an asynchronous reset, so every
register apart from the reset synchronizers uses a synchronous reset.

Crossing resets
~~~~~~~~~~~~~~~

A reset of the core or the host-fabric domain empties the write FIFO, the
completion FIFO and the free-buffer FIFO on both sides. Each domain ``X`` keeps
a hold flag that sets when its own reset asserts and clears only when its own
reset has been released and the other domain ``Y`` has been seen in crossing
reset. The crossing logic of ``X`` is in reset while its hold flag is set or
the other domain's hold flag, synchronized into ``X``, is set. The pointers of
a crossing clear only while both sides are in crossing reset, as seen by each
side through a synchronizer. Neither side leaves crossing reset before both
pointers are zero, so a Gray pointer never jumps, and a reset pulse of any
length completes the exchange.

The register handshake between ``cfg_clk`` and ``core_clk`` uses the same
scheme. After the core domain leaves reset it requests the settings from the
register file and accepts no frame until they have arrived.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The internal hold flags stretch every reset over the handshakes that it must
clear, so the external pulse only has to be long enough to be captured and
for its own domain to clear its pipeline with the clock running:

===============  ===========================  ========================================
Reset            Minimum low time             Time until the domain accepts transfers
===============  ===========================  ========================================
``core_rst_n``   4 ``core_clk`` cycles        settings transfer and crossing exchange, at most 12 ``cfg_clk`` cycles after release
``dma_rst_n``    4 ``dma_clk`` cycles         crossing exchange, at most 8 ``dma_clk`` plus 8 ``core_clk`` cycles after release
``cfg_rst_n``    4 ``cfg_clk`` cycles         crossing exchange, at most 8 ``cfg_clk`` cycles after release
===============  ===========================  ========================================

The longest path is the core reset. Its release passes the reset synchronizer
and the two plain stages (4 core cycles), a settings request into the cfg
domain (3 cfg cycles), one register file read, and the settings transfer back
(3 core cycles). The table rounds this up to 12 cfg cycles (96 ns). After a
cfg reset the register port registers requests from the fourth cfg cycle, but
holds them until the cfg side's own crossing exchange has completed: the
synchronizer and the two plain stages (4 cfg cycles), then two settle edges
and the hold flag (3 cfg cycles). The table allows one edge more for a
release that the synchronizer takes late. Where resets overlap, or are
released at different times, each time counts from the last release.

What a reset of one domain alone does:

- ``core_rst_n``: every open flow is lost, together with the buffers that the
  engine holds for them and any free buffers not yet used. Frames on the MAC
  stream are discarded until the core domain is ready. A frame that is in
  progress when the core becomes ready is discarded up to and including its
  last beat. Counters clear. The host side drops the write and completion
  entries that it holds, including an unaccepted ``wr_valid``.
- ``dma_rst_n``: the host side of all three crossings clears, which empties
  them on both sides. Frames on the MAC stream are discarded while the
  crossing is in reset, as during a core reset. Frames discarded then are not
  counted, and counters keep counting. The core domain enters the crossing
  reset at most 3 ``dma_clk`` edges plus 3 ``core_clk`` edges after
  ``dma_rst_n`` falls, so a frame whose first beat is captured before then is
  counted in ``RX_FRAMES`` and lost with the reset.
  Open flows would stay open, but their
  buffers may now lack writes, so the core domain discards every open flow
  and every free buffer when it sees the host side in reset, as for a core
  reset, and closes nothing into the emptied FIFOs.
- ``cfg_rst_n``: the register file returns to its reset values and transfers
  them to the core domain. The core holds them within 10 ``cfg_clk`` cycles of
  the release. The core keeps running with ``STATUS.CORE_READY`` set, and
  counters keep counting.

A hold flag clears after two edges at which both sides are in crossing reset
and every pointer of the crossing, its own and the other side's, is zero. After
the cfg and core exchange completes, the register file sends every setting to
the core, and that transfer is the core's settings request. Counter reads take
a snapshot of the addressed counter only.

Frames
------

The stream carries one frame as contiguous beats, with byte 0 of the frame in
byte lane 0 of its first beat. A beat is a first beat if the previous beat
carried ``rx_tlast``. Every beat but the last has all 32 bits of ``rx_tkeep``
set. The last beat has ``rx_tkeep`` set from lane 0 upwards without a gap. The
sideband (``rx_flow_id``, ``rx_l3_offset``, ``rx_l4_offset``) is read on the
first beat only.

The frame tracker follows the stream in every cycle, also while the core
domain is in reset or waiting for its settings. While the core's own reset
(``core_rst_n`` after its synchronizer) is high, it takes every cycle with
``rx_tvalid`` low and every beat with ``rx_tlast`` as the end of a frame, and
every other beat as part of one. From the release of that reset on, through
the crossing exchange and the wait for the settings, it follows frames as in
operation, so a gap does not end a frame. Beats that arrive before the core
is ready are discarded without being counted. After a core or a host fabric
reset, a frame that is in progress when the core becomes ready is therefore
discarded up to and including its last beat, gaps included, and a frame whose
first beat arrives in the first cycle after the core is ready is accepted if
no frame is in progress then. A cfg reset alone does not interrupt the
stream.

The tracker cannot tell a gap from the end of a frame while the core's own
reset is high. A gap inside a frame at that time is taken as the frame's end,
but the beats after it are still followed to ``rx_tlast`` and discarded, because
the core is ready only well after that reset ends. Only a gap that starts
while the core's own reset is high and lasts until the core is ready makes
the beats after it a new frame. The steering stage's duty to send the beats
of a frame in consecutive cycles rules that case out.

An IP frame is one whose L3 offset is 14, 18 or 22 and whose EtherType and
IP version agree (0x0800 and 4, or 0x86DD and 6). Every other frame is measured
by ``rx_tkeep`` and ``rx_tlast`` alone.

Integrity
~~~~~~~~~

A frame is dropped whole, counted in ``DROP_BAD``, and leaves every flow as it
was (closes that it caused stay final, see Undo) if any of these holds:

- it has one beat only (a runt of at most 32 bytes);
- a beat other than the last has a clear ``rx_tkeep`` bit, or the last beat's
  ``rx_tkeep`` has a hole;
- ``rx_tvalid`` falls before ``rx_tlast`` (the beats after the gap belong to
  the same frame and are discarded with it);
- it is an IP frame whose received length is less than the L3 offset plus the
  IP length (total length for IPv4, 40 plus payload length for IPv6).

Integrity is known at the last beat, or earlier at a ``rx_tkeep`` hole or a
gap, and the remaining beats up to ``rx_tlast`` are then discarded. The last
beat must have lane 0 set. A runt is known from ``rx_tlast`` on its first beat
and takes no lookup. The received length is the byte count given by
``rx_tkeep``.

Coalescing candidates
~~~~~~~~~~~~~~~~~~~~~

A frame is a coalescing candidate when all of these hold, read at fixed
places relative to the L3 offset:

- ``CTRL.COALESCE`` is set;
- ``rx_l3_offset`` is 14, 18 or 22 (Ethernet II with zero, one or two VLAN
  tags), and the two bytes before it hold 0x0800 with an IPv4 header or
  0x86DD with an IPv6 header;
- IPv4: version 4, header length 5 (no options), the more-fragments flag and
  the fragment offset zero, protocol 6. IPv6: version 6, next header 6;
- ``rx_l4_offset`` equals the L3 offset plus 20 (IPv4) or 40 (IPv6);
- the TCP data offset is 5, or 8 with the bytes 0x01 0x01 0x08 0x0A at L4
  offset 20 (two NOPs and the timestamp option, the only option layout
  accepted);
- the TCP flags hold ACK and nothing but ACK and PSH, and the reserved bits
  and NS beside the data offset are zero;
- the TCP payload is at least one byte long, where the payload length is the
  IP length less the IP and TCP headers;
- L3 offset plus IP length is at most the buffer size.

The header of a candidate ends within its first 94 bytes, so the first three
beats hold every field. The offsets outside the accepted set, other option
layouts and extension headers are legal frames that simply pass through. The
block reads no field at ``rx_l4_offset`` itself: a value that disagrees with the
IP header makes the frame a non-candidate.

The flow is identified by ``rx_flow_id`` alone. Its low 6 bits select the set
and its upper 18 bits form the tag. The steering stage must give two TCP
connections that are open at the same time different flow IDs.

Units
-----

===================  ============================================================
Module               Work
===================  ============================================================
``rsc``              top: clock muxes, reset synchronizers, unit instances
``rsc_rx_parse``     port registers, frame tracking and integrity, three-beat header window, field extraction, candidate checks
``rsc_ctx``          tag and state macros, valid, age and pseudo-LRU bits, lookup, way select, write-back buffer and bypass, undo, timeout scan slot
``rsc_seg_check``    sequence, timestamp and limit checks against the flow state, next state, the decision, room and buffer checks
``rsc_packer``       payload delay line, byte rotator, stitching, write entries, elastic merge stage, entry and completion ordering
``rsc_flush``        close entries (rewrite and marker-only), completion build, timeout tick and age scan
``rsc_wr_cdc``       write FIFO over six two-clock macros, Gray pointers, rewrite expansion, three-entry host output buffer, marker credits
``rsc_flop_fifo``    completion FIFO (16 x 128, core to dma) and free-buffer FIFO (16 x 52, dma to core)
``rsc_regs``         register file and register port in ``cfg_clk``
``rsc_cfg_cdc``      settings transfer into ``core_clk`` and counter reads out of it
wrappers             ``rsc_sram_sp``, ``rsc_sram_2c``, ``rsc_clk_gate``, ``rsc_clk_mux``, ``rsc_sync``, ``rsc_rst_sync``
===================  ============================================================

Pipeline
--------

Cycle 0 is the edge at which the first beat of a frame is captured in the port
registers.

======  ======  ==============================================================
Cycle   Stage   Work
======  ======  ==============================================================
0       P0      beat 0 and sideband in port registers
1       TAG     beat 1 captured; the tag macros of every way read the set at this edge; fields of beat 0 extracted
1-2             tag compares into registered hit bits
2       RD      beat 2 captured; the state macros of every way read the set at this edge; fields of beats 1 and 2 extracted
2-3     SEL     write-back entries of the same set replace tag, valid bit and state of their way; hit decision and way select into the context register
3-4     CHK     checks, next state, room and buffer checks, the decision into the write-back buffer and to the packer and flush unit
4-7     PACK    host address and rotation, byte rotate, stitch, write entries
7       WR      the first entry of the operation is due at the write FIFO
======  ======  ==============================================================

The elastic stage may delay an entry by two cycles, so the first write of a
frame enters the write FIFO no later than cycle 9. An assertion in the packer
checks this for every frame of every bench run.

Context store
-------------

The store holds ``WAYS`` x 64 flows. At level ``rsc`` ``WAYS`` is 3, chosen
at the first synthesis because it comes nearer the planned cell count than 4
(run record r01), so the store holds 192 flows. The four-way derivative,
level ``rsc4``, is the same RTL with ``WAYS`` at 4 and holds 256 flows in 14
macros. Its design file defines ``RSC_FOUR_WAYS``, which sets ``CTX_WAYS`` in
``rsc_pkg`` and with it the top's default ``WAYS``, so neither level
overrides a parameter. Way ``w`` has its own tag macro
(``fakeram7_64x28``, 18 tag bits, the other 10 bits written as zero) and state
macro (``fakeram7_64x256``). Valid bits, 2-bit age counters and the pseudo-LRU
bits of each set are flip-flops, so a reset clears the table in one cycle and
the random contents of the macros after power-up are never used.

State word
~~~~~~~~~~

========  =====  ============================================================
Bits      Width  Field
========  =====  ============================================================
31:0      32     expected sequence number (sequence plus payload length of the last segment)
63:32     32     latest ACK number
79:64     16     latest window
111:80    32     latest TSval
143:112   32     latest TSecr
195:144   52     buffer address bits 63 to 12
211:196   16     payload byte count in the buffer
227:212   16     segment count
243:228   16     checksum sum: one's complement sum of the inverted first IPv4 checksum and the inverted first total length
245:244   2      VLAN tag count of the first header (L3 offset 14, 18 or 22)
246       1      IPv6
247       1      timestamp option present
248       1      PSH seen
250:249   2      ECN bits of the first header
255:251   5      zero
========  =====  ============================================================

The header length of a buffer is the L3 offset plus 20 or 40 plus 20 or 32.
The buffer's length is the header length plus the byte count.

Lookup and bypass
~~~~~~~~~~~~~~~~~

Lookups are at least two cycles apart, because every accepted frame has at
least two beats. The write-back buffer holds two entries (set, way, tag, valid,
state). An entry is written at the end of CHK and drains into the tag and state
macros on any edge at which no lookup reads that macro. The valid, age and
pseudo-LRU flip-flops change at the edge at which the entry is written.

In SEL, every write-back entry of the same set replaces its way's tag, valid
bit and state before the hit decision, youngest last. The bypass works by set
and way, never by flow ID, so a way that was just given to another flow is never
hit with its old tag. Tag compares are registered before the state arrives, so
SEL is one override and one way mux behind the state macro's output. The set's
valid and pseudo-LRU flags are registered at the edge that starts SEL, with
that edge's updates to them applied, so no 64-way select of the flag registers
stands in SEL either.

An entry drains its tag and its state separately, each in entry order, and
its state is never written before its tag. It leaves the buffer when its state
is written. This keeps the buffer at two entries even when a cancelled flush
and a segment take neighbouring edges. A close that leaves the way empty (a
flush, or a pass that closes a hit) writes no entry and only clears the valid
bit.

Allocation
~~~~~~~~~~

A miss that opens a buffer takes the lowest-numbered invalid way of the set.
With every way valid it takes the pseudo-LRU victim, and the victim's flow is
closed in the same operation (cause eviction).

Pseudo-LRU is a binary tree per set. With four ways, bit 0 picks the pair
(0: ways 0 and 1, 1: ways 2 and 3), bit 1 picks within the first pair (0: way
0, 1: way 1) and bit 2 within the second (0: way 2, 1: way 3). With three ways,
bit 0 picks way 0 (0) or the pair of ways 1 and 2 (1), and bit 1 picks within
the pair (0: way 1, 1: way 2). Every open or append of a way sets the bits on
its path to point away from it. Closes leave the bits alone. Two misses in a
row therefore never pick the same way.

Undo
~~~~

The decision is written back at CHK, which for a frame of four beats or more
can come before its integrity is known. A frame whose failure shows in its
first three cycles (a hole in beats 0 to 2, or ``rx_tvalid`` low before its
third beat) is dropped at CHK and closes nothing, whatever its length. A
failure that shows later, also at the last beat of a four-beat frame, is found
after CHK. If a frame fails after CHK, the block undoes its open or append at
the last beat, before the next frame's SEL. An append restores the flow's
previous state, and an open leaves the way invalid and keeps the unused buffer
for the next buffer that is taken. A close issued at CHK (the flow's own or an
eviction) is final and is never undone, so a flow that has been completed is
never hit again. An undone append restores the age that the flow had at its
CHK, so a tick during the failing frame is not counted and the flow can expire
one period later. Pseudo-LRU bits are not restored. Writes already issued for
the failed frame lie beyond the reported length of any buffer, or in a buffer
that is reused from offset 0, so the host never reads them.

Timeouts
~~~~~~~~

A tick occurs every ``TIMEOUT`` x 256 core cycles. ``TIMEOUT`` 0 or
``CTRL.TIMEOUT_EN`` clear holds the tick counter at 0 and stops the ticks and
the scan, so expired flows then stay open. A write of ``TIMEOUT`` keeps the
tick counter running, so the next tick comes within one period of the new
value. Each tick increments every valid flow's age, saturating at 3. An open
or append sets the age to 0. A flow whose age is 2 or more has expired. A flow
idle for more than two tick periods has therefore expired, and one idle for
less than one has not (see Undo for an undone append).

The scan walks the sets in order, one per cycle, and stops at a set with an
expired flow until a flush operation for that way has been issued. A flush
takes a lookup slot at which the port registers hold neither a first beat now
nor in the previous cycle, and it is cancelled at CHK if the next cycle
brings a first beat, so every segment lookup keeps its two-edge spacing. CHK
tests expiry again on the bypassed valid bit and age, so a flow that was
touched in between is not closed. On an idle link the scan reaches every set
within 128 cycles of a tick. Under a continuous stream of two-beat frames there
is no slot, and timeouts wait. Every middle beat of a frame of four beats or
more gives one slot. The scan has one flush in flight at a time, and it skips
the way of a frame whose integrity is still pending.

Decisions
---------

Every accepted frame and every flush operation gets one decision at CHK:

============  ================================================================
Action        Taken when
============  ================================================================
append        candidate hits an open flow, sequence equals the expected sequence, and the flow's layout (VLAN count, IP version, timestamp) and ECN bits match, the TSval is not older, and the append stays within both limits below
open          candidate misses, or it hit a flow that this operation closes; a fresh buffer is taken and the whole frame is written at offset 0
pass          the frame is not a candidate; if it hits an open flow, that flow is closed first; the whole frame is written to a fresh buffer and completed at once
drop          integrity, buffer, room or completion checks fail (see Losses)
============  ================================================================

A candidate that hits a flow and is not appended closes the flow, and then
opens a fresh buffer in the same way. TSval is compared in serial number
arithmetic: it is older if TSval minus the stored TSval, as a signed 32-bit
number, is negative.

Limits on an append:

- the rewritten IP length stays at most 65,535: for IPv4, 20 plus the TCP
  header length plus the new byte count; for IPv6, the TCP header length plus
  the new byte count;
- the buffer's new length (header length plus new byte count) stays at most
  the buffer size.

For a candidate, 20 (IPv4) plus the TCP header length plus the frame's payload
is the frame's IP length, and the header length plus the payload is the frame
length. So the first limit holds when the stored byte count is at most 65,535
less the IP length, and the second when it is at most the buffer room: the
buffer size less the frame length, which the parser registers with the header
one cycle before CHK, from the buffer size that it takes with the header. Each
limit is one compare of two registers.

When several causes apply to a candidate that hits, the first of out of
order, ineligible, length and full is reported. A non-candidate that hits is
always ineligible. With 64 KB buffers the buffer's end comes before the IP
length limit, so an append that passes both is closed as length.

Close causes
~~~~~~~~~~~~

=====  ============  ========================================================
Code   Name          Cause
=====  ============  ========================================================
0      timeout       the flow expired (flush operation)
1      out of order  a candidate of the flow with another sequence number
2      ineligible    a frame of the flow that cannot be appended for any other reason: flags, options, layout, ECN, TSval, or a non-candidate frame of the flow
3      length        the append would take the rewritten IP length past 65,535
4      full          the append would pass the buffer's end
5      eviction      the flow's way was taken by a miss
6      single        a frame passed through as a single-segment buffer
=====  ============  ========================================================

Writes
------

Buffers
~~~~~~~

The host supplies buffers on ``buf_``. Each is ``2**BUF_SIZE.LOG2`` bytes long
(4 KB to 64 KB) and 4 KB aligned. A buffer is used at the ``BUF_SIZE`` in
force when it is taken, so every buffer must be at least each ``BUF_SIZE``
that is set while it waits in the free-buffer FIFO. The engine takes buffers
in the order in which they were supplied, one for each open and each pass,
except that a buffer left unused by an undone open, or by a pass dropped at
its end, is taken first by the next open or pass. No write ever falls outside
the buffer that it belongs to.

An open writes its frame at offset 0, up to the L3 offset plus the IP length,
so Ethernet padding does not reach the buffer. An append writes its payload at
offset header length plus byte count. A pass writes the frame as received, up
to the buffer size. Bytes of a pass at or beyond the buffer's end are not
written, and its completion reports the buffer size as its length with the
error flag set. No flow is left open on such a frame.

Host writes are 32-byte aligned with 32 byte enables. Byte ``i`` of
``wr_data`` goes to address ``wr_addr + i`` when ``wr_strb[i]`` is set. Header
fields keep network byte order.

Close rewrite
~~~~~~~~~~~~~

A buffer of two or more segments is closed with a rewrite of its first
header: the IP length (IPv4 total length or IPv6 payload length), the IPv4
header checksum, the ACK number, the window, the PSH flag (the flags byte is
rewritten as ACK, plus PSH if any segment carried it) and, with the timestamp
option, TSval and TSecr, all taken from the latest segment. The checksum is
corrected incrementally: at open the state keeps ``~HC + ~m`` in one's
complement arithmetic, where ``HC`` is the first checksum and ``m`` the first
total length, and at close the new checksum is ``~(stored + m')`` with ``m'``
the rewritten total length. A buffer of one segment needs no rewrite.

The TCP checksum of a coalesced buffer is the first segment's and is not valid
for the merged payload. The host must not rely on it (see the integration
notes).

Write FIFO entries
~~~~~~~~~~~~~~~~~~

The write FIFO has 64 entries of 384 bits over six ``fakeregfile_64x64``
macros. Macros 0 to 3 hold bits 255 to 0, macros 4 and 5 bits 383 to 256.

=========  ========================================================================
Bits       Payload write entry
=========  ========================================================================
255:0      data
287:256    byte enables
346:288    host address bits 63 to 5
=========  ========================================================================

=========  ========================================================================
Bits       Rewrite entry
=========  ========================================================================
15:0       new IP length
31:16      new IPv4 checksum
63:32      ACK number
79:64      window
87:80      flags byte
119:88     TSval
151:120    TSecr
203:152    buffer address bits 63 to 12
205:204    VLAN tag count
206        IPv6
207        timestamp option present
=========  ========================================================================

Command bits common to all kinds: bits 349:348 give the kind (0 payload write,
1 rewrite, 2 marker only), bit 350 the marker and bit 351 the second marker.
Bits 383 to 352 are zero.

A rewrite entry is expanded by the host side into the host writes of the
32-byte windows that hold a rewritten field, two or three of buffer bytes 0 to
95, each with byte enables on the rewritten bytes only. For IPv6 the checksum
field of the entry and the stored checksum sum are zero. A marker-only entry causes no host write.

Order and completions
~~~~~~~~~~~~~~~~~~~~~

A completion must never reach the host before the last write of its buffer.
The last entry of every buffer carries a marker: the last payload write of a
pass, the rewrite entry of a buffer of two or more segments, or a marker-only
entry for a buffer of one segment. A marker-only close is not sent alone when
a write entry follows in the same or the next cycle: it rides on that entry as
its second marker. The host side counts one credit for each marker, second
markers first, when the entry's last host write has been accepted on ``wr_``
(or, for a marker-only entry, when it is consumed), and releases one
completion on ``cpl_`` for each credit, in the order of the markers.

The elastic stage holds two entries in front of the write FIFO's input
register. A lone marker-only entry that enters it empty waits one cycle for a
write to ride on.

Entries of one operation are issued in this order: its close entry, then the
frame's writes. Where the close entry would wait behind other entries, the
first write of an open may go ahead of the close of the buffer that it
replaces in the same way, so that the close and not the first write takes the
delay. Such a close then waits for room in the stage, behind the writes of
the open and of any frame after it, and a pass is taken only where no close
is left waiting (see Losses). A close entry for the buffer that is still being
written (a timeout in the middle of that buffer's long last frame) waits for
that buffer's last write and is issued with it. The close entry therefore
follows every write of the buffer it closes, and a pass of a flow completes
after that flow's close. Completions of different flows follow the order of
their markers.

Completion format
~~~~~~~~~~~~~~~~~

==========  =====  ==========================================================
Bits        Width  Field
==========  =====  ==========================================================
51:0        52     buffer address bits 63 to 12
68:52       17     length in bytes
84:69       16     segment count (1 for a pass)
108:85      24     flow ID
111:109     3      close cause
112         1      error: a payload write of the buffer was dropped, or a pass was cut at the buffer's end
119:113     7      header length of the first frame (0 for a pass)
127:120     8      zero
==========  =====  ==========================================================

Losses
~~~~~~

At CHK the operation reserves the entries that must never be lost, counting
those that are reserved but not yet pushed:

- one write FIFO entry for its close entry, and one for the marked last write
  of a pass;
- one completion FIFO entry for a close and one for a pass;
- a free buffer for an open or a pass;
- room in the elastic stage for its close entry, with one entry more where
  the frame opens a buffer in the way that it closes, because the open's first
  write can then pass the close;
- for a pass, no close entry of an earlier operation still waiting once the
  next operation arrives, because the pass completes with its last write and
  that close may be its own flow's.

If any of these is short, and only then, the frame is dropped whole and counted
(``DROP_NOBUF`` when a buffer is missing, else ``DROP_NOROOM``), and no flow
changes, not even the flow it would have closed. A frame is counted in
``APPENDED``, ``OPENED``, ``PASSED`` or a drop counter only once its integrity
is known, so a frame that fails counts in ``RX_FRAMES`` and ``DROP_BAD``
alone. Evictions and timeouts count at CHK. A flush operation that is
short of room is not issued and is retried by the scan.

Payload writes take unreserved room, and always leave two entries free for a
decision that arrives in the same cycle. A payload write that finds no room is
dropped, and the completion of its buffer carries the error flag. The engine
keeps one error bit per way for this, cleared when the way opens a buffer and
read when the close entry of that buffer is issued. Markers, rewrites and the
last write of a pass are never dropped.

Write budget
~~~~~~~~~~~~

The write FIFO takes one entry per core cycle and the host side issues one
host write per ``dma_clk`` cycle. At 200 Gb/s with at least 20 bytes between
frames, a frame of ``L`` bytes lasts ``(L + 20) x 0.0375`` core cycles.

An open costs ``ceil(L'/32)`` entries, where ``L'`` is at most ``L``. An
append costs at most ``ceil((P + 31) / 32)`` entries, where its payload ``P``
is at most ``L - 54``. A rewrite costs one more entry, and only closes a buffer
that has had at least one append, so its cost can be charged to that append. A
marker-only close rides on the next write. Charged so, no frame of 60 bytes or
more costs more entries than it lasts cycles: 60 bytes give 3 entries in 3.0
cycles, 87 bytes 4 in 4.01, and above 200 bytes ``L/32 + 2`` stays below
``L/26.7 + 0.75``. The bound holds on average only. A run of frames of 65 to 96
bytes that each close a buffer of two or more segments and open a new one costs
4 entries every 3.19 cycles, and after the elastic stage is full such frames
are dropped and counted. The write FIFO's single write port sets that limit,
not its depth. Of 65-byte frames without timestamps, each closing a buffer of
two segments out of order, the block takes at least the first 4 of a burst,
at every phase of the frame starts that the line rate allows, and then at
least 11 of the next 16 and 12 of every 16 after that. Where an idle cycle follows the first frame it takes the first 5
(bench run ``test=smallseg``, ``FIGURE r24_burst_frames``). Back to back, one
such frame every three cycles, it takes the first 4 and then 2 of every 3,
and the same holds at the peak rate of two-beat (64-byte) frames, one every
two cycles. Each frame taken costs three host writes for the rewrite and two
or three for its own bytes, more than one host write per ns, so the host side
limits such a burst after about 160 frames at the line rate and about 80 at
the peak rate, as described below. Every frame that is dropped is
counted in ``DROP_NOROOM``, and the first write of every frame still enters
the write FIFO by cycle 9. Frames that each close a buffer of one segment and
pass lose none at the line rate, because the marker-only close rides on the
pass's writes. Above the line rate, with such frames back to back, frames can
be dropped and are counted. The bulk workload (mostly 1,514-byte segments)
needs 47 or 48 entries in 57.5 cycles.

On the host side a payload write is one host write and a rewrite up to three,
so a rewrite costs two host writes more than its entry. The 64-entry FIFO
takes bursts. A sustained mix in which most frames are under 200 bytes and
every other frame closes a timestamped buffer of two or more segments needs
more than one host write per ns and fills the FIFO, after which frames are
dropped and counted. Where the host side is the limit (timestamped closes, or
such frames of about 96 bytes), payload writes that find no room are dropped
first, as Losses describes, and the completions of their buffers carry the
error flag.

Registers
---------

The register port works in ``cfg_clk``. Addresses are byte addresses of 32-bit
registers. Addresses that are not listed read as zero and ignore writes. Bits
outside the listed fields read as 0 and ignore writes.

=======  ===============  ====  ===========  ========================================
Address  Name             Type  Reset        Fields
=======  ===============  ====  ===========  ========================================
0x000    ``ID``           RO    0x52534301   block identifier and version
0x004    ``CTRL``         RW    0x00000003   bit 0 ``COALESCE``, bit 1 ``TIMEOUT_EN``: clear stops the ticks and the scan, as ``TIMEOUT`` 0 does, and expired flows stay open
0x008    ``BUF_SIZE``     RW    0x00000010   bits 4:0 ``LOG2``: 12 to 16; a smaller value acts as 12 and a larger one as 16, and reads back as written
0x00C    ``TIMEOUT``      RW    0x00000080   bits 15:0 tick period in units of 256 core cycles; 0 stops the ticks and the scan
0x010    ``STATUS``       RO    0            bit 0 ``CORE_READY``: the core domain is out of reset and holds the settings
0x100    ``RX_FRAMES``    RO    0            frames received, including dropped ones
0x104    ``APPENDED``     RO    0            segments appended to an open buffer
0x108    ``OPENED``       RO    0            buffers opened by a segment
0x10C    ``COMPLETIONS``  RO    0            completions pushed into the completion FIFO
0x110    ``PASSED``       RO    0            frames passed through
0x114    ``DROP_BAD``     RO    0            frames dropped for integrity
0x118    ``DROP_NOBUF``   RO    0            frames dropped for want of a free buffer
0x11C    ``DROP_NOROOM``  RO    0            frames dropped for want of write, elastic or completion room
0x120    ``TIMEOUTS``     RO    0            closes by timeout
0x124    ``EVICTIONS``    RO    0            closes by eviction
=======  ===============  ====  ===========  ========================================

Counters are 32 bits, wrap, live in the core domain and clear with
``core_rst_n``. A write completes only after the core domain has taken the
setting and its acknowledge has passed a synchronizer into the register port's
domain, so every frame whose CHK follows the completion uses the new value.
A frame takes ``BUF_SIZE`` with its header, one core cycle before CHK, and
uses that one value for its candidate test, its append limit, the cut of a
pass and every write. A change of ``BUF_SIZE`` applies to every later frame,
including those of flows already open, so you should change it only while no
flow is open.

Floorplan
---------

The block is a rectangle with its long edges west and east, 1.3 times as tall
as it is wide. The die is 158.382 x 204.66 um (32,414 um2, within the limit of
32,000 to 32,500 um2) around a core of 154.062 x 200.34 um (30,865 um2). That
outline is the one that the three-way design got at 52% starting
utilization, counted over the core with macros, and it is now fixed, so
that RTL changes keep it. Data flows from west to east.

The planned size of about 48,000 cells was an estimate made before any RTL
existed. The first synthesis of the complete RTL (run record r01) counted
66,544 cells at three ways, with nothing padded or cut, and that count
replaces the estimate as the planned size:

=================  ===============
Unit               Cells (flops)
=================  ===============
``u_packer``       21,574 (4,377)
``u_ctx``          19,583 (2,760)
``u_wr_cdc``       8,063 (1,617)
``u_cpl_fifo``     7,153 (2,231)
``u_rx_parse``     4,034 (1,006)
``u_buf_fifo``     3,094 (939)
``u_cfg_cdc``      2,598 (512)
``u_regs``         371 (91)
resets and muxes   73
total              66,544 (13,561)
=================  ===============

The packer and the context store came out at about twice the estimate's
share. The limits' ceiling of 96,000 cells still holds with margin.

The macros set the width. The state macros (33.25 x 46.8 um each) sit in two
columns against the west strip, the west column mirrored so that both
columns' pins face a 30 um central channel. With three ways the north row
holds two and the south-west corner the third, which leaves the block's
south-east quarter to the segment checker. The x budget across the north
half, from the west core edge:

==================================  ========
Part                                Width
==================================  ========
west strip (port registers)         18 um
state block, two columns            66.5 um
central channel                     30 um
core-side crossing logic            12 um
crossing column with halos          12 um
host-side strip                     11 um
total                               149.5 um
==================================  ========

A core of about 150 um gives a height of 195 um, which the six crossing macros
(28 um each, 168 um in one column) fit with 27 um for halos. The fixed core of
154.1 x 200.3 um keeps the budget above. The starting utilization that
follows from the netlist after the scan swap is reported by the floorplan
check against the planned 52%, within one point.

- West strip: port registers beside the ``rx_`` pins, which cover the middle of
  the west edge. Header extraction lies north, the payload delay line south.
- North: the state block. The tag macros stand upright in the middle of the
  channel, two stacked at its north end and one beside the south state row,
  their pin edges facing the channel logic on either side (the first and
  third west, the second east). Turned by 90 degrees, a tag's pins would lie
  48 nm apart along a horizontal edge, which the router could reach only with
  vias that break the V4 cut spacing rule (run record r06). The channel holds
  tag compare, way select, bypass and the segment checker.
- South half, west to east: delay line, rotator and stitch, the elastic stage,
  then the flush unit and completion build in the south-east.
- East: the six two-clock macros in one column 12 um inside the east edge,
  pins facing west, the core-side write logic west of them and the host-side
  output buffers between them and the east pins.
- South: the register block near the ``reg_`` and ``scan_`` pins.

Macros sit on the placement grid with 1.8 um halos, and gaps narrower than
12 um between macros carry soft placement blockages. Signals use M1 to M7. M7
is reserved in vertical stripes 5 um wide on a 15 um pitch, one third of the
core width, for the NIC top's host interface buses, so long west-to-east
routes use M4 and M6. The ``rx_`` pins take the middle half of the west edge
on M4, the host fabric pins with ``dma_clk`` and ``dma_rst_n`` the east edge on
M4, and the register and scan pins with the other clocks and resets the south
edge on M5. M8 and M9 carry
the power mesh.

Four-way outline
~~~~~~~~~~~~~~~~

The four-way derivative ``rsc4`` keeps this plan and adds a fourth state and a
fourth tag macro. Its first synthesis, after the scan swap, holds 10,027 um2
of cells and 7,980 um2 of macros, which fill 52.0% of a core of 163.188 x
212.22 um (3,022 sites by 786 rows, 1.3:1). With the 2.16 um margin the die is
167.508 x 216.54 um (36,272 um2, within its limit of 35,900 to 36,800 um2).

==================  ======================  ============  ======  ======
Macro               Master                  Size (um)     rsc     rsc4
==================  ======================  ============  ======  ======
State               ``fakeram7_64x256``     33.25 x 46.8  3       4
Tag                 ``fakeram7_64x28``      14.63 x 6.0   3       4
Two-clock crossing  ``fakeregfile_64x64``   8.36 x 28.0   6       6
==================  ======================  ============  ======  ======

The four state macros form a 2 x 2 block against the west strip, the west
column mirrored, so that both columns' pins face the channel, and the block
fills the north half from y 114.5 um. The tag macros stand at the channel's
two ends, two stacked at each, one of each pair with its pins west (R0) and
the other east (MY). The x budget across the north half, from the west core
edge:

==================================  ========
Part                                Width
==================================  ========
west strip (port registers)         17.7 um
state block, two columns            66.5 um
central channel                     29.8 um
core-side crossing logic            28.9 um
crossing column with halos          12.0 um
host-side strip                     8.3 um
total                               163.2 um
==================================  ========

The wider core goes to the core-side crossing logic, which at four ways also
holds the logic that three ways leave in the south-east quarter. The crossing
column stands 10.1 um inside the east edge rather than 12 um, so that a pair
of M7 supply straps crosses every crossing macro, as it does at three ways.
With the column 12 um inside, no strap crossed them and their static drop
rose from 13.7 mV to 21.5 mV, past the 3% limit (run record r18). The M7
stripes keep their 15 um pitch and cover 33.7% of the core width.

Spare cells
~~~~~~~~~~~

The block carries spare gates so that a logic fix after the base layers are
frozen needs new metal and via masks only. They are placed in groups of 12
or 13 cells, each group a 5 um run of one row:

==============  =====  ==========================================
Cell (LVT)      Count  Use in a fix
==============  =====  ==========================================
``INVx2``       2      inversion, with ``AO22x1`` a 2:1 mux
``BUFx2``       1      buffering, a delay for hold
``NAND2x1``     2      gating and decode
``NOR2x1``      2      gating and decode
``AOI22x1``     1      and-or terms
``OAI22x1``     1      or-and terms
``AO22x1``      1      2:1 mux with an inverter on the select
``DFFHQNx1``    1      a pipeline or state bit (no scan), dense grid only
``TIEHIx1``     1      a constant one for a fix
``TIELOx1``     1      holds every input of the group low
==============  =====  ==========================================

The groups stand on a grid of 18.9 x 18.9 um over the rows, wherever a row
has room, with a second grid between its columns over the packer and the
flush unit (x 16 to 122 um, y 18 to 118 um from the die origin) and over the
context store's logic around the tag and state macros (x 20 to 92 um, y 40
to 152 um). Those units hold the most control logic, so a fix is likeliest
there, and a fix needs a spare within a few micrometres to keep its wires
short. The spare stage places 90 groups, 31 of them with a flip-flop (1,111
cells, 104 um2, 1.67% of the cells before placement and about 1.4% after the
tree and repair) before global placement, fixed, so that placement works
around them. Grid points over a macro or its halo, or where no row segment
has 5 um free nearby, get no group.

Every input is tied low by the group's own tie cell and every output is open.
The flip-flops hang on the core clock's tree, because a fix that uses one
then needs no new clock wiring, and for that reason stand only in the dense
grid's groups, among the core domain's registers. With a flip-flop in every
group, the tree reached out to groups far from any core register and its
insertion rose past the 350 ps limit (run record r15). Spare cells are named ``spare_*``, are off the
scan chains and are not counted as hold cells. The resizer may not touch any
of them but the flip-flops, which the tree builder must be free to handle.

Power and clocks
----------------

Rails are on M1 and M2, straps on M5 and M6, and a mesh on M8 and M9, whose M9
straps are the block's supply pins. Via stacks from M6 to M8 avoid the
reserved M7 stripes. Each macro's M4 supply pins are crossed by M5 straps. The
static drop limit is 3% on each of VDD and VSS. It is estimated with 4.0 mW for
each 64x256 macro, 1.2 mW for each 64x28 and 2.5 mW for each two-clock 64x64.

The core tree starts at its mux near the centre of the core domain, the dma
tree in the east strip and the cfg tree in the south. At four ways each clock gate
is moved to the centre of the registers it drives before the trees are
built. Placement had left the completion FIFO's gates in the south-east
corner, below words that span the core's height, and the tree builder then
delayed every ungated core register by seven buffers to match them (run
record r18). At both levels each macro clock pin gets a buffer of its own,
driven from above the nearest free leaf (two levels up in the core tree, one
in the dma tree), since a macro pin of 25 fF on a leaf made that leaf and the
macro the latest sinks of the domain, and a macro hung on a distant leaf
arrived later still. A register more than 40 um from its leaf's buffer gets
a buffer beside it, driven from one level above the leaf. Insertion delay is at
most 350 ps on ``core_clk`` and ``dma_clk``, and skew at most 80 ps in each
domain, at the slow corner. An LVT tree is estimated at 370 to 400 ps, so the
clock muxes, gates and tree buffers are SLVT, and clock wires are estimated at
M5's resistance. Flip-flops and logic are LVT. SLVT is used only where a path
needs it, at most 25% of cells with the clock cells counted. The Liberty views
of the macros are typical only, so they carry a 10% derate at every corner.

Test
----

Eight scan chains (``scan_in[7:0]`` to ``scan_out[7:0]``) are stitched by
location and ordered by clock domain, with a lockup latch at each hop between
trees. Reset synchronizers and synchronizer stages are left off the chains.
Clock gates take ``scan_en`` as their test enable.
