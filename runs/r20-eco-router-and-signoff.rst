r20: the ECO stage's lost router, and the mended RTL's sign-off
===============================================================

Run N (r19) failed sign-off on shift-mode hold and on pin slew, both left
because its ECO stage fell back to flavour swaps after the route of its new
cells failed. This record finds the cause and mends the stage (b2f91e3),
takes run N's routed database through the ECO stage again (run O), whose
views become the committed reference, and takes ``rsc`` from a fresh clone
through ``make signoff`` once more (run Q). It also finishes run E
(``rsc4``) with its views and sign-off.

.. image:: img/r20_route.png
   :width: 50%

The picture is run O's final database, which run Q's equals byte for byte.

The cause
---------

The machine's kernel log holds one out-of-memory kill during run N's ECO
stage, at about 16:56 UTC on 2026-12-26 (18,304 s after boot)::

    Out of memory: Killed process 27004 (openroad.bin) total-vm:14708772kB, anon-rss:14239664kB

14.2 GB resident is the size of the ECO stage's detailed router on this
database. Run E's ECO router and a Verilator bench compile were running at
the same time; run E's routed. The stage's ``route_session`` took the killed
session for a failed route, since its log held no DRT-1231, and ran the
functional pass again with flavour swaps only. That pass wrote its route log
under the same name, so the log of the killed session was lost.

The same changes on run N's routed database (three new cells, four resized
cells and six nets) routed with 29, 1 and 0 markers in three iterations, in
23 minutes, in run O below.

r19 names the slew misses wrongly as the scan clock's. The pins over the
limit were the B2 inputs of the dma and core clock muxes, which are the
select (``scan_mode``) of each mux's AO22. The ``scan_mode`` port drove the
three selects and the three select inverters across the die, to the dma
mux at (133.2, 123.7) um, without a buffer, since case analysis holds the
net constant for placement's repair. The ECO stage's port buffer
(``port_slew_buffer_scan_mode``, BUFx4 at the port) is the flow's repair for
it, and was one of the three lost cells.

The mend (b2f91e3)
------------------

- A router session, or a shift-mode pass, that a signal ends is started
  again as it was, three attempts at most; the stage stops with an error if
  all three are ended so. Only a route that fails by itself still sends the
  stage to flavour swaps.
- Each attempt keeps its own log, and the swaps-only pass writes its route
  logs under ``_swaps``.

The path of a route that succeeds is unchanged, so for run E, whose routes
all succeeded at the first attempt, b2f91e3 gives the same ECO stage.

Repeatability
-------------

- Two placement stages side by side from run N's ``3_6_spares.odb``, at the
  Makefile's four threads (runs P1 and P2), each wrote a ``4_place.odb``
  equal byte for byte to run N's, with the same 19,386 mirrored cells. r18
  had seen the mirroring step differ in one of three runs.
- The stitch, clock tree and restitch stages on that database, with the
  constraints of b2f91e3 (without the unmatched ``dma_clk`` to ``cfg_clk``
  pair), wrote databases equal byte for byte to run N's. The removed pair
  changed none of them.
- Run Q's synthesis netlist and databases up to ``8_2_route.odb`` equal run
  N's byte for byte, and its ``8_3_eco.odb``, ``8_4_fill.odb`` and
  ``final.odb`` equal run O's. Its GDS differs from run O's in 1,648 bytes,
  the count by which r18's two streams differed, all in date fields there;
  the first of run Q's lie in the library header's dates, and the rest were
  not read one by one.

