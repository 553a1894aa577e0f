Rottnest-RSC integration notes
==============================

The NIC places two copies of the block, one for each 200 Gb/s port. Each copy
is the same hard macro with its own clocks, resets and host fabric port. This
note gives what the NIC top must provide around it. Ports, protocols and
budgets are in the interface specification.

Views
-----

``make views`` builds the hand-off views from the final database into
``build/rsc/views``: the GDS (``rsc.gds``), an abstract LEF (``rsc.lef``),
Liberty timing models for the slow, typical and fast corners
(``rsc_slow.lib`` and the others, each written in an OpenROAD session that
loads only that corner, so that the fast view carries fast clock-to-output
times), the netlist (``rsc.v``), the SPEF (``rsc.spef``; the kit has one set
of extraction rules, so one SPEF serves every corner), the SDC of both modes
with the port budgets resolved against the layout's clock arrival
(``rsc_func.sdc``, ``rsc_shift.sdc``) and the scan chain definition
(``rsc_scan_chains.def``). The Liberty views are written from a copy of the
functional SDC without ``set_driving_cell``, because a driving cell would be
counted into every arc of the model. ``make views`` ends with a check that every
view is there, that the LEF has a pin for every port of the netlist, that each
mode's SDC creates its clocks and that every clocked output gets faster from
the slow to the fast view; ``make test-views`` shows it failing on a set whose
fast view is the slow one. ``make signoff`` builds the views after the sign-off
run.

Clocks
------

``core_clk`` comes from the NIC PLL at 937.5 MHz. ``dma_clk`` (1.0 GHz) and
``cfg_clk`` (125 MHz) are asynchronous to it and to each other. ``scan_clk``
(100 MHz) is used only in scan shift. The block's budgets count from the mean
clock arrival at its port registers, so the top balances its own registers on
each interface to that arrival. The insertion delay of each tree at the slow
corner is given in the Liberty view.

Resets
------

The three resets may assert at any time and in any order, and may be released
in any order. Each must stay low for at least four cycles of its own clock,
with the clock running. The block stretches each reset internally over the
exchanges between domains, so a reset of one domain never corrupts the
others. After ``core_rst_n`` the block ignores the MAC stream until
``STATUS.CORE_READY`` is set. Buffers supplied before a core or host fabric
reset are not returned, so the host reclaims them from its own list.

Routing and power
-----------------

Signals use M1 to M7. On M7 the block leaves routing blockages in vertical
stripes 5 um wide on a 15 um pitch, starting 5 um east of the core's west
edge, which keeps one third of the M7 tracks over the block for the NIC top's
host interface buses. The top may route over the block on M7 only inside those
stripes, and on M8 and M9 only clear of the power mesh.

The supply pins are the M9 straps of the power mesh (VDD and VSS). The static
drop inside the block is held to 3% of the supply with the specification's
macro power estimates. The top's own drop adds to it, so the top's bumps or
straps must reach every M9 strap.

Test
----

Eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``, shifted by
``scan_clk`` with ``scan_mode`` and ``scan_en`` high. Chains are ordered by
clock domain, with a lockup latch at each change of tree. The chain
definition is a hand-off file. In functional use the top ties ``scan_mode``
and ``scan_en`` low.

Host duties
-----------

The interface specification lists the host's duties: buffer size and
alignment, the fabric's ordering of writes ahead of later completions, the
TCP checksum of coalesced buffers, and distinct flow IDs for open
connections.
