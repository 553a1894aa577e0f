r01: first synthesis and the way count
======================================

The first synthesis of the whole RTL, with every unit in and the context store
at ``WAYS = 4``, counted 69,716 cells, well above the planned 48,000. The same
RTL synthesized with ``WAYS = 3`` counted 66,544. Three ways come nearer the
plan, so ``WAYS`` is set to 3. No unit was padded or cut.

Both counts come from ``flow/synth.tcl`` (Yosys, ASAP7 SS libraries, LVT
first, hierarchy kept for the count, ``abc`` against the 1,066.7 ps period),
reported by ``flow/unit_report.py``.

Yosys, ``WAYS = 4``::

    69748 1.68E+04 cells
    Chip area for module '\rsc': 16848.855420

Yosys, ``WAYS = 3``::

    66574 1.49E+04 cells

Cells by unit (flip-flops in brackets):

=================  ===============  ===============
Unit               WAYS = 4         WAYS = 3
=================  ===============  ===============
``u_packer``       22,187 (4,441)   21,574 (4,377)
``u_ctx``          21,927 (3,035)   19,583 (2,760)
``u_wr_cdc``       8,279 (1,617)    8,063 (1,617)
``u_cpl_fifo``     7,153 (2,231)    7,153 (2,231)
``u_rx_parse``     4,034 (1,006)    4,034 (1,006)
``u_buf_fifo``     3,094 (939)      3,094 (939)
``u_cfg_cdc``      2,598 (512)      2,598 (512)
``u_regs``         371 (91)         371 (91)
resets and muxes   73               73
total              69,716 (13,900)  66,544 (13,561)
macros             14               12
cell area          16,872 um2       14,961 um2
=================  ===============  ===============

Cause
-----

The count is far from the plan's estimate with either way count. Most of the
excess is in the packer and in the context store, which the estimate had at
about half their size. In the packer the byte rotator takes about 2,900 cells,
the delay line about 1,300 flip-flops, the error bit of every way about 1,300
cells, and each entry of the completion queue about 650. In the context store
the two write-back entries carry both the new and the old state word (for the
undo of a frame that fails its integrity check), which with the context
register and the SEL muxes makes up most of its 3,035 flip-flops. The
completion FIFO (16 x 128 flip-flops with its read mux) alone is 7,153 cells.
The way count moves only the context store's macros, tags, valid, age and
pseudo-LRU bits, so it is a weak lever here.

What was not done
-----------------

Nothing was removed to reach the plan's figure. The limits' ceiling of 96,000
cells holds with margin.
