r17: release 1.1
================

Run L is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone with an
empty build folder and an empty home, at commit 77fb22f, uninterrupted. It
ended with exit status 0 after 6,417 s. The synthesis netlist and every
stage database but one, up to ``final.odb``, are byte for byte run K's, and
run K's are run J's (r16): the flow has not changed since run J, and the
stages repeat at their fixed thread counts. The exception is run L's
``4_place.odb``, in which one cell (``_079206_``) stands elsewhere than
where runs J and K put it; the stitch stage's detailed placement puts it back,
and ``5_stitch.odb`` onwards match again. Sign-off's figures of runs K and L
are the same. The commits after 77fb22f change only documents, run
records and ``runs/signoff.csv``.

Run K, the same command at 43fa99e, built that same layout
and failed one check, ``rebuilt`` (10 of 18 items)::

    fail views/rsc_fast_max.lib: 3 entries differ from build/rsc/views/rsc_fast_max.lib: rsc/cpl_ready/timing/rise_constraint/values (137.92300 against 136.11300), rsc/scan_mode/capacitance (36.2487 against 1.3615), rsc/bus/reg_addr[1]/capacitance (1.4763 against 1.4377)
    fail views/rsc_func.sdc: differs from build/rsc/views/rsc_func.sdc

Two causes, both in what had been committed under ``views/``, none in the
layout:

- The functional models committed from run J read 36.2 fF on ``scan_mode``,
  the port's load without the BUFx4 that the ECO stage's second pass put
  there (1.36 fF with it): they had been written from run J's database
  before that pass, as had the netlist and SPEF copies in its folder. Run J's
  shift models, LEF, chain files and hold-fix report were written after it
  and matched run K's byte for byte.
- ``write_sdc`` lists the derates of the three macro cells in an order that
  changes from one session to the next: run K put the ``fakeram7_64x28``
  lines two lines later than run J did, from the same database. The view
  script now sorts those lines where the first of them stood (77fb22f).

77fb22f commits run K's views under ``views/`` with the SDC views rewritten
by the new script. Run L then rebuilt every one of them identically.

Tool lines
----------

::

    SIGNOFF PASS rsc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS  rebuilt      18 of 18 items passed, 4 s
    PASS 8 chains
    PASS scan_shift 8 chains of 1670 to 1671 flops, 2 lockup latches, each shifts exactly its length
    PASS xprop rtl: no unknown control output in 592 ns, 8 host writes, 4 completions
    PASS clock_tree core_clk 300/331/46, dma_clk 209/237/41, cfg_clk 140/149/14 ps (mean/max insertion/skew)
    PASS hold_cells 5.89% (667.40 of 11335.79 um2, 9153 cells), worst hold slack ps func/SS 22.0, func/TT 14.7, func/FF 6.2, shift/SS 12.7, shift/TT 11.9, shift/FF 6.2
    PASS vt_mix SLVT 15.3% (12313 of 80568 cells, 3012 on clocks)
    PASS utilization start 51.8%, end 57.8% (cells, taps and macros over the core; fill and decaps left out)
    views: PASS
    test-views: the check failed as it should in every case
    top-check: PASS
    test-top-check: the check failed as it should in both cases

The release bars, ``signoff run signoff/rsc.toml --release`` with an output
folder of its own and an empty home, on run L's layout at commit 345c750,
which adds this record and ``runs/signoff.csv`` from run L's ``--record``
(991 s)::

    PASS  rebuilt      18 of 18 items passed, 4 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rsc: 30 passed; not applicable: frozen, antenna, levels, faults

``.ci/run`` from a clean clone at 345c750 with an empty home passed in 954 s
(``ci: 6 passed, 0 failed``), beside the release bars.

Figures against release 1.0
---------------------------

Sign-off's worst slack by mode and corner, in ps, r14 (run H) beside r17
(run L):

