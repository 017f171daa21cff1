First back-end pass
===================

The back-end stages (clock tree, global route, detailed route, fill, GDS and views) ran end to end only on a small design of the flow, where the router reported no violation and the GDS streamed with 49 cells. On Juniata-JD they ran on the placed database of commit b856a95 (2,880 x 1,800 um), on 4 threads.

The clock tree stage built both trees within the fanout limit of 8 and hung all 19 SRAM clock pins on the register tree. Timing repair after the tree added 1,255 hold cells, 50 of them on SRAM inputs, against 2,000 planned. Setup stayed at -15.40 ns (TNS -16,846 ns), because the RTL of that commit still had its long paths, and hold closed at +0.048 ns (slow) and +0.020 ns (fast). The SRAM read wires, from each wrapper's read register to the crossbar's capture register, had 3.4 to 5.8 ns of slack at the slow corner, the least on ``u_vc0`` and ``u_vc1``.

Global route then stopped on congestion after 50 iterations (GRT-0116), 45 minutes into the stage. ::

    Metal2 3,509   Metal3 6,101   Metal4 12,257   Metal5 2,407   total 24,274

91% of the overflow lies in gcells over the SRAMs. Metal2 and Metal4, the only vertical signal layers, are obstructed over every SRAM, so every vertical wire must pass a column gap or a macro end. The floorplan's gaps and channels were not yet sized from the congestion map, and the placer had spread hub logic into the strip below the covariance stack, whose wires then crossed the stack. Detailed routing, antenna repair, extraction and the GDS of the design therefore have not run.

A CI run of commit a72f310 placed the design at -12.18 ns before the cross-module paths were cut. The constraints of that time gave ``scan_en`` and ``test_mode`` a ``core_clk`` input delay on paths to ``fe_clk`` registers, which read -358 ns of hold after the tree, and the flow SDC now bounds those paths to ``fe_clk`` with a written reason.
