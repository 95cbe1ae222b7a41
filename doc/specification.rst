Turku-FC force cluster specification
====================================

Turku-FC computes embedded-atom forces for the atoms of one cluster of a
wafer-scale molecular-dynamics processor. Each atom tile owns one atom and
evaluates its pairs against a stream of 256 candidate neighbours per step. A
control spine feeds the tiles from two neighbour-list SRAMs, serves their
table lookups from four table SRAMs, evaluates the embedding function between
the two passes of a step, and returns F' records and forces on the fabric.
The design is built in ASAP7 at 1.125 GHz (889 ps) as two levels: ``eam_tile``,
hardened once and placed in every tile position, and ``eam_cluster``, which
holds the spine, the six SRAMs and the tile array.

This document is the plan that the RTL, the reference model, the testbench and
the flow follow. The ports and ring registers are tabulated in the interface
document (Turku-FC interface).

The RTL was frozen at commit 8e5c5dc. The changes after the freeze are in
``rtl/`` and in the record of changes below, each with the reason and the run
that showed it. The first two were made in the frozen design's routed layout
by post-route ECO rounds before they went into ``rtl/``, and that layout is
run cluster-34, which ``make cluster-34`` builds from its own commit's tree
and ``signoff/cluster_eco.toml`` signs off.

Record of changes
-----------------

============== ============================================ ====================================
change         what and why                                 shown by
============== ============================================ ====================================
absent slots   The output block generates its own-position  run cluster-17 and later, sign-off's
               and F' registers only for the atom slots of  unconstrained endpoints (281 scan
               present columns (an atom's low two bits are  inputs timed in no mode)
               its column) and reads 0 for the others. With
               three columns the frozen RTL's slots 3, 7,
               11 and 15 held 484 registers without a
               function.
port gates     The output register ``fab_out_data`` and the run cluster-23, the slowest input
               fabric input register ``word_q`` are clocked paths (``fab_out_ready`` and
               through clock gates enabled by ``out_free``  ``fab_in_valid`` into 128 load
               and ``fab_in_valid``; the rest of each load  muxes each); run cluster-22, 30 of
               condition stays in the D logic               44 setup misses from
               (``fprime_ready || force_ready`` and         ``fab_out_ready``
               ``fab_in_ready``). The frozen RTL's load
               enables reached a mux at each of the 128 D
               inputs. The ports see no change.
late select    The output block forms the next output order run cluster-36 at global route:
               and the F' and order counts both with and    setup -26.0 ps on 32 endpoints,
               without a load, ahead of ``fab_out_ready``,  all from ``fab_out_ready`` into
               which only selects between them. The         ``u_output.order`` and the counts
               function is unchanged (an equivalence proof  through an adder, a comparison
               of the old and the new module in Yosys).     and a subtraction
flag           The CLAMP and SAT events cross to the ring   bench run ``flags``: with the next
handshakes     node by a toggle handshake each, in place    step's OWN record taken one cycle
               of a level through one ``sync_2ff``. A       after the last force word, the
               flag that rose near a step's end was         RTL before it lost SAT at 3 of 16
               cleared by the next step's start before the  ``ring_clk`` phases (5 of 64 runs
               ring side had sampled it.                    over gaps of 1 to 8 cycles)
ring output    ``ring_out_valid`` and ``ring_out_data``     bench run ``reset_edges``: the
registers      come from their registers alone, in place    RTL before it let them fall
               of a gate by the reset, which made them      between ``ring_clk`` edges at all
               fall between edges at a reset.               12 resets
fabric reset   ``fab_in_ready`` and ``fab_out_valid`` are   ``make check-mode-timing``: no
gate           gated by the ``rst_n`` port, whose path the  timed path from ``rst_n`` to the
               constraints time, in place of the reset      two ports before
               synchronizer's output, whose path through
               the flop's clear arc no timer sees.
============== ============================================ ====================================

Names
-----

========================== ==========================================================
item                       name
========================== ==========================================================
levels                     ``tile``, ``cluster``
top modules                ``eam_tile``, ``eam_cluster``
clocks                     ``clk`` (compute, 889 ps), ``ring_clk`` (ring, 10 ns, asynchronous)
modes                      ``func``, ``shift`` (scan shift, both clocks at 10 ns)
resets                     ``rst_n`` (compute), ``ring_rst_n`` (ring), both active low
sizing parameter           ``COLUMNS`` of ``eam_cluster``: 4 (16 tiles) or 3 (12 tiles)
wrappers                   ``sram_256x128``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
========================== ==========================================================

Tiles are addressed by row ``r`` (0 north to 3 south) and column ``c`` (0 west
to ``COLUMNS``-1 east). The atom index of tile (r, c) is ``4*r + c``, so with
12 tiles the indices 3, 7, 11 and 15 are unused.

Size
----

The plan estimated 22,000 cells a tile and 12,000 for the spine, about
364,000 for the cluster with sixteen tiles. The first flow synthesis of the
tile gave 45,316 cells, 43,015 without buffers. At that size sixteen tiles
make about 700,000 cells and twelve about 530,000, so ``COLUMNS`` is 3: twelve
tiles lie nearer the planned 364,000, although the cluster is still well above
it. The tile's function was not cut to move the count. Its cells are mostly
the products (three squares, three force products, the scale product and five
Horner products, each split over two stages) and about 2,800 flops.