============  ==========  ===========  ============  ==========  ===========  ============
Mode, run     Setup SS    Setup TT     Setup FF      Hold SS     Hold TT      Hold FF
============  ==========  ===========  ============  ==========  ===========  ============
func, r14     +5.2        +119.1       +157.3        +10.2       +10.0        +0.2
func, r17     +10.0       +118.0       +172.4        +22.0       +14.8        +6.2
shift, r14    +949.5      +967.9       +973.8        +6.2        +10.1        +0.2
shift, r17    +942.8      +962.6       +969.7        +12.7       +11.9        +6.2
============  ==========  ===========  ============  ==========  ===========  ============

The r14 shift-mode setup row is the corrected one. The worst setup path at SS
runs from ``u_ctx.ctx_state[208]`` to ``u_ctx.wb_state[0][188]``; the worst
hold at FF, in both modes, from ``u_packer.out_entry[31]`` into the write
FIFO's register file (``wdata_in[31]``); in r14 it was ``out_entry[14]`` into
the same register file. The shift mode's figure is the recovery bound from
``dma_rst_n`` into ``u_dma_rst_sync.release_meta``; its worst setup path,
from a lockup latch into a scan input, has +4,723 ps at SS.

Port paths, sign-off, in ps (SS / TT / FF):

==================================  =========================  =========================
Check                               r14                        r17
==================================  =========================  =========================
Output setup, functional            +125.4 / +225.1 / +278.7   +114.4 / +215.8 / +270.6
Output hold, functional             +94.5 / +63.6 / +45.4      +96.8 / +66.0 / +47.7
Output hold, shift                  +52.4 / +32.4 / +19.1      +56.7 / +36.5 / +22.8
==================================  =========================  =========================

Every other figure, with the analysis that made it:

============================================  ==================  ==================  ===================
Figure                                        r14                 r17                 Analysis
============================================  ==================  ==================  ===================
Sustained input rate, workload run            239.99 Gb/s         239.99 Gb/s         sign-off bench
Workload run, cycles                          21,579              21,579              sign-off bench
Cells after synthesis                         65,638              65,638              sign-off size
Placed cells (with taps, spares, buffers)     79,617              80,568              sign-off, own vt_mix
Cell area                                     11,239 um2          11,336 um2          sign-off
Die area                                      32,414 um2          32,414 um2          sign-off
Start / end utilization                       51.8% / 57.5%       51.8% / 57.8%       own utilization
Wire length                                   569,028 um          571,642 um          sign-off
Power, workload at TT                         117.52 mW           117.58 mW           sign-off power
Static drop, VDD / VSS                        2.83% / 2.32%       2.83% / 2.32%       sign-off ir
Clock pin slew, TT                            43.9 ps             44.7 ps             sign-off clocks
core_clk insertion mean / max / skew          288 / 326 / 57 ps   300 / 331 / 46 ps   own clock_tree
dma_clk insertion mean / max / skew           208 / 231 / 35 ps   209 / 237 / 41 ps   own clock_tree
cfg_clk insertion mean / max / skew           141 / 149 / 15 ps   140 / 149 / 14 ps   own clock_tree
Hold-fix cells                                6.09% (9,387)       5.89% (9,153)       own hold_cells
SLVT share                                    15.5%               15.3%               own vt_mix
Router markers, LVS, DRC                      none                none                sign-off
Timing views against the database             0.001 ps            0.001 ps            own views
============================================  ==================  ==================  ===================

Of the 951 more placed cells, the spare cells add 1,111, and there are 234
fewer hold buffers and 74 more cells of other kinds.

Spare cells
-----------

::

    spare cells: 90 groups, 31 with a flip-flop, 1111 cells (1.67% of the 66474 other cells before placement), 103.5 um2; 36 grid points left out for lack of room

