=================================================
Hand-off views from sign-off's extraction (H3)
=================================================

The hand-off SPEF of releases 1.0 and 1.1 came from the router's own
extraction, which gives nets about a fifth more capacitance than sign-off's
OpenROAD extraction with the same rules (runs/timer_correlation.rst), and the
timing models left the 5% derate out of their clock-to-output and insertion
arcs (runs/shift_models.rst). A chip team that closed its top on those
models would have seen outputs early. Run H3 (commit c7a266c) issued the
views of both releases again from their unchanged layouts, with ``make
views read-views read-views-bad`` and ``make eco-views eco-read-views``; the
final databases and GDS files kept their hashes.

1 Fix
-----

flow/views.tcl now writes each corner's SPEF as flow/signoff_timing.tcl
extracts: a DEF of the layout, read by OpenROAD with flow/extract_rc.tcl and
the corner's rules (max at ss, nom at tt, min at ff). Every view that reads
SPEF (SDC, models) takes it.

The written models were compared table by table with a model from a layout
without derates. Setup, hold, pulse-width and period tables already carried
the derate. Every clock-to-output cell_rise and cell_fall table and the
min_clock_tree_path and max_clock_tree_path tables did not. The views
script now scales those tables by the SDC's own factors: the writer's early
clock-to-output groups (those with an sdf_cond) and min_clock_tree_path by
0.95, the late groups and max_clock_tree_path by 1.05. Transition tables are
left as written, since a derate scales delays and not slews, and no output's
fan-in holds an SRAM (486 cells checked in both layouts, none an SRAM), so
the flat 5% is exact. The model as written stays in the scratch folder.

The read-back times the netlist with the SDC, one corner's SPEF and the
derates, writes each budget port's clock-to-output and its setup and hold at
the pin, and then fails any class in which the model is more than 10 ps
optimistic against the netlist. The wrapper around the model holds the
model's instance at a derate of 1.0, so that the chip's derate is not
applied to the block twice. The periods of the read-back now come from the
view set's own SDC, so the grade's views are read at 11.111 ns.

2 Figures
---------

The table gives the first entry of a few arcs at ss_100C_1v60 and
ff_n40C_1v95, late and early, before (router extraction, no derate), as
written from the new extraction, and after, for release 1.0.

====================  ===========  =============  ===========  ===========  ===========
Arc                   ss before    ss as written  ss after     ff before    ff after
====================  ===========  =============  ===========  ===========  ===========
slot_valid            3.540/3.538  3.579/3.577    3.758/3.398  1.242/1.242  1.326/1.199
ptg_x[0]              4.550/4.547  4.656/4.652    4.888/4.419  1.565/1.564  1.684/1.523
core_clk insertion    2.790/2.289  2.846/2.297    2.989/2.182  1.006/0.837  1.079/0.802
====================  ===========  =============  ===========  ===========  ===========

The derated slot_valid arc equals report_checks with the derate at ss
(3.53768 x 1.05 = 3.71456 ns at zero load and slew). Total net capacitance
of the new SPEF equals sign-off's extraction:

=======  ============  ===========  ===================  ============  ===========
Corner   1.0 before    1.0 after    sign-off, 1.0        1.1 before    1.1 after
=======  ============  ===========  ===================  ============  ===========
ss       348.10 pF     326.1 pF     326.11 pF            356.08 pF     334.0 pF
tt       311.50 pF     298.0 pF     298.00 pF            318.56 pF     305.1 pF
ff       277.35 pF     267.2 pF     267.21 pF            283.50 pF     273.3 pF
=======  ============  ===========  ===================  ============  ===========

Port margins that the re-issued models give fall by the derate. The
pointing outputs of release 1.0 go from +3.721 to +3.444 ns of setup at ss
and the slot outputs from +5.903 to +5.669 ns; Vryheid-PCR integration,
section 6, gives the new table.

3 Checks
--------

read-views passed every read of release 1.0 (six netlist reads, six model
reads, the GDS), with no class of any model more than 4 ps optimistic
against the netlist; eco-read-views passed every read of release 1.1. The
new fifth case of read-views-bad, the func model at ss as written without
the derates, fails as it must:

::

    read model ss_100C_1v60: FAIL clock-to-output, late of 153 ports optimistic by more than 0.010 ns, by up to 0.252 ns at ptg_x[1]
    read model ss_100C_1v60: FAIL clock-to-output, early of 153 ports optimistic by more than 0.010 ns, by up to 0.239 ns at ptg_x[5]

Not run: a failing case on release 1.1's views (they are written and read
by the same scripts), and a fresh sign-off extraction of 1.1 for the
capacitance figures, which were compared with sign-off run S7's.