Run O (rsc, the ECO stage again on run N's routed database)
-----------------------------------------------------------

Run O copied run N's build folder and ran the ECO stage on its
``8_2_route.odb`` with the flow of 9dcc936 and the route logs named per pass
(the logging half of b2f91e3), beside two placement repeats and, from
20:30, run Q's first stages and the finish of run E. Fill, final, GDS, the own hold check and ``make views`` followed
with the checkout at b2f91e3. The stage took 101 minutes, with three
routing sessions of 22 to 33 minutes (the shift pass at SS changed no
wire).

=======  =======  ============  ===========  ===========  ==========
Mode     Corner   Setup before  Setup after  Hold before  Hold after
=======  =======  ============  ===========  ===========  ==========
func     SS       5.5           5.5          13.0         18.4
func     TT       112.0         112.5        10.3         16.7
func     FF       159.1         159.5        -1.0         6.6
shift    SS       946.4         946.4        0.3          5.3
shift    TT       963.7         963.7        0.3          6.2
shift    FF       969.5         969.5        0.8          5.6
=======  =======  ============  ===========  ===========  ==========

(ECO stage summary, flow's timing, ps.) The functional pass made four
flavour swaps for hold and inserted the ``scan_mode`` port buffer and two
hold buffers; the shift passes made 15 swaps and inserted 12 hold buffers.
Of the 11 at FF, 7 stand behind ``buf_addr`` ports whose paths into
free-buffer FIFO entries run N missed, and 4 on the FIFO's read pointer
scan hops. The own hold check then read 5.79% hold cells and
+5.4 ps in the shift mode at FF.

``signoff run signoff/rsc.toml --only slack,electrical`` on run O (its own
output folder)::

    PASS  electrical   13 of 13 items passed, 684 s
    PASS  slack        42 of 42 items passed, 687 s
    figures: period_ns=1.0667 setup_slack_ns=0.005482 hold_slack_ns=0.005603
    SIGNOFF PARTIAL rsc (not signed off): 2 passed; not run: ...

The worst slew is now 289 ps at SS on a data pin; the mux selects are off
the list.

``make views`` with the final database marked old (``-o``) kept run N's
copies of the netlist, SPEF, GDS and hold-fix table, whose rules depend on
that database alone. They were removed and built again, with the view
check's tables that read them; the hold-fix table is committed at 8cd1b15,
and the Liberty and SDC views of 9f345a7, which the views script writes from
the database itself, did not depend on them. Run O's view check passed on
the rebuilt set.

Run O's own checks (``make own-clock own-vt own-utilization``, final
database marked old) passed: clock insertion mean / max / skew 297 / 331 /
62 ps (core), 214 / 236 / 35 ps (dma), 143 / 150 / 13 ps (cfg), SLVT 15.1%,
utilization 52.6% at the start and 58.4% at the end.

Run O's two-copy check (``make top-check``) failed, as run N's had (r19
left that out; its record now says so):

======  ======  ======================  ===========  =====================
Mode    Corner  Model vs flat, worst    Port hold    Whole design, flat
                (paths over 3 ps)       flat         hold WNS
======  ======  ======================  ===========  =====================
func    SS      -13.9 ps (8)            +54.1 ps     +28.3 ps
func    TT      -12.7 ps (8)            +37.1 ps     +11.8 ps
func    FF      -13.3 ps (8)            +23.5 ps     +1.0 ps
shift   SS      -13.9 ps (9)            +43.3 ps     +30.9 ps
shift   TT      -12.7 ps (9)            +22.4 ps     +16.8 ps
shift   FF      -13.3 ps (9)            -3.9 ps      -3.9 ps (18 endpoints)
======  ======  ======================  ===========  =====================

- Every worst difference is on ``buf_addr[49]``'s setup check, where the
  model asks 13 to 14 ps more than flat timing (272.3 against 258.4 ps at
  SS): the model is the more pessimistic (correction, r21: on setup the
  model is the more optimistic, with the larger slack, and on hold the more
  pessimistic), and the view check, which
  compares the model with the block's own database timing, passes within
  3 ps. The difference appears only in the pair; its cause was not
  looked for in this run.
- In the shift mode at FF, ``reg_rdata[16]`` and 17 more outputs miss hold
  at the pair by up to 3.9 ps, in the models and flat alike. The pair counts
  the shift mode's output budgets from the mean scan clock arrival (202.7 ps
  at FF), the block's sign-off from the register nearest it with its derated
  arrival, where the same output holds +16.2 ps. ``reg_rdata`` is launched
  on the cfg tree, whose arrivals are the earliest. Release 1.1's pair held
  +4.25 ps there (r17); the margin between the two references is about 20
  ps, and no stage of the flow aims at the pair's reference.
- Setup, and hold inside each copy, pass in every case; hold inside a copy
  at FF in the functional mode is +1.0 ps at the pair against +6.6 ps
  alone.

Run Q (rsc, make signoff from a fresh clone)
--------------------------------------------

