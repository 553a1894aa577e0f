r13: CHK limits as single compares, early SEL flags, flow timing as sign-off's
============================================================================

Run G is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone with an
empty build folder and an empty home, at commit d3cfdb9, uninterrupted. Run F
was the same command at a393f80, two commits earlier. The two commits between
them change only documents, a report script and ``signoff/pending``, so every
stage of both runs was built from the same inputs. Run F's sign-off failed
only because ``signoff/pending`` still listed the four slack rows of r12, and
sign-off asks for a row to go once nothing fails under it. d3cfdb9 empties
the file, and run G was started from it before run F had finished. Run G
built GDS in 1 h 38 min (synthesis 145 s, placement 530 s, repair 678 s,
shift-mode hold 151 s, global route 1,751 s, detailed route 1,882 s, ECO
292 s, final 180 s), and sign-off took 21 minutes. With the own checks and
the views, ``make signoff`` ended with exit status 0 after 7,754 s. Its stage reports and
databases through global route are byte for byte run F's, and its
``runs/signoff.csv`` equals run F's ``--record`` output.

Changes against r12
-------------------

RTL (a393f80, reason: r12's setup miss of 21.7 ps at SS on 143 endpoints):

- The append limits of the segment checker are one compare each. For a
  candidate, 20 (IPv4) plus the TCP header plus the payload is the IP length,
  and header plus payload is the frame length, so the IP length limit is
  ``byte_count <= ~ip_len`` and the buffer limit is ``byte_count <=
  buf_room``. The parser registers ``buf_room`` (buffer size less frame
  length) with the header. Both identities are asserted in the context store
  for every candidate at CHK.
- The room test of a segment no longer waits for the append test: it is only
  used where the segment is not appended, so its close term leaves the append
  test out.
- The SEL stage's valid and pseudo-LRU flags are registered one edge early
  with that edge's updates applied (``s2_valid``, ``s2_tree``), and asserted
  equal to the flag registers whenever a lookup is in SEL.
- The compares of the two candidates of a new write-back entry against the
  next SEL stage's set and tag are nets with a keep attribute, so synthesis no
  longer moves ``touch`` ahead of the compare.

Flow (a393f80, reason: r12's shift-mode hold read +2.9 ps in the ECO stage and
-5.6 ps at sign-off on the same wires):

- Extraction gives every cut layer the kit's resistance per cut (the
  technology LEF has none). The SPEF written from r12's final database with
  this setting equals sign-off's, line for line after the header.
- The flow reads run-time copies of the sequential Liberty files without the
  clock gates' CLK-to-GCLK arc condition, as sign-off does. With the kit's
  files, the condition left every register behind a gate untimed in the shift
  mode (10,553 register clock pins timed on ``scan_clk`` instead of 13,456).
- Every stage after the tree reads its SDC after its parasitics. The port
  budgets take the register nearest the mean clock arrival as their
  reference; chosen on timing without wires, that register arrived 11.5 ps
  later at SS than the one sign-off chose.
- The ECO stage runs its shift-mode pass in one session per corner. A hold
  swap stays while setup keeps its margin (a test for any setup loss at all
  refused every swap on the port paths in the shift mode). It takes each
  path's cells before the first swap, since reading a path after a swap
  crashed the session (``sta::Path::vertex``).

With all four flow changes, the ECO's shift pass at the slow corner on r12's
routed database read the sign-off figure and repaired it::

    ECO, shift_slow: worst setup slack 1000000.0 ps, worst hold slack -5.6 ps on the routed wires
    ECO: hold round 1, 6 paths below the margin, 4 cells made slower, worst hold 7.8 ps

The first trial with only the cut resistances and one corner a session still
read +9.5 ps, so neither of those was the cause on its own.

Classes of the context store
----------------------------

