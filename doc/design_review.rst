Design review
=============

The plan was reviewed before design work by reading concrete cases through it:
area and pin counts against the floorplan, timing budgets across the
boundaries and corners, the clock and power plans, and the design's own
hazards. A second reading of the plan added cases R1 to R5. Each row gives the
failing case, its severity, the fix now in the specification, and the test or
run that covers it. Bench runs are named by their plusargs in the cluster's
testbench.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The step budget assumed that the next step's pass one could overlap this
       step's pass two, which the dependence of positions on forces rules out.
       Counted without overlap the step came to about 2,165 cycles.
     - serious
     - Steps do not overlap. F' records and force words leave as they are
       ready, force words are packed per row, and every turn is counted in
       the specification's step cycle table (2,137 cycles with three
       columns).
     - ``+test=workload``: ``FIGURE step_cycles 2137``, with a fabric that
       sends each word one cycle after the words it depends on.
   * - 2
     - A stream gap of five cycles brings column 1's request for record 0 and
       column 0's request for record 1 into one register together; gaps of six
       and seven collide columns 2 and 3.
     - serious
     - Candidates launch only in phase 0 of the spine's phase counter, so a gap
       costs whole four-cycle slots.
     - ``+test=gaps``: ``fab_in`` gaps of every length from 1 to 7 cycles,
       about 150 of each, in both passes, checked against the model.
   * - 3
     - A tile whose own atom is in the list added its density at r = 0.
     - serious
     - A pair with r² = 0 is dropped.
     - case ``selfpairs`` of ``+test=cases``: lists of the cluster's own atoms,
       each twice.
   * - 4
     - Drains one cycle apart to columns 3 and 2 put two answers into one
       result register; a drain right after the last record overtook the
       last pairs.
     - moderate
     - Drains wait for the fixed pair latency given per column in the
       specification, answers come a fixed time after the command, and the
       spine reserves answer cycles per row.
     - ``+test=stalls``: every output word held 0 to 60 cycles, which backs
       up the drains, then random stalls on both streams.
   * - 5
     - A pass-two word ahead of pass-one record 255 was refused, so pass one
       never ended.
     - moderate
     - Every word is accepted and steered by its kind; only a word whose SRAM
       is busy waits.
     - ``+test=interleave``: pass-two words mixed into the last 40 pass-one
       words, and the ``early`` case in ``+test=cases``.
   * - 6
     - A ring reset alone cleared the request toggle, which the compute side
       read as a new transfer; a compute reset alone lost a table word while
       the ring side went on.
     - serious
     - Both resets clear the handshake flops on both sides, each through a
       synchronizer of the domain that uses it; a lost transfer sets a sticky
       status bit.
     - ``+test=transfer``: each reset alone in every cycle from −6 to +46
       around a table-word transfer, STATUS read afterwards and a step
       checked against the model.
   * - 7
     - A ring reset in mid-packet made the next cluster read data words as
       headers.
     - serious
     - Headers carry the length, a header is decoded only after an idle cycle,
       a node forwards nothing after its reset until an idle cycle, and cut
       packets are dropped and counted.
     - ``+test=ring``: a ring reset in mid-packet with packets following,
       then a correct write and read; 260 cut packets.
   * - 8
     - The kit's SRAM model ORs each write into the stored word and drives
       unknown data when not read.
     - moderate
     - The project's own model overwrites and gives read data for one cycle;
       the design keeps read data in its registers.
     - ``+test=reload``: two steps with different lists and a table reload
       with different values; every multi-step run.
   * - 9
     - With a cutoff of 2^40 and a shift of 16 an r² of 0xC0_0000_0000 indexed
       interval 64; a density beyond the table wrapped to interval 0; −2^23
       fitted for one atom of a pair but +2^23 not for the other.
     - moderate
     - The cutoff is at most 2^46 and at most 2^(23 + shift), refused
       otherwise; the embedding lookup clamps and sets a sticky bit.
     - ``+test=extremes``, the refused COMMITs of ``+test=reload`` and
       ``+test=ring``, and the model's own tests.
   * - 10
     - Force accumulators and the F' sum could overflow without notice.
     - moderate
     - Accumulators saturate with a sticky bit, and the F' sum is 25 bits.
     - ``+test=extremes``: 256 accepted pairs a tile at the extremes, forces
       ending at ±2^47.
   * - 11
     - The spine's logic channels between SRAM columns were too short for the
       flow's taps, leaving cells about 44 um from a tap.
     - serious
     - Channels keep rows of at least 14 um after the halos, and the floorplan
       script places taps in every channel row.
     - The tap rule of ``signoff run --early`` on the placed cluster and the
       cluster floorplan check in CI.
   * - 12
     - Four tile rows and three channels filled the outline's height, leaving
       no room for row 0's clock tree.
     - serious
     - A 6 um channel above row 0 and the spine.
     - The cluster's clock tree run and the flat skew script.
   * - 13
     - About 322 bus wires of row 3 must pass the gap beside the notch, which
       a 6 um gap cannot carry.
     - serious
     - A 10 um gap between the spine and column 0.
     - The cluster's global route with no overflow at the bend, and the flat
       timing of the bend hops.
   * - 14
     - The tile width estimate was about 8 um short.
     - moderate
     - The width is derived from the first synthesis at 58% utilization.
     - The tile's synthesis area and the outline in the specification.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A reset's asynchronous assertion, seen by the toggle flop at one edge
       and by the lost-transfer flop at the next, could hide a lost transfer.
     - serious
     - Each reset reaches the other domain through a plain two-flop
       synchronizer, so it asserts there on a clock edge and every handshake
       flop sees it in the same cycle.
     - ``+test=transfer``: 17 of the 53 compute resets swept across a
       transfer hit it and showed LOST; a transfer lost without LOST would
       leave a spoilt table word that the following step shows.
   * - R2
     - After a compute reset alone, a router that still held record 100 of
       the old list would start a new list with it.
     - serious
     - After a compute reset the fabric input discards words until an OWN
       record of atom 0.
     - ``+test=resets``: a compute reset in mid-step with a fabric model that
       keeps its pending words.
   * - R3
     - Thirty-two force words cannot leave within the 40 cycles allowed after
       the last record, which pushed the step past 2,150 cycles.
     - serious
     - Force words are packed per row into 120-bit payloads (20 words for
       16 tiles), commands use phase 0 when no candidate streams, and the
       turns are recounted in the specification.
     - ``+test=workload``: ``FIGURE step_cycles 2137``.
   * - R4
     - A compute reset alone cleared the tiles' cutoff and shift while the
       ring node still reported them, so every pair was dropped.
     - serious
     - After a compute reset the ring node sends the committed configuration
       again, and ``fab_in_ready`` stays low until it has been launched to the
       tiles.
     - ``+test=resets``: a compute reset alone while the ring registers hold
       new, uncommitted values, followed by a step checked against the
       model.
   * - R5
     - The scaled density term added to the pair term could overflow 24 bits
       and turn repulsion into attraction.
     - moderate
     - The reduced scale product and its sum with the pair term saturate to
       24 bits and set the sticky saturation status.
     - ``+test=extremes`` and the model's own tests.

