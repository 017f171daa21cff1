Floorplan against global-route congestion
=========================================

These runs took the placed design from 16,133 global-route overflows to none. All of them used the RTL of commit da5d20a, the flow through placement on 8 threads, and ``make flow-congestion`` (``flow/scripts/congestion.tcl``) for the global route. That script uses the routing stage's own settings (layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5, a macro margin of two gcells) and allows 30 rounds of overflow repair before it stops with congestion. It writes the router's congestion report and the demand and capacity of every gcell, from which maps of the die were drawn. Each idea was first routed on its global placement, which takes 3 to 15 minutes, and the result was confirmed on the placed database.

Starting point
--------------

On the previous floorplan the placed design ended global routing with overflow on every layer. ::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          304349        162919           53.53%             1 /  4 / 1562
    Metal3          494396        304547           61.60%             6 /  1 / 2916
    Metal4          759632        226776           29.85%             4 /  6 / 10535
    Metal5          836440        280946           33.59%             5 /  0 / 1120
    Total          2394817        975188           40.72%            16 / 11 / 16133
    [INFO GRT-0303] Global routing runtime = 00:16:48

Of the overflow, 11,300 lay over the covariance stack, 2,400 over the chip-buffer stack, 2,100 over the north rows and 350 in the keep-out. The nets there were covariance read data (``mem_rdata``), the macros' own ``dout`` and crossbar logic, and over the west stack chip-buffer write data and lane logic. The global placer had put crossbar and lane logic into the channels between stacked macros, and some wrapper registers into the channel above their macro, so that their wires had to cross a macro to reach the next channel. The router ran such a wire through the macro rather than around the whole stack. The strip under the covariance stack held 170,000 um2 of sequencer logic, and the 40-um gap between the north columns was the only way south for the ports of ``u_tp`` and ``u_fr0``.

The map also showed no capacity on Metal5 over any SRAM. A small case settled the cause: one 1P macro with no power grid and no macro margin. With the kit's LEF the router read every layer from Metal2 to Metal5 over the macro as full (17 of 17 Metal5 tracks per gcell). With the Metal4 obstruction alone, Metal4 and Metal5 were full. With no obstruction, Metal5 was free. The router closes the layer above a macro's highest obstruction, so no wire crosses an SRAM in global routing, and the floorplan was designed for that. The kit's LEF was not changed, because sign-off compares the layout with it.

Changes
-------

Each step was routed on its global placement, and steps 2, 4 and 5 also after detailed placement.

1. ``u_vc1`` was moved under the covariance stack, where it shares a channel with ``u_cv4``. The dead-end strip under the stack is gone, and the hub reaches the south edge between the vector macros, where the result and test pins now lie. The chip-buffer stack got 80-um channels and hangs from the north rows, which leaves open rows below it for the command port. The north column gap was widened to 120 um and kept free of logic by a soft blockage, and every closed channel got a partial blockage at 40% density. Overflow fell from 11,838 to 5,271, of which 3,400 lay over the covariance stack and 1,400 along the keep-out. The placed run stopped in detailed placement, because the detailed placer reads a partial blockage as a full one. ::

       [ERROR DPL-0036] Detailed placement failed.

   Since then the caps are removed after global placement.

2. At the open ends of the 80-um covariance and upper north channels, 93 to 99% of the horizontal tracks were in use. The 64-bit channels were widened to 100 um, and the cap was lowered to 25% and extended to the strip above ``u_cv0``. Overflow rose to 6,120. Lane logic had moved into the rows above the chip-buffer stack and crossed ``u_cb0`` and ``u_fr1``, and crossbar logic in the north strip crossed the keep-out.

3. With the cap at 15% and the rows above the chip-buffer stack capped too, overflow fell to 1,062. Of that, 900 lay along the keep-out, where ``u_cv0`` touched its south edge and left no way from the north strip to the covariance channels.

