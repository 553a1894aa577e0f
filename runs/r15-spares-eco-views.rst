r15: spare cells, an ECO stage that inserts cells, views under sign-off
=========================================================================

Run I is the development run for release 1.1. It rebuilt the layout from
the power grid onwards with spare cells, ran the new ECO stage, and built and
checked the hand-off views, the shift-mode models and the two-copy top. It
is not a clean ``make signoff``: the stages ran in steps while their scripts
were written, the ECO stage ran three times (its last version is the one
committed), and the sign-off command, the own checks and the views were run
one by one on the final layout. Its views were the first committed under
``views/``; r16's replaced them. The release run, a clean ``make signoff`` and the release bars at
one commit, has not been made.

Spare cells
-----------

The new stage ``3_6_spares`` places 90 groups of 13 LVT cells before global
placement, fixed, on an 18.9 um grid with a second grid between its columns
over the packer, the flush unit and the context store (the specification,
section Floorplan, gives the mix and the reason)::

    spare cells: 90 groups of 13 cells, 1170 cells (1.76% of the 66474 other cells before placement), 120.7 um2; 36 grid points left out for lack of room

A first version placed groups only in the west strip of the northern half,
because it took the first row segment at a height and the rows there are cut
by the state macros; the picture of the stage showed it, and the stage now
searches every segment that contains the point. The flip-flops hang on the
core clock's root so that a fix needs no clock wiring; with their clock pin
left unconnected the placement stage stopped on 102 unclocked register pins.
The scan stitch leaves the spare tie nets alone (each keeps its one tie cell
and 24 loads), and the floorplan check now accepts a plain flip-flop only if
it is a spare with its data input tied and its output open (its broken case
wires one).

Before the layout went on, the sign-off command's logic checks ran on the
stitched database (``5_stitch.odb``) with an output folder of their own, and
the early run on the placed database::

    PASS  structure    7 of 7 items passed, 38 s
    PASS  equiv        6 of 6 items passed, 63 s
    PASS  crossings    8 of 8 items passed, 79 s
    PASS  rtl          7 of 7 items passed, 595 s
    PASS  placement    2 of 2 items passed, 15 s      (early, 4_place.odb)
    PASS  constrained  19 of 19 items passed, 111 s   (early)

No check needed an entry for the spare cells.

Layout
------

====================  ================  ================
Stage, SS setup       r14               r15 (run I)
====================  ================  ================
Placement, core/dma   +2.7 / +9.9 ps    -1.7 / +2.3 ps
Global route, core    -17.2 ps (1)      -5.5 ps (1)
ECO stage, before     +5.2 ps           +4.7 ps
====================  ================  ================

Global route and repair on it are the flow's own timing; the ECO row is the
ECO stage's timing on the extracted routed wires. The stages took 487 s
(placement), 432 s (repair), 2,045 s (global route), 2,792 s (detailed
route) and 1,833 s (ECO) on a machine shared with other runs, so the times
are longer than r14's.

ECO stage
---------

The resizer's buffered repair stopped on RSZ-0074 in r12. The cause is the
detailed router's pin access points. It writes them into the database after
the global route has written its guides, with each pin on the gcell of its
shapes. A later session restores the global routes from those guides and
places each pin on its access point's gcell instead, so the restored route
misses every pin whose access point lies in a neighbouring gcell. On run H's
routed database::

    [WARNING EST-0026] Missing route to pin u_wr_cdc.g_macro\[0\].u_ram.u_macro/raddr_in[0] in net net5730.
    [WARNING GRT-0304] Fail to restore routing segments from guides for net u_ctx.state_wdata\[79\]. The following pins are not covered: _068554_/Y .
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place6998/Y' and net 'net6998' at grid (31635, 56715): found route to 9 pins, expected 10

The guides were the same in the global route and detailed route databases,
and the global route database gave no such warning. The pass session now
clears the access points before it starts the incremental global route.

A detailed route in that session then stopped with DRT-1231 on a pin of an
untouched net, ``u_packer.out_entry[9]/SI``, 46 um from any new cell. The
pass session therefore never routes. It writes its changes (new, resized and
swapped cells and the pins of every changed net) as commands, and a fresh
session applies them to the routed database the pass started from, whose
access points are intact, destroys the touched nets' wires and routes them
incrementally. If DRT-1231 names a pin, the next attempt routes that pin's
net again as well; on run H's database the first attempt stopped there and
the second routed with no marker in 720 s.

