r18: the four-way derivative rsc4, first implementation
=======================================================

Level ``rsc4`` is the same RTL as ``rsc`` with ``WAYS`` at 4: 256 flows in
64 sets, four state and four tag macros beside the six crossing macros. This
record covers its first passes through the flow, in ``build/rsc4`` at the
Makefile's thread counts, and one clean ``make signoff`` of ``rsc`` on the
changed common flow. Four development runs of ``rsc4`` each found a fault that
the next one fixes:

====  ===============================  ===============================================================
Run   Reached                          Found
====  ===============================  ===============================================================
A     global route                     clock gates in a corner: core insertion 425.9 ps
B     sign-off (development)           static drop 3.13%, one clock pin at 72.8 ps of slew, own skew 82 ps
C     repair                           (stopped when B's drop was traced to the crossing column)
D     sign-off (development)           setup miss on ``dma_clk`` from ``cpl_ready``, -46.4 ps at SS
====  ===============================  ===============================================================

Outline
-------

The first synthesis at four ways counted 68,594 cells (13,922 flip-flops),
16,763 um2 by the unit report. After the scan swap the floorplan stage read
10,027 um2 of cells and 7,980 um2 of macros. At 52% and 1.3:1 that gives a
core of 163.188 x 212.22 um (3,022 sites by 786 rows) and, with the 2.16 um
margin, a die of 167.508 x 216.54 um, 36,272 um2, inside the limits' 35,900
to 36,800 um2. The project's utilization check reads 52.0% at the floorplan.
The plan's estimate of 36,335 um2 was within 0.2%.

The state macros form a 2 x 2 block against the west strip, and the tag
macros stand in pairs at both ends of the central channel. Run D's final
database:

.. image:: img/r18_rsc4_route.png
   :width: 50%

Clock gates (run A)
-------------------

Run A's first tree reached 425.9 ps of core insertion at SS, 76 ps over the
limit, with setup at -51.5 ps::

    [INFO CTS-0036]  inserted 7 delay buffers
    slow     core_clk insertion mean  380.6 min  366.8 max  425.9 skew   59.1 ps over 11062 register clock pins

The tree builder balanced every ungated register against the completion
FIFO's 16 clock gates, which placement had left in the south-east corner
(x 143 to 146 um, y 3 to 6 um). Each gate drives one 128-bit word whose bits
follow the host pins up the east side, y 7 to 213 um, so each gated tree ran
from the corner over the full height, and seven delay buffers at the root of
the ungated tree matched it. At three ways the same gates stood at y 49 um
below words from y 51 to 200 um.

The clock tree stage now moves each clock gate to the centre of the
registers that it drives before the trees are built, at ``rsc4`` only, so
that ``rsc`` keeps its released trees. One delay buffer remained::

    slow     core_clk insertion mean  286.5 min  271.8 max  330.9 skew   59.0 ps over 11062 register clock pins

Placement repeatability
-----------------------

Release 1.1's run L placed one cell, ``_079206_``, differently from runs J
and K. Its location was the same in all three. Only its orientation differed:
R0 in J and K, MY in L. The stage's inputs and logs were identical apart from
two lines::

    < [INFO DPL-0020] Mirrored 18657 instances        (J, K)
    > [INFO DPL-0020] Mirrored 18658 instances        (L)

``optimize_mirroring`` keeps its net boxes in a hash map keyed by address and
sorts them by wire length alone, so nets of equal length come out in an
order that depends on where the four threads' earlier work left them in
memory. ``_079206_`` and the gate it drives enter the list through two nets
of exactly 1,639 database units, and whichever comes first is flipped. Twelve
reruns of the stage with a placement dump after each step differed only at
that step, and the outcome split four to four over eight runs at four
threads. At one thread it repeated in four runs out of four. A later OpenROAD
release breaks such ties by net id; the installed build does not.

The stitch stage's detailed placement sets every cell back to its row's
orientation, so the flips never reach the final layout, but the stitch stage
buffers scan nets before that, by the flipped pin positions, and a flip on
those nets would change every later database. At ``rsc4`` the placement and
repair stages now skip ``optimize_mirroring``. ``rsc`` keeps it until its
next rebuild, so that its released layout stays as it is. Two reruns of
``rsc``'s placement without the step gave byte-identical ``4_place.odb`` and
``5_stitch.odb``, at 0.85% more wire length after placement and 2.0 ps
instead of 2.7 ps of placed core slack.

Static drop and clock sinks (run B)
-----------------------------------

Run B went through routing, the ECO stage and the views (the view check
passed), and its development sign-off failed four checks. Two of them,
``rebuilt`` and ``record``, fail until the level's views and figures are
committed. The other two::

    fail drop/VDD: 3.1303 % (at most 3), 21.9 mV at u_wr_cdc.g_macro[3].u_ram.u_macro (148.9, 89.52)
    fail slew/func/TT: 72.762 ps (at most 60), u_wr_cdc.u_write_sync.sync_meta[6]$_DFF_P_/CLK; 1 of 13847 pins over

All six crossing macros dropped 21.0 to 21.9 mV, against 13.6 to 13.8 mV in
release 1.1. The M7 supply straps stand every 15 um between the reserved
stripes, and at three ways one pair crosses every crossing macro. With the
column 12 um inside the wider core, the pair fell 0.1 um east of the macros
and the next 4.5 um west, so each macro's current reached M8 through M5 and
M6 first. The column now stands 10.1 um inside the east edge at ``rsc4``, with
a strap pair over each macro.

The clock pin belongs to a lone ``dma_clk`` synchronizer at the south edge,
which the tree builder hung on a leaf 81 um away. The project's own clock
check also failed on skew, 82.4 ps over 80 on ``core_clk``: the latest sinks
were the write clock of a crossing macro (335.9 ps) and the registers on the
same leaf (up to 323.4 ps), against 264.4 ps mean. Each macro clock pin
carries 25 fF. Sign-off's ``clocks`` check counts registers alone, which
spread 69.9 ps. At ``rsc4`` the clock tree stage now gives each macro clock
pin a buffer of its own, two levels above its leaf in the core tree and one
in the dma tree, where a trial on run C's placement put the macros'
arrivals among the registers', and buffers a register more than 40 um from
its leaf beside the register, from one level above the leaf. On that trial
the core domain spread 60.8 ps with macros and the dma domain 33.6 ps, at the
placement estimate.

Stages (run D)
--------------

Run D is the flow of commit 06742f6 from the floorplan on, in ``build/rsc4``.
Slacks are the flow's at SS, in ps:

=============  ==============  ==========  ========  ==========  ============================
Stage          WNS core / dma  TNS core    Overflow  Hold cells  rsc, release 1.1 (run L)
=============  ==============  ==========  ========  ==========  ============================
placement      -1.2 / +5.3     -1          n/a       n/a         +2.7 / +3.0
clock trees    -41.9 / n/a     -9,694      n/a       n/a         -39.0 / -20.7
repair         +15.6 / n/a     0           n/a       1.80%       +11.9
global route   +10.0 / n/a     0           0         4.56%       -11.0 (one endpoint)
ECO, final     +7.9 / -45.6    0           n/a       4.57%       +10.0 / +11.9 (sign-off)
=============  ==============  ==========  ========  ==========  ============================

The spare stage placed 112 groups, 32 with a flip-flop (1,376 cells, 1.98%
of the cells before placement), on the same grid rule as ``rsc`` with the
dense areas scaled to the outline. Global routing used 25.5% of the routing
resource, with no overflow. The detailed router ended with no marker. The
ECO stage made 89 flavour swaps for setup and 5 for hold and inserted 10
cells (0.77 um2: 7 hold buffers, 3 slew buffers).

The placed and repaired core misses are the path that limits ``rsc`` too:
from the header register through the CHK stage's sequence compare into the
write-back state words, 26 cells. Repair after the trees closes it.

Run D ends with a ``dma_clk`` setup miss that run B did not have, 25
endpoints and -45.6 ps at SS in the flow's final timing, all from
``cpl_ready`` into the completion output registers::

    Startpoint: cpl_ready (input port clocked by dma_clk)
    Endpoint: u_wr_cdc.cpl_data[61]$_DFFE_PP_
                          225.5  225.5   clock network delay (propagated)
                          500.0  725.5 v input external delay
        46   46.7   24.4   85.1  961.6 v place6202/Y (BUFx16f_ASAP7_75t_SL)
         1    0.7   21.5  135.6 1097.2 v _111878_/Y (AND2x4_ASAP7_75t_SL)
                          191.8 1191.8   clock network delay (propagated)
                                 -45.6   slack (VIOLATED)

The ready input selects the last mux in front of 128 output registers (review
row R25). Two things cost the slack: the registers' clock arrives 33.7 ps
before the mean arrival that the input budget counts from, and the ready's
broadcast reaches the far registers over a long wire (135.6 ps in one AND2).
The ECO stage's flavour swaps did not recover it (-34.4 ps before, -34.5 ps
after, on its own extraction). The cause of the earlier arrival was not
traced in this session. Run D's dma tree differs from run B's in the six
macro buffers on the nets above the leaves, and its placement in the moved
crossing column and the narrower host-side strip. Its seven far-sink buffers
are on the core (one) and cfg (six) trees.

