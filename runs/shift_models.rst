=====================================
Shift-mode timing models, run H2
=====================================

The hand-off gave one timing model per corner, pcr_<corner>.lib, written
from the func constraints alone. scan_clk, scan_in and scan_out had no arc
in it, so shift mode could be timed only flat, from the netlist, the SPEF
and pcr_shift.sdc. A shift model per corner, pcr_shift_<corner>.lib, is now
written from pcr_shift.sdc in the same way as the func model is written from
pcr_func.sdc. The driving cells are taken out of a copy of the constraints,
the clocks are propagated, and each corner is written in a session of its
own. The func models keep their names.

``make read-views`` reads each shift model back in a fresh session around
the same wrapper as the func models, after the shift reads of the netlist
that give it the reference register's latency and the registered inputs. It
holds every port to 16.0 ns in and out on scan_clk (40.0 ns period, 0.40 ns
setup and 0.05 ns hold uncertainty), counted from that register, as the
shift constraints do. The view and read-back scripts now take their
database and folders from the environment, and make passes them on, so that
another layout's views can be made by the same targets.

Run H2 is ``make views read-views read-views-bad THREADS=4`` at commit
c2a3625 on the release layout (run S6). It wrote every view again and built
nothing else. The stage stamps of the release layout were written at six
threads, so at four threads make would have rebuilt the layout from the
clock tree on. The run was therefore given ``-o build/flow/finish/pcr.odb``,
and the databases, the GDS and the stamps had the same checksums after it.

Figures
-------

The port budgets read back from the shift models are listed below (margins
in ns, setup then hold). The chains are scan_in[7:0] and scan_out[7:0], and
the data groups hold every other data port, the three resets included.

=======  =========  ==============  ==============  ==============
Group    Direction  ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
=======  =========  ==============  ==============  ==============
chains   in         +20.872 +0.920  +22.179 +0.488  +22.717 +0.321
chains   out        +18.875 +1.582  +21.132 +0.781  +22.027 +0.476
data     in         +12.924 +0.219  +17.796 +0.151  +19.818 +0.104
data     out        +21.058 +0.859  +22.245 +0.383  +22.737 +0.227
=======  =========  ==============  ==============  ==============

Each shift model holds, at each corner, a clock-to-output arc from scan_clk
for all 161 outputs, setup and hold arcs for the 109 inputs that reach a
register, and the clock attribute, insertion, pulse width and period of
scan_clk. The log of each read ends with::

    read model ss_100C_1v60 shift: arcs: clock-to-output 161, setup and hold 109 inputs, clocks 1; unread inputs without arcs: cfg_wdata[31:17]
    read model ss_100C_1v60 shift: other arcs: none
    read model ss_100C_1v60 shift: ports without any arc: cfg_clk, cfg_wdata[31:17], core_clk, evt_clk, scan_en, scan_mode
    read model ss_100C_1v60 shift: PASS

Each corner has arcs of its own. The clock-to-output delay of scan_out[0]
at the least slew and load is 5.860 ns at ss, 3.138 ns at tt and 2.026 ns
at ff.

The func models, both SDCs, the abstract, the netlist and the SPEF files
came out byte for byte as before the change, and the func read-back figures
equal those of Vryheid-PCR integration, section 6. A second run of the same
targets with HANDOFF and READBACK set to another folder in the build folder
wrote identical views and reports and left the release's own folders alone.

Model and netlist
-----------------

The shift models were compared with the flat netlist, its SPEF and
pcr_shift.sdc, timed per group in a session of its own at each corner (a
one-off script in the build folder, not a make target). The two agree
within 3 ps on every input group. On the outputs the models read more
margin than the netlist, as listed below (ns, setup then hold).

============  ============  ==============  ==============
Group         Corner        Netlist         Model
============  ============  ==============  ==============
chains, out   ss_100C_1v60  +18.535 +1.479  +18.875 +1.582
data, out     ss_100C_1v60  +20.881 +0.743  +21.058 +0.859
chains, out   ff_n40C_1v95  +21.909 +0.442  +22.027 +0.476
data, out     ff_n40C_1v95  +22.673 +0.186  +22.737 +0.227
============  ============  ==============  ==============

The model writer leaves the 5% derate of the common constraints out of the
clock-to-output and insertion arcs, though it applies it to the input
checks. A shift model written at ss without any derate had the same 322
clock-to-output tables and insertion arcs as the hand-off model, and
different setup, hold, pulse width and period tables. The func models show
the same offset, up to 0.201 ns of setup and 0.167 ns of hold at ss and
0.060 ns of hold at ff (pointing outputs). Until the models carry the
derate, the output margins that they give are high by these amounts.

Failing case
------------

``make read-views-bad`` now also reads a copy of pcr_shift_ss_100C_1v60.lib
whose scan_out pins have lost their timing groups. That read fails, as do
the three reads that the target had before::

    read netlist ss_100C_1v60 func: FAIL read_sdc: [WARNING STA-0366] port 'slot_stall' not found. Near it: slot_ready slot_valid slot_data[0].
    read model ss_100C_1v60: FAIL the model lacks slot_valid clock-to-output from core_clk
    read model ss_100C_1v60 shift: FAIL read_liberty: [WARNING STA-9716] build/flow/readback/bad_shift_model.lib line 11980, pin scan_out[7] of pcr has no timing group, so no path passes it. The same holds in 7 more place(s).
    read model ss_100C_1v60 shift: FAIL the model lacks scan_out[7] clock-to-output from scan_clk
    ...
    read model ss_100C_1v60 shift: FAIL port budget of chains (out): setup margin none
    read model ss_100C_1v60 shift: FAIL port budget of chains (out): hold margin none
    read gds: FAIL outline (0,0;2580.6,1729.92) differs from the LEF's 2600.6 x 1729.92
    read-views-bad: each read failed as it must

A bad copy no longer overwrites the reference latencies or the budget
figures of the hand-off views. Its budgets go to a report named after the
copy.

The change is summarized below.

=============================  ==========================  ===========================
Item                           Before                      After
=============================  ==========================  ===========================
Timing models per corner       func                        func and shift
Scan ports with arcs           none                        scan_clk, scan_in, scan_out
Model reads in read-views      3                           6
Bad reads in read-views-bad    3                           4
Database and folders           fixed                       VIEW_DB, VIEW_DIR,
                                                           VIEW_SCRATCH, READ_DIR,
                                                           READ_REPORTS
=============================  ==========================  ===========================

Not checked
-----------

scan_en and scan_mode have no arc in the shift models, since the shift
constraints hold both at 1. Capture cycles are neither constrained nor
modelled, so no view times scan_en as it changes between shift and capture.
No chip top was built around the models. Sign-off was not run again, since
the layout did not change and this block's sign-off does not read the
timing models. The ECO layout's views were not made.