With the synthesis mapping that meets the clock (ABC's area script, which maps
for delay on this kit) the tile has 45,952 cells without buffers and
5,715 um² of cell area. The spine has about 24,800 cells, because it keeps the
own-atom positions and a whole step's force components in flops so that the
output never stalls the drains. The cluster therefore comes to about 576,000
cells in its twelve tiles and spine. Throughput per atom is unchanged, and the
cluster's throughput is that of twelve atoms a step.

Number formats
--------------

================ ====== ============================================================
quantity         bits   format
================ ====== ============================================================
x, y, z          32     two's complement, differences wrap modulo 2^32
dx, dy, dz       24     signed, kept only if the 32-bit difference fits
r²               48     unsigned, dx² + dy² + dz²
cutoff           47     unsigned, at most 2^46 and at most 2^(23 + shift)
shift            5      right shift of r² before indexing (0 to 31)
index, fraction  7, 16  bits 22:16 and 15:0 of r² >> shift
coefficient      16     signed
Horner value     24     signed, saturated after every step
F'               24     signed, Q1.23 (0x400000 is 0.5)
F'_i + F'_j      25     signed, exact
density          32     signed accumulator, cannot overflow in 256 pairs
force            48     signed accumulator, saturating
================ ====== ============================================================

Record format
-------------

Every 128-bit word on ``fab_in``, ``fab_out`` and the record bus has the same
layout.

=========== ========= ==========================================================
bits        field     use
=========== ========= ==========================================================
31:0        x         position, or payload
63:32       y         position, or payload
95:64       z         position, or payload
119:96      fprime    F' of the atom (24 bits)
127:125     kind      see below
124:121     atom      atom index ``{row, column}``
120         last      marks the last record of a list
=========== ========= ==========================================================

====== ========= ============= =============== ====================================
kind   name      on fab_in     on fab_out      on the record bus
====== ========= ============= =============== ====================================
0      LIST1     pass-one      never           pass-one candidate
                 candidate
1      LIST2     pass-two      never           pass-two candidate
                 candidate
2      OWN       own atom      never           load position, clear accumulators
3      FPRIME    never         atom with F'    load F'_i
4      FORCE     never         force word      never
5      CONFIG    never         never           load cutoff and shift (every column)
6      DRAIN     never         never           send one result west
7      --        dropped       never           never
====== ========= ============= =============== ====================================

A list record with ``atom`` bit 0 set and ``last`` set is a list terminator that
carries no candidate, so an empty list is one terminator. Any other list
record is a candidate. A list whose final candidate has an odd atom field
therefore ends with a separate terminator. The atom field of a candidate
otherwise only names, for the fabric, the atom whose F' the candidate needs. On the record bus, a command goes to the row bus of
``atom[3:2]`` and is taken by the tile whose column equals ``atom[1:0]``.

Command payloads on the record bus:

========= ==================================================================
command   payload
========= ==================================================================
OWN       x, y, z of the tile's atom
FPRIME    fprime = F'_i
CONFIG    cutoff in bits 46:0, shift in bits 52:48
DRAIN     result select in bits 1:0 (0 density, 1 fx, 2 fy, 3 fz)
========= ==================================================================

The F' record that the cluster sends for atom ``a`` is the atom's OWN record
with kind FPRIME and the computed F' in bits 119:96. A force word carries a
slice of one row's forces: bits 119:0 are payload, bits 124:123 give the row
and bits 122:120 the word number. The row's components are concatenated in
the order column 0 fx, fy, fz, column 1 fx, and so on, 48 bits each with
column 0 fx in the lowest bits, padded with zeros to a whole number of
120-bit words. A row of four tiles gives five words and a row of three gives
four.

Step sequence
-------------

A step runs as follows. Cycle numbers count from the cycle in which the
OWN record of atom 0 is accepted on ``fab_in``. Where that record waited in
the input register, they count from the cycle before it leaves the register.

1. The fabric delivers the OWN records, atom 0 first, one per tile. The spine
   stores each position for the F' record and forwards it to its tile as an
   OWN command, which clears the tile's accumulators.
2. The fabric delivers the pass-one list, which is written into list SRAM A at
   consecutive addresses. Streaming starts as soon as record 0 is written and
   every OWN command has been launched.
3. Pass one. The spine launches one candidate record on every cycle in which
   its phase counter is 0, on all four row buses at once. A record that is not
   written yet waits for the next phase-0 cycle. Each tile accumulates its
   density.
4. Between passes the spine drains each tile's density, evaluates F'(ρ) from
   the embedding table of the tile's row, sends the FPRIME command to the tile
   and the F' record to ``fab_out``, atom by atom as the densities arrive.
5. The fabric returns the pass-two list, with F' filled in, into list SRAM B.
   Streaming starts once record 0 is written and every FPRIME command has been
   launched, again on phase 0.
6. Pass two. Each tile evaluates the pair spline and the density derivative and
   accumulates its three force components.
7. The spine drains the forces row by row and sends the force words as they
   fill.

