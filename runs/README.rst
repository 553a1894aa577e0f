Runs
====

Each run that decided something has a record beside this table. Slacks are
setup at SS unless stated, in ps, and hold is the worst at FF. Area is the
design area that the tool reports (cells and macros) after the stage. DRC is
the detailed router's own marker count.

===  ====  =========  ==============  ==============  ====  ========  ===  ============  ====================================================
Run  Ways  Stage      WNS core / dma  TNS core / dma  Hold  Overflow  DRC  Area (um2)    Decided
===  ====  =========  ==============  ==============  ====  ========  ===  ============  ====================================================
r01  4     synthesis  n/a             n/a             n/a   n/a       n/a  16,872        three ways, nearer the planned cell count
r01  3     synthesis  n/a             n/a             n/a   n/a       n/a  14,961
r02  4     placement  -2.9 / +14.0    -2.9 / 0        n/a   n/a       n/a  not recorded  the floorplan and pipeline meet the placed goal
r03  3     placement  +1.5 / +0.6     0 / 0           n/a   n/a       n/a  16,359        the three-way floorplan goes on to the back end
r04  3     repair     +10.5 / +11.4   0 / 0           +8.1  n/a       n/a  not recorded  the clock plan and the hold budget hold
r05  3     groute     -75.0 / -34.8   -56135 / -3546  +8.1  0         n/a  not recorded  routes globally; setup short after routing estimates
r06  3     droute     not timed       not timed       n/a   0         159  not recorded  tag macros must stand upright for pin access
r07  3     sign-off   -86.9 (SS)      -43741 / -2579  -3.0  0         159  32,414 (die)  first verdict: FAIL, ten checks listed in signoff/pending
r08  3     ECO trial  not timed       not timed       -9.3  n/a       n/a  not recorded  same-session extraction broke the router (found in r12)
r09  3     sign-off   -73.1 / -12.5   -18061 / -52    +0.9  0         0    32,414 (die)  make signoff from a clean checkout: FAIL, no router marker
r10  3     sign-off   -18.0 / +10.7   -358 / 0        +0.7  0         0    32,414 (die)  setup repair on global routes; five misses left
r11  3     sign-off   -6.2 / +11.3    -26 / 0         +0.8  0         0    32,414 (die)  denser mesh, one macro to a leaf: setup and rtl left
r12  3     sign-off   -21.7 / +12.2   -976 / 0        -1.1  0         0    32,414 (die)  rtl passes, hold cells 5.83%; ECO by flavour swaps
r13  3     sign-off   +5.2 / +10.5    0 / 0           +0.2  0         0    32,414 (die)  CHK limits as single compares, early SEL flags: PASS
r14  3     sign-off   +5.2 / +10.5    0 / 0           +0.2  0         0    32,414 (die)  release 1.0: PASS, hand-off views built and checked
r15  3     sign-off   +18.9 / +10.2   0 / 0           +6.2  0         0    32,414 (die)  spare cells, ECO with new cells, views: PASS (steps)
r16  3     sign-off   +10.0 / +11.9   0 / 0           +6.2  0         0    32,414 (die)  spare flip-flops in the dense grid, port buffer; views
r17  3     sign-off   +10.0 / +11.9   0 / 0           +6.2  0         0    32,414 (die)  release 1.1: PASS with rebuilt views; two copies pass
r18  4     sign-off   +7.9 / -45.6    0 / -540        +5.5  0         0    36,272 (die)  rsc4 run D: FAIL on the cpl_ready setup paths; rsc rebuilt
r19  3     sign-off   +5.5 / +6.8     0 / 0           -5.1  0         0    32,414 (die)  mended RTL, run N: FAIL on shift hold, scan_clk slew, old views
r19  4     final      +16.4 / +14.0   0 / 0           +8.1  0         0    36,272 (die)  mended RTL, rsc4 run E: stopped before views and sign-off
r20  3     ECO        +5.5 / +8.0     0 / 0           +5.6  0         0    32,414 (die)  run O: run N's routes through the ECO stage again; reference views
r20  3     sign-off   +5.5 / +8.0     0 / 0           +5.6  0         0    32,414 (die)  mended RTL, run Q from a clean clone: PASS, rebuilt; two-copy fails
r20  4     sign-off   +16.4 / +14.1   0 / 0           +5.1  0         0    36,272 (die)  rsc4 run E finished: FAIL only on rebuilt (run D's views) and record
r21  3     ECO        +5.5 / +8.0     0 / 0           +6.0  0         0    32,414 (die)  run T: ECO of c0237e7 on run Q's routes; buf_addr mended, scan_in[7] left
r21  3     sign-off   +11.6 / +11.8   0 / 0           +6.1  0         0    32,414 (die)  run R, RTL 321851d: FAIL only on rebuilt (old views); two-copy misses
r21  4     sign-off   +13.8 / -13.2   0 / -291        +7.2  0         0    36,272 (die)  run S, RTL 321851d: FAIL on setup (shift hold buffer on wr_ready), rebuilt
r22  3     sign-off   +11.4 / +4.7    0 / 0           +6.5  0         0    32,414 (die)  run U, RTL c99ee4d: FAIL on rtl (passed alone), rebuilt; skew 86 ps
r22  4     sign-off   +15.4 / +12.0   0 / 0           +5.6  0         0    36,272 (die)  run V, RTL c99ee4d: FAIL on rebuilt (old views), a stale pending row
r23  3     sign-off   +16.4 / +1.5    0 / 0           +6.3  0         0    32,414 (die)  run X, macro clocks on buffers: FAIL on rebuilt only
r23  4     sign-off   +15.4 / +12.0   0 / 0           +5.6  0         0    36,272 (die)  run W, clean checkout: SIGNOFF PASS, run V rebuilt
===  ====  =========  ==============  ==============  ====  ========  ===  ============  ====================================================