The groups stand on the 18.9 um grid, with a second grid between its columns
over the packer, the flush unit and the context store, whose 31 groups hold
the flip-flops. The picture (``runs/img/r16_route.png``, made from run J's
final database, which run L's equals byte for byte) shows them in red:

.. image:: img/r16_route.png
   :width: 480px

The specification's Floorplan section gives the mix, the count, the grid and
the reason.

ECO stage
---------

The stage's own timing on the extracted wires, before and after, in ps (the
shift mode's setup is against the 10 ns scan clock)::

    mode   corner   setup before  setup after  hold before   hold after
    func   slow              3.3         10.0         10.1         21.7
    func   typical         107.1        118.0          7.5         14.8
    func   fast            148.7        172.3          1.0          6.2
    shift  slow            942.8        942.8          0.6         12.7
    shift  typical         962.6        962.6         11.9         11.9
    shift  fast            969.7        969.7          6.2          6.2

    new cells       count   area um2
    hold_rest           1       0.07
    hold_scan           8       0.58
    slew                3       0.50
    total              12       1.15
    ECO, func: 8 flavour swaps for setup, 3 for hold, 12 new cells, 12 pins over the slew limit before
    ECO, shift_fast: no miss on the routed wires, nothing changed
    ECO, shift_slow: 0 flavour swaps for setup, 1 for hold, 0 new cells, 0 pins over the slew limit before
    ECO, shift_typical: no miss on the routed wires, nothing changed

The 12 new cells are nine hold buffers (eight on scan hops), two buffers
from ``repair_design`` and ``port_slew_buffer_scan_mode``. Both routes of
the stage ended with no router marker, and sign-off's ``routing`` check
found no violation, short or open. Hold at FF is +6.2 ps in both modes in
sign-off, above the stage's own 5 ps margin (the stage repairs only below
its margin, and aims 1 ps above it), on the write FIFO's register-file input
``wdata_in[31]``.

Hold-fix cells by class on the final database, from the own check (also
``views/rsc_hold_cells.tsv``)::

    class              cells   area um2    share
    sram                 217      15.82    0.14%
    regfile              470      34.26    0.30%
    scan_same_leaf      3173     231.31    2.04%
    scan_other_leaf     1297      94.55    0.83%
    scan_between           3       0.22    0.00%
    rest                3993     291.24    2.57%

Views and the shift-mode models
-------------------------------

The view check compared each model with the final database at every corner.
In the shift mode::

    views: port timing shift at slow, setup: 847 arcs, worst difference +0.000 ps at buf_valid rise (database 38.02, Liberty view 38.02)
    views: port timing shift at slow, hold: 844 arcs, worst difference +0.000 ps at buf_valid rise (database 218.94, Liberty view 218.94)
    views: port timing shift at slow, clock_to_output_max: 1038 arcs, worst difference -0.001 ps at cpl_data[76] rise (database 516.44, Liberty view 516.44)
    views: port timing shift at slow, clock_to_output_min: 1038 arcs, worst difference -0.001 ps at scan_out[3] fall (database 512.42, Liberty view 512.42)
    views: port timing shift at slow: all 17 scan_in, scan_out and scan_en ports carry both arc kinds against scan_clk
    views: port timing shift at fast, setup: 847 arcs, worst difference +0.000 ps at buf_valid rise (database -4.97, Liberty view -4.97)
    views: port timing shift at fast, hold: 844 arcs, worst difference +0.000 ps at buf_valid rise (database 162.45, Liberty view 162.45)
    views: port timing shift at fast, clock_to_output_max: 1038 arcs, worst difference +0.001 ps at cpl_valid rise (database 309.70, Liberty view 309.70)
    views: port timing shift at fast, clock_to_output_min: 1038 arcs, worst difference -0.001 ps at buf_ready rise (database 257.11, Liberty view 257.10)
    views: port limits shift at fast: 458 inputs max_transition 320.0 to 320.0 ps, 524 outputs max_capacitance 90.20 to 91.91 fF, compared in both views (database limits from default 28, liberty 5, timer 949)

