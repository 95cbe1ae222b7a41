Turku-FC hand-off views
=======================

Chip integration takes both levels as hard blocks, and ``make handoff`` puts
every view it needs into one folder, ``build/handoff``. The cluster's views
come from the layout that sign-off passed last, run cluster-39 in
``build/flow_cluster`` (layout of commit afd123c), and the tile's from run
tile-12, whose views the cluster's own sign-off reads. The source folders are
make variables (``HANDOFF_CLUSTER_RESULTS``, ``HANDOFF_TILE_RESULTS`` and
``HANDOFF_TILE_VIEWS``), and those defaults name these two runs. Make copies what the flow
already wrote and runs OpenROAD for the rest, one view to a session on two
threads. A full run takes about 17 minutes, and a stamp of the sources'
contents keeps make from redoing views whose sources have not changed.

The cluster
-----------

=============================  =================================================================  ===============
file                           content                                                            made by
=============================  =================================================================  ===============
``eam_cluster.gds``            layout with the tiles and standard cells merged, as sign-off's     copy
                               DRC and LVS read it; the SRAMs are the kit's boxes
``eam_cluster.lef``            abstract: outline, pins, obstructions                              OpenROAD
``eam_cluster.v``              netlist without the physical-only cells (taps, fillers)            copy
``eam_cluster.spef``           parasitics of the routed layout, at every corner                   copy
``eam_cluster_slow.lib``       timing model at SS (0.63 V, 100 C)                                 OpenROAD
``eam_cluster_typical.lib``    timing model at TT (0.70 V, 25 C)                                  OpenROAD
``eam_cluster_fast.lib``       timing model at FF (0.77 V, 0 C)                                   OpenROAD
``eam_cluster_func_*.sdc``     constraints of function mode, one for each corner (slow, typical,  OpenROAD
                               fast)
``eam_cluster_shift_*.sdc``    constraints of scan shift, one for each corner                     OpenROAD
=============================  =================================================================  ===============

The netlist instantiates ``eam_tile``, whose netlist and parasitics are the
tile's own below, and ``fakeram_256x128``, which comes from the kit.

Abstract
~~~~~~~~

The pins are the layout's pin shapes: the 260 fabric ports on M5 along the
north edge of the notch, the ring, scan and clock ports, and 25 VDD and 25
VSS straps on M9. ``write_abstract_lef`` blocks every occupied layer over
the whole die, notch included, so ``flow/cluster/handoff.tcl`` redraws each
of those obstructions as the L left beside the 64.638 x 92.610 um notch.
The chip's router can then use the notch and reach the fabric ports from it.
The layer above M9 holds nothing of the cluster and carries no obstruction,
so the chip can reach the M9 supply pins with vias from above as well as by
abutment. The abstract does not carry antenna data, because the kit has no
antenna rules.

Parasitics
~~~~~~~~~~

The flow extracts the routed layout with OpenRCX and the kit's rules file,
which holds one process corner. One SPEF therefore serves SS, TT and FF, and
sign-off does the same: the parasitics folder of run cluster-39 holds one
extraction three times, under the names of the three corners, and it equals
``eam_cluster.spef`` line for line but for the date. The SPEF carries the
coupling capacitance between nets down to 0.1 fF and grounds the smaller
couplings. Note that OpenSTA folds the couplings into ground capacitance, so
a crosstalk analysis is the integrator's.

Timing models
~~~~~~~~~~~~~

Each model is written by OpenSTA's ``write_timing_model`` in a session that
holds the corner's libraries, the tile's model of the same corner, the
routed netlist and the SPEF, with the committed SDC read as sign-off reads
it in shift mode. For each port it gives the following:

=====================  ==========================================================================
arc                    content
=====================  ==========================================================================
clock to output        table over output load, the late (setup) arrival
setup, hold            one number for each input edge, at the slew below
input to output        table over output load where a path runs through: ``rst_n`` to ``fab_in_ready``
                       and ``fab_out_valid``
clock tree             the earliest and latest insertion at ``clk`` and ``ring_clk``
=====================  ==========================================================================

Four choices make the models agree with the cluster's own timing:

- ``write_timing_model`` sets every derate aside. So the session writes its
  delays as SDF, scales them by the SDC's derates (0.95 early and 1.05 late,
  0.90 and 1.10 on the SRAM, whose setup check also gets 10% more), and reads
  them back before the model is written. The models therefore carry the
  cluster's on-chip variation, and the integrator must not derate them again.
  Where all of a cell's arcs are conditional (the kit's clock gates and some
  AO cells), an arc that only the unconditional SDF entry would reach keeps
  its nominal delay.
- Port drivers and loads are left out of the session, because
  ``write_timing_model`` would count a driving cell into every arc. Each
  input is instead given the slew that the port budgets' driving cell
  (``BUFx4_ASAP7_75t_R``) gives it, which a session of its own records. At SS
  these slews run from 13 to 148 ps (median 16 ps), at TT from 9 to 81 ps and
  at FF from 7 to 49 ps (``build/handoff_check/model_*/slews.tsv`` of
  ``make handoff`` on run 39). The setup and hold numbers hold at those slews.
  A slower input edge makes setup larger and hold smaller.
