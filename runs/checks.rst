The project's own checks and their failing inputs
=================================================

Each check that the project writes was run once on a bad input and seen to
fail. The make targets repeat those runs on the current layout.

=====================  ==========================================  ============================================================
check                  bad input                                   what it printed
=====================  ==========================================  ============================================================
floorplan              ``in_tdata[5]`` moved off the west edge     ``FAIL pins west ... 1 misplaced {in_tdata[5] (inside M6)}``
                       (``make check-floorplan-fail``)
placement gates        constraints without the egress output       ``place: 146 endpoints without a constraint, first
                       delays                                      out_tdata[0]``
scan shift             SI of the middle stage of chain 3 tied two  ``FAIL chain 3 core_clk ... 514 of 1008 bits wrong``
                       stages back (``make check-scripts-fail``)
reset state            core reset pin cut from its synchroniser    ``FAIL netlist in_tready 1436 of 1436 samples unknown``
                       in a netlist copy
clock figures          the placed database, without a clock tree   ``FAIL clock tree none ... drives 1170 sinks directly``
fixed paths            a multicycle and a max delay on the two     ``FAIL key broadcast exceptions ... captured at 1666.666 ps``
                       paths                                       and ``FAIL stall enables exceptions ... set_max_delay``
views                  an abstract without ``out_tlast``           ``FAIL LEF pins 1 missing (out_tlast)``
                       (``make check-views-fail``)
scan description       stages 10 and 11 of chain 3 swapped in a    ``scan description: chain 3: report lists 1005 stages,
                       copy of the scan report                     netlist 1005, first difference at stage 10``
                       (``make check-views-scan-fail``)
views, scan            stage 500 of chain 7 dropped from the scan  ``FAIL scan chain 7 length 1005, 1004 registers listed``
                       description (same target)
views, manifest        one wrong SHA-256 (the SS model) in a copy  ``FAIL manifest pipal_tja_ss.lib sha256 07cde692...``
                       of the manifest
                       (``make check-views-manifest-fail``)
hold hand-over         8 ps more hold uncertainty on ``core_clk``  ``FAIL hold FF func worst 6.1 ps (the block hands over at
                       (``tests/cases/hold_uncertainty.sdc``)      least 10 ps)``
bench checks           an RTL copy whose stamp counter also steps  ``FAIL test=two_row ERROR: ... merge order: a group of
                       on keys without a match                     stamp cur + 1 is the first pending group (rows
                       (``make bench-checks-fail``)                000010000, cur 44)``
pin order (release     two west pins (``in_tdata[41]``,            ``FAIL pin order 357 pins in the order of pins_1.1.csv,
1.3)                   ``in_tdata[67]``) swapped in a copy of the  1 out of place in_tdata[67] at 54.096 um before
                       compact's placed DEF (``make                in_tdata[41] at 54.224 um on the west edge``
                       compact-check-floorplan-fail``)
pin table (release     the same two pins swapped in a copy of      ``FAIL pin table: flow/pins_1.1.csv differs from ...
1.3)                   release 1.1's final DEF (``make             pins_swapped.def at 2 lines``
                       check-pin-table-fail``)
spare map (release     cluster c4r2's spare cells taken out of a   ``FAIL spare map: doc/spare_map_1.3.csv differs from
1.3)                   copy of the compact's final DEF (``make     ... no_cluster.def, first at line 401``
                       compact-spare-map-fail``)
floorplan check,       the first M7 wire of the compact's final    ``FAIL signal layers flow limits M2-M7 and M4-M7, 1 pins
routed layers          DEF moved to M8 (``make                     or nets above M7 _00034_``
                       compact-check-floorplan-layer-fail``)
spare map (release     input B of ``spare_c5r3_nand2x1_1`` taken   ``FAIL spare inputs spare_c5r3_nand2x1_1/B has no net``
1.4)                   off its net, and input A of ``_44551_``     and ``FAIL other pins moved: _44551_/A from '_00001_'
                       moved to another net, in two copies of      to '_00002_'``
                       release 1.4's final DEF (``make
                       metal-spare-map-fail``)
change list (release   nine bad change lists in                    one FAIL line each, such as ``FAIL drivers _41640_ is a
1.4)                   tests/cases/changes_*.csv (``make           net of the start layout and gets a second driver``
                       change-list-fail``)
GDS layers (release    one INVx1 placement moved east by 0.054 um  ``FAIL cell references 1 placements only before and 1
1.4)                   in a copy of release 1.4's GDS (``make      only after: INVx1_ASAP7_75t_R ...``
                       gds-layers-fail``)
views, abstract        release 1.4's abstract without              ``FAIL LEF against earlier 266 lines differ from
against release 1.3    ``out_tlast`` (``make check-views-lef-fail  build/views_1.3/pipal_tja.lef``
                       RELEASE=1.4``)
ANY study on the RTL   the no-pair failure of code 6 expected      ``FAIL test=operators,filter passed, expected to fail``
                       from the 1.4 RTL, which passes (``make
                       any-fault-rtl-fail``)
1.4 bench on routed    release 1.3's expectations (every run       ``FAIL final/test=workload passed, expected to fail
netlists               fails on the old ``ID``) given release      from seed1, seed2, seed3, ones``
                       1.4's routed netlist, which passes
                       (``make any-fault-1.3-fail``)
power patch hunks      release 1.5's power patch with a bench      ``eco source: ... is refused: a hunk changes
(release 1.5)          hunk that drops two of the workload's       tb/tja_tb_stimulus_pkg.sv, which is not an RTL file
                       equal cell values                           under rtl/``, and no copy made
                       (tests/cases/power_patch_bench_hunk.patch,
                       ``make lowpower-patch-check-fail``)
clock gates' test      release 1.5's routed netlist with the test  ``FAIL clock gate enables 1 of 325 clock gates not on
enables                enable of ``clockgate$_1`` tied to 0        scan_en: clockgate$_1 SE on 1'b0 (constant)``; release
                       (``make scan-gate-enable-fail``); release   1.5's synthesis netlist: 108 of 325 gates on a tie cell
                       1.5's synthesis netlist as it is
power report's         --                                          not shown failing: its workload run and window items
workload run                                                       (``FAIL workload``, ``FAIL window``) were seen failing
                                                                   once, on a netlist that still held the tap cells
=====================  ==========================================  ============================================================

The scan-shift, reset-state, clock, path and hold demonstrations are
repeated by ``make check-scripts-fail``, and the merge order one by ``make
bench-checks-fail``, which ``make test`` runs. The placement gate's demonstration was run by
hand with a copy of constraints/func.sdc without the two egress
``set_output_delay`` lines, given to the flow as ``FLOW_SDC``.

On the bench side, the macro models drive X on a read without enable, and
the testbench's model self-test and beat checker were seen to catch
deliberately broken copies of the model. The short core reset case of
``test=core_reset`` fails on a copy of the RTL without the core's reset-flag
stretch, where the earlier bench passed.
