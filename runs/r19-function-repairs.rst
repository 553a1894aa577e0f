r19: function repairs and the new rsc layout
============================================

Seven faults in the RTL at d45ef57, each shown by a failing case, were mended
at fe34b84, 758101e and da27c9f, and the bench gained a check for each of the
first six at 9dcc936. The mended RTL changes the layout of both levels, so
``rsc`` was taken from synthesis to sign-off again (run N) and ``rsc4`` was
rebuilt beside it (run E). Both runs were made by ``make LEVEL=<level> signoff
SIGNOFF_ARGS=--record`` from a fresh clone at da27c9f with an empty build
folder and an empty home, eight threads for the stages that the Makefile
gives eight. While run N was in its ECO stage, both clones were moved to
9dcc936, which changes only ``tb/`` and ``doc/`` (no stage input), so that
the sign-off command judged the bench and documents of the mended block.

Faults and checks
-----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Fault at d45ef57
     - Mend
     - Bench check (run)
     - d45ef57 / 9dcc936
   * - 1
     - the register port answers as offline for about three edges after a
       cfg reset alone
     - hold accesses while the cfg side's hold flag is set (``rsc_regs``)
     - ``cfg_reset_reads``, ``cfg_reset_size_write`` (regs)
     - fail / pass
   * - 2
     - a gap in a frame that starts before the block is ready makes its tail
       a frame
     - the tracker follows frames through the crossing exchange
       (``rsc_rx_parse``)
     - ``gap_after_release`` (resets)
     - fail / pass
   * - 3
     - one frame checked at one ``BUF_SIZE`` and written at the other
     - the size taken with the header (``hdr.buf_size``)
     - ``size_change_frames`` (regs)
     - fail / pass
   * - 4
     - a close two cycles after a timeout flush dropped with every queue
       empty
     - the close room counts a close that leaves next cycle
     - ``close_after_flush`` (timeouts)
     - fail / pass
   * - 5
     - closes of one-segment buffers with passes lose 48 of 192 at the line
       rate
     - a completion queue of 6 entries (was 4)
     - ``budget_mixes`` (smallseg)
     - fail / pass
   * - 6
     - the listed mix keeps only 3 frames when its starts are rounded down
     - an open's first write passes the replaced close
     - ``budget_mixes`` (smallseg)
     - fail / pass
   * - 7
     - the cfg/dma scan hop timed as a synchronous hold path in the
       functional mode
     - a bound and hold exception in ``func.sdc``
     - hold-cell report, class ``scan_between``
     - 3 / 0 cells

On d45ef57 the runs regs, resets, smallseg and timeouts fail with the new
checks at both levels; at 9dcc936 all twelve runs pass at both levels. The
first-write bound (cycle 9) is checked by an assertion in the packer on every
frame of every run.

Run N (rsc)
-----------

.. image:: img/r19_route.png
   :width: 50%

Synthesis counted 67,430 cells by sign-off's count (13,860 flip-flops),
1,792 more than r17's 65,638: the packer grew by 2,771 cells with the two extra completion queue
entries and the close logic. The first try with eight queue entries (commit
fe34b84) read 53.2% start utilization at the floorplan of the fixed die,
outside the project's check of 1% around the planned 52%; with six entries
the floorplan reads 52.6% and the check passes.

The stages took 4 h 13 min (r17: 1 h 13 min), because run E, other
bench and mutation runs and up to 26% steal time shared the machine. Global
routing took 52 minutes, most of it in hold repair on the global routes
(3,858 endpoints below the 15 ps margin, mostly the packer's payload delay
line); detailed routing went from 25,378 to 0 markers in 82 minutes.