- The arcs do not depend on the clock period, and shift is the mode in which
  ``scan_en`` is free and no exception removes a port's paths (function mode
  does not time the compute scan inputs). So one model serves both modes, and
  the function SDC holds ``scan_en`` low on it.
- The clocks' source latency is zero, because ``write_timing_model`` keeps it
  in every arc.

A model does not carry the following:

- Hold at an output. The clock-to-output arc is the late arrival only, so an
  output's hold slack taken from the model is too large. Use the netlist and
  SPEF for hold at the outputs.
- Timing exceptions. The bounds from ``rst_n`` (1,089 ps) and ``ring_rst_n``
  (889 ps) into the registers, which ignore clock latency, end at pins inside
  the cluster and have no arc to land on, and neither do the false paths of
  the SDC.
- The net inside the block. A pin's capacitance is the whole net it drives
  inside the cluster, so a driver outside sees it lumped. On the long input
  nets of ``fab_in_data[120]`` and ``fab_in_data[125]`` to ``[127]``,
  ``fab_in_valid`` and ``fab_out_ready`` this makes setup 12 to 21 ps
  pessimistic and hold 16 to 25 ps optimistic at SS against the netlist with
  its SPEF, and the ring inputs' hold 8 to 9 ps optimistic.
- The tiles' own on-chip variation. The tile's models are nominal, so the
  cluster's model carries the derates on the cluster's cells and wires only.
- Supply pins. VDD and VSS appear as plain input pins without arcs.
- Power.

Constraints
~~~~~~~~~~~

Each SDC is the committed one as sign-off reads it in that mode and at that
corner, written out by OpenSTA. In function mode ``scan_en`` is held low and
the compute scan inputs are not timed. In shift mode both clocks run at 10 ns
and ``scan_en`` is timed against both. The committed SDC counts the port
budgets from the register nearest the mean clock arrival, which it finds with
a helper of the sign-off command at each corner. The hand-off SDC names that
register instead, as the corner's session chose it, the same in both modes:

======  ============================================================  ==========================================
corner  ``clk``                                                       ``ring_clk``
======  ============================================================  ==========================================
SS      ``u_output.g_row[3].g_component[4].component_q[41]$_DFF_P_``  ``u_ring_node.transfer_data[79]$_DFF_P_``
TT      ``u_output.g_atom[9].position_q[91]$_DFF_P_``                 ``u_ring_node.hold_index[0]$_DFF_P_``
FF      ``u_output.g_row[2].g_component[0].component_q[34]$_DFF_P_``  ``u_ring_node.transfer_data[7]$_DFF_P_``
======  ============================================================  ==========================================

These pins are inside the cluster, so the SDC serves the netlist and SPEF.
With the Liberty model in the cluster's place, each reference pin must become
its clock arrival: at SS 633.8 ps late and 557.1 ps early for ``clk`` and
178.7 ps and 150.5 ps for ``ring_clk``, at FF 408.0 and 359.9 ps and 103.3
and 88.2 ps (the reference sessions of ``make check-handoff`` on run 39), as
the pin map gives them for SS and FF.

The tile
--------

===========================  ==========================================================  ========================
file                         content                                                     source
===========================  ==========================================================  ========================
``eam_tile.lef``             abstract, every occupied layer blocked over the whole tile  ``build/flow_tile/abstract``
``eam_tile_slow.lib``        timing model at SS                                          ``build/flow_tile/abstract``
``eam_tile_typical.lib``     timing model at TT                                          ``build/flow_tile/abstract``
``eam_tile_fast.lib``        timing model at FF                                          ``build/flow_tile/abstract``
``eam_tile.gds``             layout                                                      tile results
``eam_tile.v``               netlist                                                     tile results
``eam_tile.spef``            parasitics, at every corner                                 tile results
===========================  ==========================================================  ========================

These are the files that the cluster's sign-off reads for its ``eam_tile``
macro, copied as they are. The tile's models take setup at each corner's
input transition bound and hold at an ideal edge, and every input carries
the bound as ``max_transition``, as the Turku-FC force cluster specification
describes in its section on tile timing views. Like the cluster's, they are
written without the derates and give the late clock-to-output arrival only.

Checks
------

``make check-handoff`` runs ``scripts/check_handoff.py`` on the folder, with
the OpenSTA sessions of ``scripts/check_handoff.tcl`` and the layout reader
``scripts/check_handoff_layout.tcl``. Each item prints ``check ITEM COUNT``
and fails on any count but zero, and an item that cannot read a view or
whose tool session stops fails as not measured.

======  =============================================================================================
item    what must hold
======  =============================================================================================
ports   at each level, the LEF's signal pins, the netlist's ports and the pins of every model are the
        same set with the same directions; the LEF has a POWER and a GROUND pin; supply pins in a
        model have no arcs