The stage also repairs slew now. The first sign-off run on run I's layout
failed ``electrical`` with 113 pins over the 320 ps limit at SS and FF (72 at
TT), all loads of one placement buffer (``place5112``, BUFx10, 186 loads,
385 ps at SS). The functional pass counts the pins over their limit on the
extracted wires and runs ``repair_design`` on them first; here it added one
BUFx24 and left none.

The stage's own timing on the extracted wires, before and after, in ps (the
shift mode's setup is against the 10 ns scan clock)::

    mode   corner   setup before  setup after  hold before   hold after
    func   slow              4.7         10.8         16.1         17.6
    func   typical         116.9        122.4          4.3         14.2
    func   fast            174.6        179.1        -12.4          6.2
    shift  slow            931.0        931.0         10.1         10.1
    shift  typical         955.5        955.5          5.4          5.4
    shift  fast            961.9        961.9          0.3          6.2

It added 22 cells, 1.97 um2: 16 hold buffers on scan hops, 4 on other paths
and one on a register-file input, and the slew repair's BUFx24, which run
I's report counts as setup (the label is ``slew`` since). The functional pass
also made two cells faster and one slower, and the shift pass at FF one
slower. Both routes ended with no marker; the stage took 1,833 s.

Sign-off
--------

``signoff run signoff/rsc.toml`` on run I's final layout, before the views
were committed (so ``rebuilt`` had nothing to compare):

::

    SIGNOFF PASS rsc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

(``lock`` was not applicable only because that copy of the project had no
locked files beside it.) Sign-off's worst slack, in ps; the functional setup
at SS is +18.9 ps on ``core_clk`` and +10.2 ps on ``dma_clk``:

======  ==========  ===========  ============  ==========  ===========  ============
Mode    Setup SS    Setup TT     Setup FF      Hold SS     Hold TT      Hold FF
======  ==========  ===========  ============  ==========  ===========  ============
r14     +5.2        +119.1       +157.3        +10.2       +10.0        +0.2
func    +10.2       +121.8       +179.0        +17.7       +14.2        +6.2
r14     +949.5      +967.9       +973.8        +6.2        +10.1        +0.2
shift   +931.0      +955.5       +961.9        +15.8       +14.2        +6.2
======  ==========  ===========  ============  ==========  ===========  ============

The r14 rows are run H's sign-off figures (the shift-mode setup as corrected
in that record). Clock pin slew at TT rose from 43.9 to 53.9 ps (limit
60 ps), and the static drop is 2.83% on VDD, as before.

The own checks on the same layout:

::

    PASS scan_shift 8 chains of 1670 to 1671 flops, 2 lockup latches, each shifts exactly its length
    PASS xprop rtl: no unknown control output in 592 ns, 8 host writes, 4 completions
    FAIL clock_tree core_clk 316/357/63, dma_clk 206/235/40, cfg_clk 141/145/10 ps (mean/max insertion/skew) core_clk insertion 316/357 ps over 350
    PASS hold_cells 6.20% (706.24 of 11395.42 um2, 9684 cells), worst hold slack ps func/SS 16.9, func/TT 14.2, func/FF 6.2, shift/SS 15.8, shift/TT 14.2, shift/FF 6.2
    PASS vt_mix SLVT 15.3% (12424 of 81159 cells, 3072 on clocks)
    PASS utilization start 51.8%, end 58.0% (cells, taps and macros over the core; fill and decaps left out)

The clock check fails the specification's 350 ps insertion limit on
``core_clk`` (section Power and clocks): the latest sink is a spare
flip-flop, ``spare_g058_dffhqn_1``, at 357 ps. The whole core tree moved
later, not only that branch. After the tree stage the estimate read a mean
of 322.9 ps and a maximum of 360.6 ps against r14's 307.4 and 343.3 ps, with
90 more sinks spread over the whole die. The latest one sits in the
north-east corner above the host-side macros (group g058 at 143.9, 200.6
um), in the dma domain's part of the die. Keeping the spare flip-flops to the
grid points inside the core domain's logic should shorten the tree again;
that was not tried in this run.

Views
-----