4. Both stacks and the north rows were moved 80 um off the core edge, and the covariance stack 80 um below the keep-out. Soft blockages keep these corridors free of logic. Every channel now opens at both ends, and the covariance channels reach the north strip past ``u_cv0``. Overflow fell to 172 on the global placement and to 3 on the placed design, all on Metal3 in three gcells at the pin edge of ``u_fr1`` (x 475 um). ::

       violation type: Horizontal congestion
           srcs: net:u_fr1/dout\[11\]
           comment: capacity:0 usage:1 overflow:1
           bbox = (475.2000, 1440.0000) - (482.4000, 1447.2000) on Layer -

5. That pin edge lay 0.18 um above a line of the router's 7.2-um gcell grid, so its pins sat in a gcell that the macro closed almost fully. For every other macro at least 1.08 um of the gcell that holds its pin edge lay outside the macro. The floorplan now moves a macro one row toward its channel when less than 1 um of that gcell lies outside it, which moved the lower north row and the chip-buffer stack down by 3.78 um. The placed design then routed without overflow.

Results
-------

Utilization is the cell area over the placement rows. WNS and TNS are ``func`` at the slow corner with placement parasitics and ideal clocks, and hold is the worst of both corners.

================== ======== ====== ====== ====== ====== ====== ======== =========== ======== ========= =========
Run                Database Metal2 Metal3 Metal4 Metal5 Total  GR (min) Utilization WNS (ns) TNS (ns)  Hold (ns)
================== ======== ====== ====== ====== ====== ====== ======== =========== ======== ========= =========
Previous floorplan global   1,678  1,797  7,727  636    11,838 15.0
Previous floorplan placed   1,562  2,916  10,535 1,120  16,133 16.8     46.4%       -12.41   -20,291   -0.503
Step 1             global   744    1,482  2,588  457    5,271  9.6
Step 2             global   1,338  2,053  2,412  317    6,120  6.5
Step 2             placed   724    800    3,651  533    5,708  9.7      46.6%       -12.58   -19,618   -0.479
Step 3             global   178    712    54     118    1,062  4.2
Step 4             global   37     86     38     11     172    2.6
Step 4             placed   0      3      0      0      3      5.3      46.8%       -13.84   -19,739   -0.473
Step 5             placed   0      0      0      0      0      3.3      46.9%       -12.80   -20,964   -0.410
Step 5, 4cfc81a    placed   0      0      0      0      0      3.0      47.3%       -2.185   -2,820    -0.452
Step 5, f41d336    placed   0      0      0      0      0      3.3      48.0%       -4.175   -3,150    -0.464
================== ======== ====== ====== ====== ====== ====== ======== =========== ======== ========= =========

The final global route used 38.7% of the derated resources and 8.64 m of wire. The same floorplan was then run on the RTL of commit 4cfc81a, whose timing paths had been cut, and routed without overflow too (37.6% of the resources, 8.43 m of wire). On that RTL the old floorplan had placed at -1.696 ns and -2,039 ns, so the narrower hub of this floorplan costs about 0.5 ns of worst slack there, or the difference lies in where the placer put the worst paths. That was not separated. The RTL of commit f41d336 also routed without overflow (8.48 m of wire), and its placed timing was not examined further. ``make place flow-check`` took 8 minutes 52 seconds after synthesis on 8 threads, on a machine shared with other jobs, and 11 minutes 14 seconds from a clean build of 4cfc81a with synthesis. The floorplan check passed on every placed database, with the new rule that every supply pin is on a net of its kind. The same rule fails the earlier ``build/flow/place.odb`` on 22,866 pins, as sign-off's grid check did.

Open points
-----------

Detailed routing, the clock tree, hold repair and extracted timing were not run on this floorplan. In the hub, 20% of the gcells use 90% or more of their vertical tracks (the reserved share included), so detailed routing may still find the hub tight. The corridors, the column gap and the capped channels hold about 1.1 mm2 of rows that take almost no logic, so the cells fill about 73% of the other rows, against the 46.9% of all rows that the check reports, and timing repair after the clock tree has less room there. Placed timing is far from the target in every run, and its worst paths lie inside ``u_kalman``, ``u_cmd_decoder`` and the crossbar. Whether a run is faster or slower by a nanosecond is set by where the placer puts that logic, not by the floorplan.