Steps do not overlap, because the next positions depend on these forces.
Every fabric word enters the input register and is steered from there by its
kind. A LIST2 word may arrive while pass one is still streaming, and is written
into SRAM B. A word waits in the input register while its destination is busy:
an OWN record while a step is in progress, a LIST1 word while SRAM A holds a
complete list (its terminator or last record has been written) whose streaming
has not finished, a LIST2 word likewise for SRAM B, and any list word in a
cycle in which its SRAM is read for streaming. ``fab_in_ready`` is low while a
word waits, so the words behind it wait on the port, whatever their
destination. It rises in the cycle in which the waiting word moves on. The
words of the list being written are accepted while that list streams, since
streaming follows the writes.

Once both lists of a step are complete, ``fab_in_ready`` also stays low while
the word on the port is an OWN record, so the next step's OWN record of atom 0
waits on the port, unless it follows the step's last OWN record in the next
cycle, in which case it waits in the input register. Either way it starts its
step after the step's last force word: one cycle after it from the register,
two from the port, where ``fab_in_ready`` rises in the cycle after the last
force word. ``fab_in_ready`` is also low from the cycle after a configuration
reaches the compute side until the cycle in which the last of its CONFIG
commands is on its row bus, 2 to 5 cycles. Because the stream or step end that
a waiting word waits for depends on nothing behind it, this cannot deadlock.

The pass-two list holds the same candidates as the pass-one list. Its order is
the fabric's choice; a router sends each candidate as soon as its F' is known.

Phase counter
-------------

The two-bit phase counter runs freely and is set so that the first cycle of
the step sequence is phase 0. List SRAMs are
read for streaming in phase 2, the read data is registered in the row-head
registers at the end of phase 3, and a candidate is on the row buses in
phase 0. Command records use any cycle in which no candidate is launched.

Tile pipeline
-------------

A tile sees a record in its record register ``rec_q`` one cycle after its west
neighbour (or the spine, or the bend register) had it. The tile in column
``c`` of row ``r`` therefore holds a record launched in cycle ``t`` in cycle
``t + c + 1 + b``, where ``b`` is 1 in row 3 for the bend register and 0
elsewhere. Cycle offsets below count from that cycle.

======= ============================================================================
cycle   register contents
======= ============================================================================
0       ``rec_q``: the record
1       dx, dy, dz (24 bits each) and the fit flag
2       first half of each square
3       dx², dy², dz²
4+w     ``req_q``: the request {column, index}; r² is summed, compared and shifted
        on the way in. The pair, its fraction and F'_j enter the operand buffer
R       ``coef_q``: the tagged coefficient word, ``R = 4 + w + 2c + 3 + 2b``
R+2     first Horner step (h2, and g1 in pass two)
R+4     second Horner step (h1, and g0 in pass two)
R+6     third Horner step: h0. Pass one adds h0 into the density here
R+7     T = sat24(P + sat24((S × g0) >> 23)), with S = F'_i + F'_j
R+9     force products added into fx, fy and fz
======= ============================================================================

The differences are taken candidate minus own atom (dx = x_j − x_i), so a
force component is positive when the neighbour lies in the positive direction
and the pair term is positive. A pair is accepted if all three differences fit
in 24 signed bits, r² is below
the cutoff and r² is not zero. A zero r² is the tile's own atom. A dropped pair
makes no request.

The wait ``w`` places each column's requests in its own SRAM slot. It is 1 for
columns 0 and 1 and 0 for columns 2 and 3. A request issued in cycle ``4 + w``
reaches the SRAM ``c + b`` cycles later, so column ``c`` uses the SRAM in
cycles congruent to ``2c + w`` modulo 4, which are 1, 3, 0 and 2 for columns 0
to 3. Distinct residues also keep a tile's own request from meeting a request
that passes through its register from the east. This holds only while every
candidate is launched in phase 0.

The lookup round trip of the farthest tile, row 3 column 3, is 11 cycles from
``req_q`` to ``coef_q``: three westward hops, the bend register, the SRAM
address, the SRAM read data into the row-head register, the bend register and
four eastward hops. Rows 0 to 2 take 9. The limit is 12.

The operand buffer holds the dx, dy, dz, fraction and F'_j of each pair whose
lookup is out. Coefficient words return in request order, and the tile takes
the word whose column tag equals its ``tile_col``. Lookups are at most 11
cycles and at most one pair is accepted every four cycles, so three entries
are enough; the buffer has four.

Horner's rule
~~~~~~~~~~~~~

Each step multiplies a 24-bit signed value by the 16-bit unsigned fraction,
shifts the product right by 16 (rounding toward minus infinity), adds the next
coefficient scaled to 24 bits and saturates the sum to 24 signed bits. A step
takes two cycles. Its operands are registered with the two halves of the
product at the end of the first cycle, and the sum is formed in the second
cycle and registered by the next stage, which may add it into an accumulator
in the same cycle. Each 24x24 product is likewise split over two pipeline
stages.