Worst setup path into each class at the slow corner, from
``scripts/class_paths.tcl`` (global route run again on the stage database, or
sign-off's SPEF on its final layout):

=============================  ===============  ===============  ===============  ===============
Class                          r12 groute       r13 groute       r12 sign-off     r13 sign-off
=============================  ===============  ===============  ===============  ===============
SEL: context state             -10.5 ps (7)     +156.0 ps        -1.0 ps (1)      +138.6 ps
CHK: write-back state          -76.8 ps (502)   +15.1 ps         -18.2 ps (136)   +8.2 ps
CHK: write-back compares       -56.3 ps (4)     +25.8 ps         -21.7 ps (2)     +24.7 ps
CHK: early SEL flags           none             +22.0 ps         none             +27.8 ps
CHK: valid, age, pseudo-LRU    -49.5 ps (610)   +19.0 ps         -6.0 ps (5)      +24.3 ps
CHK: undo record               -46.7 ps (315)   +30.8 ps         +5.0 ps          +39.6 ps
=============================  ===============  ===============  ===============  ===============

Failing endpoints are in parentheses. In r12 every CHK class started at
``u_rx_parse.header[19]`` (bit 2 of the payload length), which ran through two
adders and a compare before the append decision. In r13 the worst CHK paths
start at the context register (``u_ctx.ctx_state[209]``), and the SEL class
starts at ``s2_flush``. Synthesis alone, with no wires, went from -11.0 ps to
+154.8 ps on ``core_clk``.

Stage figures at SS, core_clk setup (failing endpoints):

==================================  ===================  ===================
Stage                               r12                  r13
==================================  ===================  ===================
placement                           -109.2 ps (1,607)    +2.7 ps (0)
tree, before repair                 -131.6 ps (1,636)    -43.3 ps (454)
global route, before repair         -97.9 ps (1,791)     -33.8 ps (315)
global route, after repair          -39.0 ps (1,272)     -17.2 ps (1)
routed wires, before the ECO        -44.9 ps (492)       +5.2 ps (0)
sign-off                            -21.7 ps (143)       +5.2 ps (0)
==================================  ===================  ===================

ECO stage
---------

Setup met its 5 ps margin on the routed wires, so the functional pass only
swapped for hold::

    ECO, func: worst setup slack 5.2 ps, worst hold slack -3.7 ps on the routed wires
    ECO: hold round 1, 9 paths below the margin, 5 cells made slower, worst hold 0.2 ps
    ECO, shift_slow: worst setup slack 1000000.0 ps, worst hold slack 3.7 ps on the routed wires
    ECO: hold round 1, 1 paths below the margin, 1 cells made slower, worst hold 6.2 ps
    ECO, shift_typical: no miss on the routed wires, the database passes on unchanged
    ECO, shift_fast: worst setup slack 1000000.0 ps, worst hold slack 0.2 ps on the routed wires

The paths left below the hold margin had no cell that a slower flavour could
delay. The stage still inserts no buffer (RSZ-0074, r12), so the worst hold
slack stays at +0.2 ps, from ``u_packer.out_entry[14]`` into the write FIFO's
register file.

Verdict
-------

Sign-off with ``--record`` (run G), which wrote ``runs/signoff.csv``::

    SIGNOFF PASS rsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ===========  ==================  ==================
Figure                         Limit        r12                 r13
=============================  ===========  ==================  ==================
setup, func, SS, core / dma    >= 0         -21.7 / +12.2 ps    +5.2 / +10.5 ps
setup, func, TT / FF           >= 0                             +119.1 / +157.3 ps
hold, func, SS / TT / FF       >= 0                             +10.2 / +10.0 / +0.2 ps
hold, shift, SS / TT / FF      >= 0         -5.6 / -1.5 / -1.1  +6.2 / +10.1 / +0.2 ps
hold-fix cells                 < 10%        5.83%               6.09% (9,387)
hold cells on scan SI paths                 4,377               4,521
static drop, VDD / VSS         <= 3%        2.83 / 2.32%        2.83 / 2.32%
clock pin slew                 <= 60 ps     50.9 ps             43.9 ps
SLVT share                     <= 25%       17.8%               15.5%
start / end utilization                     51.8 / 57.5%        51.8 / 57.5%
cells after synthesis                       65,572              65,638
router markers, DRC, LVS       none         none                none
=============================  ===========  ==================  ==================

The release bars (``signoff run signoff/rsc.toml --release``, a separate
output folder, on run G's layout at commit 8acf92d, where
``runs/signoff.csv`` holds run G's record) also passed::

    SIGNOFF PASS rsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

That run is not a release of the block: the hand-off views and integration
notes that a release needs are not finished.

The own checks passed: clock trees (core 288 ps mean, 326 ps max insertion,
57 ps skew; dma 208, 231, 35 ps; cfg 141, 149, 15 ps), hold cells 6.09% with
the class table below, scan shift through 8 chains of 1,670 to 1,671 flops,
the four-state simulation, SLVT share 15.5% and utilization 51.8% to 57.5%.
The bench passed 18 of 18 runs, coverage is 98.8% of lines and 98.2% of
branches, and the mutants 30 of 30 and 18 of 20, the same two survivors as
before (review rows R27 and R28).

Hold-fix cells by class on the final database, from the own check::

    class              cells   area um2    share
    sram                 228      16.62    0.15%
    regfile              470      34.26    0.30%
    scan_same_leaf      3133     228.40    2.03%
    scan_other_leaf     1367      99.65    0.89%
    scan_between           3       0.22    0.00%
    rest                4186     305.23    2.72%

The shift-mode repair before routing inserted 1,098 hold buffers (r12: 651),
since the registers behind clock gates are now timed in that mode.

Picture
-------

.. image:: img/r13_route.png
   :width: 50%

Not done
--------

- The worst hold slack is +0.2 ps at FF in both modes, on a register file
  input. It passes, with no margin, and the ECO stage could not widen it
  without a buffer.
- The ECO stage still inserts no buffer (RSZ-0074 in r12, not retried).
- The RTL assertions (early flags, length identities, write-back compares)
  are checked only by the bench's runs, not by a proof.
