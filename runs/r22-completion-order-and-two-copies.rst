r22: the order of a flow's completions, and the two-copy check's causes
=======================================================================

The mend of r21 (321851d) keeps a close that the first write of an open has
passed older until it leaves, and such a close then waits for room in the
elastic stage behind later frames' writes. A pass completes with its own
last write, so a pass of the evicted flow that those frames carry could
complete before that flow's eviction close. This round mends that (c99ee4d),
puts the close-order sweep into both bench lists, and mends the three causes
that the r21 layouts left open: the ECO stage's shift-mode hold repair cost
``rsc4`` its functional setup, and the two-copy check of ``rsc`` failed on a
missing exception in the pair's SDC and on shift models measured with
``scan_en`` free. Both levels were laid out again from fresh clones, side
by side (run U at ``rsc``, run V at ``rsc4``).

.. image:: img/r22_route.png
   :width: 50%

The picture is run U's final database.

The mend (c99ee4d)
------------------

The packer reports a third room bit, ``room_pass``: its prediction that no
close is still held once the next operation arrives. It is ``close_leaves``
registered, without the stage occupancy that ``room_close`` adds, since a
pass brings no close of its own. The segment check drops a pass whole and
counts it in ``DROP_NOROOM`` without it. ``close_leaves`` no longer predicts
that an older close goes first at the next frame start (``!close_older_next``
in that term): it stays older and goes only on room. For ``room_close`` and
``room_close_open`` the new term changes nothing, because the stage is full
whenever an older close still waits; for ``room_pass``, which has no
occupancy term, it is the whole point.

The specification's Losses list gains the pass's condition, its Elastic
stage paragraph says that such a close waits behind the writes of the open
and of later frames, and the interface's paragraph on ``DROP_NOROOM`` says
that a pass in such a burst is dropped there.

The bench
---------

``test=older_sweep`` (1ba14c5) now also sends, as the second frame of a try,
a pure ACK (a pass) of a flow of the set that the last eviction ahead took,
which can be the evicted flow, and ends with 200 focused tries: two to five
evictions, a two-beat append of a plain flow and a pure ACK of the flow that
the model names as the last eviction's victim, back to back. It refuses
sweep seeds outside 0 to 60, where the new flows' tags would wrap the 18 tag
bits (seed 61 fails with that message). On the RTL of 321851d the random
tries alone fail at ``rsc`` with seeds 7, 8, 19, 23, 24 and 32 and at
``rsc4`` with seeds 30 and 38 of 1 to 40, and the focused tries fail at both
levels, each with a completion out of per-flow order::

    25497.930 ns: ERROR: completion mismatch (seen/expected) out of per-flow order (close 2 after 3); expected flow 8c168c ... segs 2 len 1322 cause 5 ...

On the mended RTL the random tries pass every seed of 1 to 40 at both
levels, and the whole run passes seeds 1 to 16, 30 and 32 at both. The
sign-off command takes at most 12 bench runs, so ``test=reset_min`` now
takes ``+seeds=N`` and one run covers the trials of seeds 1 and 2, and each
level runs one sweep: ``rsc`` seed 32, ``rsc4`` seed 30 (1.9 s and 2 s of
the bench's 10.7 s on an idle machine before the focused tries, 7 s under
load with them).

Control-draw mutant 104 (the new term stuck at 1) survived the random tries
at ``rsc`` (no seed of 1 to 60 reached it) and the focused tries kill it at
both levels (review row R31). ``signoff run --only
lock,design,bench,coverage,mutants`` passed at both levels at 955bb73:
mutants 29 of 30 and 18 of 20 at ``rsc``, 28 of 30 and 18 of 20 at ``rsc4``;
lines 98.9%, branches 98.4% and 98.6%.

The ECO stage's shift passes (c99ee4d)
--------------------------------------

A guard session on the functional pass's routed wires lists the nets of
every path within 30 ps of setup slack at any corner (``reports/
8_3_eco_func_guard_nets.txt``). The shift-mode passes neither slow a cell on
those nets nor buffer them; where a hold miss is left, the repair runs again
on every net, to 1 ps. On run R's database the guard listed 668 nets of 146
endpoints, and a shift pass at FF on run R's routed database with them left
alone reached +6.1 ps with 43 hold buffers.

The two-copy check
------------------

- Functional mode at FF (b1acc87): the pair's -2.63 ps at
  ``u_cpl_fifo.r_data[91]/SI`` was scan chain 0's lockup-latch hop from the
  ``cfg_clk`` tree into the ``dma_clk`` tree, which the block's SDC bounds and
  checks no hold on. The pair's SDC lacked that exception. With it, flat
  timing of run R's pair at FF reads +6.14 ps worst hold.
- Shift mode (4745569): the shift models' values come from the port
  measurements, which ran with ``scan_en`` free, and the scan flop's SI setup
  arcs depend on SE. ``scan_in[7]``'s first flop takes a 60 ps SI slew at SS
  through a 47 um wire, and its setup read 23.4 ps with SE free against 17.0
  ps with SE at 1. Every port but ``scan_en`` is now measured with ``scan_en``
  held at 1, and ``scan_en`` with it free. On run R's database at SS the new
  table has the same 3,767 arcs and differs only on ``scan_in[7]`` setup
  (fall -146.4 ps against -140.0); the pair's shift check at SS with that
  view passes, 1.6 ps worst difference.

Run U
-----

