Rottnest-RSC integration notes
==============================

The NIC places two copies of the block, one for each 200 Gb/s port. Each copy
is the same flat hard macro of 158.382 x 204.66 um, with its own clocks,
resets, MAC stream, host fabric port, register port and scan chains, and the
two copies share nothing. This note gives what you provide around a copy in
the NIC top. Ports, protocols and the host's duties are in the interface
specification. The views of ``rsc`` committed under ``views/`` come from
run X (run record r23). Every figure below that the placed and routed layout
decides is read from that run's reports, views or final database, and the
others follow from the block's constraints and its floorplan.

Views
-----

``make views`` builds the hand-off views from the final database into
``build/rsc/views``:

============================================================  ==================================================================
File                                                          Contents
============================================================  ==================================================================
``rsc.gds``                                                   layout
``rsc.lef``                                                   abstract: size, signal pins, supply pins on M8 and M9, obstructions
``rsc_slow_max.lib``, ``rsc_slow_min.lib``                    timing models at the slow corner (SS), latest and earliest
``rsc_typical_max.lib``, ``rsc_typical_min.lib``              the same at the typical corner (TT)
``rsc_fast_max.lib``, ``rsc_fast_min.lib``                    the same at the fast corner (FF)
``rsc_shift_slow_max.lib``, ``rsc_shift_slow_min.lib``        timing models of the scan shift mode at SS, latest and earliest
``rsc_shift_typical_max.lib``, ``rsc_shift_typical_min.lib``  the same at TT
``rsc_shift_fast_max.lib``, ``rsc_shift_fast_min.lib``        the same at FF
``rsc.v``                                                     final netlist
``rsc.spef``                                                  parasitics of the final layout
``rsc_func.sdc``, ``rsc_shift.sdc``                           constraints of each mode, port budgets resolved on the layout
``rsc_scan_chains.def``                                       scan chains as a DEF ``SCANCHAINS`` section
``rsc_scan_chains.tsv``                                       scan chains as a plain table, one row per chain element
``rsc_hold_cells.tsv``                                        hold-fix cells by path class, by chain hop and by mode and corner
============================================================  ==================================================================