=============================================  ===================  ===================
Figure (flow's own timing, SS unless stated)   rsc release 1.1 r17  rsc run N
=============================================  ===================  ===================
Synthesis cells (sign-off's count)             65,638               67,430
Start / end utilization                        51.8% / 57.8%        52.6% / 58.4%
Setup after global-route repair, core / dma    not recorded         +0.7 / +10.1 ps
Setup after ECO and final, core / dma          +10.0 / +11.9 ps     +5.5 / +6.8 ps
Functional hold, FF                            +6.2 ps              +2.9 ps
Shift-mode hold, FF (own check)                positive             -5.1 ps (8 paths)
Hold-fix cells (own check)                     5.89%                5.79%
SLVT share                                     15.3%                15.1%
Clock insertion max / skew, core               331 / 46 ps          332 / 62 ps
Clock insertion max / skew, dma                237 / 41 ps          237 / 35 ps
=============================================  ===================  ===================

The ECO stage's first pass for the functional mode inserted three new cells,
and routing them failed, so the stage ran again with flavour swaps only, as
it is written to. The shift mode at FF then kept eight hold misses, worst
-5.1 ps, all from the input ``buf_addr[61]`` through its input buffer into
bit 49 of free-buffer FIFO entries, whose gated clocks arrive 44 ps after the
reference register::

    Startpoint: buf_addr[61] (input port clocked by scan_clk)
    Endpoint: u_buf_fifo.g_entry[6].value[49]$_DFF_P_
                        0.0  209.4 v input external delay
        16   22.8   70.1   20.8  231.9 v input7953/Y (BUFx2_ASAP7_75t_R)
                 110.9   28.9  260.8 v u_buf_fifo.g_entry[6].value[49]$_DFF_P_/D
                        8.1  253.2 ^ u_buf_fifo.g_entry[6].value[49]$_DFF_P_/CLK
                             -5.1   slack (VIOLATED)

The failed route's log was overwritten by the swaps-only pass, which writes
the same file name, so the cause of the failure was not read. *Correction (r20): the kernel had killed the
router for memory; r20 gives the kernel log's line.*

Sign-off (run N)
----------------

``signoff run signoff/rsc.toml --record`` inside run N's ``make signoff``,
on 9dcc936's checkout::

    FAIL  rebuilt      1 of 18 items passed, 7 s
            fail views/rsc_fast_max.lib: 3841 entries differ from build/rsc/views/rsc_fast_max.lib: rsc/area (17480.572 against 17686.430), ...
    FAIL  electrical   9 of 13 items passed, 999 s
            fail slew/func/SS: 2 pins over; worst u_dma_clk_mux.u_mux/B2 0.3913 ns (at most 0.32), u_core_clk_mux.u_mux/B2 0.3444 ns (at most 0.32)
    FAIL  slack        40 of 42 items passed, 1007 s
            fail hold/shift/TT: -0.00029 ns (at least 0), buf_addr[61] to u_buf_fifo.g_entry[6].value[49]$_DFF_P_/D; 1 of 28557 endpoints miss
            fail hold/shift/FF: -0.005052 ns (at least 0), buf_addr[61] to u_buf_fifo.g_entry[6].value[49]$_DFF_P_/D; 8 of 28557 endpoints miss
    PASS  bench        18 of 18 items passed, 1363 s
    PASS  coverage     3 of 3 items passed, 1446 s
    PASS  drc          3 of 3 items passed, 1636 s
    PASS  mutants      2 of 2 items passed, 1955 s
    PASS  ir           2 of 2 items passed, 2173 s
    FAIL  exceptions   2 of 3 items passed, 2389 s
            fail paths: 2 of 20 exceptions match no path in any mode: set_max_delay at constraints/func.sdc:93, set_false_path at constraints/func.sdc:94
    SIGNOFF FAIL rsc (not signed off): 25 passed; failed: slack, electrical, exceptions, rebuilt; not applicable: frozen, antenna, levels, faults, record

``make signoff`` ended with exit 2 after 19,534 s. The project's own checks
passed (hold cells 5.79%, chains, scan shift, X propagation, clock trees,
SLVT share, utilization), as did the view check. Static drop was 2.83% on
VDD and 2.32% on VSS, and 16 figures went to the clone's
``runs/signoff.csv``, which is not merged here because the run failed.
*Correction (r20): this record left out that run N's two-copy check
(``make top-check``) failed: in both modes at every corner 8 or 9 port paths
of each copy differed by more than 3 ps between the models and flat timing,
worst 13.9 ps on ``buf_addr[49]`` setup, and in the shift mode at FF
``reg_rdata[16]`` missed hold at the pair by 4.6 ps (30 endpoints below
zero). Its broken cases failed as they should.*

- ``rebuilt`` compared the views committed at 9dcc936, which were release
  1.1's, with run N's; it was bound to fail. Run N's views are committed
  with this record.
- ``electrical``: the scan clock's wire from its port buffers to the B2
  inputs of the dma and core clock muxes reaches 391 and 344 ps of slew at
  SS (limit 320 ps). The flow repairs neither: in the functional mode the
  case analysis on ``scan_mode`` turns that net off, and in the shift mode it
  is a clock net, which repair leaves to the tree. Release 1.1's placement
  had the same net within the limit.
  *Correction (r20): B2 is the select input of each mux's AO22, so the net
  over the limit is ``scan_mode``'s, driven from its port without a buffer;
  the ECO stage's port buffer for it was among the cells that the killed
  router did not route.*
- ``slack``: the shift-mode hold misses above.
- ``exceptions``: of the cfg/dma pairs added at fe34b84, the one from
  ``dma_clk`` into ``cfg_clk`` matches no path, since no scan hop or
  functional path runs that way. It was removed from
  ``constraints/func.sdc`` after the run; the committed
  ``views/rsc_func.sdc``, written by run N, still carries it. A check of the
  CI targets at that commit then found the early sign-off failing the
  remaining pair at the placed database, where the chains are not yet
  stitched and the hop does not exist. The early run now reads the stitched
  database; on run N's and run E's stitched databases it passes lock,
  placement, exceptions, constrained and sdc.

Sign-off's worst slacks, from its timing reports:

======  ==========  =========  =========  =========
Mode    Check       SS         TT         FF
======  ==========  =========  =========  =========
func    setup       +5.5 ps    +111.9 ps  +158.9 ps
func    hold        +17.3 ps   +12.5 ps   +2.9 ps
shift   setup       +946.4 ps  +963.7 ps  +969.5 ps
shift   hold        +5.9 ps    -0.3 ps    -5.1 ps
======  ==========  =========  =========  =========


Run E (rsc4)
------------

Run E went through the same flow at four ways: 70,409 cells, 52.6% start
utilization, global route +0.5 / +7.6 ps (core / dma) after repair with
4.38% hold cells, detailed route to 0 markers, and after the ECO stage and
the final stage +16.4 / +14.0 ps at SS, hold +8.1 ps at FF, and in the own
hold check shift-mode hold +5.1 ps at FF with 4.45% hold cells. Clock skew
at SS was 44.9 ps (core) and 38.5 ps (dma). Run D's setup miss from
``cpl_ready`` did not appear in the flow's timing. Run E was stopped at
18:12 during its views, after 4 h 55 min, so that run N's sign-off had the
machine; neither its views nor its sign-off were made, and the committed
``rsc4`` views are still run D's, of the RTL before these changes.

Open
----

- Run N's shift-mode hold misses (the ECO stage's routing of new cells
  failed, and its swaps alone did not reach them). The next run needs the
  cause of that routing failure, with the log kept under its own name.
- ``scan_clk``'s slew into the clock muxes, which the flow must buffer. *(r20: the ``scan_mode`` net.)*
- The constraint change after run N: no run has used it yet.
- The views of run N are committed with this record; no second clean run has
  rebuilt them, so ``rebuilt`` has compared them only with the build that
  made them.
- ``rsc4``: views and sign-off of the mended RTL, and release 2.0.
- Mutation survivors at both levels, each with a review row (R27 to R30):
  general-draw 7 (both levels) and 28 (``rsc4``), control-draw 91 and 100.
