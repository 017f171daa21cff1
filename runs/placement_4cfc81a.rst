Placement of the timing-fixed RTL
=================================

The RTL of commit 4cfc81a was built from a clean clone by ``.ci/run`` (18 min 50 s, CI passing) and then ``make place`` on 8 threads, on the 2,880 x 1,800 um outline. Two rounds of RTL work came before it: cross-module paths were cut (registered grants and masks in the crossbar, a spare operation register in the sequencer, registered queue heads in the decoder), the lane got a plain input stage and its own product-tree stage, and the Kalman address generation was pipelined.

Synthesis gave 87,379 cells with ABC's buffers (area 2.61 mm2 with the macros), and the cells fill 47.0% of the placement rows, so the floorplan check passed. ::

    cell area 1456421 um2, free area 3099305 um2, utilization 47.0%
    floorplan check passed

Worst slack went from -14.642 ns (b856a95) to -1.696 ns, and TNS from -23,357 to -2,039 ns. The target is -0.376 ns (5% of the period) and is not yet met. The failing endpoints are spread over every unit, each 1.4 to 1.7 ns short:

========================= ========= =================
Unit                      WNS (ns)  Failing endpoints
========================= ========= =================
``u_sequencer/u_kalman``  -1.696    650
``u_sequencer``           -1.491    411
``gen_lane[2].u_lane``    -1.478    298
``u_crossbar``            -1.466    495
``gen_lane[0].u_lane``    -1.462    249
``u_formatter``           -1.455    100
``gen_lane[1].u_lane``    -1.437    279
``u_cmd_decoder``         -1.418    429
``u_rsqrt``               -1.370    41
``u_correlator``          -0.312    14
``u_tp``                  -0.118    12
========================= ========= =================

Two paths show the causes that remain. The crossbar's operand pickers decode a control register through about 20 levels, half of them fanout buffers, before the lanes' plain input registers (``u_crossbar/ctl[423]`` to ``gen_lane[0].u_lane/in_scale_y[4]``, arrival 8.36 ns). The result port's ready input, with its 3.76 ns budget, reaches the formatter's output registers through 14 levels, again mostly fanout buffers (arrival 8.37 ns). In the Kalman unit the step draft is still formed from the group counter in one cycle (``group[1]`` to ``draft[276]``). Each needs a select decoded one cycle earlier or a ready input that only chooses between two prepared values, which is the next RTL change. Synthesis with ideal wires had shown -0.79 ns for the same RTL, so placement adds about 1 ns of wire and buffering to these paths.

Hold is -0.516 ns at the fast corner on the SRAM data and mask pins, which the clock-tree stage repairs.

Not checked: the clock tree, routing, parasitics from extraction and sign-off timing were not run on this RTL.

Later RTL on the congestion floorplan
-------------------------------------

The floorplan was then redesigned for routability (Floorplan against global-route congestion), and the next RTL rounds cut the crossbar's pickers, the formatter's ready path, the decoder's word path and the Kalman step generator. Placed on the new floorplan, commit 4cfc81a reads -2.185 ns, f41d336 -4.175 ns and 2f212b7 -3.003 ns (TNS -3,845 ns). The f41d336 figure comes from a chain of 50 ``rebuffer`` cells that setup repair strung on ``kal_select`` to ``u_crossbar/mem_addr[46]``. At 2f212b7 the worst paths start in the crossbar's arbitration state (``lane_owed``, ``pw_need``) and end on the load enables of the operation registers of the sequencer and the Kalman unit, through ``op_ready`` and ``lane_credit``, which fan out to several hundred flip-flops each. About half of each path is fanout buffering. The corridors and capped channels of the new floorplan leave the hub's rows about 73% full, which lengthens these wires. The fix is a registered ready and credit with a skid entry in the crossbar, and a draft stage in the sequencer's operation generator. ::

    u_kalman        -3.003   1240 endpoints
    u_sequencer     -2.996    495
    u_crossbar      -2.649    238
    gen_lane[2]     -2.594    310
    u_cmd_decoder   -2.462    486
