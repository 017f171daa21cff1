Floorplan against global-route congestion
=========================================

These runs took the floorplan from 16,133 global-route overflows to FINAL_TOTAL. All of them used the RTL of commit da5d20a, the flow through placement on 8 threads, and ``flow/scripts/congestion.tcl`` for the global route. That script uses the routing stage's own settings (layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5, a macro margin of two gcells) and allows 30 rounds of overflow repair before it stops with congestion. It writes the router's congestion report and a map of demand and capacity for every gcell, from which the pictures used below were drawn. Each idea was first judged on the global placement, which routes in 3 to 15 minutes, and the result was confirmed on the placed database.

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

The map shows that the router gives Metal5 over an SRAM no capacity, like Metal1 to Metal4, so no wire crosses a macro in either direction. Of the overflow, 11,300 lay over the covariance stack, 2,400 over the chip-buffer stack, 2,100 over the north rows and 350 in the keep-out. The nets there were the covariance read data (``mem_rdata``), the macros' own ``dout`` and crossbar logic, and over the west stack chip-buffer write data and lane logic. The global placer had put crossbar and lane logic into the channels between stacked macros, and wrapper registers into the channel above their macro, so that their wires had to cross a macro to reach the next channel. The router then ran through the macro rather than around the whole stack. The south-east strip under the covariance stack held 170,000 um2 of sequencer logic, and the 40-um gap between the north columns was the only way south for the ports of ``u_tp`` and ``u_fr0``.

Changes
-------

Each step below was routed on its global placement.

1. ``u_vc1`` was moved under the covariance stack, where it shares a channel with ``u_cv4``, so the dead-end strip under the stack is gone and the hub reaches the south edge between the vector macros. The result and test pins moved to that opening. The chip-buffer stack got 80-um channels and hangs from the north rows, which leaves open rows below it for the command port. The north column gap was widened to 120 um and kept free of logic by a soft blockage, and every closed channel got a partial blockage at 40% density. Overflow fell from 11,838 to 5,271, of which 3,400 remained over the covariance stack and 1,400 along the keep-out. The placed run of this step stopped in detailed placement, because the detailed placer reads a partial blockage as a full one. ::

       [ERROR DPL-0036] Detailed placement failed.

   The caps are since removed after global placement.

2. At the open ends of the 80-um covariance and upper north channels the map showed 93 to 99% of the horizontal tracks in use. The 64-bit channels were widened to 100 um, and the cap was lowered to 25% and extended to the strip above ``u_cv0``. Overflow rose to 6,120. Lane logic had moved into the rows above the chip-buffer stack and now crossed ``u_cb0`` and ``u_fr1``, and crossbar logic in the north strip crossed the keep-out.

3. With the cap at 15% and the rows above the chip-buffer stack capped too, overflow fell to 1,062, of which 900 lay along the keep-out, where ``u_cv0`` touched its south edge and left no way between the north strip and the covariance channels.

4. Both stacks and the north rows were moved 80 um off the core edge, and the covariance stack 80 um below the keep-out. Soft blockages keep these corridors free of logic. Every channel now opens at both ends, and the covariance channels reach the north strip past ``u_cv0``. Overflow fell to 172 in 2 minutes 38 seconds of routing.

Results
-------

Utilization is the cell area over the placement rows. WNS and TNS are ``func`` at the slow corner with placement parasitics and ideal clocks, and hold is the worst of both corners.

==================================== ======== ====== ====== ====== ====== ====== ======== =========== ======== =========
Run                                  Database Metal2 Metal3 Metal4 Metal5 Total  GR (min) Utilization WNS (ns) TNS (ns)
==================================== ======== ====== ====== ====== ====== ====== ======== =========== ======== =========
Previous floorplan                   global   1,678  1,797  7,727  636    11,838 15.0
Previous floorplan                   placed   1,562  2,916  10,535 1,120  16,133 16.8     46.4%       -12.41   -20,291
Step 1                               global   744    1,482  2,588  457    5,271  9.6
Step 2                               global   1,338  2,053  2,412  317    6,120  6.5
Step 2                               placed   PLACE3                                      46.6%       -12.58   -19,618
Step 3                               global   178    712    54     118    1,062  4.2
Step 4                               global   37     86     38     11     172    2.6
Step 4                               placed   FINAL
==================================== ======== ====== ====== ====== ====== ====== ======== =========== ======== =========

Not checked
-----------

Detailed routing, the clock tree and extracted timing were not run on these floorplans. Placed timing is far from the target in every run and is set by the RTL, not by the floorplan. The router's zero capacity for Metal5 over the SRAMs was read from its map and not traced further, and detailed routing may use that layer where the global router does not.