Run Q was made as the earlier clean runs: ``make signoff
SIGNOFF_ARGS=--record`` from a fresh clone at b2f91e3 with an
empty build folder and an empty home, eight threads for the stages that the
Makefile gives eight. While it routed, the clone moved to 8cd1b15, which
changes only ``views/`` (run O's views, no stage input), so that
``rebuilt`` compared a build of another run. Run O's ECO stage and the
finish of run E shared the machine during its first three hours.

The stages took 16,209 s (4 h 30 min): global route 4,333 s, detailed route
3,935 s (25,378 markers to 0, as in run N), ECO 4,265 s; ``make signoff``
ended with exit 2 after 19,960 s::

    PASS  rebuilt      18 of 18 items passed, 6 s
    PASS  electrical   13 of 13 items passed, 715 s
    PASS  slack        42 of 42 items passed, 722 s
    PASS  lvs          7 of 7 items passed, 382 s
    PASS  drc          3 of 3 items passed, 1389 s
    PASS  exceptions   3 of 3 items passed, 2149 s
    ...
    SIGNOFF PASS rsc: 29 passed; not applicable: frozen, antenna, levels, faults, record

``--record`` wrote 16 figures to the clone's ``runs/signoff.csv``, which is
committed with this record (setup 5.482 ps, hold 5.603 ps, cell area
11,543.3 um2, 58,164 timed endpoints, 18 exceptions).

Sign-off's worst slacks, from its timing reports:

======  ==========  =========  =========  =========
Mode    Check       SS         TT         FF
======  ==========  =========  =========  =========
func    setup       +5.5 ps    +112.1 ps  +159.4 ps
func    hold        +18.8 ps   +16.7 ps   +6.6 ps
shift   setup       +946.4 ps  +963.7 ps  +969.5 ps
shift   hold        +7.6 ps    +8.1 ps    +5.6 ps
======  ==========  =========  =========  =========

Setup at SS by clock: core +5.5 ps, dma +8.0 ps. Static drop 2.83% on VDD
and 2.32% on VSS; worst slew 289 ps; 0 router and DRC markers.

==========================================  ===================  ===================
Figure                                      rsc release 1.1 r17  rsc run Q
==========================================  ===================  ===================
Synthesis cells (sign-off's count)          65,638               67,430
Start / end utilization                     51.8% / 57.8%        52.6% / 58.4%
Setup at SS, sign-off                       +10.0 ps             +5.5 ps
Hold, worst over modes and corners          +6.2 ps (FF)         +5.6 ps (shift FF)
Hold-fix cells (own check)                  5.89%                5.79%
SLVT share                                  15.3%                15.1%
Clock insertion max / skew, core            331 / 46 ps          331 / 62 ps
Clock insertion max / skew, dma             237 / 41 ps          236 / 35 ps
Static drop, VDD                            2.83%                2.83%
==========================================  ===================  ===================

The own checks passed with run O's figures (above), and so did the view
check and both broken-case tests. The two-copy check failed as in run O,
with the same figures, and is why ``make signoff`` ended with exit 2.

Run E finished (rsc4)
---------------------

Run E (r19) had stopped during its views. With its clone moved to b2f91e3,
its own hold check, ``make views`` (final database and GDS marked old; none
of the views existed but the LEF, which was written from the same database),
the sign-off command, the own checks, the two-copy check and the broken
cases ran on its final database. The flow that built that database is
9dcc936's, whose constraints held the unmatched pair; at ``rsc`` the pair
changed no stage, which is taken to hold at ``rsc4`` but was not tried
there.

::

    FAIL  rebuilt      1 of 18 items passed, 8 s
    PASS  slack        42 of 42 items passed, 1933 s
    PASS  electrical   13 of 13 items passed, 1925 s
    ...
    SIGNOFF FAIL rsc4 (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

- Setup +14.1 ps at SS (``cpl_ready`` into the completion FIFO's read
  register; run D's -46.4 ps miss there is gone), hold +8.1 ps at FF in the
  functional mode and +5.1 ps in the shift mode, slew 301 ps at worst, IR
  2.76% VDD and 2.33% VSS, 70,395 synthesis cells, 0 router and DRC markers.
- ``rebuilt`` compared run D's views, of the old RTL; run E's are committed
  now (767c559).
- ``record``: ``runs/signoff.csv`` has no ``rsc4`` rows, and the run was
  made without ``--record``.
- Own checks: hold cells 4.45%, SLVT 16.7%, utilization 52.6% at the start
  and 57.7% at the end, clock insertion max / skew 303 / 45 ps (core),
  240 / 38 ps (dma), 175 / 32 ps (cfg), scan shift over 8 chains, X
  propagation: all pass.
- The two-copy check failed: in every mode and corner 22 to 24 port paths
  per copy differ by more than 3 ps between the models and flat timing,
  worst -19.5 ps at FF, all on ``buf_addr[61]`` setup, where the models are
  the more pessimistic. The view check, which compares the models with the
  database, passed. The broken cases of both checks failed as they should.

Open
----

- The two-copy check on ``rsc`` and ``rsc4``: the models' setup check on
  ``buf_addr[49]`` (``rsc``) and ``buf_addr[61]`` (``rsc4``) is 13 to 20 ps
  more pessimistic than flat timing at the pair, and in the shift mode at FF
  ``reg_rdata[16]`` and 17 more outputs of ``rsc`` miss hold at the pair by
  up to 3.9 ps. A fix changes the layout (output hold aimed at the pair's
  reference in the shift mode) or the views, and so needs another run.
- ``rsc4``: ``record`` has no rows, and no clean-checkout ``make signoff``
  has rebuilt run E's views.
- The ECO stage needs about 14 GB for each routing session, and its four
  sessions take over an hour; two levels' ECO stages at once beside other
  work ran the machine out of memory once.
- Mutation survivors as before (review rows R27 to R30).
