Rottnest-RSC design review
==========================

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, clock and power plans, and the design's own hazards.
Each row gives the failing case, its severity, the fix now in the
specification (or why there is none) and the test or run that covers it.
Bench runs are named by their plusargs, and each runs in CI (``make ci``)
and in ``make signoff``. Sign-off checks are named as the sign-off tool names
them, and own checks by their ``make`` targets. Rows R19 onwards were found
later, by a second reading of the plan and while writing the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Set s holds four flows and way 0 is the victim. New flow F misses and
       takes way 0 at CHK. Evicted flow V0 arrives two cycles later, finds
       its old tag in way 0 with the valid bit now set for F, and hits F's
       state, because a bypass by flow ID does not see the way change.
     - The bypass works by set and way. Every write-back entry of the same
       set replaces its way's tag, valid bit and state before the hit
       decision. Tags are read one edge ahead of the state, so SEL stays one
       mux deep behind the state macro.
     - Bench run ``test=flows`` (CI, ``make signoff``): one flow more than the
       ways, round robin in one set, with 2- and 3-beat frames; an evicted
       flow returning two cycles later; a flow returning right after its
       timeout close.
   * - R2
     - high
     - Back-to-back 1,514-byte frames use every write slot, so a close's
       three header writes either push the next frame's first write past
       cycle 9 or land behind a later buffer's marker and release a
       completion before its header rewrite.
     - A close is one compact rewrite entry, expanded into at most three host
       writes on the host side. A buffer of one segment gets a marker only.
       The close entry of an operation precedes the frame's writes, except
       that an open's first write may pass the close of the buffer that it
       replaces, and a completion is released only after its marker has
       left. An elastic stage takes collisions, and the first write is due
       at cycle 7.
     - Every bench run (CI, ``make signoff``): completion order and the
       first-write bound. Bench run ``test=workload`` (CI, ``make signoff``):
       a 64 KB close followed by a pure ACK.
   * - R3
     - high
     - ``wr_ready`` low for 1 us fills the write FIFO. A timeout close then
       drops its marked entry, every later completion is released one buffer
       early, and the last never.
     - Every close and pass reserves its marked entry and its completion at
       CHK, counting entries in flight. A frame whose reservation fails is
       dropped whole. A payload write without room is dropped and flags its
       buffer's completion.
     - Bench run ``test=backpressure`` (CI, ``make signoff``): ``wr_ready``
       low for 2 us with timeouts due, every completion rebuilt from the sent
       frames and the counters added up.
   * - R4
     - high
     - A timeout flush one edge after a lookup of the same flow reads state
       that the lookup is about to change, and the lookup's write-back
       reopens the closed buffer.
     - Flushes keep the two-edge spacing of segment lookups, are cancelled
       when a first beat follows at once, and CHK tests expiry again on the
       bypassed valid bit and age.
     - Bench run ``test=flows`` (CI, ``make signoff``): segments timed around
       a flow's expiry, and a close and a segment of one flow in adjacent
       lookups.
   * - R5
     - high
     - ``dma_rst_n`` alone clears a Gray write pointer from 0111 to 0000, and
       the core synchronizer captures 0100 and pops stale buffer addresses.
     - Each domain's reset is carried to the other. Crossing pointers clear
       only while both sides are in crossing reset, and each side leaves only
       after both pointers are zero. Hold flags stretch short pulses over the
       exchange.
     - Bench run ``test=reset_min,seed=1,seeds=2`` (CI, ``make signoff``):
       the trials of seeds 1 and 2 in turn, each reset alone and all
       together at the minimum length, swept over the cycles of a transfer
       between clocks. Sign-off
       check ``crossings`` (``make signoff``): the synchronizers of the reset
       exchange.
   * - R6
     - high
     - An in-sequence segment claims an IP length of 1,500 but ends at byte
       600, and the packer appends the next frame's bytes to the flow.
     - A frame is eligible only if ``rx_tkeep`` is contiguous and the frame
       holds the L3 offset plus the IP length. This is known at the last
       beat. A failing frame is dropped, its open or append is undone, and no
       completion covers its bytes.
     - Bench run ``test=errors`` (CI, ``make signoff``): short frame with a
       long IP length, ``rx_tkeep`` holes. Bench run ``test=closes`` (CI,
       ``make signoff``): 60-byte padded frames.
   * - R7
     - high
     - Segments of 1,000 and 1,448 bytes: at close the incremental checksum
       needs the first total length, which the state no longer holds.
     - At open the state keeps ``~HC + ~m``. At close the new checksum is
       ``~(stored + m')``.
     - Bench run ``test=closes`` (CI, ``make signoff``): unequal segment sizes
       against a full checksum recomputation by the model.
   * - R8
     - high
     - A two-entry host-side skid behind the macros' synchronous read
       sustains two writes in three dma cycles, 667 M/s against 937.5 M/s.
     - A three-entry host-side output buffer sustains one write per dma
       cycle.
     - Bench run ``test=workload`` (CI, ``make signoff``): back-to-back
       1,514-byte frames at 239.5 Gb/s or more (``FIGURE rx_gbps``). Bench run
       ``test=backpressure`` (CI, ``make signoff``): ``wr_ready`` and
       ``cpl_ready`` toggled per cycle in bursts of back-to-back frames.
   * - R9
     - medium
     - 44 x 1,460 + 1,291 payload bytes make an IPv4 total length of 65,571,
       which wraps to 35 in the rewritten header.
     - Append only while the rewritten length stays at most 65,535.
     - Bench run ``test=closes`` (CI, ``make signoff``): appends to an IP
       length of 65,535 (closed as full) and 65,536 (closed as length), IPv4
       and IPv6.
   * - R10
     - medium
     - Two-beat pass frames every two cycles hold a completion entry for
       about 14 core cycles, so an 8-entry FIFO drops frames after a 3-cycle
       ``cpl_ready`` stall.
     - 16-entry completion and free-buffer FIFOs.
     - Bench run ``test=backpressure`` (CI, ``make signoff``): pass frames at
       the two-cycle rate with short ``cpl_ready`` stalls and no loss, and at
       least 16 passes taken with ``cpl_ready`` low.
   * - R11
     - medium
     - An in-sequence segment with a SACK option passes through at once while
       its flow's open buffer is completed later, so the host sees bytes out
       of order.
     - A frame that matches an open flow and is not appended closes the flow
       first, and that completion goes first.
     - Bench run ``test=pass`` (CI, ``make signoff``): ineligible segment in
       mid-flow (FIN), completion order.
   * - R12
     - medium
     - Root mux, clock gate and five or six LVT buffer levels give 370 to
       400 ps of ``core_clk`` insertion at SS.
     - SLVT clock muxes, gates and tree buffers inside the 25% cap, clock
       wires estimated at M5, root at the core domain's centre.
     - Own check ``own-clock`` (``make signoff``): insertion of at most 350 ps
       and skew of at most 80 ps per domain at SS. Own check ``own-vt``
       (``make signoff``): SLVT share. First measured in run record r04.
   * - R13
     - medium
     - Two-beat frames of new flows, each evicting a flow, need 1.5 write
       entries per core cycle at a beat every cycle.
     - The specification derives the write budget at the 200 Gb/s line rate.
       Above it, reservation drops frames whole and counts them, never
       corrupting a buffer.
     - Bench run ``test=smallseg`` (CI, ``make signoff``) at line rate; bench
       run ``test=backpressure`` (CI, ``make signoff``) for counted drops.
   * - R14
     - low
     - A 96.5 um state block centred in a 150 um core leaves 3.4 um before
       the crossing column, with no room for the flush unit or the crossing
       logic.
     - State block against the west strip, flush unit south-east, tag macros
       at the channel's ends, the x budget derived in the specification.
     - ``make check-floorplan`` (CI): state block against the west strip,
       crossing column and tag macros upright in the channel;
       ``make test-floorplan`` (CI) on a broken copy. The place of the flush
       unit is not checked.
   * - R15
     - medium
     - After coalescing, the TCP checksum is the first segment's, and no unit
       verifies segment checksums.
     - No block change: TCP checksum checks are outside the checker by the
       requirements. The interface specification gives the host's duty.
     - No test: a host duty, stated in the interface specification. Every
       coalescing bench run, for example ``test=closes`` (CI,
       ``make signoff``), compares the buffer with the model, which keeps the
       first segment's TCP checksum.
   * - R16
     - low
     - A CE-marked segment merged behind an ECT(0) first header loses its
       congestion mark.
     - The state keeps the first header's ECN bits. A segment with other ECN
       bits closes the flow and opens a new one.
     - Bench run ``test=pass`` (CI, ``make signoff``): CE-marked segment in
       mid-flow. Bench run ``test=closes`` (CI, ``make signoff``): ECN changes
       in mid-flow.
   * - R17
     - low
     - ``rx_tvalid`` low inside a frame makes the check run before the header
       fields are captured.
     - Contiguous beats are the steering stage's duty. A frame with a gap is
       dropped and counted with all its beats.
     - Bench run ``test=errors`` (CI, ``make signoff``): frames with gaps of
       one and two cycles.
   * - R18
     - low
     - The buffer size is never stated, and the marker rule assumes that the
       fabric keeps ``wr_`` ahead of ``cpl_``.
     - A buffer-size register (4 KB to 64 KB, powers of two). The interface
       specification states the fabric's ordering duty.
     - Bench run ``test=regs`` (CI, ``make signoff``) over the buffer sizes;
       bench run ``test=closes`` (CI, ``make signoff``): buffer-full closes at
       4 KB. Every bench run checks that a completion follows its buffer's
       last write.
   * - R19
     - high
     - A 9,014-byte TCP frame of a new flow arrives with 4 KB buffers. Only an
       existing flow is closed at the buffer's end, so the frame opens a
       buffer and is written whole from offset 0, 4,918 bytes past its end.
       A pass of a long frame does the same.
     - A frame whose L3 offset plus IP length exceeds the buffer size is no
       candidate. A pass writes nothing at or beyond the buffer's end and
       completes with the buffer size as length and the error flag. No flow
       is left open on it.
     - Bench run ``test=pass`` (CI, ``make signoff``): a 9,000-byte segment
       of an open flow and pass frames of up to 9,018 bytes into 4 KB
       buffers. Bench run ``test=regs`` (CI, ``make signoff``): a pass one
       byte over each buffer size. No run sends a long segment of a new
       flow.
   * - R20
     - high
     - A miss evicts flow V and V's completion leaves at once. The frame then
       proves truncated and "its state change is discarded", which restores
       V's tag and state. V's next segment hits and writes into a buffer that
       the host already owns, which later gets a second completion.
     - Closes and evictions issued at CHK are final. A failed frame undoes
       only its own open or append, and a buffer left unused is kept for the
       next open or pass.
     - Bench run ``test=errors`` (CI, ``make signoff``): a bad frame that
       evicted a flow.
   * - R21
     - high
     - ``core_rst_n`` falls just before a ``dma_clk`` edge. The dma-domain
       synchronizer clears asynchronously and feeds the synchronous resets of
       the whole domain, so at that edge some ``wr_addr`` bits clear and
       others, and ``wr_valid``, do not. The fabric accepts a valid write to a
       wrong address. RTL simulation and timing both miss it.
     - Each reset synchronizer is followed by two plain flip-flops of its
       domain, and only the second drives synchronous resets, so assertion
       arrives on a clock edge as a timed path.
     - Structure of ``rsc_rst_sync``, which no check tests. Sign-off check
       ``slack`` (``make signoff``) times the synchronous resets as ordinary
       paths; sign-off check ``crossings`` (``make signoff``): the raw resets
       reach only the synchronizers.
   * - R22
     - high
     - 65-byte segments round robin over far more than 256 flows: each misses,
       opens a buffer (three writes) and evicts a one-segment flow (a
       marker-only entry), four entries every 3.19 core cycles at line rate,
       so frames are lost with the host always ready.
     - A marker-only close rides on the next write entry as its second
       marker, and goes alone only when no write follows.
     - Bench run ``test=smallseg`` (CI, ``make signoff``): 65-byte segments
       over five flows a set at the 200 Gb/s frame rate, with evictions and no
       drop.
   * - R23
     - high
     - ``core_rst_n`` ends at beat 20 of a 48-beat frame. With no
       start-of-frame signal, a parser in its reset state takes beat 20 as a
       first beat and reads payload as headers, which a remote sender can
       choose.
     - The frame tracker follows the stream through every reset. While the
       core's own reset is high it takes an idle cycle or a last beat as the
       end of a frame, and from its release on it follows frames as in
       operation, gaps included, so a frame in progress when the core becomes
       ready is discarded up to ``rx_tlast``. A frame starting in the first
       cycle after the core is ready is still taken.
     - Bench run ``test=resets`` (CI, ``make signoff``): a reset that ends in
       mid-frame, and frames from the release on, the first of which must be
       taken once the core is ready. The same run starts a frame of 3,100 to
       3,500 bytes in the first core cycle after a core or a host fabric
       reset, with a gap of one to three cycles after beat 60 to 80, and
       requires it discarded whole and the three frames after it taken.
   * - R24
     - medium
     - Even with second markers, a run of 65- to 96-byte frames that each
       close a buffer of two or more segments (a rewrite entry) and open a new
       one (three writes) needs 4 entries every 3.19 cycles at line rate, and
       their rewrites need three host writes each. The plan's claim that the
       worst mix fits is wrong for such runs.
     - The write FIFO keeps its one write port, fixed by the six macros. The
       first write of an open may pass the close of the buffer that it
       replaces, so that the close and not the first write takes the elastic
       stage's delay, and such a close is admitted with one entry more in the
       stage. The block then takes the first 4 frames of such a burst at every
       phase of the frame starts, and then at least 11 of the next 16 and 12 of
       every 16 after that at the line rate, and the first write of every frame
       still enters the write FIFO by cycle 9. The specification's Write budget
       states the mixes that fit, and such runs lose frames whole and count
       them. Where the host side is the limit rather than the write port
       (timestamped closes, frames near 96 bytes, or such a burst after about
       160 frames), payload writes are dropped before whole frames, and their
       buffers complete with the error flag, as the specification's Losses
       section allows. This is a listed limitation.
     - Reasoning in the specification's Write budget. Bench run
       ``test=smallseg`` (CI, ``make signoff``): a burst of 192 such 65-byte
       frames over 192 open flows at one frame every 3.1875 cycles, every
       frame either coalesced as the model says or dropped and counted in
       ``DROP_NOROOM``, at least one drop required, and a second burst of
       the measured length (``FIGURE r24_burst_frames``, 5 frames with the
       starts rounded up) taken without a drop. The same run repeats the
       burst with the starts rounded down, back to back and as two-beat
       frames one every two cycles, and requires the first 4 frames of each
       taken. The packer's assertion checks the first-write bound for every
       frame of every bench run. Bench run ``test=backpressure`` (CI,
       ``make signoff``): frames dropped for write room while ``wr_ready``
       is low are counted, and every completion is rebuilt from the sent
       frames.
   * - R25
     - medium
     - ``wr_ready`` arrives 500 ps into the 1 ns ``dma_clk`` period and, as
       the plan allows, drives the load enables of the host-side output
       buffer: 353 flip-flops behind a buffer tree. After repair at SS the
       path missed by 13.7 ps, with the capturing register clocked 38 ps
       before the mean arrival that the budget counts from.
     - Not made, because it cannot meet the interface specification. A
       transfer happens at the edge at which valid and ready are both high,
       and the output flip-flops must then show the next write (or a low
       ``wr_valid``) in the very next cycle, or they show the same write
       again and the host takes it twice. Those flip-flops therefore load a
       value that depends on ``wr_ready`` at that edge. A ``wr_ready`` that
       only went to one flip-flop would be seen a cycle late, and the block
       could then keep its outputs straight from flip-flops only by changing
       the protocol to a ready latency of one. The RTL instead keeps
       ``wr_ready`` and ``cpl_ready`` at the last mux in front of the output
       buffer's flip-flops, with the outcomes of both cases precomputed, and
       the interface specification states that form.
     - Run record r05. Sign-off checks ``slack`` and ``clocks``
       (``make signoff``) judge the ``wr_ready`` path and its capturing
       register. Bench run ``test=backpressure`` (CI, ``make signoff``):
       ``wr_ready`` and ``cpl_ready`` dropped and raised in consecutive
       cycles at full rate, every write and completion checked against the
       model for loss, doubling and order.
   * - R26
     - low
     - Two reads in the context store take a way index that can be 3 with
       three ways: the age of the context way (``ctx_age``) and the flush
       way in the SEL stage's way select. Out of range they read x, which
       synthesis resolves, so the layout's next-state functions differ from
       the RTL's in states that the design never reaches. The sign-off
       comparison with the RTL also leaves free the registers that synthesis
       merged into a twin (``u_rx_parse`` ``end_ok`` into ``bt_ok``,
       ``lk_first_q`` into ``s1_seg``) or kept as constants (two bits of
       ``mid_l4``).
     - Made: both reads are guarded, so that an index past the last way
       reads as age 0 and falls through to the normal way choice. The
       synthesis script now maps register arrays to one flip-flop word per
       element before optimization, so that the layout's flip-flops keep the
       RTL's element names (r10's layout had merged the two 251-bit
       write-back state words into one 502-bit word, which the comparison
       could not pair). Register bits that only ever load 1 (a lane of each
       packer mask, bit 1 of the header length) are constants outside the
       registers, since synthesis removes them and the comparison leaves
       the RTL's copies free. The comparison passes (run r12).
     - Sign-off check ``rtl`` (``make signoff``).
   * - R27
     - low
     - Control-draw mutant 91 (``rsc_cfg_cdc``, ``!core_cross_reset`` stuck
       at 1 in the logic of ``count_asked``) survives every bench run. It
       acts only while the core side is in crossing reset and not yet
       cleared, which follows a core reset. The counters were cleared at the
       same edge, so a snapshot taken then reads 0, the value that the
       offline path returns. The acknowledge passes the same two-flop
       synchronizer and one more register as the hold flag, so the access
       never completes earlier, and ``core_clear`` clears the stray toggle
       before the request flag clears.
     - None: the mutant changes no port. A sweep of a counter read against
       a core reset placed 0 to 40 ns after it, in 0.2 ns steps, gave the
       same ``reg_rdata``, ``reg_ack`` time and ``CORE_READY`` time with and
       without it at all 200 offsets (a scratch bench, not kept).
     - Sign-off check ``mutants`` (CI, ``make signoff``) lists it as a
       survivor within the control draw's bar.
   * - R28
     - low
     - Control-draw mutant 100 (``rsc_packer``, ``!close_conflict ||
       write_finish`` stuck at 1 in the logic of ``close_go``) survives. It
       differs only when a close of another frame arrives while a buffer is
       still being written and that cycle is not its last write. A close
       that an open of its way has made older is outside the conflict by
       design, since the generator then writes the new buffer. A frame
       close from the next frame reaches the close register six cycles after
       the last beat at the earliest, when an open's last write is due and
       an append's is past, and a flush cannot take the way before the
       frame's integrity is known and then needs six more cycles. The case
       cannot arise, and neither can the specification's example of a
       timeout in the middle of a long last frame.
     - None: unreachable. A probe over all twelve bench runs counted no
       cycle waiting on a conflict, and eight cycles in which a close and
       its last write meet, which the mutant handles alike.
     - Bench run ``test=closes`` (CI, ``make signoff``): closes right behind
       the flow's own long segment, checked by the rewrite-after-write and
       byte checks.
   * - R29
     - low
     - General-draw mutant 7 (``rsc_flush``, ``flush_way[1]`` stuck at 1 in
       the branch that clears ``flush_request``) survives in some draws and
       is proved equivalent or set aside in others. ``flush_way`` is read
       only through the SEL stage's way select while ``s2_flush`` is set,
       which needs a launch, which needs ``flush_request``. The only branch
       that sets ``flush_request`` writes ``flush_way`` at the same edge, so
       the mutated value is never read.
     - None: equivalent.
     - Sign-off check ``mutants`` (CI, ``make signoff``).
   * - R30
     - low
     - General-draw mutant 28 at level ``rsc4`` (``rsc_ctx``, bit 5 of a
       constant inverted in Yosys's write of ``age_q`` that a reset makes)
       survives the four-way bench. It changes the age stored at reset for
       one way of one set. A way's age is read only while the way is valid,
       and every claim writes the age as 0 at the edge that sets the valid
       bit, so the stored value is never read. At level ``rsc`` the sign-off
       command's own proof found the same mutant equivalent; at ``rsc4`` it
       did not finish one.
     - None: equivalent by the reading above, not by a proof.
     - Sign-off check ``mutants`` (CI for both levels, ``make signoff``).
   * - R31
     - medium
     - Control-draw mutant 104 (``rsc_packer``, ``!close_older_next`` stuck
       at 1 in the logic of ``close_leaves``) survived the three-way bench.
       With it the room prediction again takes a close that the first write
       of an open has passed as leaving when a frame that opens nothing in
       its way starts in the next cycle, so a pass can be taken while that
       close still waits, and complete before it. The case needs a two-beat
       frame right behind the evictions and the pass of the evicted flow
       right behind that, which the random tries of the close-order sweep
       reached at ``rsc4`` (seed 30) but at no seed from 1 to 60 at ``rsc``.
     - Made: the sweep ends with 200 focused tries of that order, back to
       back, the pass taking the flow that the model names as the last
       eviction's victim. The mutant then fails at both levels with a
       completion out of per-flow order, as the RTL before the mend does.
     - Bench run ``test=older_sweep`` (CI, ``make signoff``); sign-off
       check ``mutants`` kills the mutant at both levels.