======================= ==============================================================
spline                  steps
======================= ==============================================================
density (pass one)      h3 = c3·2^8; h2 = sat(h3·f >> 16 + c2·2^8); h1 = sat(h2·f >> 16 + c1·2^8); ρ term = h0 = sat(h1·f >> 16 + c0·2^8)
pair (pass two)         the same with p3..p0 gives P
density derivative      g2 = 3·c3·2^6; g1 = sat(g2·f >> 16 + c2·2^7); g0 = sat(g1·f >> 16 + c1·2^6)
embedding (spine)       the cubic with the F' coefficients e3..e0 gives F'
======================= ==============================================================

In a table word, c3, c2, c1 and c0 are bits 127:112, 111:96, 95:80 and 79:64,
and p3 to p0 are bits 63:48 down to 15:0. Embedding words keep the F
coefficients in 127:64 and the F' coefficients e3 to e0 in 63:0. The F
coefficients are stored for the ring master but not evaluated.

In pass two the tile forms the 25-bit sum S = F'_i + F'_j, the 49-bit scale
product S·g0, shifts it right by 23 and saturates it to 24 bits, adds P and
saturates again to get T. Each force product T·dx (and dy, dz) is 48 bits and
is added into its accumulator with saturation at the 48-bit limits. Every
saturation in the tile, in a Horner step, the scale product, T or an
accumulator, sets the tile's sticky saturation flag, which is cleared by OWN
and returned with every result.

Results
~~~~~~~

A DRAIN command in ``rec_q`` in cycle ``d`` puts the selected value into the
tile's result register ``res_q`` in cycle ``d + 1``. The value is the
accumulator as registered in cycle ``d``. The density is sign-extended to 48
bits. Results move west one tile a cycle, through the bend register in row 3,
into the spine's result register of the row. A drain launched in cycle ``t``
to column ``c`` therefore arrives in cycle ``t + 2c + 3 + 2b``.

The last record of a pass, launched in cycle ``L``, is fully accumulated when a
drain launched in cycle ``t`` sees it, if

* pass one: ``t >= L + 13 + w + 2c + 2b``
* pass two: ``t >= L + 16 + w + 2c + 2b``

The spine launches at most one command per row bus a cycle, never lets two
answers reach a row's result register in the same cycle, and launches a drain
only when its output buffers can take every answer that is already requested
and this one, so the result chain needs no stall and ``fab_out`` can stall
without loss.

Table ports
-----------

Each table SRAM serves one row. Requests of the row's tiles reach it from the
request register of tile 0 (through the bend register in row 3). The order at
each table SRAM is:

1. a tile request, which is never refused because its slot is fixed,
2. the embedding evaluator,
3. a table write from the ring.

The read data of a tile request enters the row-head coefficient register with
the request's column tag one cycle after the SRAM access. The embedding
evaluator reads word ``128 + index`` of the table of the atom's row and keeps
the data in its own register.

The order at each list SRAM is: the stream read in phase 2 first, then a
fabric write. The stream never reads an address that has not been written in
an earlier cycle.

Embedding evaluator
-------------------

The evaluator takes the drained densities one at a time, in order of arrival,
with rows in order 0 to 3 when several arrive together. For a density ρ and
the embedding shift ``eshift``:

* ρ < 0 gives index 0 and fraction 0 without setting the clamp status,
* ρ >> eshift >= 2^23 gives index 127 and fraction 0xFFFF, and sets the sticky
  clamp status,
* otherwise index and fraction are bits 22:16 and 15:0 of ρ >> eshift.

The density reaches the evaluator's input in cycle A. Its index and fraction
are registered, so the SRAM is accessed at A+1, and the read data is
registered at A+3. The three Horner steps start at A+3, A+5 and A+7, F' is
registered, and the FPRIME command is on the row bus at A+10. An F' value that saturates sets the sticky saturation status.

Step cycle count
----------------

The workload measures the cycles of one 256-candidate step, from the cycle in
which its first input word is accepted (for an OWN record of atom 0 that
waited in the input register, the cycle before it leaves the register) to the
cycle in which its last force word is accepted, both counted, with a fabric that sends each word one cycle
after the words it depends on. The OWN records and the pass-one list depend
on nothing. A pass-two record depends on the F' of its atom; the candidates of
other clusters are taken as known when this cluster's F' record of the same
atom index leaves. The turns, with three columns, are:

============================================= =========================
event                                         cycle
============================================= =========================
OWN records accepted                          0 to 11
pass-one record 0 accepted, written, read     12, 13, 14
first candidate launch F1                     16
last pass-one launch L1                       F1 + 1020 = 1036
density of (3,0), the last, drained           L1 + 24
density of (3,0) in the spine                 L1 + 29
last FPRIME command launched                  L1 + 39
first pass-two launch F2 (next phase 0)       L1 + 40 = 1076
last pass-two launch L2                       F2 + 1020 = 2096
last force word accepted                      L2 + 40 = 2136
============================================= =========================

The step therefore takes 2,137 cycles against the limit of 2,150, with the
fabric ready for output in every cycle, and the workload run measures exactly
that. With four columns the same count gives 2,148. Most of the end of the
step is the output port itself: the sixteen force words (twenty with four
columns) leave one a cycle, and the first can only fill about 20 cycles after
L2. A fabric that is slow to return the pass-two list, or a ``fab_out``
stall, adds its delay directly.

