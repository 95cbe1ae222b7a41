Turku-FC interface
==================

This document lists every port of the two levels and every ring register,
with what is seen at them. Formats, the step sequence and timing are in the
Turku-FC force cluster specification.

Cluster ports
-------------

==================== ===== ======= ========== =====================================================
port                 dir   width   clock      use
==================== ===== ======= ========== =====================================================
``clk``              in    1                  compute clock, 889 ps
``ring_clk``         in    1                  ring clock, 10 ns, asynchronous to ``clk``
``rst_n``            in    1       clk        compute reset, active low; see below
``ring_rst_n``       in    1       async      ring reset, active low
``fab_in_valid``     in    1       clk        fabric input word valid
``fab_in_data``      in    128     clk        fabric input word (record format)
``fab_in_ready``     out   1       clk        the cluster takes the word at this edge
``fab_out_valid``    out   1       clk        fabric output word valid
``fab_out_data``     out   128     clk        F' record or force word
``fab_out_ready``    in    1       clk        the fabric takes the word at this edge
``ring_in_valid``    in    1       ring_clk   ring word valid
``ring_in_data``     in    32      ring_clk   ring word
``ring_out_valid``   out   1       ring_clk   forwarded ring word valid
``ring_out_data``    out   32      ring_clk   forwarded ring word
``scan_en``          in    1       both       scan enable; test enable of every clock gate
``scan_in``          in    40      both       chain inputs
``scan_out``         out   40      both       chain outputs
==================== ===== ======= ========== =====================================================

Scan chains 0 to 31 are the row chains, chain ``8r + k`` running through chain
``k`` of every tile of row ``r`` from west to east. Chains 32 to 37 are the
spine's compute chains and chains 38 and 39 its ring chains. The RTL joins
each row chain through its tiles to its ``scan_out`` bit. The spine's chains
are stitched after placement, and their ``scan_out`` bits are driven low in the
RTL.

The chains invert at every flop, because the kit's scan flop has only an
inverted output. Counting flops from 1 at ``scan_in``, flop i holds the bit
shifted in when i is odd and its inverse when i is even, and ``scan_out``
gives the inverse of the last flop. Each tile chain has 400 or 401 flops.

Both streams follow the usual valid/ready rule: a word moves at a rising edge
of ``clk`` at which valid and ready are both high. A word presented with
valid high stays, unchanged, until it is taken, except that the fabric may
withdraw it at a compute reset. ``fab_out_valid`` and
``fab_out_data`` come from registers and hold while ``fab_out_ready`` is low.
``fab_in_ready`` comes from a register and does not depend on
``fab_in_valid`` in the same cycle.

``rst_n`` gates ``fab_in_ready`` and ``fab_out_valid`` directly, so both are
low from the moment ``rst_n`` falls. While the router runs, ``rst_n`` changes
only within 200 ps after a rising edge of ``clk``, as from a register on
``clk``; the constraints time its paths to the two ports as fabric paths, so
both are low at the next edge. The last words to move are those of the edge
before ``rst_n`` falls; none moves while it is low. With ``clk`` stopped,
``rst_n`` may change at any time.

The ring ports have no flow control. ``ring_out_valid`` and ``ring_out_data``
come from registers alone and change only at rising edges of ``ring_clk``.
When ``ring_rst_n`` falls, ``ring_out_valid`` is low from the first or the
second rising edge of ``ring_clk`` after the fall; until then the node forwards
whole words as without the reset. ``ring_out_data`` is 0 while
``ring_out_valid`` is low, except in the cycle after a reset clears
``ring_out_valid``, when it holds the word that the node would have forwarded.
Before the first rising edge of ``ring_clk`` after power-up, both hold the
registers' power-up state.

After ``ring_rst_n`` rises, the node stays in reset for two ``ring_clk`` edges
and then decodes a header only after an idle cycle. The ring master must
therefore hold ``ring_in_valid`` low for the first two cycles after the first
rising edge of ``ring_clk`` that follows the release. A packet that starts
earlier is ignored whole and not forwarded.

Fabric input
~~~~~~~~~~~~

===================================== ==========================================================
word                                  outcome
===================================== ==========================================================
OWN, atom 0, cluster idle             starts a step, clears the phase counter, forwards an OWN
                                      command
OWN, other atom, after atom 0         stores the position, forwards an OWN command
OWN, step in progress                 waits in the input register, or on the port once both
                                      lists are complete, and starts the next step after the
                                      step's last force word
LIST1 or LIST2 candidate              written at the next address of SRAM A or B
LIST1 or LIST2 terminator             ends the list without a write
LIST1 or LIST2, SRAM busy             waits in the input register until the SRAM is free
kind 3 to 7                           accepted and dropped
any word after a compute reset        accepted and dropped until an OWN record of atom 0
===================================== ==========================================================

While a word waits in the input register, ``fab_in_ready`` is low and the
words behind it wait on the port. ``fab_in_ready`` rises in the cycle in which
the waiting word moves on, and in the cycle after the step's last force word
for an OWN record that waits on the port. It is also low from the cycle after
a committed configuration reaches the compute side until the cycle in which
the last of its CONFIG commands is on its row bus. The specification's Step
sequence section gives the cases.

Requests that meet
~~~~~~~~~~~~~~~~~~