The kit has one set of extraction rules, so the one SPEF serves every corner.
In the two SDC files each port budget refers to the register whose clock
arrives nearest the mean clock arrival at the block's registers at SS, as
sign-off chose it at that corner (at TT and FF sign-off takes the register
nearest that corner's mean), and neither file sources anything. ``make
signoff`` builds the views before the sign-off command, which compares the
small ones with the copies committed under ``views/``.

Timing models
~~~~~~~~~~~~~

There is a pair of timing models for each mode and corner. Each pair is built
in an OpenROAD session that loads only that corner, from the final database
and a copy of the mode's SDC whose ``set_driving_cell`` covers the data
inputs but not the clock ports. The session
measures every port with the SDC's derates and without them, and
``write_timing_model`` then gives the model. The model leaves the derates out
and has one clock-to-output arc per output, so the two files differ from it
as follows:

- The input arcs (``setup_rising`` and ``hold_rising``) are scalar and carry
  the block's on-chip variation derates, 5% on cells and nets and 10% on the
  macros, as in the SDC. Apply no derate to these checks, so put no
  ``-cell_check`` derate on the ``rsc`` instances. They are measured with
  the budgets' ``BUFx2_ASAP7_75t_L`` driving each data input, so they hold
  the slew that this driver gives on the port's net inside the block, and
  the input pin's capacitance is that net's whole capacitance. Give the
  block's data inputs the same driving cell in a top that times them from
  the models (``set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y``), and
  leave the clock ports to your tree. A stronger driver then only adds
  margin. Without the driving cell the models are optimistic by that
  driver's delay into the pin's capacitance.
- The clock-to-output arcs are nominal and indexed by the total load on the
  pin's net, the pin's own capacitance included. With 5 fF outside the pin
  they give the block's latest arrival in the ``_max`` file and its earliest
  in the ``_min`` file. In run X the two differ by 19 ps on a typical output
  at SS and by up to 25 ps (``reg_rdata[15]``). They come from the same path, but
  the earliest arrival takes the fastest transition at every stage. Your own
  early and late cell derates apply to these arcs (a global
  ``set_timing_derate -cell_delay`` does), and with the block's 0.95 and 1.05
  they give the block's own derated clock-to-output times.
- Every input pin has a ``max_transition`` and every output pin a
  ``max_capacitance``, the same in both modes. An input's limit is the
  tightest ``max_transition`` of the cell pins that it drives inside the
  block (the pin's own value or its library's ``default_max_transition``),
  and an unread input gets the kit's default. In this kit that is 320 ps on
  every input at every corner. An output's limit is the ``max_capacitance``
  of its driving cell less the wire and pin capacitance already on its net
  inside the block, so it is what is left for your load outside the pin. In
  run X it ranges from 90.1 to 91.9 fF at every corner. ``make views`` fails
  if any output has less than the budget's 5 fF left.

The functional models (``rsc_CORNER_max.lib`` and ``rsc_CORNER_min.lib``)
time the functional mode. Each reset has one setup arc, for its rising
(releasing) edge, and no hold arc, because the block bounds the reset to its
synchronizer and checks no hold on it (Resets). Clocks, ``scan_en`` and
``scan_mode`` have no data arcs, and neither have the unread inputs and
constant outputs (Pins and port budgets).

The shift models (``rsc_shift_CORNER_max.lib`` and
``rsc_shift_CORNER_min.lib``) time the scan shift mode against ``scan_clk``.
Every ``scan_in`` port and ``scan_en`` has a setup and a hold arc, every
``scan_out`` port has its clock-to-output arcs, and the other data ports and
the resets have the arcs of their shift-mode budgets. ``scan_mode`` is a
static pin with no arcs, as the header of each shift file states, and
``rsc_shift.sdc`` holds it at 1 by ``set_case_analysis``. That SDC also holds
``scan_en`` at 1, as sign-off does for the block's own timing, and the arcs of
every port but ``scan_en`` are measured so. ``scan_en``'s own arcs are
measured with it free. They give the requirement at the scan flops and clock
gates when ``scan_en`` changes while ``scan_clk`` runs.
At SS they ask for up to 2,023 ps of setup and 317 ps of hold, so the budget's
0 ps minimum input delay would not meet them. They do not bind if you change
``scan_en`` only with the clocks stopped, as in the steps under Test. The
functional clock pins have no arcs in the shift models, because the clock
muxes pass ``scan_clk``.

Read one mode's pair of a corner at a time, ``read_liberty -max`` for the
``_max`` file and ``read_liberty -min`` for the ``_min`` file, and time the
block with propagated clocks. Each clock pin of a view carries that corner's
insertion delay of its tree as its earliest and latest path
(``min_clock_tree_path`` and ``max_clock_tree_path``), and the clock-to-output
arcs include it. With an ideal clock, OpenSTA takes the latest tree path out
of the arcs and reads every output that much too early. Every Liberty file
begins with a comment that names the make target and scripts that wrote it.

``make views`` ends with a check that fails the target on any mismatch. An
OpenSTA session reads each mode's pair at each corner as described here, with
one copy of the block in a wrapper and the clocks, global derates, output
load and case analysis of that mode's SDC view (``scan_en`` left free in the
shift mode). It gives the setup and hold requirement of every input and the
latest and earliest arrival at every output. These must agree with the
final database in the same mode within 3 ps. Because each pair is built from
the database's figures at 5 fF, this confirms the reading (mode, corner,
pair, clock pins and derates) rather than the model's slope at other loads,
which is not compared. The check also requires arcs against ``scan_clk`` on
every scan port in the shift models and none on ``scan_mode``, and compares
every pin's limit with the limit that the timer itself checks on the final
database (its ``max_slew`` and ``max_capacitance`` checks, with the SDC's
load outside the port left out). It compares the LEF's pin sides and layers
with the floorplan, its M7 obstructions and M8 and M9 pins with every shape
of the GDS on those layers, and both scan chain files with the chains traced
in the database. ``make test-views`` breaks a copy of the set nine ways (the
fast pair replaced by the slow or the typical one, the earliest fast view by
the latest, the fast shift pair by the slow one, ``scan_en``'s arcs dropped
from the typical shift pair, one output's ``max_capacitance`` changed, a pin
moved to another edge, the M7 obstructions moved over the block's wires, two
flops of a chain swapped) and expects each to fail on its own comparison.

Clocks
------

``dma_clk`` and ``cfg_clk`` are asynchronous to ``core_clk`` and to each
other, and ``scan_clk`` is used only while the chains shift. Each functional
clock passes a mux at the root of its tree, which selects ``scan_clk`` while
``scan_mode`` is high.

In the functional constraints the paths between functional clocks are
bounded by ``set_max_delay 1000 -ignore_clock_latency`` and have no hold check
(``set_false_path -hold``). Between ``core_clk`` and each of the other two,
in both directions, these paths are the crossings' Gray pointers, handshakes
and held words, which pass synchronizers. No functional path joins
``cfg_clk`` and ``dma_clk``. The direction from ``cfg_clk`` into ``dma_clk``
is bounded because scan chain 0 passes from the cfg tree into the dma tree
through a lockup latch, and the kit's scan flops keep their scan input checks
with ``scan_en`` low, so the functional mode would otherwise time that hop as
a synchronous path. The shift mode times it. No path runs the other way, so
that direction has no exception.

