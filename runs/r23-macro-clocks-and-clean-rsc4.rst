r23: macro clocks on buffers of their own at rsc, and rsc4 from a clean checkout
================================================================================

Run U (r22) missed the specification's 80 ps of ``core_clk`` skew at ``rsc``
by 5.8 ps, and no ``make signoff`` from a clean checkout with the committed
views had been run at either level. This round changes the clock-tree stage
at ``rsc`` (e519130) and runs both levels again from fresh clones, side by
side: run X at ``rsc`` from e519130, run W at ``rsc4`` from 014fe6d, whose
views and flow for ``rsc4`` are those of run V.

.. image:: img/r23_route.png
   :width: 50%

The picture is run X's final database.

The change (e519130)
--------------------

At ``rsc`` the tree stage took each macro clock pin off its net before the
tree was built and then connected it directly to the nearest free leaf of
its domain, one macro to a leaf. Its log in run U::

    u_wr_cdc.g_macro\[0\].u_ram.u_macro/wclk on clknet_leaf_512_core_clock_regs, 67.5 um away
    u_wr_cdc.g_macro\[1\].u_ram.u_macro/wclk on clknet_leaf_514_core_clock_regs, 46.5 um away

The first of these was the domain's latest sink after routing (345.2 ps,
against a mean of 286.4 ps). At ``rsc4`` each macro clock pin has had a
buffer of its own since run D (r18), placed at the pin and driven from two
levels above the leaf in the core tree and one in the dma tree, and a
register more than 40 um from its leaf's buffer gets a buffer beside it.
Both levels now take that branch; ``rsc`` keeps its clock-gate locations,
and the ``rsc4`` branch is unchanged in effect.

Before the run, the stage ran on run U's stitched database (``5_stitch.odb``)
into a folder of its own, and the project's clock-tree check read both
trees on placement estimates at SS:

=========  ========================  ========================
Domain     Run U's tree stage        Changed stage
=========  ========================  ========================
core_clk   298 / 363 / 96 ps         299 / 318 / 49 ps
dma_clk    213 / 243 / 41 ps         213 / 231 / 29 ps
cfg_clk    143 / 146 / 14 ps         143 / 146 / 14 ps
=========  ========================  ========================

(mean and max insertion, skew). No register was far enough from its leaf to
get a far buffer. The same check on run V's tree stage reads core_clk
292 / 336 / 63 ps, and 58 ps after routing. Run on run V's stitched
database at ``rsc4``, at the Makefile's 8 threads, the changed stage wrote a
database equal byte for byte to run V's ``6_cts.odb``, and no later stage's
script has changed since 014fe6d, so at ``rsc4`` the later stages start from
the same database as in runs V and W.

Run X
-----

A fresh clone at e519130 in its own folder, an empty build folder and an
empty HOME, then ``make LEVEL=rsc signoff SIGNOFF_ARGS=--record`` at the
Makefile's thread counts, beside run W. Its temporary folder was its own
build folder's (``TMPDIR``), where run U's had been ``/tmp``. Synthesis to
GDS took 2 h 30 min, the views 23 min and the sign-off command 42 min; the
whole target 12,865 s.

Flow figures at SS, in ps, beside run U:

=============  =================  =================  ========================
Stage          Run X core / dma   Run U core / dma   Hold buffers, X and U
=============  =================  =================  ========================
repair         +12.6 / +12.2      +12.6 / +12.3      2,783 and 4,407
global route   -8.4 / +7.0        -8.8 / -3.8        7,497 and 9,121
ECO, final     +1.3 (worst)       +4.5 (worst)       n/a
=============  =================  =================  ========================

With the macros on buffers of their own the macro clocks no longer arrive
late, so the short paths into the macro pins took fewer hold buffers. The
ECO stage's functional pass made 2 flavour swaps for setup and 2 for hold
and added 2 cells; the shift pass at FF made 3 hold swaps and added 5 cells
(7 cells, 0.51 um2, in all); the shift passes at SS and TT found no miss.

The own checks, the view check and the two-copy check passed::

    PASS hold_cells 4.79% (547.29 of 11429.45 um2, 7504 cells), worst hold slack ps func/SS 19.6, func/TT 13.8, func/FF 6.3, shift/SS 16.7, shift/TT 13.8, shift/FF 6.3
    PASS clock_tree core_clk 285/313/52, dma_clk 208/224/31, cfg_clk 141/146/17 ps (mean/max insertion/skew)
    PASS vt_mix SLVT 14.9% (11993 of 80407 cells, 3020 on clocks)
    PASS utilization start 52.5%, end 58.1% (cells, taps and macros over the core; fill and decaps left out)
    views: PASS
    top-check: PASS