``make views`` on run I's layout built every view and its check passed. The
timing models now exist for both modes, and the check reads each pair in an
OpenSTA top with the mode's SDC view::

    views: port timing func at slow, setup: 845 arcs, worst difference +0.000 ps at buf_valid rise (database 147.65, Liberty view 147.65)
    views: port timing func at fast, hold: 842 arcs, worst difference +0.000 ps at buf_valid rise (database 82.95, Liberty view 82.95)
    views: port timing func at fast, clock_to_output_min: 1038 arcs, worst difference +0.001 ps at scan_out[5] rise (database 292.91, Liberty view 292.91)
    views: port timing shift at slow, setup: 847 arcs, worst difference +0.000 ps at buf_valid rise (database 65.99, Liberty view 65.99)
    views: port timing shift at fast, hold: 844 arcs, worst difference +0.000 ps at buf_valid rise (database 138.16, Liberty view 138.16)
    views: port timing shift at fast, clock_to_output_min: 1038 arcs, worst difference +0.001 ps at cpl_valid rise (database 265.96, Liberty view 265.97)
    views: port limits shift at fast: 458 inputs max_transition 320.0 to 320.0 ps, 524 outputs max_capacitance 89.87 to 91.91 fF, compared in both views (database limits from default 28, liberty 5, timer 949)
    views: shift ports without arcs: clock 4; constant output 5; static scan_mode 1; unread input 28