=============  ======================  ===========  =================  ================
Clock          Source                  Period       Setup uncertainty  Hold uncertainty
=============  ======================  ===========  =================  ================
``core_clk``   NIC core, 937.5 MHz     1,066.7 ps   32 ps              10 ps
``dma_clk``    host fabric, 1.0 GHz    1,000 ps     30 ps              10 ps
``cfg_clk``    management, 125 MHz     8,000 ps     240 ps             10 ps
``scan_clk``   scan shift, 100 MHz     10,000 ps    100 ps             10 ps
=============  ======================  ===========  =================  ================

The insertion delay that each tree adds at the slow corner, from the clock
pin to the clock pins of its registers and macros, was measured by the
project's clock-tree check on run X's final database with its SPEF:

============  ==================  ========  ========  ========  =======
Clock         Sinks               Mean      Min       Max       Skew
============  ==================  ========  ========  ========  =======
``core_clk``  11,012 (12 macros)  285.2 ps  260.2 ps  312.7 ps  52.5 ps
``dma_clk``   2,605 (6 macros)    208.3 ps  193.2 ps  224.4 ps  31.2 ps
``cfg_clk``   186                 141.3 ps  128.7 ps  145.9 ps  17.2 ps
============  ==================  ========  ========  ========  =======

Each macro clock pin has a buffer of its own in the tree, and the latest
sinks of every domain are registers. ``scan_clk`` drives all
three trees through the muxes. Over its 13,785 register clock pins,
sign-off's shift-mode timing of run X reads 350.7 ps mean, 166.3 ps min and
389.9 ps max at SS (223.6 ps spread), and spreads of 179.5 ps at TT and
154.9 ps at FF. The shift mode's
budgets allow for this with 30% of a 10 ns period.

The port budgets count from the mean clock arrival at the block's
registers, macros left out, which sign-off measured in run X at each
corner. The last column is the port register whose clock arrives furthest
from that mean:

============  ==============  ========  ========  ========  ==================
Clock         Port registers  SS        TT        FF        Furthest from mean
============  ==============  ========  ========  ========  ==================
``core_clk``  341             285.2 ps  223.2 ps  190.3 ps  20.2 ps (SS)
``dma_clk``   2,522           208.3 ps  162.0 ps  137.5 ps  16.1 ps (SS)
``cfg_clk``   64              141.3 ps  110.4 ps  94.7 ps   6.2 ps (FF)
``scan_clk``  2,927           350.7 ps  271.0 ps  226.6 ps  174.4 ps (SS)
============  ==============  ========  ========  ========  ==================

Sign-off times the block with the budgets' ``BUFx2_ASAP7_75t_L`` on the clock
ports as well as on the data inputs. The timing models and ``make top-check``
take the clock pins as ideal, and from an ideal pin each mean is 2.8 ps
(``scan_clk`` at FF) to 11.9 ps (``dma_clk`` at SS) lower than in the table.

The spread of the port registers about the mean is timed inside the block,
so you do not count it. What you hold is the offset of your register's clock
arrival from the block's mean arrival, both from the same source edge at the
same corner. The port budgets then leave you the conditions below. Your path
is clock-to-output plus wire into a block input, and wire plus your setup
time (or less your hold time) from a block output.

===============================  ===================================================  ======================================
Your register                    Setup                                                Hold
===============================  ===================================================  ======================================
launching into a block input     offset plus longest path at most the input delay     offset plus shortest path at least 0
capturing a block output         longest path less offset at most the output delay    shortest path less offset at least 0
===============================  ===================================================  ======================================

There is therefore no fixed skew allowance. For setup, any offset is paid
out of your part of the budget (430 ps on ``rx_``, for example). For hold,
since every minimum delay is 0, your launching register may lead the block's
mean arrival by no more than its shortest path, and your capturing register
may trail it by no more than its shortest path. The block's clock uncertainty
is charged to the block's part, so you add only your own. For a zero offset,
deliver the clock to the block's pin earlier than to your registers by the
mean arrival from an ideal pin at that corner. The Liberty views carry only
each tree's earliest and latest path, not this mean.

Resets
------

