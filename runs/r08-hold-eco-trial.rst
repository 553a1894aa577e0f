r08: hold ECO trial on the routed database
==========================================

A scripted hold ECO was tried on the routed database of r07 (``8_2_route.odb``)
before adding it to the flow as a stage between detailed routing and fill. The
script extracted the routed wires, timed them at SS, TT and FF with the
current functional SDC, repaired hold with a 4 ps margin, legalized only the
new cells, destroyed the wires of every net on a new or moved cell, routed
those nets globally in incremental mode and ran the detailed router again.

Timing before the repair, from the script's own report::

    fast     core_clk setup WNS  280.0  hold WNS  -3.0 TNS  -3.4 fail 2
    fast     dma_clk  setup WNS  131.2  hold WNS  -2.7 TNS  -2.7 fail 1
    fast     cfg_clk  setup WNS 3707.3  hold WNS  -9.3 TNS  -9.3 fail 1

The cfg_clk miss is new: the SDC now gives ``scan_in[0]`` an input delay in
the cfg_clk domain, and that database had not been repaired against it.
Repair placed 33 hold buffers (worst hold +4.0 ps on the placement estimate),
and 66 nets lost their wires.

The detailed router then failed. Its first pass over the whole die reported
2,690,291 markers, and its connectivity check broke on 92 nets, the die-wide
tie nets among them::

    Completing 100% with 2690291 violations.
    Error: checkConnectivity break, net _000001_

The run was stopped there, and the ECO stage was not added to the flow. The
cause was not found. That database also holds the route stage's own M4-M5 via
for the turned tag macros, which the router read back from the database and
not from its own session, and this may be involved. The trial script was not
committed. Hold misses after routing are met instead by a larger margin in
the repair on global routes (15 ps, from 8).

Cause, found in r12
-------------------

The trial extracted the routed wires in the same session as the repair and the
detailed route. Extraction re-encodes every wire and drops the router's
rectangular patches: on r11's routed database, a count of the wire encodings
before and after ``extract_parasitics`` found 124,886 patch rectangles before
and none after. The detailed router then read a die full of minimum-area
violations. The ECO stage of r12 therefore extracts in a session of its own
and only reads the SPEF. With that change alone, the same kind of repair on
r11's routed database (74 new, resized or moved cells) left 332 markers at
70% of the router's first pass, where the same-session trial reached over a
million. Whether r07's turned tag macros added to r08's count was not
tested.

