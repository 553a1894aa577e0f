r12: registered SEL compares, RTL names, chains by clock leaf, ECO stage
=========================================================================

Run D is ``make signoff`` from a fresh clone with an empty build folder and
an empty home, at commit 2ff03b3. It rebuilt every stage from synthesis
through detailed routing in 1 h 38 min (synthesis 111 s, placement 690 s,
repair 1,273 s, global route 1,776 s, detailed route 1,556 s), and its ECO
stage then stopped (RSZ-0074, below). The clone was advanced to commit
5715848, whose changes since 2ff03b3 touch only the ECO script, the bench,
``signoff/pending``, a floorplan test case and the documents, so every stage
database up to detailed routing stayed current by its content stamp.
``make gds`` then ran the ECO, fill and final stages (10 minutes), followed
by the sign-off command with ``--record``, the own checks and the views, as
``make signoff`` does after its build. This is therefore not one
uninterrupted ``make signoff``. A sign-off run on an intermediate ECO result
(the stage passing the routed database on unchanged) gave SIGNOFF FAIL with
setup -44.9 ps, functional hold -0.7 ps at FF and the same shift-mode hold
misses; its rtl check failed only on the two pending rows that it no longer
needed, every comparison item passing.

Changes against r11
-------------------

- The die is fixed at 158.382 x 204.66 um (32,414 um2), the limits' new goal,
  and the floorplan check judges its area. Start utilization came out at
  51.8% (65,584 cells after synthesis, r11: 65,872).
- SEL stage: the set and tag compares of the SEL stage against the two
  write-back entries are registered one edge early (``s2_wb_live``,
  ``s2_wb_tag_eq``), so the r11 path no longer runs from ``s2_set`` through
  a 6-bit compare.
- RTL comparison: both out-of-range way reads are guarded (review row R26);
  synthesis maps register arrays one word per element before any
  optimization, so that flip-flops keep their RTL element names; the three
  registers that only ever load 1 (a lane of each packer mask and bit 1 of
  the header length) are constants in the RTL.
- Scan chains are regrouped by clock leaf after the tree (stage
  ``6_2_restitch``).
- New ECO stage ``8_3_eco`` between detailed routing and fill.

SEL stage
---------

The worst path into the context register at global route, after repair,
from an OpenSTA session on each stage database (slow corner, global route
parasitics)::

    r11  u_ctx.s2_set[0] -> u_ctx.ctx_state[191]   +14.8 ps (met)
    r12  u_ctx.s2_set[2] -> u_ctx.ctx_state[37]    -13.0 ps

The set compare is gone from the path, but ``s2_set`` still selects the
valid and pseudo-LRU bits of the set (a 64-to-1 choice) ahead of the hit and
way logic, and in r12 the register itself drove 7.6 fF through SDFHx1 (102 ps)
and an RVT OR3x1 drove 8.7 fF (110 ps). The change did not close this class:
the SEL stage is still on the critical list, now behind the CHK write-back
class below.

The registered compares also added a path. Synthesis merged the two tag
compares behind the CHK stage's ``touch`` select into one compare of the
selected tag, so ``u_ctx.s2_wb_tag_eq`` is now an endpoint of the CHK
decision (-39.0 ps at global route, from ``u_rx_parse.header[19]``).

Setup on the routed wires before the ECO, from the stage's own extraction::

    slow  core_clk setup WNS  -44.9  TNS -4000.8  fail 492
    slow  dma_clk  setup WNS  -33.0  TNS -1269.3  fail 133

The failing endpoints at global route were mostly the CHK write-back class
(``u_ctx.wb_state`` 434, ``u_ctx.undo_state`` 197, ``valid_q`` 174,
``age_q`` 172), launched from the parser's header register 333 ps into the
clock and captured at 265 ps, so 68 ps of the period went to clock skew
between the two ends.

RTL comparison
--------------

With names kept, the comparison of the scan-swapped netlist (``2_scan.odb``)
against the RTL was run three times by hand on scratch copies:

===============================  ===============================================
RTL                              rtl check
===============================  ===============================================
guard, names and SEL compares    1,370 registers differ, 3 RTL registers
(uncommitted, before 865b7da)    unpaired: ``gen_last_mask[0]``,
                                 ``gen_first_mask[31]``, ``hdr[34]``; macros
                                 pass
865b7da, the always-1 bits as    1,367 registers differ, the same three
constants in the expressions     unpaired (their next state is a constant 1,
                                 which synthesis removes and the comparison
                                 leaves free)
75e0503, the always-1 bits       PASS, 7 of 7 items, 387 of 43,419 points on
outside the registers            random cycles
===============================  ===============================================

Every one of the 1,370 differences came through those three registers, as
the command's note said. r11's 1,362 differences had the same kind of cause
plus the 502-bit word that synthesis had made of the two write-back state
words (the comparison could not pair its bits).

Scan chains by clock leaf
-------------------------