``core_rst_n``, ``dma_rst_n`` and ``cfg_rst_n`` are active low and
asynchronous. You may assert them at any time and in any order, and release
them in any order or together. Each must stay low for at least four cycles of
its own clock with that clock running. The block releases each reset through
its own synchronizer and stretches it internally over the exchanges between
domains. A reset loses the work in flight that crosses into the domain (a
``dma_rst_n`` makes the core drop every open flow and free buffer, and a
``core_rst_n`` drops the host side's entries), but it leaves no other domain
in an inconsistent state.

===============  ===========================  =============================================
Reset            Minimum low time             Until the domain takes transfers again
===============  ===========================  =============================================
``core_rst_n``   4 ``core_clk`` cycles        at most 12 ``cfg_clk`` cycles (96 ns) after release
``dma_rst_n``    4 ``dma_clk`` cycles         at most 8 ``dma_clk`` plus 8 ``core_clk`` cycles
``cfg_rst_n``    4 ``cfg_clk`` cycles         at most 8 ``cfg_clk`` cycles (64 ns) after release
===============  ===========================  =============================================

Where resets overlap, or are released at different times, each time counts
from the last release. After ``cfg_rst_n`` the register port registers requests
from the fourth ``cfg_clk`` cycle but acknowledges none until its crossing
exchange with the core domain has completed, which the table gives. Inside the
block each reset pin is bounded at 1,000 ps to its synchronizer and has no
hold check. The timing models turn that bound into a setup arc against the
reset's own clock (at SS in run X, ``core_rst_n`` -238.5 ps,
``dma_rst_n`` -132.9 ps, ``cfg_rst_n`` -108.6 ps), which any reset that settles
within a cycle meets. If your reset is asynchronous to the block's clock,
declare the path false at the top instead, since the block's synchronizer
takes the release. After ``core_rst_n`` the block ignores the MAC stream until
``STATUS.CORE_READY`` is set. While the host side is in crossing reset, after
either ``core_rst_n`` or ``dma_rst_n``, ``wr_valid``, ``cpl_valid`` and
``buf_ready`` are low. Buffers supplied before a core or host fabric reset and
not yet completed are lost, so the host reclaims them from its own list. In
functional use you tie ``scan_mode`` and ``scan_en`` low.

Pins and port budgets
---------------------

Pins are 24 nm wide and 84 nm deep, on the kit's 48 nm routing grid of their
layer, and each touches the die edge. The LEF obstructs M4 and M5 over the
whole block, pins included, so reach each pin from outside the block along
its layer. In the LEF they lie as follows (block coordinates, origin at the
lower left corner of the die):

==========================================================  =====  =====  =====  ====================================
Group                                                       Side   Layer  Pins   Extent
==========================================================  =====  =====  =====  ====================================
``rx_`` (MAC stream)                                        west   M4     328    y 83.664 to 115.080 um
``wr_``, ``cpl_``, ``buf_``, ``dma_clk``, ``dma_rst_n``     east   M4     552    y 5.040 to 133.608 um
``reg_``, ``scan_``, other clocks and resets                south  M5     102    x 5.040 to 81.768 um
==========================================================  =====  =====  =====  ====================================

The ``rx_`` pins are confined to the middle half of the west edge (y 51.165
to 153.495 um). On the south edge ``core_clk`` is at x 81.084 um,
``scan_clk`` at 80.796 um and ``cfg_clk`` at 74.364 um, and on the east edge
``dma_clk`` is at y 118.716 um (pin centres). ``buf_addr[11:0]`` and
``reg_wdata[31:16]`` are not read, and ``wr_addr[4:0]`` is always 0.

Every budget counts from the mean clock arrival at the block's registers (see
Clocks). The minimum delay of every budget is 0.

==========================================================  ============  ==========  ==========  =====
Ports                                                       Clock         Input max   Output max  Mode
==========================================================  ============  ==========  ==========  =====
``rx_*``                                                    ``core_clk``  430 ps                  func
``wr_ready``, ``cpl_ready``, ``buf_valid``, ``buf_addr``    ``dma_clk``   500 ps                  func
``wr_valid``, ``wr_addr``, ``wr_data``, ``wr_strb``         ``dma_clk``               550 ps      func
``cpl_valid``, ``cpl_data``, ``buf_ready``                  ``dma_clk``               550 ps      func
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``        ``cfg_clk``   3,600 ps                func
``reg_ack``, ``reg_rdata``                                  ``cfg_clk``               3,600 ps    func
``scan_in[0]``                                              ``cfg_clk``   4,000 ps                func
``scan_in[1]``, ``scan_out[0]``                             ``dma_clk``   500 ps      500 ps      func
``scan_in[7:2]``, ``scan_out[7:1]``                         ``core_clk``  530 ps      530 ps      func
``scan_in``, ``scan_en``, ``scan_out``                      ``scan_clk``  3,000 ps    3,000 ps    shift
every other data port                                       ``scan_clk``  3,000 ps    3,000 ps    shift
==========================================================  ============  ==========  ==========  =====

In functional mode each scan port meets the domain at its end of the chain
with half a period on each side. In shift mode every data port has 30% of the
``scan_clk`` period. The budgets assume that every input is driven by a
``BUFx2_ASAP7_75t_L`` and that every output carries 5 fF. Every output comes
straight from a flip-flop, and every input ends at flip-flops, so no path
runs from an input to an output in one cycle. Inside the block, ``wr_ready``
and ``cpl_ready`` select the last mux in front of the output flip-flops.

Routing over the block
----------------------

The LEF obstructs M1 to M6 over the whole block, M7 over the whole block
except the reserved stripes, and nothing on M8 and M9. You may route your own
signals over the block on M7 only inside the stripes, and on M8 and M9
anywhere clear of the supply pins with the layer's spacing.

