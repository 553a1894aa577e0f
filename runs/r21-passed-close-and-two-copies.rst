r21: a close that an open has passed, and the two-copy check
=============================================================

A close that the first write of an open had passed lost its older mark at
the next frame start while it still waited for room in the elastic stage.
The RTL was mended at 321851d and the bench checks it at 6eaf6dc. The same
round found the two causes of run Q's two-copy failures (r20) and mended
them in the ECO stage and in the pair's mean arrivals (c0237e7). Both levels
were then laid out again from fresh clones (run R at ``rsc``, run S at
``rsc4``).

.. image:: img/r21_route.png
   :width: 50%

The picture is run R's final database.

The fault
---------

``close_older`` marks a close whose way an open has started: the way's
writes and error bit then belong to the new buffer, so the close takes its
saved error bit and does not wait for the way's writes. The frame-start
branch of the close register ran again at every later frame start while the
close still waited, set ``close_own`` and cleared ``close_older``. The close
then read the error bit that the open had cleared, and went ahead of the new
frame's writes as that frame's first entry, so the frame's first payload
write could find the stage full and be dropped. A close held for want of
room in the stage (``close_fits`` false) waits as many cycles as the open's
writes take, so a later frame start is common.

The mend takes the frame-start branch only while ``close_older`` is clear,
and the comment on the held close now says that it waits for room rather
than going in the next cycle.

The room prediction was checked against a close that waits longer. Its
term for a frame that starts in the next cycle still assumes that the
waiting close then goes first, which an older close no longer does. A
directed sweep with a monitor bound into the design (16,000 tries over both
levels, not committed) saw that term alone predict the close's leaving 4,768
times for an older close, but every CHK in the next cycle read no room,
because the stage was full then, and the frame was dropped and counted; no
second close ever reached the close register while one waited, and the
packer's assertion on it never fired. With one entry or less in the stage
an older close leaves in that cycle or the next.

The same sweep found a fault that the mend brings: an older close that waits
behind later frames' writes can complete after a later completion of its own
flow, against the specification's order of completions. At ``rsc4`` (sweep
seed 32, host always ready) a 94-byte pass of flow 8c940b completed before
that flow's eviction close of 3 segments and 589 bytes; at ``rsc`` with seed
2 flow 14becb's eviction close came after a later completion of its flow::

    71241.930 ns: ERROR: completion mismatch (seen/expected) out of per-flow order (close 1 after 2); expected flow 8c940b ... segs 3 len 589 cause 5 ...

Before 321851d the frame-start branch put such a close ahead of the next
frame, which kept this order and caused the faults above. The sweep is in
the bench as ``+test=older_sweep`` (1ba14c5), outside the bench lists, and
``make close-order-probe`` runs it and fails while the fault stands. The
layouts below are of 321851d and carry the fault.

The bench (6eaf6dc)
-------------------

Every completion without the error flag must now have had every byte of its
length written, in every bench run. ``test=backpressure`` adds:

- back-to-back evictions in four full sets, then an open of a new flow Y
  and its append (the host ready): Y must complete with two segments, 634
  bytes written and no error flag, or a frame be dropped and counted;
- the same after write-FIFO stalls that lost the payload writes of flow X's
  third segment: X's eviction must carry the error flag, with the 390 lost
  bytes missing;
- 120 random bursts of 4 to 6 back-to-back frames, mostly evictions of
  two-segment buffers, with the host ready (no error flag, every taken frame
  written whole) and with ``wr_ready`` low for 50 to 400 ns (every buffer
  that lost writes carries the error flag).

On the RTL at a5747ee the run fails at both levels (16 errors at ``rsc``, 20
at ``rsc4``), for example::

    ERROR: completion mismatch (seen/expected) error 1/0 9 bytes never written, first at 279; expected flow 040c0b ... len 634 ...
    ERROR: completion of buffer 817 without the error flag, 390 bytes never written, first at 565: ... length 955 segments 3 flow 04480f cause 5 error 0