The latest sinks of every domain are now registers. The view check's worst
difference is 0.001 ps; the two-copy check's models are within 1.8 ps of
flat timing (``u0_rx_tdata[87]`` setup at SS), and the pair's worst hold is
+6.3 ps at FF, inside a copy.

The sign-off command::

    SIGNOFF FAIL rsc (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` passed 3 of 18 items: the committed views were run U's, and the
timing models, both modes' SDC and the hold-fix table differ. The LEF and
the scan chain files equal run U's. ``rtl`` passed 7 of 7, with the same
424 of 44,341 compare points resting on 20,000 random cycles as in run U's
rerun; run W's sign-off command ran at the same time. The general mutant
draw set mutants 7 and 11 aside by its rule and drew others; 30 of 30 were
killed, and 18 of 20 in the control draw (survivors 91 and 100).

Sign-off's functional setup at SS is +1.5 ps, from ``wr_ready`` into
``u_wr_cdc.slot_data[0][226]``. The input budget counts from the reference
register's clock (225.4 ps at the launch), and the capturing register's
clock arrives at 190.2 ps with the early derate; the ready's broadcast to
the slot registers takes 80 ps in one BUFx12f. It is the class of path that
review row R25 describes, and the same endpoint class as run U's +4.7 ps.

Figures beside run U (r22): setup at SS +1.5 ps (+4.7), hold at FF +6.3 ps
(+6.5), pin slew 310 ps (303), static drop 2.85% / 2.33% (2.84% / 2.33%),
power 117.8 mW (117.9), 67,003 synthesis cells (67,003), cell area 11,429
um2 (11,545), hold cells 4.79% (5.77%), SLVT 14.9% (14.6%), ``core_clk``
285 mean and 313 ps max with 52 ps of skew (286, 345, 86), ``dma_clk``
208 / 224 / 31 ps (210, 240, 44), clock pin slew 29.7 ps (53.2), two-copy
worst difference 1.8 ps (1.8).

Run W
-----

The same clean run at ``rsc4`` from 014fe6d, beside run X, with ``/tmp`` as
its temporary folder. Since c99ee4d only the testbench, the bench lists of
the design files, the pair's SDC, the views script and documents had
changed for ``rsc4``, and the synthesized netlist equals run V's. Every
stage database that the run kept (``2_scan`` to ``final.odb``) equals run
V's byte for byte, the final GDS differs only in the date fields of its
library and structure headers, and the final SPEF only in its date line.
The views equal those that run V built and that are committed. The target
took 12,773 s (synthesis to GDS 2 h 27 min).

The own checks, the view check and the two-copy check passed with run V's
figures, and the sign-off command passed::

    SIGNOFF PASS rsc4: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make LEVEL=rsc4 signoff`` ended with exit 0. Its figures are run V's:
setup +12.0 ps at SS, hold +5.6 ps at FF, pin slew 317 ps, static drop
2.76% / 2.33%, 69,959 synthesis cells, hold cells 4.65%, SLVT 16.1%,
clocks 290/327/58, 216/259/55 and 151/175/33 ps. Mutants: 28 of 30 in the
general draw (survivors 7 and 28) and 18 of 20 in the control draw
(survivors 91 and 100).

Run X's views committed
-----------------------

With run X's views, figures and pending list committed (8487ba4), the
clone's checkout moved to that commit, which changes only ``views/``,
``runs/signoff.csv`` and ``signoff/pending``, and ``signoff run
signoff/rsc.toml --record`` ran on run X's build into a folder of its own::

    SIGNOFF PASS rsc: 29 passed; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` passed 18 of 18 and ``rtl`` 7 of 7. The figures that it recorded
equal those of run X's ``make signoff``. This time the general mutant draw
set mutant 11 aside and kept mutant 7, which survived as in run U (review
row R29): 29 of 30, and 18 of 20 in the control draw. It is not a ``make
signoff`` from a clean checkout: that run rebuilds every stage, and none has
been run at ``rsc`` with these views committed.

Open after this round
---------------------

- ``rsc``: no ``make signoff`` from a clean checkout with run X's views
  committed has been run.
- The first ``rtl`` result of run U is still unexplained. Run X passed
  ``rtl`` beside run W's sign-off; run X had a temporary folder of its own,
  so whether the two runs' shared ``/tmp`` was the cause was not tested.