The M7 stripes are 5 um wide on a 15 um pitch, starting 5 um east of the
core's west edge. The core starts at x 2.16 um (a 2.16 um margin on every
side), so the stripes span the full die height at:

=======  ==================  =======  ==================
Stripe   x (um)              Stripe   x (um)
=======  ==================  =======  ==================
1        7.160 to 12.160     6        82.160 to 87.160
2        22.160 to 27.160    7        97.160 to 102.160
3        37.160 to 42.160    8        112.160 to 117.160
4        52.160 to 57.160    9        127.160 to 132.160
5        67.160 to 72.160    10       142.160 to 147.160
=======  ==================  =======  ==================

The ten stripes cover 50.00 um of the 154.06 um core width (32.5%), the
third of M7 left free for your host interface buses.
At the 64 nm M7 pitch and 32 nm spacing to the obstruction, each stripe
holds 76 or 77 tracks, 766 to 768 in all, depending on where your track grid
falls. The block's own M7 supply straps lie in the other two thirds, 0.728 to
2.816 um east of the core edge and every 15 um after.

On M8 and M9 the supply straps are 1.6 um wide, and the technology LEF asks
1.0 um from such a strap to any wire that runs beside it for more than
1.8 um. Nothing fits in the 2.0 um between the two straps of a pair. The
5.6 um between pairs leaves 3.6 um after the spacing, room for 44 or 45
wires at the 80 nm pitch.

Supply hookup
-------------

VDD and VSS are pins on the straps of the top mesh, horizontal on M8 and
vertical on M9. Both layers have straps 1.6 um wide with 2.0 um between the
VSS strap and the VDD strap of a pair, on a 10.8 um pitch, the first VSS strap
centred 4.0 um from the core edge. The strap centres are:

=====  =====  ======  ==================================  ==========================
Layer  Net    Straps  Centres (um)                        Length (um)
=====  =====  ======  ==================================  ==========================
M9     VSS    14      x 6.16 + 10.8 k, up to 146.56       y 2.151 to 202.509
M9     VDD    14      x 9.76 + 10.8 k, up to 150.16       y 2.151 to 202.509
M8     VSS    19      y 6.16 + 10.8 k, up to 200.56       x 2.888 to 153.432
M8     VDD    18      y 9.76 + 10.8 k, up to 193.36       x 4.432 to 154.976
=====  =====  ======  ==================================  ==========================

No strap reaches the die edge, so you connect from above. Sign-off's static
drop analysis in run X placed an ideal 0.7 V source (or ground) on each of
the 14 M9 straps of the net, with 117.8 mW taken from the workload run at TT
in functional mode. Of that, 78.7 mW is in the 12 macros. The analysis gave
each two-clock 64x64 macro 7.84 to 7.87 mW, each 64x256 6.65 mW and each 64x28
3.85 mW, above the specification's estimates of 2.5, 4.0 and 1.2 mW. It found
2.85% (20.0 mV) on VDD and 2.33% (16.3 mV) on VSS, at a tag macro near the
north edge, against the block's limit of 3% per rail. The macro powers are
estimates, so the drop is too.

The 3% is the block's share, measured from its M9 straps. The drop of your
bumps and grid down to those straps adds to it directly. Feed every M9 strap
of both nets, because the figure assumes a source on each one, and a strap
left unfed raises the drop inside the block above the signed-off figure. The
M8 pins let your tools connect along the whole mesh, but no hookup on M8
alone was analysed.

Orientation
-----------

The block is 2,933 sites of 0.054 um wide and 758 rows of 0.27 um high, so
every orientation keeps its outline on the placement grid. Its pin centres
lie 12 nm past a multiple of 48 nm from its origin, on M4 in y and on M5 in
x, the offset of the kit's own M4 and M5 tracks. Mirroring measures each pin
from the opposite edge, and the die is 158.382 um wide (30 nm past a multiple
of 48 nm) and 204.66 um high (36 nm past one), so a mirrored pin lies 18 nm
(MY, in x) or 24 nm (MX, in y) past the grid. To keep the pins on your
tracks, the placement origin moves as follows:

===========  ============  ================================  ==========================  =========================================
Orientation  DEF name      Pin sides                         Origin for pins on tracks   M7 stripes and supply straps
===========  ============  ================================  ==========================  =========================================
R0           ``N``         as built                          x and y multiples of 48 nm  as built
MY           ``FN``        ``rx_`` east, host fabric west    x 42 nm past a multiple     stripes at x 11.222 + 15 k um, VDD west of VSS in M9 pairs
MX           ``FS``        south group on the north edge     y 36 nm past a multiple     stripes unchanged, VDD below VSS in M8 pairs
R180         ``S``         both of the above                 both of the above           both of the above
===========  ============  ================================  ==========================  =========================================