Ranges
------

The ring node refuses a configuration whose cutoff exceeds 2^46 or
2^(23 + shift), and sets the refused status. With these rules a difference of
exactly −2^23, whose square is 2^46, is dropped by both atoms of the pair, and
every accepted r² indexes the table. The F' sum is exact in 25 bits. The
density accumulator cannot overflow in 256 pairs of 24-bit terms. Force
accumulators saturate at the 48-bit limits.

Clocks, resets and crossings
----------------------------

``clk`` runs the tiles, the spine and all six SRAMs. ``ring_clk`` runs only the
ring node. Configuration and table words cross from the ring to the compute
domain by a toggle handshake with two-flop synchronizers, and the data held
in the ring node's transfer register stays stable until the handshake
completes. The compute side's clamp and saturation events cross back by a
toggle handshake each, with two-flop synchronizers both ways: an event waits
on the compute side until the ring node has acknowledged the request that
carries it, and events that come meanwhile go with the next request. The ring
node sets the STATUS bit when it takes a request.

Each reset is asserted at once and released synchronously by a two-flop
``reset_sync`` in its own domain. ``ring_rst_n`` may be asserted at any time.
``rst_n`` also gates ``fab_in_ready`` and ``fab_out_valid`` directly, so that
no fabric word moves once it is low. While the router runs it must change
only shortly after a rising edge of ``clk`` (interface, section Cluster
ports), and its paths to those ports are timed. All other flops reset synchronously
from that output, because ASAP7 scan flops have no asynchronous reset. The
compute reset reaches the tiles along the rows, registered once per tile and
in the bend register, so a tile leaves reset exactly as many cycles after the
spine as a record takes to reach it.

Each reset also reaches the other domain through a plain ``sync_2ff``, so that
it asserts there on a clock edge and every flop of the handshake sees it in the
same cycle. The handshake flops on each side are cleared by either reset. A
ring-side transfer that is pending when the compute reset arrives is counted
as lost and sets the sticky lost status, so the ring master can repeat it.

================================= =================================================================
reset alone                       effect
================================= =================================================================
``rst_n``                         Clears the spine, the tiles and the compute side of the handshakes.
                                  ``fab_in_ready`` and ``fab_out_valid`` fall with ``rst_n``.
                                  ``fab_in_ready`` stays low during reset and until the ring node has
                                  sent the committed configuration again and it has been launched to
                                  the tiles. The fabric input then discards words until the OWN record
                                  of atom 0. SRAM contents are kept. A pending ring transfer is lost
                                  and counted. A table word that completes at the node from the
                                  third ``ring_clk`` edge after ``rst_n`` falls waits there and is
                                  written after the reset, ahead of the configuration, and a second
                                  one is dropped and counted. One that completes earlier starts a
                                  transfer that the reset ends, and is lost and counted.
``ring_rst_n``                    Clears the ring node's registers, status and the ring side of the
                                  handshakes. ``ring_out_valid`` falls at the first or second
                                  ``ring_clk`` edge after ``ring_rst_n`` falls. STATUS is cleared, the
                                  lost status with it. A transfer that the reset ends may have left a
                                  table word in some selected tables and not in others, so the ring
                                  master sends it again. The compute side keeps its configuration and
                                  the rest of its tables. The node forwards nothing until it has seen
                                  an idle ring cycle.
both                              Both of the above.
================================= =================================================================

Each reset must be held low for at least 40 ns, which is four ``ring_clk``
cycles and 45 ``clk`` cycles. This covers the compute reset's path along the
rows (six cycles), both reset synchronizers and the other domain's
synchronizer.

Ring protocol
-------------

The ring carries 32-bit words with a valid bit, registered once per cluster.
Packets are separated by at least one idle cycle, and a node decodes a header
only in the first valid cycle after an idle one. The header gives the hop
count, the length and the operation.

========= ===========================================================
bits      header field
========= ===========================================================
31:16     hop count; the node with hop count 0 acts on the packet
15:10     length: number of data words that follow (0 to 63)
9:8       operation: 0 register write, 1 register read, 2 table write
7:0       register address, or first table word index
========= ===========================================================

Every node forwards every word of a decoded packet, with the hop count of the
header decremented by one, so downstream nodes see a nonzero count. The node
whose count is 0 executes the packet: a register write takes the data words
for consecutive registers (addresses wrap from 0xFF to 0x00), a register read
replaces each data word by the register's value as it passes, and a table
write takes four data words per 128-bit table word, least significant first,
for consecutive word indices (wrapping from 255 to 0) of every table selected
by the table mask. A packet whose valid drops before its length is complete is
cut: its incomplete register or table word is dropped, and every node that
decoded its header counts it in ``CUT_COUNT`` and sets the cut status, whichever
node the packet was for. A node that leaves reset
forwards nothing and decodes nothing until it has seen an idle cycle, so the
rest of a packet that its reset cut off is not passed on as a new packet.

Configuration is written into the ring registers and takes effect when the
COMMIT register is written. The node checks the ranges, refuses a bad
configuration, and otherwise sends it across the handshake. The spine then
launches one CONFIG command on each row bus. Tables are written while no step
runs. During a pass a table word can wait to the end of the pass for a free
SRAM cycle, the node holds one more table word behind it, and a further one is
dropped and sets the lost status.