At 321851d with this bench, ``signoff run --only design,bench,coverage,mutants``
passed at both levels; ``test=backpressure`` takes 2.6 s at ``rsc`` and 3.8 s
at ``rsc4`` (1.0 and 0.5 s before).

The two-copy check on run Q
---------------------------

``buf_addr[49]`` and ``buf_addr[47]`` were the only inputs whose port net
ran far from the pin: 92 um to a BUFx16f, against 16 um or less for every
other input. Placement's timing-driven repair had put that buffer on the
port net before ``buffer_ports``, which then left the two ports unbuffered.
A model pin lumps the port net into its capacitance (19.74 fF), and the
pair's driver, a BUFx2, timed it 13.9 ps slower through the resistive net
in flat timing (65.8 ps against 51.9 ps at SS)::

    model  19.74  117.92   51.90  765.60 ^ u0_buf_addr[49] (in)    slack 272.29
    flat   19.74  132.63   65.77  779.47 ^ u0_buf_addr[49] (in)    slack 258.41

The rest of the path agrees within 0.1 ps. The models are the more
optimistic on setup and the more pessimistic on hold there; r20 calls them
the more pessimistic throughout, which holds for hold only.

In the shift mode, the block's SDC counts port budgets from the register
nearest the mean scan clock arrival (``-reference_pin``), and OpenSTA takes
that register's early arrival into an output's hold check. At FF in run Q
the reference register's clock arrived at 208.8 ps, 16.7 ps before the mean
of 225.5 ps, so ``reg_rdata[16]`` held +16.2 ps in sign-off and -0.55 ps
against the mean in the block's own timing. The pair's means also carried
the SDC's driving cell on the clock ports, which neither the pair nor the
models have: 3.6 ps of ``scan_clk`` at FF (221.9 ps with the port ideal), so
the pair read -3.9 ps.

The mends (c0237e7)
-------------------