These origins assume the kit's track offsets in your top as well. MY moves
the first stripe 4.062 um further from the west edge, so the stripes of two
copies can still be lined up by the x offset between them. No shift lines up
the supply straps, because mirroring reverses the order of VDD and VSS
within each pair on the mirrored layer.

Place both copies in R0. Then pins, stripes and straps sit at the same
places relative to each origin, and one bus plan and one supply pattern,
shifted by the distance between the copies, serve both. Use MY only if the
second port's MAC must sit east of the block, and then give that copy its own
supply straps and stripe channels.

The two-copy check (``make top-check``) places the second copy 216.000 um
north of the first, both in R0, which leaves an 11.34 um channel between the
dies. That pitch is a whole number of 0.27 um rows, of the 48 nm track grid
and of the 10.8 um strap pitch, so both copies' reserved M7 stripes and
their M8 and M9 straps lie on one grid, and no pin or obstruction of one copy
overlaps the other's. Any other vertical pitch keeps the stripes aligned
(they run north to south) but must be a multiple of 10.8 um to keep the M8
straps on one grid.

Test
----

Eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``. They are
stitched by location and ordered by clock domain (cfg, then dma, then core),
with a lockup latch where a chain passes from one tree to the next. The latch
is clocked by the tree before it and is transparent while that clock is low,
so it holds the data for the second half of the cycle and gives the next
tree's first flop half a cycle of hold margin. Reset synchronizers and
synchronizer stages are off the
chains. Each scan flip-flop has only its inverted output (QN) on the chain,
so every flop inverts and a chain with an odd number of flops inverts as a
whole. The chains in run X, from its chain file and the project's scan
shift check:

=====  =================================  =====  =======  =========
Chain  Order from ``scan_in``             Flops  Latches  Inverting
=====  =================================  =====  =======  =========
0      171 cfg, lockup latch, 1,534 dma   1,705  1        yes
1      1,022 dma, lockup latch, 684 core  1,706  1        no
2      core only                          1,706  0        no
3      core only                          1,706  0        no
4      core only                          1,705  0        yes
5      core only                          1,706  0        no
6      core only                          1,706  0        no
7      core only                          1,706  0        no
=====  =================================  =====  =======  =========

The 13,646 flops load in 1,706 shift cycles. If you join the chains of the two
copies, a joined chain is as long as its parts together and inverts if an odd
number of its flops do.

``rsc_scan_chains.def`` holds a DEF ``SCANCHAINS`` section with one chain for
each ``scan_in`` port (``chain0`` to ``chain7``). A chain starts with ``+ START PIN scan_in[n]``, lists
its elements in shift order under ``+ ORDERED``, each scan flop with
``( IN SI ) ( OUT QN )`` and each lockup latch with ``( IN D ) ( OUT Q )``,
and ends with ``+ STOP PIN scan_out[n]``. ``rsc_scan_chains.tsv`` gives the
same chains as one row per element under a header row. Its seven columns are
the chain number (``chain``), the position from 1 next to ``scan_in``
(``position``), ``flop`` or ``lockup`` (``kind``), the instance
(``instance``), the clock domain, ``core``, ``dma`` or ``cfg`` (``domain``),
the scan input pin, ``SI`` or ``D`` (``scan_pin``), and the scan output pin,
``QN`` or ``Q`` (``out_pin``).

To shift, follow these steps:

#. Stop the functional clocks and ``scan_clk`` low. Each clock mux is a plain
   AND-OR gate, so changing ``scan_mode`` while a clock is high can cut a
   pulse short.
#. Raise ``scan_mode``. Every clock mux then passes ``scan_clk`` to its tree.
#. Raise ``scan_en``. Every scan flop takes its scan input and every clock
   gate opens.
#. Clock ``scan_clk`` at up to 100 MHz, keeping ``scan_in``, ``scan_en`` and
   ``scan_out`` inside their 3,000 ps budgets.
#. To leave, lower ``scan_en``, stop the clocks low, lower ``scan_mode``, and
   then assert all three resets for their minimum lengths with the functional
   clocks running, because the shift leaves every register in an arbitrary
   state.

The reset pins do not disturb the shift, because no register on a chain has
an asynchronous reset and a synchronous reset acts only through the
functional input. The block is signed off in the functional and the shift
mode only. No capture mode is constrained, so a capture pulse with
``scan_en`` low and ``scan_mode`` high is outside what sign-off verified.

Hold margin
-----------

Sign-off's worst hold slack of run X at the fast corner, by mode and by the
part of the block that the path runs through:

==========  ================  ================  ===========================================================================
Mode        Paths             Worst hold at FF  Path
==========  ================  ================  ===========================================================================
functional  inside the block  +6.3 ps           ``u_cpl_fifo.g_entry[12].value[113]`` to ``u_cpl_fifo.g_entry[9].value[119]``
functional  from inputs       +7.3 ps           ``scan_in[1]`` to ``u_wr_cdc.entry[325]``
functional  to outputs        +45.9 ps          ``u_wr_cdc.cpl_data[34]`` to ``cpl_data[34]``
shift       inside the block  +6.3 ps           ``u_cpl_fifo.g_entry[12].value[113]`` to ``u_cpl_fifo.g_entry[9].value[119]``
shift       from inputs       +12.5 ps          ``scan_in[5]`` to ``u_rx_parse.header[126]``
shift       to outputs        +23.3 ps          ``u_regs.reg_rdata[9]`` to ``reg_rdata[9]``
==========  ================  ================  ===========================================================================

No margin at the boundary helps a path inside the block. Its slack depends on
the tree, the parasitics and the clock pessimism that your tool removes, and
flat timing of a block inside its top can read hold worse than the block
alone. Flat timing of two copies in ``make top-check`` reads +6.3 ps at FF in
the functional mode inside a copy, the block's own figure, with scan chain
0's hop from the ``cfg_clk`` tree into the ``dma_clk`` tree bounded and
without a hold check, as the block's SDC has it. Every port path of the
models agrees with flat timing within 1.8 ps in both modes at every corner
(run X).

The port figures count from the register that sign-off takes as each
budget's reference, and the early derate makes that register's clock arrive
16.0 ps before the mean scan clock arrival at FF. Counted from the mean
itself, as ``make top-check`` counts them with the clock pins ideal, the
shift-mode outputs keep +7.2 ps at FF (``reg_rdata[9]``) and the functional
outputs +36.0 ps (``cpl_data[34]``). The ECO stage repairs the shift-mode
outputs' hold against the mean as well as against the reference. Keep your
shift-mode capture registers' clocks no later than the block's mean arrival at
FF.

Time both copies flat (``rsc.v`` with ``rsc.spef``) at the fast corner in
both modes, with the block's derates, and check that the block's internal
hold still passes. ``make top-check`` does this for two copies at SS, TT and
FF in both modes, and compares every port path of the flat timing with the
timing models. Read each copy's SPEF with ``read_spef -path`` after a SPEF of
the top's own nets that joins each top port to the copy's pin: without it
OpenSTA drops the copy's port-net wiring. A failure inside the block needs a
repair of the block's layout, which its ECO stage makes with flavour swaps
and new buffers. On the boundary paths, meet the hold conditions of Clocks
with margin rather than exactly, so that a difference between your timing and
the block's sign-off does not fail them.

The four-way derivative
-----------------------

Level ``rsc4`` is a second hard macro built from the same RTL with four ways
in the context store, 256 flows and 14 SRAM macros. Its ports, clocks,
protocols, port budgets, scan chains' structure and shift procedure are
those given above for ``rsc``, and so are the rules of this note: place the
copies in R0, reach the pins along their layers, route over the block on M7
only inside the stripes, and feed every M9 strap. Its views are built by
``make LEVEL=rsc4 views`` into ``build/rsc4/views`` and carry the level's
name (``rsc4.lef``, ``rsc4_slow_max.lib``, ``rsc4_shift_fast_min.lib``,
``rsc4_func.sdc``, ``rsc4_scan_chains.def`` and so on). The cell inside
every view is ``rsc``, the RTL's top module, as at three ways, so a top that
uses both levels must rename one of them. The figures below that the
layout decides are from run V (run record r22), which built ``rsc4`` from a
clean checkout with ``make LEVEL=rsc4 signoff``. Run W (run record r23)
built the same layout again, byte for byte, from a clean checkout with these
views committed, and its sign-off passed.

The die is 167.508 x 216.54 um, 3,102 sites by 802 rows, with the same
2.16 um margin. Its width is 36 nm past a multiple of 48 nm and its height
12 nm past one, so a pin mirrored by MY lies 24 nm past the grid and one
mirrored by MX on it. For pins on your tracks, an MY copy's origin moves to
x 36 nm past a multiple of 48 nm and an MX copy's to y 12 nm past one.

The pins keep their sides and layers, at these extents:

==========================================================  =====  =====  =====  ====================================
Group                                                       Side   Layer  Pins   Extent
==========================================================  =====  =====  =====  ====================================
``rx_`` (MAC stream)                                        west   M4     328    y 92.592 to 124.008 um
``wr_``, ``cpl_``, ``buf_``, ``dma_clk``, ``dma_rst_n``     east   M4     552    y 5.040 to 133.608 um
``reg_``, ``scan_``, other clocks and resets                south  M5     102    x 5.040 to 89.256 um
==========================================================  =====  =====  =====  ====================================

The ``rx_`` pins are confined to the middle half of the west edge (y 54.135
to 162.405 um). On the south edge ``core_clk`` is at x 84.444 um,
``scan_clk`` at 85.020 um and ``cfg_clk`` at 89.244 um, and on the east edge
``dma_clk`` is at y 118.716 um (pin centres).