Closure reading
---------------

The rows below come from reading the signed-off cluster (run cluster-34)
against its own flow and sign-off, after the RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The signed-off cluster was the frozen RTL's layout carried through two
       post-route ECO rounds, so ``rtl/`` was not the RTL of the signed-off
       netlist and the cluster had two sign-off configurations.
     - serious
     - The two changes are in ``rtl/`` with the specification's record of
       changes; run cluster-34 builds from its own commit's tree
       (``make cluster-34``).
     - The bench, mutants, coverage and equivalence of ``signoff run
       signoff/cluster.toml`` on ``rtl/``; ``make cluster-final``.
   * - C2
     - ``fab_out_ready`` reached the output order and counts through an
       adder, a comparison and a subtraction.
     - serious
     - Both outcomes are formed ahead and the port only selects.
     - Run cluster-36 (setup -26.0 ps at global route) against cluster-37;
       a Yosys equivalence proof of the old and the new module.
   * - C3
     - Func mode gave ``scan_in[0..37]`` the fabric's budget, though with
       ``scan_en`` held low they reach only unselected scan inputs. This was
       the whole of the flat timing miss (-38.4 ps, run cluster-33).
     - moderate
     - A func-mode false path with a structural proof; shift mode times
       ``scan_en`` at 10 ns.
     - ``make check-scan-ports`` and its bad netlists; sign-off's timing
       in both modes.
   * - C4
     - The tile's timing views took every input check at an ideal
       transition, about 31 ps optimistic at a pin with 89 ps of slew.
     - serious
     - Views written at each corner's transition bound, with the bound as
       ``max_transition`` on every input pin.
     - ``make tile-view-test``; the hierarchical against flat comparison
       (``make check-hier-flat``).
   * - C5
     - Flat timing counted the port budgets from a mean clock arrival that
       included the tiles' flops, 22.7 ps later than sign-off's.
     - moderate
     - One reference in the flow, sign-off and flat timing: the mean over
       the registers that the hierarchical view sees.
     - ``scripts/flat_timing.sh`` prints the reference at SS and FF; the pin
       map carries it.
   * - C6
     - The estimates before routing read the worst paths 36 ps optimistic
       against extraction (long M5 and M7 nets), and routing took up to
       77 ps of setup.
     - serious
     - Layer RC calibrated against extraction, and a 40 ps setup margin in
       every repair before routing.
     - runs/cluster-parasitic-calibration.rst; run cluster-38.