shapes  at each level, the LEF's size equals the routed layout's die, every LEF pin has exactly the
        layout's pin shapes, and no obstruction covers an area that the layout keeps free with
        system obstructions (the cluster's notch)
model   the cluster's model gives each port of a flat timing table the flat slack within 5 ps, and its
        session reads the translated SDC without a warning
sdc     each mode's SDC at each corner loads in a fresh OpenSTA session on the hand-off netlist, with
        that corner's kit libraries and the tile's and SRAM's models, without a single warning or
        error, and defines ``clk`` and ``ring_clk``
======  =============================================================================================

The model item reads the ``ports.csv`` of a flat timing run
(``HANDOFF_PATHS``, by default ``build/flat_timing/SS_func/ports.csv`` as
``make signoff`` writes it, with its corner and mode in
``HANDOFF_PATHS_CORNER`` and ``HANDOFF_PATHS_MODE``), which holds the worst
flat path through every cluster port but the clocks. For each port and check
it compares that slack with the model's slack at the port, in an OpenSTA
session that holds the model inside a wrapper and reads the hand-off SDC with
each reference pin replaced by its clock arrival. That arrival comes from a
session of the hand-off netlist with its SPEF. The derates and the exceptions
that name pins inside the cluster are left out of that SDC, since the model
carries the one and has no pins for the other. Output hold and the ports
under a maximum delay that ignores clock latency are reported as not
compared, for the reasons above. The item also prints the same comparison at
every port against the netlist session.

``make check-handoff-bad`` first runs the checks on the views as they are,
then on ten copies of the folder, each with one view broken by an edit in
``tests/cases/handoff`` or left out, and expects every copy to fail on its
own item. It runs the model item against
``tests/cases/handoff/paths_SS_func.csv``, which holds the model's own
slacks at 15 port checks, so that the unedited model passes it and must be
generated again when the views change. The cases are a reversed pin in the tile's LEF and in the
cluster's netlist, a renamed pin in the fast model, the typical tile model
left out, a shorter cluster outline, an obstruction over the notch, a moved
tile pin, zeroed checks in the slow model, an unknown port in the function
SDC at SS and a misspelled reference pin in the shift SDC at FF.

Results on run 39
-----------------

``make handoff check-handoff check-handoff-bad`` on runs cluster-39 and
tile-12, with the ``ports.csv`` of ``scripts/flat_timing.sh SS func`` on the
same two runs' sign-off netlists and parasitics, and ``make check-handoff``
once more with the table of ``scripts/flat_timing.sh FF func``
(``HANDOFF_PATHS_CORNER=FF``):

======  =========================================================================================
item    result
======  =========================================================================================
ports   passes: 670 tile ports and 411 cluster ports, each in its LEF, netlist and three models
shapes  passes: 672 tile pins (766 shapes) and 413 cluster pins (461 shapes); the notch is open
model   fails: 482 of 533 port checks within 5 ps of flat timing at SS in function mode, the
        largest +24.8 ps (``fab_in_data[120]`` hold), and 486 of 533 at FF, the largest +11.3 ps
        (the same hold); 203 output holds and ``rst_n`` and ``ring_rst_n`` reported as not
        compared; the model session reads its SDC without a warning
sdc     passes: no warning in either mode at any corner
======  =========================================================================================

The 51 port checks outside 5 ps at SS are of three kinds:

- 12 checks on the long input nets of ``fab_in_data[120]``,
  ``fab_in_data[125]`` to ``[127]``, ``fab_in_valid`` and ``fab_out_ready``,
  which the model lumps (above): setup 12.0 to 21.4 ps pessimistic, hold 16.5
  to 24.8 ps optimistic.
- 15 checks whose cause was not traced: the hold of 11 ``ring_in_data`` bits,
  7.9 to 8.6 ps optimistic, and the setup of four ``fab_out_data`` bits, 5.0
  to 6.2 ps optimistic. These and the 12 above differ alike against the
  netlist session, which reads the tiles through their models (508 of 535
  checks within 5 ps, the largest +24.9 ps), so they lie in the cluster's
  model and not in the tiles.
- 24 checks on paths that leave a tile, the setup of ``scan_out[0]`` to
  ``scan_out[23]``: 7.4 to 9.5 ps optimistic, the tile views' own optimism
  against flat timing (the pending row ``hier_flat``).

At FF the 47 checks outside 5 ps are of the same kinds: 12 on the long input
nets (hold up to 11.3 ps optimistic), nine ``fab_out_data`` setups and two
``ring_in_data`` holds (5.1 to 8.2 ps), and the 24 ``scan_out`` setups
(5.7 to 6.9 ps). Against the netlist session at FF, 512 of 535 checks agree
within 5 ps, the largest +11.3 ps. Against the netlist
session at FF, 512 of 535 checks agree within 5 ps, the largest +11.3 ps.

With the table in ``tests/cases/handoff`` the unedited views pass every item,
and each of the ten bad copies fails on its own item.

Not checked
-----------

- The model at TT, which has no flat run, and in shift mode.
- The GDS, which is sign-off's merged layout copied as it is. Sign-off's DRC
  and LVS of run cluster-39 judged it.
- The SPEF, which sign-off's own extraction equals.