Floorplan
---------

Rows are numbered 0 (north) to 3 (south) and columns 0 (west) to 2 (east).
Every tile is placed R0, so each west pin faces its neighbour's east pin at
the same offset and every hop runs straight across the channel.

The tile is 84.24 um tall (312 rows of 0.27 um, of which 310 carry cells), so
a tile row is as tall as an SRAM and each table SRAM lines up with its row.
Its width comes from the synthesized cell area with scan flops and taps at
58% utilization: 6,042 um² of cells in a 10,486 um² core gives 125.28 um,
against the 54 um first estimated. The tile has 333 pins on each of its west
and east edges (record 129, coefficient 131, request 10, result 54, reset 1,
scan 8), on M4, and ``clk``, ``tile_col`` and ``scan_en`` on the north edge on
M5, with ``clk`` in the middle.

Channels are 6 um between columns and between rows, with a 6 um channel above
row 0 and the spine for row 0's clock tree and the north pins. The gap
between the spine and column 0 is about 10 um, because row 3's four buses
(about 330 wires) come down it beside the notch. A global route of the first
placement used at most 48% of the gap's vertical tracks just above the notch.
The spine is about 65 um wide and three tile rows tall, and the router's notch
below it is one row tall and the spine's width. With three columns the die is
about 468 x 365 um less the 65 x 93 um notch. Nothing is drawn in the notch on
any layer.

The spine holds two SRAM columns, each SRAM mirrored so that its pins face
east.

============================ ============== ============== ==============
spine place                  row 0 band     row 1 band     row 2 band
============================ ============== ============== ==============
east column (next to tiles)  table, row 0   table, row 1   table, row 3
west column                  list A         list B         table, row 2
============================ ============== ============== ==============

Row 3's table sits at the spine's southeast corner, nearest the bend, and row
3's bend registers are placed by script above the notch beside the gap. The
spine logic lies in the channels east of each SRAM column, whose rows stay at
least 14 um long after the macro halos, and the floorplan script places taps
in every channel row. The fabric ports are on the notch's north edge, the ring
ports, clocks and resets on the north edge above the spine, and the scan ports
on the north edge, but for the row chains' outputs. Each of those leaves on
the east edge level with its last tile's scan output, since from the north
edge the path from row 3 took 1.1 ns.

Hop budget
~~~~~~~~~~

Every hop is flop to flop between neighbours. Each tile keeps 409 ps inside
for its side of a hop (the SDC gives 480 ps outside), which with the 6 um
channel fits 889 ps less the uncertainty. The hop inputs carry a minimum
input delay of −30 ps, so the tile holds enough delay on them to cover up to
30 ps of clock skew between neighbours at FF.

Clock tree
----------

``clk`` enters on the north edge above the spine. The tiles' tree is drawn
by script from the placed tiles: a trunk runs along the channel above row 0
to the channel between columns 0 and 1 and down it to the middle of the
array, where a matched split feeds one driver for each row. Each row driver
sits in the channel above the middle tile and has three equal branches of
one buffer and about 75 um of wire each to its tiles' clock pins, the middle
branch going out and back. Every tile pin is therefore the same number of
buffers and about the same wire length from the port, and neighbouring tiles
diverge only below their row driver. Buffers stand at most 100 um apart.

The spine's registers get a tree from the tree builder, with the tiles and
the SRAMs detached. It is then fed from the tiles' trunk at the last buffer
that leaves time for the wire to its root, so that the two trees share their
first buffers, and delay buffers go in ahead of the earlier side until the
spine's registers and the tiles' flops (the tile pin plus the tile's own
insertion, 191 to 238 ps at SS) agree within 12 ps on average. The SRAMs'
clock pins then join the nearest leaf of the register tree. The target is
100 ps of skew over every compute register of the cluster, measured flat.
Inside the tile the tree is BUFx12 only, with 37 ps of skew at SS.

Power grid
----------

Tiles carry M1 and M2 rails with M5 and M6 straps, and their supply pins are
on M6. The cluster adds M7 straps and M8 and M9 straps that carry the power,
and reaches the tiles' M6 through M7. The static drop limit of 3% per rail is
shared as 1.0% inside the tile and 2.0% in the cluster grid, with 5 mW for
each SRAM. The routed tile drops 0.2%.

Tile timing views
-----------------

The cluster reads the tile through one Liberty view for each corner (slow,
typical and fast). ``make tile-abstract`` writes them from the routed tile
with OpenSTA's ``write_timing_model``, and ``make tile-abstract-placed`` from
the placed tile for the cluster's CI flow. The outputs get tables over load,
but every setup and hold check at an input is a single number, taken at the
input transition of the session that writes the view. That transition used
to be zero, while a tile pin in the cluster sees tens of picoseconds. On
cluster run 33, tile (3,0)'s ``scan_in[4]`` had 89 ps of slew at SS, and its
view's setup was about 31 ps short of flat timing.

