r16: spare flip-flops among the core registers
===============================================

Run J rebuilt the layout from synthesis with the spare flip-flops only in
the dense grid's 31 groups (r15 put one in each of its 90 groups), to bring
the core clock's insertion back under its 350 ps limit. Like run I, it is a
development run made in steps, not a clean ``make signoff``: its ECO stage
ran twice, the second time with the port buffer below, and the sign-off
command, the own checks and the views ran one by one on its final layout.
Its small views replace run I's under ``views/``.

Spare cells and the tree
------------------------

::

    spare cells: 90 groups, 31 with a flip-flop, 1111 cells (1.67% of the 66474 other cells before placement), 103.5 um2; 36 grid points left out for lack of room

====================================  ================  ================  ================
Core clock at SS                      r14               r15 (run I)       r16 (run J)
====================================  ================  ================  ================
Tree stage estimate, mean / max       307.4 / 343.3     322.9 / 360.6     309.5 / 329.0
Own clock check, mean / max / skew    288 / 326 / 57    316 / 357 / 63    300 / 331 / 46
====================================  ================  ================  ================

The tree stage's figures are the flow's estimate; the own clock check reads
the final layout with its extracted parasitics.

ECO stage
---------

The first ECO pass left one pin over its slew limit after ``repair_design``,
and sign-off failed ``electrical`` on it: ``u_dma_clk_mux.u_mux/B2``, 338.5
ps at SS against 320 ps. The pin is on ``scan_mode``'s net, which the port
drives alone across the three clock muxes' selects, because ``buffer_ports``
skips inputs under case analysis and ``repair_design`` leaves their nets
alone. The stage now puts a BUFx4 at such a port (``port_slew_buffer_*``)
when a pin on the port's own net is still over its limit::

    ECO, func: 12 pins over their slew limit on the routed wires
    ECO, func: 1 pins over their slew limit after repair_design
    ECO: port_slew_buffer_scan_mode inserted on scan_mode
    ECO, func: 0 pins over their slew limit after the port buffers

The stage's own timing on the extracted wires, before and after, in ps (the
shift mode's setup is against the 10 ns scan clock)::

    mode   corner   setup before  setup after  hold before   hold after
    func   slow              3.3         10.0         10.1         21.7
    func   typical         107.1        118.0          7.5         14.8
    func   fast            148.7        172.3          1.0          6.2
    shift  slow            942.8        942.8          0.6         12.7
    shift  typical         962.6        962.6         11.9         11.9
    shift  fast            969.7        969.7          6.2          6.2

It added 12 cells, 1.15 um2: 9 hold buffers (8 on scan hops), two buffers
from ``repair_design`` and the port buffer, and swapped 8 cells faster for
setup and 4 slower for hold. Both routes ended with no marker, and the stage
took 1,125 s.

Sign-off
--------

``signoff run signoff/rsc.toml`` on run J's final layout, started while its
views were still being built, so that ``rebuilt`` found no built Liberty
file (``there is no file build/rsc/views/*.lib``)::

    SIGNOFF FAIL rsc (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults

Every other check passed. With the views built and copied under ``views/``,
``--only rebuilt`` passed (18 of 18 items), which shows only that the
entries name the files. The release run will be the first to compare a
rebuilt set. Sign-off's worst slack, in ps:

======  ==========  ===========  ============  ==========  ===========  ============
Mode    Setup SS    Setup TT     Setup FF      Hold SS     Hold TT      Hold FF
======  ==========  ===========  ============  ==========  ===========  ============
func    +10.0       +118.0       +172.4        +22.0       +14.8        +6.2
shift   +942.8      +962.6       +969.7        +12.7       +11.9        +6.2
======  ==========  ===========  ============  ==========  ===========  ============

Clock pin slew at TT is 44.7 ps and the static drop 2.83%. The own checks on
the same layout::

    PASS hold_cells 5.89% (667.40 of 11335.79 um2, 9153 cells), worst hold slack ps func/SS 22.0, func/TT 14.7, func/FF 6.2, shift/SS 12.7, shift/TT 11.9, shift/FF 6.2
    PASS clock_tree core_clk 300/331/46, dma_clk 209/237/41, cfg_clk 140/149/14 ps (mean/max insertion/skew)
    PASS vt_mix SLVT 15.3% (12313 of 80568 cells, 3012 on clocks)
    PASS utilization start 51.8%, end 57.8% (cells, taps and macros over the core; fill and decaps left out)

The scan shift and reset simulations were not run on run J; ``make views``
and its check passed (every port figure within 0.001 ps of the database in
both modes).

Two-copy check
--------------

``make top-check`` ran later on run J's final layout. Its first pass failed
in the shift mode only: 3,506 port paths at SS differed from the timing
models by more than 3 ps (worst -5.9 ps at ``u0_rx_tdata[219]``), every input
and output by about the same amount, as if the flat scan clock arrived 4 ps
early. The folder's netlist and SPEF views were copies made at 15:06, before
the ECO stage's second pass, while the models came from the final database:
the flat way timed an older layout (``net7921``, from the scan clock's input
buffer to the clock muxes, had 23.92 fF of wire in the stale SPEF and 25.39
fF in the final one). With the final netlist and SPEF copied in, every case
passed::

    top-check: shift fast model vs flat: 7526 port paths on 1886 ports, worst difference -1.458 ps at u0_rx_tdata[219] setup rise (model 6777.54, flat 6776.08)
    top-check: shift fast flat u0 ports: setup 6579.82 ps at u0_wr_ready, hold 4.25 ps at u0_cpl_data[86]
    top-check: shift fast PASS
    top-check: lef PASS
    top-check: PASS

Worst port slack of each copy, flat, in ps (the models read within 2.2 ps):

======  ==========  ===========  ============  ==========  ===========  ============
Mode    Setup SS    Setup TT     Setup FF      Hold SS     Hold TT      Hold FF
======  ==========  ===========  ============  ==========  ===========  ============
func    +18.2       +123.0       +177.3        +52.8       +36.8        +23.6
shift   +6404.0     +6520.8      +6579.8       +24.7       +13.6        +4.3
======  ==========  ===========  ============  ==========  ===========  ============

The shift-mode outputs that missed hold at FF in run I (-6.6 ps at
``cpl_data[100]``, counted from the mean scan clock arrival) hold +4.3 ps
here; the worst is ``cpl_data[86]``, on a register of the DMA clock's tree.

Stage times
-----------

Synthesis to GDS took 5,246 s after synthesis in the first pass (scan 11 s,
power grid 48 s, spare cells 10 s, placement 437 s, repair 365 s, shift-mode
hold 121 s, global route 1,326 s, detailed route 1,505 s, ECO 1,103 s, final
185 s), on a machine shared with other jobs for part of it.