The hold-fix report by path class, on r11's final database, gave 6,564 hold
cells on scan hops between different leaf nets of one tree (0.98 a hop)
against 1,822 on hops within one leaf (0.28 a hop). The new stage keeps each
chain's flops, sections and lockup latches and reorders each section by
clock leaf::

    before: 6537 hops on one leaf, 6801 between leaves, 22196 um of chain wire
    after: 11603 hops on one leaf, 1735 between leaves, 34002 um of chain wire

===============================  ====================  ====================
Hold buffers                     r11                   r12
===============================  ====================  ====================
after repair (7_repair)          8,574                 4,628
after shift-mode repair          9,341 (5.96%)         5,279 (3.46%)
after the global route repair    not recorded          9,000 (5.75%)
final                            13,021 (8.23%)        see below
===============================  ====================  ====================

The scan shift check passed on the regrouped chains.

ECO stage
---------

The r08 trial's 2.69 M markers came from extracting in the same session as
the detailed route: extraction drops the router's 124,886 patch rectangles
(see r08). The stage therefore extracts in a session of its own. A trial on
r11's routed database then met DRT-1231 (a pin without access point) on
untouched neighbours of new cells, twice, and routing every net again after
the repair was tried next.

In run D's first pass the resizer's repair stopped before any change reached
the database::

    ECO: worst setup slack -44.9 ps, worst hold slack -0.7 ps on the routed wires
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_083331_/Y'
      and net '_028861_' at grid (68685, 97185): found route to 1 pins, expected 4

The same error came with the stored global routes, with fresh ones, and with
placement estimates under an incremental global route, and without an
incremental route the repair crashed in the router's callback. The cause of
the incomplete route for that net was not found. The stage now swaps
threshold-voltage flavours on the failing paths instead (the L, R and SL
cells share their layout, so no wire changes), first for setup in the
functional mode, then for hold in each mode, keeping every swap that does
not worsen the worst setup slack::

    ECO: setup round 1, 516 paths below the margin, 820 cells made faster, worst -21.5 ps, SLVT 17.7%
    ECO: setup round 6, 223 paths below the margin, 0 cells made faster, worst -21.7 ps, SLVT 17.8%
    ECO: hold round 1, 4 paths below the margin, 1 cells made slower, worst hold 2.9 ps

The setup rounds stopped when every cell on the remaining paths was SLVT.

Verdict
-------

Sign-off with ``--record`` on the ECO's result, which wrote
``runs/signoff.csv`` (31 minutes)::

    SIGNOFF OPEN rsc (not signed off): 27 passed; open: slack; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

=============================  =========  ==========  ===================
Figure                         limit      r11         r12
=============================  =========  ==========  ===================
setup, func, SS                >= 0       -6.2 ps     -21.7 ps (-44.9 ps
                                                      before the ECO)
failing endpoints              0          8           143
hold, worst                    >= 0       +0.8 ps     -5.6 ps (shift, SS)
rtl comparison                 pass       1,362 regs  pass
hold-fix cells                 < 10%      8.23%       5.83%
hold cells on scan SI paths                8,404       4,377
static drop, VDD / VSS         <= 3%      2.84/2.33%  2.83/2.32%
clock pin slew, TT             <= 60 ps   57.5 ps     50.9 ps
SLVT share                     <= 25%     17.4%       17.8%
start / end utilization                   52.0/58.4%  51.8/57.5%
router markers                 0          0           0
=============================  =========  ==========  ===================

The hold misses are two shift-mode paths from ``buf_addr[62]`` into the
free-buffer FIFO, 5.6 ps at SS, which the flow's own shift-mode timing reads
as met (+2.9 ps); the two timings differ there and the cause was not found.
The functional hold miss at FF before the ECO (-0.7 ps) was cleared by one
swap. The own checks passed: clock trees (core 325 ps max insertion, 69 ps
skew; dma 236 ps, 36 ps; cfg 141 ps, 12 ps), hold cells 5.83% with the class
table, scan shift through 8 chains, the four-state simulation, SLVT share
and utilization. ``make views`` wrote every view, the hold-fix report
among them, and its check passed; ``make test-views`` failed its broken set
as it should.

Hold-fix cells by class on r12's final database, from the own check::

    class              cells   area um2    share
    sram                 244      17.79    0.16%
    regfile              570      41.55    0.37%
    scan_same_leaf      3052     222.49    1.98%
    scan_other_leaf     1308      95.35    0.85%
    scan_between           3       0.22    0.00%
    rest                3823     278.77    2.48%

r11 had 6,564 cells on hops across leaf nets and 1,822 within one leaf.

Picture
-------

.. image:: img/r12_route.png
   :width: 50%

Not done
--------

- Setup is 21.7 ps short. Neither SEL-stage class nor the CHK write-back
  class was fixed at its cause, and the registered compares added the
  ``s2_wb_tag_eq`` endpoints to the CHK class.
- The ECO stage inserts no buffer, because of RSZ-0074.
- The run is not one uninterrupted ``make signoff`` (see the top).