The project's clock-tree check on run V's final database with its SPEF reads
at SS:

=============  ===================  ========  ========  ========  ========
Clock          Sinks                Mean      Min       Max       Skew
=============  ===================  ========  ========  ========  ========
``core_clk``   11,356 (14 macros)   289.6 ps  268.8 ps  327.3 ps  58.5 ps
``dma_clk``    2,605 (6 macros)     215.7 ps  203.2 ps  258.6 ps  55.3 ps
``cfg_clk``    186                  150.7 ps  141.6 ps  174.6 ps  33.0 ps
=============  ===================  ========  ========  ========  ========

The earliest ``core_clk`` sink is the write clock of a crossing macro, and
the registers alone spread from 277.9 to 327.3 ps. The scan chains hold
13,987 flops and load in 1,749 shift cycles.

Eleven M7 stripes, 5 um wide on the 15 um pitch, span the full height at x
7.160 + 15 k um (k = 0 to 10, the last 157.160 to 162.160 um), 55 um of the
163.188 um core width (33.7%). Under MY they move to x 5.348 + 15 k um. The
M9 straps, 15 per net, stand at x 6.16 + 10.8 k um (VSS, up to 157.36 um)
and 9.76 + 10.8 k um (VDD, up to 160.96 um), from y 2.151 to 214.389 um; the
M8 straps at y 6.16 + 10.8 k um (VSS, 20, up to 211.36 um) and 9.76 + 10.8 k
um (VDD, 19, up to 204.16 um).

In run V sign-off's functional setup at SS is +12.0 ps (``wr_ready`` into
the write crossing's slot data registers) and its worst hold +5.6 ps at FF
in both modes, inside the block at a state macro's write data. Counted from
the mean scan clock arrival, as ``make top-check`` counts them, the
shift-mode outputs keep +8.2 ps at FF (``reg_rdata[4]``), and the two-copy
check passes, the models within 1.4 ps of flat timing. Sign-off's static
drop analysis read 2.76% on VDD and 2.33% on VSS.

The two-copy check places the second ``rsc4`` copy 226.800 um north of the
first, both in R0, which leaves a 10.26 um channel. That pitch is 21 times
the 10.8 um strap pitch, 840 rows and 4,725 tracks of 48 nm, so both copies'
stripes and straps lie on one grid.

Limitations
-----------

You must accept the following. Each is stated in the specification, the
design review or this note.

- Views. The timing models' input checks hold one driver's slew (the
  budgets' ``BUFx2_ASAP7_75t_L``) and their output arcs were compared with
  the database at 5 fF only, and the
  LEF carries no antenna data for the pins (sign-off judged no antenna rule
  on this block). Keep each input's drive at least a ``BUFx2_ASAP7_75t_L``
  and each output's load near the budget's 5 fF, well inside the models'
  limits, and check antennas on your nets into the block at the top.
  The models are those of the Liberty corners, at 0.63 V (SS), 0.70 V (TT)
  and 0.77 V (FF).

- Traffic mix (design review, row R24). A run of 65- to 96-byte frames that
  each close a buffer of two or more segments and open a new one needs 4 write
  entries every 3.19 core cycles at line rate, more than the write FIFO's
  single write port takes. The block takes the first 4 frames of such a burst
  at every phase of the frame starts (bench run ``test=smallseg``), and then at
  least 11 of the next 16 and 12 of every 16 after that at the line rate, and
  drops and counts the others whole in ``DROP_NOROOM``. After about 160 such
  frames the host side's one write per ns is the limit instead, and so it is
  where the closes are timestamped or the frames near 96 bytes. Payload writes
  are then dropped first, and the completions of their buffers carry the error
  flag.
- TCP checksum (design review, row R15). The engine does not verify segment
  checksums, and the TCP checksum of a buffer with a segment count above 1
  is the first segment's. The host must not trust it.
- Ready inputs (design review, row R25). ``wr_ready`` and ``cpl_ready`` are
  not registered before use. They select the last mux in front of the output
  flip-flops, so the block cannot take a ready that arrives later than its
  500 ps budget.
- MAC stream. There is no backpressure. The steering stage must send the
  beats of a frame in consecutive cycles, and a frame with a gap or of one
  beat is dropped and counted in ``DROP_BAD``. It must also give every TCP
  connection that may be open at the same time its own flow ID.
- Host fabric. Buffers must be 4 KB aligned and at least each ``BUF_SIZE``
  that is set while they wait in the free-buffer FIFO, ``BUF_SIZE`` should
  change only while no flow is open, and the
  fabric must keep writes accepted on ``wr_`` ahead of any completion
  accepted later on ``cpl_``.
- Hold margin and test modes, as given above.