The shift models are written from the shift constraints with ``scan_en``
freed from its case analysis and ``scan_mode`` held at 1, so ``scan_in``,
``scan_out`` and ``scan_en`` carry arcs against ``scan_clk``. Every model pin
has ``max_transition`` (inputs, 320 ps, the kit's limit at every input) or
``max_capacitance`` (outputs, 89.87 to 91.91 fF, the driver's limit less the
net's own capacitance), and the check compares each with the timer's own
limit on the database.

The input checks are measured with the budgets' BUFx2 driving cell on the
data inputs and count from the first pin after the port, since the timer
puts the driving cell's delay on the port's net. A first version measured
with an ideal transition, and the two-copy check found the models up to
11 ps optimistic for setup at SS against flat timing with that driver (27 ps
on ``scan_en``); a second kept the driver but counted from the input delay,
and the view check found the driver's delay counted twice (14.2 ps on
``rx_tdata[245]``). ``make test-views`` broke nine copies, each failing on its
own comparison, three of them on the shift models and limits.

The small views are committed under ``views/`` (12.5 MB) and named in
``[[rebuilt]]`` entries, so the sign-off command compares them with the ones
``make signoff`` builds. GDS, SPEF and netlist are rebuilt only. Run with
``--only rebuilt`` on run I's build, which the committed files were copied
from, the entries matched every file::

    PASS  rebuilt      18 of 18 items passed, 6 s

That shows only that the entries name the files; a rebuilt set is first
compared in the release run.

Two copies
----------

``make top-check`` stacks two copies 216 um apart in R0 and times them at SS,
TT and FF in both modes from the models and flat. The port budgets count
from the block's mean clock arrivals, measured on the final database for
each mode and corner::

    top-check: func slow model vs flat: 7526 port paths on 1886 ports, worst difference +1.698 ps at u0_reg_rdata[9] setup rise (model 3801.19, flat 3802.89)
    top-check: func slow flat: setup WNS 16.36 ps at u0/u_wr_cdc.slot_strb[1][17]$_DFFE_PP_/D (0 below zero), hold WNS 27.82 ps at u0/u_cpl_fifo.g_entry[8].value[58]$_DFF_P_/SI (0 below zero); 298 port checks untimed both ways
    top-check: func typical model vs flat: 7526 port paths on 1886 ports, worst difference -1.357 ps at u0_rx_l3_offset[0] setup rise (model 421.03, flat 419.67)
    top-check: func typical flat: setup WNS 127.04 ps at u0/u_wr_cdc.slot_credit[1][0]$_DFFE_PP_/D (0 below zero), hold WNS 14.18 ps at u0/u_cpl_fifo.g_entry[8].value[58]$_DFF_P_/SI (0 below zero); 298 port checks untimed both ways
    top-check: func fast model vs flat: 7526 port paths on 1886 ports, worst difference -1.236 ps at u0_rx_l3_offset[0] setup rise (model 471.48, flat 470.24)
    top-check: func fast flat: setup WNS 183.72 ps at u0/u_wr_cdc.slot_data[1][77]$_DFFE_PP_/D (0 below zero), hold WNS 6.20 ps at u0/u_cpl_fifo.g_entry[3].value[52]$_DFF_P_/SI (0 below zero); 298 port checks untimed both ways
    top-check: shift slow model vs flat: 7526 port paths on 1886 ports, worst difference +1.698 ps at u0_reg_rdata[9] setup rise (model 6689.43, flat 6691.12)
    top-check: shift slow flat: setup WNS 4720.08 ps at u0/u_buf_fifo.read_pointer_seen[1]$_DFF_P_/SI (0 below zero), hold WNS 8.24 ps at u0_cpl_data[100] (0 below zero); 298 port checks untimed both ways
    top-check: shift typical model vs flat: 7526 port paths on 1886 ports, worst difference -1.357 ps at u0_rx_l3_offset[0] setup rise (model 6729.24, flat 6727.88)
    top-check: shift typical flat: setup WNS 4777.44 ps at u0/u_ctx.u_flush.flush_request$_SDFF_PP0_/SI (0 below zero), hold WNS 0.90 ps at u0_cpl_data[100] (0 below zero); 298 port checks untimed both ways
    top-check: shift fast model vs flat: 7526 port paths on 1886 ports, worst difference -1.236 ps at u0_rx_l3_offset[0] setup rise (model 6777.88, flat 6776.64)
    top-check: shift fast flat: setup WNS 4800.49 ps at u0/u_ctx.u_flush.flush_request$_SDFF_PP0_/SI (0 below zero), hold WNS -6.60 ps at u0_cpl_data[100] (58 below zero); 298 port checks untimed both ways
    top-check: lef M7 reserved stripes: 10 in u0 and 10 in u1, 15.000 um pitch, 5.000 um wide, all on one grid
    top-check: lef overlap: 2140 shapes of 984 pins and the obstructions on 15 layers, 0 overlaps

Model and flat timing agree within 1.7 ps on every port path of both modes.
The LEF abstracts line up (stripes and straps on one grid, no overlap), and
``make test-top-check`` fails its two broken cases.

The check fails on hold in the shift mode at FF: 58 output ports of each copy
are below zero against a budget counted from the mean scan clock arrival,
the worst ``cpl_data[100]`` at -6.6 ps flat (-6.5 ps from the models). The
block's own sign-off passes the same ports, because its budget refers to the
register nearest the mean (``u_cpl_fifo.g_entry[9].value[72]``). That
register's clock arrives at 214.1 ps, 4.9 ps before the 219.1 ps mean, and
the early cell derate takes it to 203.4 ps in the hold check, so the block
has +12.5 ps there by its own constraints (+13.7 ps without derates). A top
whose capture register sits at the mean, derated late in its own hold check,
would see less than the top check's -6.6 ps. Either the block needs about
15 ps more hold on its shift-mode outputs at FF, or the interface's budget
must name the derated reference; this is not settled.

``scan_en`` is held at 1 in the top's shift mode, as sign-off holds it. A
first run with it free found its hold arcs up to 8.0 ps later from the
models than flat at SS, because a model pin lumps the port net, which drives
scan enable pins directly and through two buffers. The view check still
compares those arcs with the database.

After the run
-------------

The spare stage now puts a flip-flop only in the dense grid's 31 groups, over
the core domain's logic, and 1,111 spare cells in all. On the same floorplan
the tree stage's estimate at SS reads::

    slow     core_clk insertion mean  309.5 min  298.0 max  329.0 skew   31.0 ps over 10720 register clock pins

against 322.9 / 360.6 / 52.9 ps in run I and 307.4 / 343.3 / 54.3 ps in r14.
That was judged at the tree stage only; the committed views are still run
I's, so a ``make signoff`` at that commit fails ``rebuilt`` until views from
the new layout replace them.

Not done
--------

- The release run: a clean ``make signoff`` from a fresh clone with the
  release bars at one commit. ``rebuilt`` has therefore not yet compared the
  committed views with rebuilt ones.
- The core clock's insertion was 357 ps against the 350 ps limit in run I,
  because of the spare flip-flops' places (the own clock check failed,
  above); the change after the run was checked at the tree stage only.
- The shift-mode output hold at FF against the mean-referenced budget
  (above).
- Run I's layout differs from what the release run will build only if a
  stage's behaviour changed after it ran; the commits since change the ECO
  report's labels and documents only.
