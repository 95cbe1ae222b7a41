RTL changes after the freeze
============================

The RTL is frozen at commit 8e5c5dc; ``rtl/`` keeps it, so that make rebuilds
the frozen design's database. Each change after the freeze is a patch here,
applied in name order to a copy (``make cluster-eco-rtl`` writes
``build/eco/rtl``). The cluster's post-route ECO (``flow/cluster/eco.tcl`` with
``CLUSTER_RTL_ECO=1``, ``make cluster-eco-final``) makes the same change on the
frozen design's routed layout; a second round (``flow/cluster/eco_round2.tcl``)
repairs on that round's routed layout and routes again, and threshold swaps
(``flow/cluster/vt_swap.tcl``, ``vt_apply.tcl``) finish it without touching
a wire. ``signoff/cluster_eco.toml`` signs the
result off against the patched copy (``designs/cluster_eco.json`` names the
patched files) and its synthesis (``make cluster-eco-synth``).

============================  ==================================================
patch                         change
============================  ==================================================
``absent_slots.patch``        The output block generates its own-position and
                              F' registers only for the atom slots of present
                              columns and reads 0 for the others. With three
                              columns the frozen RTL's slots 3, 7, 11 and 15
                              hold 484 registers without a function, and 281
                              scan inputs behind them are timed in no mode. In
                              the layout: ``flow/cluster/absent_slots.tcl``.
``port_gates.patch``          The output register (``fab_out_data``) and the
                              fabric input register (``word_q``) are clocked
                              through a clock gate, enabled by ``out_free``
                              and ``fab_in_valid``. The frozen RTL loads them
                              by an enable that synthesis folds into a mux
                              at each of the 128 D inputs, so the late port
                              (``fab_out_ready``, ``fab_in_valid``) fans out
                              to 128 muxes. In the layout:
                              ``flow/cluster/port_gates.tcl``.
============================  ==================================================
