Placement after the registered ready and the sequencer's draft stage
====================================================================

Commit 1d21b41 was built from a clean clone by ``.ci/run`` (19 min 40 s, CI passing) and then ``make place`` on 8 threads, on the congestion floorplan. Against 2f212b7 it carries the Kalman unit's plan register and spare, the reciprocal square root rebalanced over its six stages, the sequencer's draft stage, a crossbar whose ready, credit, owed and idle signals come from flip-flops with a one-entry skid register, and a flow SDC that holds ``test_mode`` at its ``func`` value. Commit 99009a6, placed the same way without the crossbar and SDC changes, read -2.504 ns.

=================================== ========== ========== ========== ===========
Commit                              WNS (ns)   TNS (ns)   Hold (ns)  Utilization
=================================== ========== ========== ========== ===========
2f212b7                             -3.003     -3,845     -0.490
99009a6 (draft stage)               -2.504     -2,917     -0.466
1d21b41 (registered ready, SDC)     -0.991     -354.7     -0.391     52.1%
=================================== ========== ========== ========== ===========

The failing endpoints are now spread thinly over every unit, each within about 1 ns. ::

    gen_lane[0].u_lane         -0.991     96 endpoints
    u_rsqrt                    -0.974     29
    gen_lane[2].u_lane         -0.945    154
    u_sequencer                -0.889    150
    u_crossbar                 -0.865    110
    u_kalman                   -0.789    155
    gen_lane[1].u_lane         -0.787    131
    u_formatter                -0.776     93
    u_cmd_decoder              -0.750    169
    u_correlator               -0.094      4

The target of -0.376 ns (5% of the period) is not met by 0.62 ns. No single structure dominates any more, so the next gains come from the lanes' and the pivot unit's longest stages at their placed fanout, and from the remaining cross-unit paths into the Kalman unit's credit logic. The cell area grew to 1.60 mm2 with the added registers and repair, which fills 52.1% of the placement rows, the specification's utilization. Hold at the fast corner (-0.391 ns, SRAM data pins) is repaired after the clock tree.

``runs/layout.png`` is this placement. Not checked on this commit: the clock tree, routing, extracted timing and sign-off.