TT and the functional mode read the same way, within 0.001 ps. ``make
test-views`` broke a copy of the views nine ways, and each copy failed on its
own comparison, among them::

    views case: the fast shift views replaced by the slow ones and read again as a top
    views: FAIL port timing shift at fast: 663 setup arcs differ from the database by more than 3.0 ps, worst +869.07 ps at scan_en fall
    views case: scan_en's 2 arcs dropped from each typical shift view and read again as a top
    views: FAIL port timing shift at typical: 4 database figures have no arc in the Liberty view, first scan_en scan_clk hold fall
    views case: one max_capacitance of rsc_shift_typical_min.lib changed from 91.5488 to 81.5488 fF
    views: FAIL port limits shift at typical: 1 limits in rsc_shift_typical_min.lib differ from the database, first buf_ready max_capacitance 81.5488, database 91.5488

Two copies timed together
-------------------------

``make top-check`` timed two copies 216 um apart in R0, from the models and
flat (each copy's netlist and SPEF), in both modes at every corner. Worst
difference between the two ways over 7,526 port paths, and worst port slack
of each copy flat, in ps:

======  ======  ==============  ==========  ==========  ========================
Mode    Corner  Model vs flat   Setup       Hold        Whole design, flat WNS
======  ======  ==============  ==========  ==========  ========================
func    SS      -1.857          +18.18      +52.80      setup +9.98, hold +30.56
func    TT      -1.614          +123.02     +36.76      setup +123.02, hold +15.60
func    FF      -1.458          +177.25     +23.57      setup +177.25, hold +6.21
shift   SS      -1.854          +6403.97    +24.69      setup +4722.20, hold +24.69
shift   TT      -1.616          +6520.80    +13.58      setup +4762.41, hold +13.58
shift   FF      -1.458          +6579.82    +4.25       setup +4785.97, hold +4.25
======  ======  ==============  ==========  ==========  ========================

Both copies read alike. The shift mode's port budgets count from the mean
scan clock arrival itself, not from sign-off's derated reference register,
so the outputs' hold reads lower here than in sign-off (+4.25 against +22.8
ps at FF, both on ``cpl_data[86]``, a register on the DMA clock's tree). The
LEF check found the ten reserved M7 stripes and the M8 and M9 straps of both
copies on one grid, and no overlap among 2,140 pin and obstruction shapes.
``make test-top-check`` read one copy with the slow models at the fast
corner (3,571 port paths off by more than 3 ps, worst +236.2 ps) and moved
one copy 2.16 um east (10 of 20 stripes off the grid); both failed.

Stage times
-----------

Synthesis to GDS took 4,357 s (synthesis 105 s, scan 9 s, power grid 39 s,
spare cells 10 s, placement 304 s, stitch 35 s, tree 64 s, repair 311 s,
shift-mode hold 117 s, global route 895 s, detailed route 1,323 s, ECO 962 s,
fill 13 s, final 153 s). The views and their check took about 12 minutes,
then the sign-off command 1,252 s, beside the own checks, the two-copy check
(six flat sessions of about 64 s) and both broken-case tests. A CI run of
77fb22f (``ci: 6 passed, 0 failed``, 941 s) shared the machine with run L's
first 16 minutes.

Still open
----------

- The write budget leaves one traffic mix that loses frames at line rate
  (review row R24), and the ready inputs act as the select of the last mux
  before the output flip-flops (review row R25).
- The views carry no antenna data: the kit's cell and technology LEFs have
  none, and sign-off's ``antenna`` check is not applicable.
- One SPEF serves every corner: the kit has one set of extraction rules.
- The two-copy check holds ``scan_en`` at 1 in the shift mode, so the
  model's ``scan_en`` arcs are compared with the database by the view check
  only.
- Mutants 91 and 99 of the control draw survive (review rows R27 and R28).
- Run L's placement stage put one cell elsewhere than runs J and K did at
  the same thread count; the next stage absorbed it, and the cause was not
  looked for.