Setup grows and hold shrinks as the input edge slows, on all 336 inputs and
at every corner. We therefore write setup at the corner's bound
(``set_input_transition -max``) and hold at an ideal edge (``-min 0``) on
every input but ``clk``. A view is then never optimistic between zero and
the bound. Above the bound it would be, and every such pin therefore carries
the bound as its ``max_transition`` as well. The cluster flow's ``repair_design`` and the
sign-off's electrical check then hold the cluster to it. Note that
``write_timing_model`` does not copy ``set_max_transition`` into the view,
so the make rule adds the limits after each session and says so in the
view's first line. The bounds, and what they add to the views of
``make tile-abstract`` against the old ones:

=======  ======  ====================================  ========================
view     bound   tile input pins over it on run 34     setup added at an input
=======  ======  ====================================  ========================
slow     100 ps  216 of 4,032 at SS                    17.6 to 22.7 ps
typical  70 ps   117 at TT                             11.2 to 15.9 ps
fast     50 ps   120 at FF                             6.8 to 10.3 ps
=======  ======  ====================================  ========================

The slow bound is about the 95th percentile of the slews that run 34's
layout delivers at the tile inputs at SS (median 27 ps, 90th percentile
84 ps, ``scan_en`` left out). The flow repairs with a 20% margin and aims
at 80 ps. On the same nets the slew at TT and FF is typically 0.66 and 0.48
times that at SS, which gives the other two bounds, and a net repaired for
SS meets them as well. Hold does not change, because the old views were
written at an ideal edge too.

The trials below are views written at fixed input transitions on the routed
tile, in scratch sessions that read it as the abstract script does. Values are in
ps, the larger of rise and fall. ``rec_in_valid`` is the latest hop input.

============================  =====  =====  =====  =====  =====  =====
check and input               0      20     40     60     80     100
============================  =====  =====  =====  =====  =====  =====
slow setup, ``scan_in[4]``    28.2   34.0   39.7   43.7   47.6   50.4
slow setup, ``rec_in_data``   −4.8   1.1    6.8    10.8   14.7   17.5
slow setup, ``rec_in_valid``  91.5   97.3   102.0  105.0  108.1  110.1
fast hold, ``scan_in[4]``     29.1   23.8   20.3   17.5   14.7   13.1
fast hold, ``rec_in_data``    44.3   39.2   35.6   32.8   30.1   27.9
fast hold, ``rec_in_valid``   44.6   39.4   35.8   33.0   31.1   30.3
============================  =====  =====  =====  =====  =====  =====

The ``rec_in_data`` rows are bit 64. Over all inputs, going from 0 to 100 ps
adds 17.6 to 22.7 ps of setup at slow and takes 13.6 to 16.8 ps of hold at
fast.

The cost shows on run 34's sign-off layout and parasitics, timed with the new
views in a scratch session. The worst setup at SS goes from +4.5 ps to
−10.7 ps, on tile (3,0)'s ``scan_in[4]``, the only endpoint below zero.
TT, FF and all hold figures stay as they were. The pins over the limit are
of three kinds, and the cluster must be repaired against them before its next
sign-off:

- ``scan_en`` on ten of the twelve tiles at SS, up to 2.1 ns. One wire
  buffer drives it to nine tiles, and no check saw it before.
- 23 record bits on each hop into columns 1 and 2 (184 pins, up to 144 ps at
  SS). Their driver is the neighbouring tile's output, which already sees
  19 fF inside the tile. A buffer must go in the channel, or the tile must
  drive those ports harder.
- 15 scan inputs of column 0 (up to 287 ps), six record inputs of tile
  (2,0) (up to 270 ps) and one coefficient input of tile (0,0).

Timing exceptions
-----------------

We keep an exception only where the design's operation guarantees that the
paths it removes or relaxes cannot fail, and every one carries its reason in
a comment beside it in the SDC. The tables give each exception with the
endpoints it covers and what proves it. The cluster's counts are the
endpoints that sign-off's timing audit lists under each exception at SS,
from ``signoff run --only timing`` on run cluster-34's layout with the
configuration of ``signoff/cluster_eco.toml`` whose two modes read
``constraints/cluster.sdc``. The tile's come from its full sign-off,
``signoff run signoff/tile.toml``. A case analysis covers pins rather than
paths, so its count is the pins that ``make check-scan-ports`` finds on the
``scan_en`` net.

The func mode's false path on the compute scan inputs is the one that needs
an argument. In func mode ``scan_en`` is held low, so no scan flop selects its
SI pin, and ``scan_in[0]`` to ``scan_in[37]`` reach nothing else. The script
``scripts/check_scan_ports.py`` (``make check-scan-ports``) shows this on the
routed netlists. It follows each port through buffers and inverters only, and
fails if the cone meets any other cell, a D pin or an output port. Every SI pin
it reaches must have its SE driven from ``scan_en`` through buffers, and every
tile scan input must sit on a tile whose ``scan_en`` pin is driven the same way.
The tile's own run then shows the same inside the tile. For example,
``scan_in[28]`` passes two buffers to tile (3,0)'s ``scan_in[4]``, which
inside the tile passes ten buffers to the SI pin of ``coef_q[11]``.
``make check-scan-ports-bad`` shows the check failing on small netlists in
which a scan input also reaches a D pin or a gate, or a flop's SE is inverted.