========================================= =========================================================
resource                                  order
========================================= =========================================================
table SRAM of a row                       tile request, then embedding evaluator, then table write
list SRAM                                 stream read (phase 2), then fabric write
row record bus                            candidate launch (phase 0), then the oldest command;
                                          OWN, FPRIME and CONFIG commands before drains
row result register                       at most one answer a cycle, by the spine's reservation
``fab_out``                               F' records and force words in the order they complete;
                                          where two rows complete a word in the same cycle,
                                          the lower row first
handshake to the compute side             one transfer at a time; one table word waits in the
                                          ring node behind it, and a further table word that
                                          completes meanwhile is dropped and sets LOST; a
                                          committed configuration waits and goes after the
                                          waiting table word
========================================= =========================================================

Tile ports
----------

Ports on the west edge face the east ports of the tile to the west at the same
offsets. Inputs from the west are ``rec_in_``, ``coef_in_`` and ``rst_n``;
inputs from the east are ``req_in_`` and ``res_in_``.

======================== ===== ======= ===== ==============================================
port                     dir   width   edge  use
======================== ===== ======= ===== ==============================================
``clk``                  in    1       north compute clock
``rst_n``                in    1       west  compute reset, synchronous, active low
``rst_out_n``            out   1       east  ``rst_n`` registered once
``rec_in_valid``         in    1       west  record bus
``rec_in_data``          in    128     west
``rec_out_valid``        out   1       east  record bus, registered once
``rec_out_data``         out   128     east
``coef_in_valid``        in    1       west  coefficient bus
``coef_in_col``          in    2       west  destination column
``coef_in_data``         in    128     west  table word
``coef_out_valid``       out   1       east  coefficient bus, registered once
``coef_out_col``         out   2       east
``coef_out_data``        out   128     east
``req_in_valid``         in    1       east  request bus
``req_in_col``           in    2       east  source column
``req_in_index``         in    7       east  table word index
``req_out_valid``        out   1       west  request bus, registered once
``req_out_col``          out   2       west
``req_out_index``        out   7       west
``res_in_valid``         in    1       east  result bus
``res_in_col``           in    2       east  source column
``res_in_kind``          in    2       east  0 density, 1 fx, 2 fy, 3 fz
``res_in_sat``           in    1       east  the source tile's saturation flag
``res_in_data``          in    48      east  value
``res_out_valid``        out   1       west  result bus, registered once
``res_out_col``          out   2       west
``res_out_kind``         out   2       west
``res_out_sat``          out   1       west
``res_out_data``         out   48      west
``tile_col``             in    2       north column strap, tied at the cluster
``scan_en``              in    1       north scan enable
``scan_in``              in    8       west  chain inputs
``scan_out``             out   8       east  chain outputs, driven low in the RTL
======================== ===== ======= ===== ==============================================

A tile passes every record, coefficient word, request and result on
unchanged, one cycle later. It inserts its own request into ``req_out`` and
its own answer into ``res_out`` in place of the word from the east, which the
slot scheme and the spine's reservation keep empty in those cycles. The
compute reset clears every valid bit and the tile's state, but not the
payload of the pass-through registers.

Ring registers
--------------

Registers are 32 bits, in the ring domain, and cleared by ``ring_rst_n``,
STATUS included.

======= ================ ====== ============================================================
addr    name             access contents
======= ================ ====== ============================================================
0x00    ``CUTOFF_LO``    rw     cutoff bits 31:0
0x01    ``CUTOFF_HI``    rw     cutoff bits 46:32 in bits 14:0
0x02    ``SHIFT``        rw     pair shift in bits 4:0, embedding shift in bits 12:8
0x03    ``TABLE_MASK``   rw     bits 3:0 select the table SRAMs of rows 0 to 3 for table writes
0x04    ``COMMIT``       w      any write checks and sends the configuration; reads 0
0x05    ``STATUS``       rw1c   sticky status, write 1 to clear a bit
0x06    ``CUT_COUNT``    rw     cut packets, 8 bits, saturating; any write clears it
0x07    ``CONFIG_STATE`` r      bit 0: a configuration is committed; bit 1: the compute side
                                has it; bit 2: a transfer is pending
======= ================ ====== ============================================================

Other addresses, and the unused bits of every register, read 0 and ignore
writes.

=== =========== ===================================================================
bit STATUS      set when
=== =========== ===================================================================
0   LOST        a compute reset ended a transfer before it completed, or a table word
                completed while two transfers were waiting
1   CUT         a packet was cut short
2   REFUSED     COMMIT found the cutoff above 2^46 or above 2^(23 + shift)
3   CLAMP       the ring node took a clamp event of the embedding evaluator
4   SAT         the ring node took a saturation event of a tile or the evaluator
=== =========== ===================================================================

Each clamp or saturation event on the compute side waits there until the ring
node has taken it, and sets its bit within 11 ``ring_clk`` cycles, whenever in
the step it comes and whatever follows it on ``fab_in``. Events that come
while one of the same kind is crossing set the bit with it or once more after
it. A write of 1 clears the bit, and only an event taken after the write sets
it again: one of the same step that had not yet been taken does. Where a write
of 1 and a taken event meet in one ``ring_clk`` cycle, the bit is set. Either
reset drops the events that the ring node has not yet taken.

A COMMIT that is refused leaves the compute side's configuration as it was.
A write to a register in the same packet as COMMIT takes effect in address
order, so a packet that writes addresses 0 to 4 commits the values it wrote.