Sign-off (run D)
----------------

``signoff run signoff/rsc4.toml`` on run D's layout, before its views were
committed::

    FAIL  slack        41 of 42 items passed, 496 s
            fail setup/func/SS: -0.046401 ns (at least 0), cpl_ready to u_wr_cdc.cpl_data[61]$_DFFE_PP_/D; 25 of 28966 endpoints miss, by 0.5612 ns in all
    PASS  ir           2 of 2 items passed, 1079 s
    PASS  clocks       16 of 16 items passed
    SIGNOFF FAIL rsc4 (not signed off): 27 passed; failed: slack, rebuilt, record; not applicable: frozen, antenna, levels, faults

``rebuilt`` failed because no ``rsc4`` view was committed yet; with run D's
views committed, ``signoff run signoff/rsc4.toml --only rebuilt`` passes 18
of 18. ``record`` fails until ``runs/signoff.csv`` has ``rsc4`` rows, which
only a release run should write. Every figure beside release 1.1's:

===================================  ===========================  ===========================
Figure                               rsc (r17)                    rsc4 (run D)
===================================  ===========================  ===========================
Die                                  32,414 um2                   36,272 um2
Start / end utilization (own check)  51.8% / 57.8%                52.0% / 57.2%
Synthesis cells                      65,638                       68,600
Cell area (sign-off)                 11,336 um2                   11,635 um2
Setup SS / TT / FF, func             +10.0 / +118.0 / +172.4 ps   -46.4 / +35.9 / +73.7 ps
Hold SS / TT / FF, func              +22.0 / +14.8 / +6.2 ps      +14.2 / +11.2 / +5.5 ps
Setup SS / TT / FF, shift            +4,723 / +4,763 / +4,786 ps  +4,691 / +4,748 / +4,780 ps
Hold SS / TT / FF, shift             +12.7 / +11.9 / +6.2 ps      +20.9 / +17.6 / +5.5 ps
Hold cells (own check)               5.89%                        4.64%
SLVT share (own check)               15.3%                        16.0%
Core clock mean / max / skew         300 / 331 / 46 ps            282 / 335 / 75 ps
dma clock mean / max / skew          209 / 237 / 41 ps            209 / 227 / 39 ps
Clock pin slew, TT                   44.7 ps                      58.7 ps
Static drop VDD / VSS                2.83% / 2.32%                2.76% / 2.33%
Power, workload at TT                117.6 mW                     128.6 mW
Throughput, workload run             239.99 Gb/s                  239.99 Gb/s
Scan chains                          1,670 to 1,671               1,713 to 1,714
===================================  ===========================  ===========================