``scan_out[0]`` to ``scan_out[37]`` keep their func budget, since the chain
ends behind them are functional flops that meet it without help. The ring
chains (``scan_in[38]``, ``scan_in[39]`` and their outputs) need nothing,
because ``ring_clk`` runs at 10 ns in both modes and their 4.5 ns budget is
the same in each.

Shift mode leaves ``scan_en`` free, because it changes between the last shift
and the capture pulse, and because OpenSTA passes no rising edge through the
kit's clock gate while its SE is held at 1. ``scan_en`` takes the scan ports'
4.5 ns budget against both clocks. Each SE pin is then also reached from the
other clock's reference, and those pairs fall under the crossing bounds,
which in shift are the same 10 ns. This is why the bounds cover more endpoints
in shift than in func. A false path on those pairs would leave crossings
without a bound, which sign-off fails.

==================================================  =====  ==============  ===============================
cluster exception                                   mode   endpoints       proof
==================================================  =====  ==============  ===============================
case analysis ``scan_en`` = 0                       func   6,643 pins      defines the mode, and the
                                                                           testbench runs with ``scan_en``
                                                                           low
false path from ``scan_in[0..37]``                  func   38              ``make check-scan-ports``
max delay from the resets into registers            both   6               reset scheme, sign-off's
                                                                           crossing check
hold false path from the resets into registers      both   6               the same
max delay ``ring_clk`` to ``clk``                   both   701 in func,    synchroniser and qualified
                                                           6,754 in shift  schemes, sign-off's crossing
                                                                           check
hold false path ``ring_clk`` to ``clk``             both   the same        the same
max delay ``clk`` to ``ring_clk``                   both   4 in func,      synchroniser scheme, sign-off's
                                                           594 in shift    crossing check
hold false path ``clk`` to ``ring_clk``             both   the same        the same
multicycle 11 and 10 from ``scan_en``               flow   not counted     none
false paths across the clocks through ``scan_en``   flow   not counted     none
setup false path from ``scan_in[0..37]``            flow   not counted     shift mode times their setup
==================================================  =====  ==============  ===============================

The resets' bound is 889 ps, and 1,089 ps from ``rst_n``, whose 200 ps input
delay counts from the same reference register and is added back. The 6,643
pins held by the case analysis are the SE pins of 6,560 scan flops and 71 clock
gates and the ``scan_en`` pins of the 12 tiles (run cluster-39's netlist), and
the endpoint counts are those of its sign-off. The three
flow rows belong to the branch that the flow reads with ``CLUSTER_SCAN_FREE``,
which leaves ``scan_en`` free so that its net is buffered. Sign-off never reads
that branch, so no report counts them. The first two have no proof, and none
is needed for sign-off, which times ``scan_en`` itself in shift mode. The third
keeps the flow from repairing the scan inputs' setup at 889 ps, while their
hold is still repaired.

==================================================  =====  ==============  ===============================
tile exception                                      mode   endpoints       proof
==================================================  =====  ==============  ===============================
case analysis ``scan_en`` = 0                       func   3,229 pins      defines the mode
max delay 889 ps from ``tile_col``                  both   290             none yet
hold false path from ``tile_col``                   both   290             none yet
==================================================  =====  ==============  ===============================

The tile's 3,229 pins are 3,201 SE pins of scan flops and the SE pins of 28
clock gates. The tile's shift mode leaves ``scan_en`` free for the reason
given above for the cluster, with the budget of the tile's other ports (480 ps,
and -30 ps for ``-min`` from ``constraints/tile_shift.sdc``, which only
sign-off's shift mode reads). The flow repairs ``scan_en``'s hold at 0 ps.
``tile_col`` is treated as static, and the cluster's netlist does tie every
tile's ``tile_col`` pins to tie cells, but no check holds this.

Test
----

Full scan in both domains, stitched by location after placement. Each tile has
eight chains running west to east, so a row's tiles concatenate by abutment.
The spine has its own chains, one clock per chain. Only the flops of the two
``reset_sync`` instances stay off the chains, because no ASAP7 scan flop has an
asynchronous clear. Clock gates are ICGs whose test enable is ``scan_en``.

Hand-off
--------

``make handoff`` writes the views that chip integration takes from the
signed-off cluster into ``build/handoff``: the GDS (tiles and standard cells
merged; the SRAMs stay black boxes of the kit's abstract), the netlist and
SPEF, with the tile's netlist, SPEF, GDS, abstract and models that the
cluster's ``eam_tile`` instances name, an abstract LEF, Liberty timing models
at SS, TT and FF, and the SDC of each mode at each corner. The models come from the
committed SDC without its drivers, so that their arcs are tables over input
slew and output load; their setup and hold constraints at the inputs are
scalars, as the tile's are. Each SDC names the port budgets' reference
register (the register nearest the mean clock arrival at its corner on the
final layout) where the committed SDC finds it with a helper of the sign-off
command's. The cluster's standard cells are LVT and SLVT but for eleven RVT
cells that the post-route hold step put on hold paths; the tile's are LVT and
SLVT. The Turku-FC hand-off views document lists the files.
