Rottnest-RSC interface specification
====================================

This document gives what you see at every port and register of the block,
with the outcome wherever two requests can meet on one address or resource.
Function, formats and the register map are in the specification.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

==============  ===  =====  ======================================================
Port            Dir  Width  Description
==============  ===  =====  ======================================================
``core_clk``    in   1      core clock, 937.5 MHz
``core_rst_n``  in   1      core reset, active low, asynchronous assertion
``dma_clk``     in   1      host fabric clock, 1.0 GHz
``dma_rst_n``   in   1      host fabric reset, active low, asynchronous assertion
``cfg_clk``     in   1      management clock, 125 MHz
``cfg_rst_n``   in   1      register port reset, active low, asynchronous assertion
``scan_clk``    in   1      scan shift clock, 100 MHz
``scan_mode``   in   1      1 selects ``scan_clk`` for every register; 0 in functional use
``scan_en``     in   1      1 shifts the scan chains; 0 in functional use
``scan_in``     in   8      scan chain inputs
``scan_out``    out  8      scan chain outputs
==============  ===  =====  ======================================================

MAC stream (``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ===================================================
Port               Dir  Width  Description
=================  ===  =====  ===================================================
``rx_tvalid``      in   1      a beat is present
``rx_tdata``       in   256    frame bytes, byte ``i`` of the beat in bits ``8i+7:8i``
``rx_tkeep``       in   32     byte ``i`` is part of the frame
``rx_tlast``       in   1      last beat of the frame
``rx_flow_id``     in   24     flow ID, first beat only
``rx_l3_offset``   in   7      byte offset of the IP header, first beat only
``rx_l4_offset``   in   7      byte offset of the TCP header, first beat only
=================  ===  =====  ===================================================

The stream has no backpressure. The block takes a beat in every cycle in which
``rx_tvalid`` is high. The steering stage must send the beats of one frame in
consecutive cycles. A frame with a gap is dropped and counted (``DROP_BAD``)
together with all its beats up to ``rx_tlast``. Frames of one beat are dropped
and counted too.

Host writes (``dma_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ===  =====  =======================================================
Port           Dir  Width  Description
=============  ===  =====  =======================================================
``wr_valid``   out  1      a write is presented
``wr_ready``   in   1      the fabric accepts it
``wr_addr``    out  64     byte address, 32-byte aligned (bits 4:0 are zero)
``wr_data``    out  256    byte ``i`` goes to ``wr_addr + i``
``wr_strb``    out  32     byte enables
=============  ===  =====  =======================================================

With the host side idle, the first write of a frame is presented on ``wr_``
at most 18 ns after its first beat is captured, also where the rewrite of a
buffer that the frame closes goes ahead of it.

The block writes at most one write FIFO entry per core cycle. A burst of
short frames that each close a buffer of two or more segments and open a new
one needs 4 entries every 3.19 cycles at line rate. The block takes the first
4 frames of such a burst at every phase of the frame starts, and then drops
and counts some of the rest (``DROP_NOROOM``). The specification's Write
budget gives the figures. In such a burst an ineligible frame (a pass) is
also dropped and counted there while the close of a buffer that an open
replaced still waits behind the writes, since the pass would otherwise
complete before that close.

Completions (``dma_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ===  =====  =======================================================
Port           Dir  Width  Description
=============  ===  =====  =======================================================
``cpl_valid``  out  1      a completion is presented
``cpl_ready``  in   1      the host takes it
``cpl_data``   out  128    completion, in the specification's Completion format
=============  ===  =====  =======================================================

Free buffers (``dma_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ===  =====  =======================================================
Port           Dir  Width  Description
=============  ===  =====  =======================================================
``buf_valid``  in   1      a free buffer is offered
``buf_ready``  out  1      the block takes it
``buf_addr``   in   64     buffer address; bits 11:0 are ignored
=============  ===  =====  =======================================================

All three host interfaces transfer at a rising ``dma_clk`` edge at which valid
and ready are both high. Once ``wr_valid`` or ``cpl_valid`` is high, it stays
high with its data unchanged until the transfer, unless a reset of the core
or the host fabric domain asserts, which withdraws it. ``buf_ready`` is low
while the free-buffer FIFO is full and while the host side is in crossing
reset. A buffer offered while ``buf_ready`` is low is not taken, and you must
keep offering it. A buffer transferred on ``buf_`` is taken by any open or pass
whose first beat is captured 2 ns or more after the transfer. Every output
comes straight from a flip-flop, and every input ends at flip-flops without
reaching an output in the same cycle. Because a transfer must advance the
outputs at the very next edge, ``wr_ready`` and ``cpl_ready`` act as the
select of the last mux in front of the output flip-flops, which choose between
contents worked out beforehand for a transfer and for none.

Register port (``cfg_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ===  =====  =======================================================
Port           Dir  Width  Description
=============  ===  =====  =======================================================
``reg_req``    in   1      an access is requested
``reg_we``     in   1      1 for a write, 0 for a read
``reg_addr``   in   12     byte address of a 32-bit register
``reg_wdata``  in   32     write data
``reg_ack``    out  1      the access completes in this cycle
``reg_rdata``  out  32     read data, valid while ``reg_ack`` is high
=============  ===  =====  =======================================================

You raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable
and hold them until ``reg_ack`` is high. ``reg_ack`` is high for exactly one
cycle. You may keep ``reg_req`` high to start the next access in the following
cycle, with its new address and data. ``reg_rdata`` is zero from the third
``cfg_clk`` edge after ``cfg_rst_n`` falls until the first acknowledge after the
release, and otherwise holds the value of the last acknowledge (the read data,
or zero for a write). A write completes once the core domain holds the new
setting, within 12 ``cfg_clk`` cycles. A counter read completes within 12
``cfg_clk`` cycles. Other reads complete within 3. After a ``cfg_rst_n``
release the port holds every access until its crossing exchange with the core
domain has completed (Resets). An access requested before then is
acknowledged at most 9 ``cfg_clk`` cycles after the release, a counter read
at most 13 and a write at most 15.

Timing budgets
~~~~~~~~~~~~~~

========================================================  =========================================================
Ports                                                     Budget, from the mean clock arrival at the registers
========================================================  =========================================================
``rx_`` inputs                                            input delay 0.43 ns
``wr_``, ``cpl_`` outputs and ``buf_ready``               output delay 0.55 ns
``wr_ready``, ``cpl_ready``, ``buf_valid``, ``buf_addr``  input delay 0.5 ns
``reg_`` inputs and outputs                               3.6 ns
``scan_in``, ``scan_out``, ``scan_en``                    30% of the ``scan_clk`` period, shift mode
========================================================  =========================================================

Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output carries 5 fF.
The minimum input delay is 0.

Order and conflicts
-------------------

The cases below are where two requests meet on one resource.

=====================================================  ==========================================================
Case                                                   Outcome
=====================================================  ==========================================================
two writes to one host address                         no byte is written twice while the buffer is open, but consecutive writes can share a 32-byte word with disjoint byte enables. The close rewrite writes header bytes again, later on ``wr_``. Bytes of a frame that fails its integrity check lie beyond the reported length or in a buffer taken again from offset 0, and can be written again
the last write of a buffer and its completion          the completion appears on ``cpl_`` only after that write has been accepted on ``wr_``
completions of one flow                                in the order in which the buffers were closed; a pass of a flow completes after the close of that flow's open buffer
completions of different flows                         in the order of their markers (the last write of a pass, the rewrite of a buffer of two or more segments, or the marker-only close of a buffer of one segment), which need not be the order of their frames
a close and a segment of one flow in adjacent lookups  the segment sees the close: it misses and opens a fresh buffer
a timeout of a flow and a segment of it                if the segment's lookup comes first the flow is not closed; otherwise the segment opens a fresh buffer
a flow evicted and arriving again two cycles later     it misses (its way belongs to the new flow) and opens a fresh buffer
a register write while frames use the setting          the new value applies to every frame whose CHK follows the write's completion and to none whose CHK precedes its request. A frame between the two uses either, and each frame uses one value for every check and write that it makes
``BUF_SIZE`` made smaller while flows are open         the new size limits those flows too; their buffers must be at least the old size
a counter read while it counts                         the value at one cycle during the access, which may lag the newest event by the length of the access
``buf_valid`` with the FIFO full                       not taken; ``buf_ready`` is low
a reset during a host write or completion transfer     the transfer is withdrawn if not yet accepted; entries behind it are lost
a reset during a register access                       ``cfg_rst_n``: ``reg_ack`` can still rise at the first two ``cfg_clk`` edges after the fall, and that access completes normally. From the third edge an access gets no acknowledge and waits, and it starts again after the release. ``core_rst_n``: the access completes within the bounds of Register port (a counter reads 0, a setting is kept for the core's restart)
=====================================================  ==========================================================

Resets
------

Each reset alone, with its minimum length and the time until the domain takes
transfers again, is given in the specification (Clocks and resets). Seen at
the ports:

- While ``core_rst_n`` is low, and until ``STATUS.CORE_READY`` is set, the
  MAC stream is ignored. A frame in progress when the core becomes ready is
  discarded up to its ``rx_tlast``, gaps included, and the next frame is
  taken. ``STATUS.CORE_READY`` reads 0 in every read acknowledged more than 4
  ``cfg_clk`` cycles after ``core_rst_n`` falls, until the core domain is
  ready again.
- While the host side is in crossing reset (after either ``core_rst_n`` or
  ``dma_rst_n``), ``wr_valid``, ``cpl_valid`` and ``buf_ready`` are low. They
  go low at most four ``dma_clk`` edges after ``dma_rst_n`` falls, and at most
  three ``core_clk`` edges plus four ``dma_clk`` edges after ``core_rst_n``
  falls. A transfer at an earlier edge completes normally.
- ``reg_ack`` can still rise at the first two ``cfg_clk`` edges after
  ``cfg_rst_n`` falls, and that access completes normally. From the third edge
  until the release, ``reg_ack`` is low and requests wait. From the fourth
  ``cfg_clk`` cycle after the release the port registers requests again, but
  it acknowledges none until its crossing exchange with the core domain has
  completed, at most 8 cycles after the release. Register port gives the
  bounds of the accesses that wait for it.

Buffers that the host supplied and the engine has not completed are lost at
``core_rst_n`` and at ``dma_rst_n``. Reclaim them from the host's own list.

Host duties
-----------

- Supply buffers 4 KB aligned. A buffer is used at the ``BUF_SIZE`` in force
  when it is taken, so every buffer must be at least each ``BUF_SIZE`` that is
  set while it waits in the free-buffer FIFO.
- Keep writes accepted on ``wr_`` ahead of any completion accepted later on
  ``cpl_``, so that the host never sees a completion before the data.
- Do not trust the TCP checksum of a buffer with a segment count above 1. It
  is the first segment's.
- Give every TCP connection that may be open at the same time a distinct flow
  ID.