The ``rsc`` column is release 1.1's, except the shift-mode setup row, which
is run M's sign-off on the same layout: release 1.1's record gives +942.8 ps
at SS for it, and the cause of the difference was not looked into. The worst hold at FF, +5.5 ps in both modes, is inside the block,
from the write-back state words into a state macro's data pins.

The hand-off views of run D passed the view check, and all nine broken view
cases failed as they should. The two-copy check placed the second copy
226.800 um north: the models and flat timing agree within 1.51 ps on every
port path, the LEF check passes, both broken cases fail as they should, and
the functional mode fails at SS on the same ``cpl_ready`` paths (-38.98 ps
flat, counted from the mean arrival), while TT, FF and the shift mode pass.

``rsc`` on the changed flow (run M)
-----------------------------------

Run M is ``make signoff SIGNOFF_ARGS=--record`` for ``rsc`` from a fresh
clone at commit 56a8af0, with an empty build folder and an empty home, while
runs C and D ran beside it. That commit holds the level switch in the common
flow, the new testbench and the views named by level. It ended with exit
status 0 after 6,917 s::

    SIGNOFF PASS rsc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS  rebuilt      18 of 18 items passed, 4 s

Its synthesis netlist and its databases from ``5_stitch.odb`` to
``final.odb`` are byte for byte run L's, so release 1.1's layout is
unchanged. Its ``4_place.odb`` differs, as run L's did from run K's, by the
mirroring described above. The two GDS files differ in 1,648 bytes, all in
the date fields of the library and cell headers. Its ``--record`` wrote the
same ``runs/signoff.csv`` as release 1.1's. The own checks, the view check,
the two-copy check and both broken-case tests passed with release 1.1's
figures. The commits after 56a8af0 change the common flow only in branches
that ``rsc`` does not take (the crossing inset and the clock tree stage's
four-way steps); ``rsc`` was not rebuilt at them.

Open
----

- The ``cpl_ready`` setup miss. The next run needs the cause of the
  registers' early clock (the dma tree's balance around the completion
  output registers) and a broadcast of the ready that reaches the far
  registers in time, in the floorplan or the flow. Review row R25 already
  names the ready inputs as the last mux select.
- The clock pin slew at TT is 58.7 ps against the 60 ps limit, with 1.3 ps
  to spare.
- No ``rsc4`` run has been made from a clean checkout, so neither release
  bar was tried and ``runs/signoff.csv`` has no ``rsc4`` rows.
- Run D's views are committed under ``views/`` so that ``rebuilt`` compares
  them; they change with the layout that fixes the setup miss.
- The four-way steps of the clock tree stage (gates moved, macro and far
  sink buffers) were tuned on run C's and D's placements only.
- Only the placement stage's repeatability was studied. ``rsc4`` runs A to D
  each changed their inputs, so none repeated another.