A clean run: a fresh clone of the repository at c99ee4d in its own folder,
an empty build folder and an empty HOME, then ``make LEVEL=rsc signoff SIGNOFF_ARGS=--record``, at the
Makefile's thread counts, beside run V. While its stages ran, the clone's
checkout moved three times (8daead6 in the repair stage, 195b978 in global
routing, 955bb73 in detailed routing), each time only over files that no
stage before the views reads: the testbench, the bench lists of the design
files, ``flow/top/func.sdc``, ``flow/views.tcl``, ``flow/liberty_view.py``
and documents. Synthesis, which had run, reads only the design file's
files, defines and top. The stages took 12,547 s (route 3,941 s, ECO 3,485
s).

The ECO stage's functional pass swapped 120 cells for setup and 4 for hold
and added 6 cells; the guard session listed 364 nets of 105 endpoints; the
shift pass at FF, with those nets left alone, slowed 14 cells and added 15
hold buffers, and took the shift mode's hold at FF from -7.6 to +5.9 ps. The
stage's own timing read +4.5 ps setup at SS and +6.5 ps hold at FF after it.

The own checks stopped at the clock-tree check, which failed::

    FAIL clock_tree core_clk 286/345/86, dma_clk 210/240/44, cfg_clk 141/145/18 ps (mean/max insertion/skew) core_clk skew 86 ps over 80

The latest ``core_clk`` sink is the write clock of ``u_wr_cdc.g_macro[0]``
at 345.2 ps, which the tree stage hung on the nearest free leaf, 67.5 um
away (14.2 um in run R); the registers alone skew by 63.0 ps. The SLVT and
utilization checks that the stop left out were run by hand afterwards with
the same commands on the same database: SLVT 14.6%, utilization 52.5% at the
start and 58.5% at the end. The view check passed (0.001 ps worst) and the
two-copy check passed at every mode and corner (1.8 ps worst between the
models and flat timing, +5.8 ps worst hold at the pair, at the shift-mode
output ``reg_rdata[17]`` at FF).

The sign-off command::

    SIGNOFF FAIL rsc (not signed off): 27 passed; failed: rtl, rebuilt; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` compared run R's committed views and passed 18 of 18 once run U's
were committed (``signoff run --only rebuilt`` on run U's build at c486133).
``rtl`` failed::

    fail registers: 5729 of 13843 registers' next states differ from the RTL: u_ctx.plru_q[29], u_ctx.s2_wb_live, u_ctx.valid_q[1], u_ctx.valid_q[22], u_ctx.valid_q[30] and 5724 more
    fail macros: 90 of 1770 macro inputs differ from the RTL: u_wr_cdc.g_macro[5].u_ram.u_macro/ren_in, ...

Its points list pairs the RTL's ``u_ctx.valid_q`` elements of 14 sets as
3-bit words (``u_ctx.valid_q[61]``) against the final netlist's bits
(``u_ctx.valid_q[61][0]`` to ``[2]``, named as in run R's netlist, which
passed), and leaves ``u_cpl_fifo.write_pointer``, ``write_gray`` and
``w_free``, ``u_ctx.u_flush.flush_way`` and both lockup latches without a
partner. The same RTL passed ``rtl`` at ``rsc4`` (run V). Run again alone on
run U's build (``signoff run --only rtl``, at c486133, whose RTL is
c99ee4d's), ``rtl`` passed 7 of 7 items, with 424 of 44,341 compare points
resting on 20,000 random cycles as in run R. Both levels' sign-off commands
had run at the same time on one machine; why the first result differs was
not found.

Figures beside run R (r21): setup at SS +4.7 ps (+11.6), hold at FF +6.5 ps
(+6.1), pin slew 303 ps (295), static drop 2.84% / 2.33% (2.83% / 2.32%),
power 117.9 mW (117.6), 67,003 synthesis cells (67,396), hold
cells 5.77% (5.57%), SLVT 14.6% (15.5%), ``core_clk`` insertion 286 mean and
345 ps max with 86 ps of skew (301, 335, 50), two-copy worst difference 1.8
ps (6.3, failed).

Run V
-----

The same clean run at ``rsc4`` from c99ee4d, with the same checkout moves.
The stages took 12,351 s (ECO 3,347 s; run S's ECO took 7,213 s). After the
functional pass the ECO stage's own timing read +12.3 ps setup at SS; the
shift passes left it there, and hold is +5.6 ps at FF.

The own checks, the view check and the two-copy check passed::

    PASS clock_tree core_clk 290/327/58, dma_clk 216/259/55, cfg_clk 151/175/33 ps (mean/max insertion/skew)
    PASS hold_cells 4.65% (548.85 of 11804.99 um2, 7524 cells), worst hold slack ps func/SS 9.3, func/TT 8.5, func/FF 5.6, shift/SS 26.0, shift/TT 19.0, shift/FF 5.6
    PASS vt_mix SLVT 16.1% (13441 of 83339 cells, 3106 on clocks)
    PASS utilization start 52.5%, end 57.6% (cells, taps and macros over the core; fill and decaps left out)

The sign-off command::

    SIGNOFF FAIL rsc4 (not signed off): 27 passed; failed: slack, rebuilt; not applicable: frozen, antenna, levels, faults, record

``slack`` failed only on the pending row ``rsc4:slack:setup/func/SS`` of run
S, under which nothing fails any more (setup +12.0 ps at SS, ``wr_ready``
into ``u_wr_cdc.slot_data[1][113]``); the row is gone, and with it removed
(c486133) ``signoff run --only slack`` on run V's build passed 42 of 42.
``rebuilt`` compared run S's views and passed 18 of 18 once run V's were
committed. Figures beside run S (r21): setup at SS +12.0 ps (-13.2), hold at
FF +5.6 ps (+6.0 at shift SS), pin slew 317 ps (311), static drop 2.76% /
2.33% (2.76% / 2.33%), 69,959 synthesis cells (70,417), hold cells 4.65%
(4.27%), SLVT 16.1% (16.0%), two-copy worst difference 1.4 ps (2.2).
