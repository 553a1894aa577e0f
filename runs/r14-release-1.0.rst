r14: release 1.0
================

Run H is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone with an
empty build folder and an empty home, at commit a400a8c, uninterrupted. That
commit adds the hand-off views and their check to r13's design and flow, so
no stage input changed: every stage database from the tree to fill
(``6_cts.odb`` to ``8_4_fill.odb``) is byte for byte run G's (r13), and so is
the synthesis netlist. Run H's ``runs/signoff.csv`` equals r13's. The
commits after a400a8c change only documents and run records.

Tool lines
----------

::

    SIGNOFF PASS rsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS 8 chains
    PASS scan_shift 8 chains of 1670 to 1671 flops, 2 lockup latches, each shifts exactly its length
    PASS xprop rtl: no unknown control output in 592 ns, 8 host writes, 4 completions
    PASS clock_tree core_clk 288/326/57, dma_clk 208/231/35, cfg_clk 141/149/15 ps (mean/max insertion/skew)
    PASS hold_cells 6.09% (684.39 of 11238.96 um2, 9387 cells), worst hold slack ps func/SS 10.7, func/TT 9.4, func/FF 0.2, shift/SS 6.2, shift/TT 10.1, shift/FF 0.2
    PASS vt_mix SLVT 15.5% (12340 of 79617 cells, 2993 on clocks)
    PASS utilization start 51.8%, end 57.5% (cells, taps and macros over the core; fill and decaps left out)
    views: PASS
    test-views: the check failed as it should in every case

The stages took 5,576 s in all (synthesis 152 s, placement 487 s, repair
617 s, shift-mode hold 155 s, global route 1,524 s, detailed route 1,798 s,
ECO 314 s, final 191 s), and GDS was written 1 h 31 min after the start.
Sign-off took 25 minutes, the own checks 6 and the views with their check 15.
``make signoff`` ended with exit status 0 after 7,881 s.

The release bars, ``signoff run signoff/rsc.toml --release`` with an output
folder of its own, on run H's layout at commit 5be31cc, which adds this
record, with ``runs/signoff.csv`` from run H (1,274 s, exit status 0)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``.ci/run`` from a clean clone at 5be31cc with an empty home passed in
1,216 s (``ci: 6 passed, 0 failed``).

Figures by corner and mode
--------------------------

Sign-off's worst slack in run H, in ps:

======  ==========  ===========  ============  ==========  ===========  ============
Mode    Setup SS    Setup TT     Setup FF      Hold SS     Hold TT      Hold FF
======  ==========  ===========  ============  ==========  ===========  ============
func    +5.2        +119.1       +157.3        +10.2       +10.0        +0.2
shift   +949.5 *    +967.9 *     +973.8 *      +6.2        +10.1        +0.2
======  ==========  ===========  ============  ==========  ===========  ============

At the ports, in the functional mode, output setup is +125.4 / +225.1 /
+278.7 ps and output hold +94.5 / +63.6 / +45.4 ps (SS / TT / FF), and in the
shift mode output hold is +52.4 / +32.4 / +19.1 ps. The worst setup path at SS
runs from ``u_packer.gen_word[7]`` to ``u_packer.out_entry[345]``, and the
worst hold at FF, in both modes, from ``u_packer.out_entry[14]`` into the
write FIFO's register file. Clock pin slew is 43.9 ps at TT, the static drop
2.83% on VDD and 2.32% on VSS, and the sustained input rate of the workload
run 239.99 Gb/s.

\* Correction. This row first gave +4,713.6 / +4,773.6 / +4,795.3 ps, which
is the ECO stage's worst slack in the ``scan_clk`` group, not sign-off's.
Sign-off's worst shift-mode setup in run H is the figures above
(``setup_slack_shift_SS_ns 0.94949``, ``_TT_ns 0.967888``, ``_FF_ns
0.973812`` in its report), on the reset bound from ``dma_rst_n`` into
``u_dma_rst_sync.release_sync``. The other figures of the table are
sign-off's.

Hold-fix cells by class on the final database, from the own check (also
``rsc_hold_cells.tsv``)::

    class              cells   area um2    share
    sram                 228      16.62    0.15%
    regfile              470      34.26    0.30%
    scan_same_leaf      3133     228.40    2.03%
    scan_other_leaf     1367      99.65    0.89%
    scan_between           3       0.22    0.00%
    rest                4186     305.23    2.72%

The classes are the SRAM inputs, the two-clock macros' ports, scan hops within
one tree (on the same leaf net or across leaf nets), scan hops between trees,
and the rest, as shares of the standard-cell area.

Views
-----

``make views`` built, in ``build/rsc/views``:

======================  ===============
View                    Size (bytes)
======================  ===============
rsc.gds                     127,621,874
rsc.lef                         157,133
rsc.spef                    136,871,042
rsc.v                        25,878,981
rsc_fast_max.lib                815,863
rsc_fast_min.lib                815,865
rsc_func.sdc                    410,312
rsc_hold_cells.tsv                2,108
rsc_scan_chains.def             848,088
rsc_scan_chains.tsv             765,404
rsc_shift.sdc                   404,949
rsc_slow_max.lib                817,550
rsc_slow_min.lib                817,552
rsc_typical_max.lib             816,508
rsc_typical_min.lib             816,510
======================  ===============

The view check compared each corner's pair of timing models, read in an
OpenSTA session as the integration notes describe, with the final database::

    views: port timing at slow, setup: 845 arcs, worst difference -0.001 ps at rx_tdata[209] rise (database -32.38, Liberty view -32.38)
    views: port timing at slow, hold: 842 arcs, worst difference +0.001 ps at buf_addr[58] fall (database 150.90, Liberty view 150.90)
    views: port timing at slow, clock_to_output_max: 1038 arcs, worst difference -0.001 ps at cpl_data[125] rise (database 408.59, Liberty view 408.58)
    views: port timing at slow, clock_to_output_min: 1038 arcs, worst difference -0.001 ps at reg_ack rise (database 393.03, Liberty view 393.02)
    views: port timing at typical, setup: 845 arcs, worst difference -0.001 ps at buf_addr[24] rise (database -35.14, Liberty view -35.14)
    views: port timing at typical, hold: 842 arcs, worst difference +0.001 ps at reg_addr[2] rise (database 38.76, Liberty view 38.76)
    views: port timing at typical, clock_to_output_max: 1038 arcs, worst difference -0.001 ps at wr_valid rise (database 343.86, Liberty view 343.86)
    views: port timing at typical, clock_to_output_min: 1038 arcs, worst difference -0.001 ps at reg_ack rise (database 278.87, Liberty view 278.87)
    views: port timing at fast, setup: 845 arcs, worst difference -0.001 ps at rx_tvalid rise (database -82.97, Liberty view -82.97)
    views: port timing at fast, hold: 842 arcs, worst difference +0.001 ps at rx_flow_id[7] fall (database 145.07, Liberty view 145.07)
    views: port timing at fast, clock_to_output_max: 1038 arcs, worst difference +0.001 ps at cpl_data[69] fall (database 259.59, Liberty view 259.60)
    views: port timing at fast, clock_to_output_min: 1038 arcs, worst difference +0.001 ps at scan_out[5] rise (database 327.32, Liberty view 327.32)

Both chain files matched the 8 chains traced in the database (13,368
elements, 2 lockup latches). The LEF's 982 signal pins lie on the sides and
layers of the pin plan, its VDD and VSS pins have 18 and 19 shapes on M8 and
14 each on M9, the GDS has no M7 shape inside the ten reserved stripes and no
M8 or M9 shape outside the supply pins, and neither SDC sources a file.
``make test-views`` broke a copy of the set six ways and each broken copy
failed on its own comparison.

How the timing models are built
-------------------------------

``write_timing_model`` leaves the SDC's derates out of the model and gives
each output one clock-to-output arc. A trial on r12's views had found the
input checks up to 28 ps from the derated timing at SS, and output tables
that already hold the 5 fF of the SDC's load. Each corner's session now
measures every port of the final database with the derates and without, and
``flow/liberty_view.py`` moves the model's input checks by the difference and
its output tables to the nominal latest (``_max``) and earliest (``_min``)
arrival at 5 fF. The earliest is 18 ps below the latest on a typical output
at SS, so a single arc would have shown a top's hold analysis the slowest
path. A top then applies its own 5% cell derates to the output arcs, which
reproduces the block's own derated figures to 0.001 ps at every corner.
Because the tables are set from the database at the budget load, the
comparison confirms how the views are read (corner, pair, clock pins,
derates), and does not test the model's slope at other loads.

Not done or not run
-------------------

- The worst hold slack is +0.2 ps at FF in both modes, inside the block. The
  ECO stage inserts no buffer (RSZ-0074 in r12, not retried), so it was not
  widened.
- No flat timing of two copies in a top was run. The integration notes ask
  the top to run it at FF in both modes.
- The timing models describe the functional mode only. No shift-mode model
  was built, and ``scan_en`` and ``scan_mode`` have no arcs.
- One SPEF is handed off for every corner, because the kit has one set of
  extraction rules.
- The views carry no antenna data and no transition or capacitance limits,
  and sign-off judged no antenna rule (not applicable).
- The DEF scan chain file was read by the project's own check, not by a test
  tool.
- The flow's ``make lvs`` was not run; sign-off's own LVS passed.
- Mutant survivors 91 and 99 of the control draw remain (review rows R27 and
  R28), and the write budget's traffic mix of review row R24 stays a listed
  limitation.

Picture
-------

.. image:: img/r13_route.png
   :width: 50%

Run H's picture of its final layout (``make image-final``) is byte for byte
r13's, so the record shows that file.