- The ECO stage's functional pass buffers every data input whose net
  reaches more than 25 um from its pin, with a BUFx4 at the pin (purpose
  ``port`` in the stage's new-cell table).
- The ECO stage's shift passes add a second minimum output delay counted
  from the mean ``scan_clk`` arrival, so the hold repair keeps its margin
  against both references.
- ``flow/top/means.tcl`` reads a copy of the mode's SDC with the driving cell
  on the data inputs only, as the views script builds the models.

Run T: the ECO stage of c0237e7 on run Q's routed database
----------------------------------------------------------

Run T copied run Q's ``8_2_route.odb`` and ran the ECO stage of c0237e7 on
it, beside runs R and S, to try the mends before those runs reached the
stage. It took 6,076 s. The functional pass found the two ports::

    ECO, func: worst setup slack 5.5 ps, worst hold slack -1.0 ps, 2 pins over their slew limit on the routed wires, 2 input ports whose net reaches more than 25 um from the pin
    ECO: port_buffer_buf_addr_47_ inserted on buf_addr[47], whose net reached 91.8 um from the pin
    ECO: port_buffer_buf_addr_49_ inserted on buf_addr[49], whose net reached 92.4 um from the pin

and the shift pass at FF started from -0.6 ps (against the mean) and
inserted 29 cells. Its views passed the view check. Its two-copy
check (with run Q's chain file, which run T did not rebuild) passed in the
functional mode at every corner, within 1.6 ps, and in the shift mode the
outputs held +6.0 ps at FF against the mean; it failed on one shift-mode
port path, ``scan_in[7]`` setup fall, where the model is 4.5 to 6.9 ps the
more pessimistic (run Q had 4.46 ps there at FF). The shift models are
built with ``scan_en`` free and the pair holds it at 1, and the scan flop's
``SI`` setup arcs are conditional on ``SE``, which is the likely cause; it
was not traced further.

Runs R and S
------------

Both runs were made by ``make LEVEL=<level> signoff SIGNOFF_ARGS=--record``
from fresh clones at c0237e7 with empty build folders and empty homes, side
by side from 04:14 UTC, beside run T and bench runs. The clones moved to
6eaf6dc at 06:26 UTC, while both were routing, and to 1ba14c5 at 09:05 UTC,
during run R's views and run S's ECO stage; the two commits change only
``tb/``, ``scripts/close_order_probe.sh`` and a Makefile target that no
stage reads. The committed views were the previous layouts', so
each sign-off command's ``rebuilt`` check was bound to fail; the new views
were committed after they were built (e34a091 for ``rsc``) and ``signoff
run --only rebuilt`` then ran on the same build.

Run R (rsc)
~~~~~~~~~~~

The stages from synthesis to the final database took 16,666 s (global route 4,254 s, detailed route 5,509 s,
25,423 markers to 0, ECO 4,098 s); ``make signoff`` ended with exit 2 after
21,515 s. The ECO stage buffered ``buf_addr[43]`` and ``buf_addr[44]``
(89.0 and 82.2 um from their pins in this layout)::

    mode   corner   setup before  setup after  hold before   hold after
    func   slow             10.7         11.6         17.3         24.6
    func   fast            154.4        154.7         -4.4          6.1
    shift  fast            928.5        928.5         -2.8          6.1

Sign-off::

    FAIL  rebuilt      1 of 18 items passed, 7 s
    PASS  slack        42 of 42 items passed, 1378 s
    PASS  electrical   13 of 13 items passed, 1374 s
    PASS  drc          3 of 3 items passed, 2213 s
    ...
    SIGNOFF FAIL rsc (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

and with run R's views committed, on the same build::

    PASS  rebuilt      18 of 18 items passed, 6 s

======  ==========  =========  =========  =========
Mode    Check       SS         TT         FF
======  ==========  =========  =========  =========
func    setup       +11.6 ps   +107.1 ps  +155.2 ps
func    hold        +25.5 ps   +14.6 ps   +6.1 ps
shift   setup       +892.6 ps  +922.0 ps  +928.5 ps
shift   hold        +12.3 ps   +10.7 ps   +6.1 ps
======  ==========  =========  =========  =========

The own checks passed (hold cells 5.57%, SLVT 15.5%, utilization 52.6% /
58.5%, clock mean / max / skew 301 / 335 / 50 ps core, 205 / 238 / 45 ps dma,
143 / 150 / 11 ps cfg, 8 chains shift, no unknown control output), and so
did the view check (0.001 ps worst) and the broken cases of the view check
and the two-copy check. The two-copy check failed:

======  ======  =========================  ==========================
Mode    Corner  Model vs flat, worst       Pair hold, flat
======  ======  =========================  ==========================
func    SS      +1.6 ps                    +24.4 ps
func    TT      -1.4 ps                    +7.3 ps
func    FF      -1.3 ps                    -2.6 ps (2 endpoints, inside)
shift   SS      +6.3 ps (``scan_in[7]``)   +30.1 ps
shift   TT      +4.1 ps (``scan_in[7]``)   +14.6 ps
shift   FF      +3.3 ps (``scan_in[7]``)   +6.1 ps
======  ======  =========================  ==========================

The ``buf_addr`` differences and the shift-mode output hold misses of run Q
are gone. The two misses left are the ``scan_in[7]`` difference, as in run
T, and hold inside each copy at FF in the functional mode, -2.6 ps at
``u_cpl_fifo.r_data[91]$_DFFE_PP_/SI`` where the block alone reads +6.1 ps;
run Q read +1.0 ps there against +6.6 ps alone. Its cause was not looked
for in this run.

==========================================  ===================  ===================
Figure                                      rsc run Q (r20)      rsc run R
==========================================  ===================  ===================
Synthesis cells (sign-off's count)          67,430               67,396
Start / end utilization                     52.6% / 58.4%        52.6% / 58.5%
Setup at SS, sign-off                       +5.5 ps              +11.6 ps
Hold, worst over modes and corners          +5.6 ps (shift FF)   +6.1 ps (FF)
Hold-fix cells (own check)                  5.79%                5.57%
SLVT share                                  15.1%                15.5%
Clock insertion max / skew, core            331 / 62 ps          335 / 50 ps
Pin slew, worst                             289 ps               295 ps
Static drop, VDD / VSS                      2.83% / 2.32%        2.83% / 2.32%
Two copies, model against flat, worst       13.9 ps              6.3 ps
Two copies, worst hold at the pair          -3.9 ps (shift FF)   -2.6 ps (func FF)
==========================================  ===================  ===================

Run S (rsc4)
~~~~~~~~~~~~

The stages from synthesis to the final database took 20,369 s (global route 4,709 s, detailed route 5,414 s, ECO
7,215 s). The routed database read -52.1 ps on ``core_clk`` at SS; the
functional pass made 156 flavour swaps for setup and left +11.1 ps (core)
and +11.9 ps (dma), and buffered four far input ports. The shift pass at FF
then put a hold buffer (``hold19053``) on the ``wr_ready`` port path, and
the shift passes repair hold without the functional setup margin::

    mode   corner   setup before  setup after  hold before   hold after
    func   slow            -52.1        -13.2         20.8         22.6
    shift  slow            926.4        926.4         -5.0          6.0
    shift  fast            956.6        956.6         -2.3          7.2

Sign-off::

    FAIL  rebuilt      1 of 18 items passed, 7 s
    FAIL  slack        41 of 42 items passed, 1530 s
            fail setup/func/SS: -0.013194 ns (at least 0), wr_ready to u_wr_cdc.slot_addr[1][30]$_DFFE_PP_/D; 59 of 29524 endpoints miss, by 0.2909 ns in all
    ...
    SIGNOFF FAIL rsc4 (not signed off): 27 passed; failed: slack, rebuilt; not applicable: frozen, antenna, levels, faults, record

and with run S's views committed (bcbe03b), on the same build::

    PASS  rebuilt      18 of 18 items passed, 7 s

The own checks passed (hold cells 4.27%, SLVT 16.0%, utilization 52.6% /
57.6%, clock mean / max / skew 258 / 289 / 51 ps core, 215 / 232 / 34 ps dma,
155 / 193 / 48 ps cfg, 8 chains of 1,748 or 1,749 flops shift, no unknown
control output), and so did the view check (0.001 ps worst) and the
two-copy check: the models agree with flat timing within 2.2 ps
(``buf_addr[50]``) in both modes at every corner, and the pair's worst hold
is +7.5 ps.
Sign-off's other figures: hold +22.5 / +18.7 / +7.5 ps (functional, SS /
TT / FF) and +6.0 / +11.2 / +7.2 ps (shift), worst slew 311 ps on the dma
clock mux's select, static drop 2.76% on VDD and 2.33% on VSS, 70,417
synthesis cells, 0 router and DRC markers; ``--record`` wrote the first
``rsc4`` rows of ``runs/signoff.csv``.

Open
----

- The completion order fault of 321851d at both levels (``make
  close-order-probe``): a mend of the RTL and new layouts.
- ``rsc4`` setup at SS, -13.2 ps: the ECO stage's shift passes must keep the
  functional setup margin when they insert hold buffers.
- The two-copy check on run R: ``scan_in[7]`` in the shift mode (the models
  built with ``scan_en`` free, the pair holding it at 1) and hold inside
  each copy at FF in the functional mode (-2.6 ps at the pair against
  +6.1 ps alone), whose cause was not looked for.
- No ``make signoff`` from a clean checkout has run with these views
  committed.
- As before: mutation survivors (review rows R27 to R30), the traffic mix of
  row R24, no antenna data in the views, one SPEF for every corner.
