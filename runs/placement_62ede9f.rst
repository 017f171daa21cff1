Placement with registered unit boundaries
=========================================

The routed timing report of the first routed database, commit 00ed8dd, missed setup by 4.937 ns at the slow corner, and most of its 2,206 failing endpoints sat at the end of nets between units that carried logic. The correlator's chip multiplexer and the crossbar's operand multiplexers drove routed wires of 0.34 to 0.54 pF into the lanes' operand registers, the sequencer chose between its own operation and the Kalman unit's one after both registers, the formatter arbitrated its sources and returned ready in the same cycle, and the synchronized core reset was one net across the die.

Fix
---

Every net between units now starts at a register and carries no logic on its wire, and the logic that used to sit on the wire moved to the receiving side or ahead of the register:

* The crossbar registers every read word where its wire ends and picks each lane's operands from those registers into an operand register of that lane. The lane registers the bus again on arrival, so the wire has a cycle of its own.
* The correlator picks the chip from the chip-buffer read words into a register, in the same cycle as before.
* The sequencer has one operation register for the crossbar and the correlator, loaded from its own draft or the Kalman unit's issue.
* The formatter takes each single-word source and the crossbar each sequence word into a register of its own, with a ready that comes from a flop.
* The lanes send their pivots straight to the pivot unit, which picks one on its own side.
* The core reset synchronizer repeats its second stage for every unit and macro row.

Inside the units, the lanes gained a carry-save accumulator with its own resolving stage and a split scale product, the pivot leaving from the round stage so that the pivot loop stays at 13 cycles to the operand register. The seed tables of the pivot unit became constant vectors, which synthesis had turned into a memory retimed across the normalize register, and its error sum was split across two stages.

Results
-------

Both netlists were synthesized and placed with ``make synth place`` on the flow of the merge at b8e2276 (fitted wire figures, see Wire estimates against the extracted layout), one after the other on 8 threads. Setup is read in ``func`` at the slow corner with ideal clocks:

======================================= ============ ============ ============ ==========================
RTL                                     Setup WNS    Setup TNS    Failing      Synthesized cells
                                        (ns)         (ns)         endpoints
======================================= ============ ============ ============ ==========================
ac24d74, before                         -1.519       -1,798       2,890        92,486
b0d44b1, boundaries registered          -1.391       -968         2,015        95,272
62ede9f, with the unit fixes            -0.982       -589         1,560        99,871
======================================= ============ ============ ============ ==========================

Before, the worst paths by start and end unit ran from the correlator into the lanes (-1.485 ns), from the crossbar's ready into the sequencer's operation registers (-1.510 ns), from the chip buffer's event queue through the formatter (-1.475 ns), from the sequencer's KAL select into the correlator (-1.321 ns) and from the correlator into the crossbar's pivot register (-1.320 ns). After, none of the 20 worst placed paths crosses a unit boundary. ::

    -0.982  u_crossbar/sym_pipe_field[3]  -> u_crossbar/sym_fifo[58]
    -0.973  u_crossbar/head_need[21]      -> u_crossbar/head_data[87]
    -0.971  u_crossbar/pw_need[4]         -> u_crossbar/mem_req[4]
    -0.930  gen_lane[2].u_lane/scale_shift_re[4] -> gen_lane[2].u_lane/result[16]
    -0.905  u_cmd_decoder/rb_full_q       -> u_cmd_decoder/head_code_q[81]
    -0.903  gen_lane[2].u_lane/pre_common_digits[13] -> gen_lane[2].u_lane/tree_im[27]

The worst paths between units are the reset copy into the sequencer (-0.820 ns), the crossbar's ready into the sequencer's operation register enables (-0.786 ns) and the command and result ports (-0.782 and -0.698 ns). The remaining paths are spread over the crossbar's symbol reader and write-back heads, the lanes' result and product stages and the decoder's queue enables, each within about 1 ns. Their delay lies mostly in fanout trees of ``sg13g2_buf_1`` and in registers that the placer, which is not timing-driven, puts at the far end of their wires. The placement of commit 6665049 showed a further effect of the repair: chains of up to 60 ``sg13g2_buf_1`` in series, named ``rebuffer``, on single-fanout paths of the crossbar and the lanes, which read -2.302 ns there while the repair's own summary gave -0.947 ns.

The slot takes 69,956 cycles in the workload run (68,500 before), and the pivot loop stays within the specification's 14 cycles. The target of about -0.38 ns at placement is not met by 0.60 ns.

Frozen outline
--------------

After the merge of the frozen outline (2,976 x 1,860 um, the row cut below the keep-out and constant tables mapped to logic in synthesis), commit bf634d5 was synthesized and placed again in the same way. It reads -2.300 ns (TNS -1,321.7 ns, 2,354 failing endpoints, 99,460 cells), against -1.621 ns (TNS -1,808.6 ns) for the RTL before the registered boundaries on that outline (Run record of placement and the clock tree on the frozen outline). The worst path runs from the crossbar's skid flag to a macro request through a chain of 38 ``rebuffer`` buffers in series, and the repair's own summary ends at -1.349 ns. The next worst paths are the Kalman unit's load chain from the valid flag of its step register (``hold_valid``) into the plan and draft enables (-1.43 ns), the sequencer's ``slot_pop`` into the decoder's queue enables (-1.37 ns), a lane's result flag into the crossbar's copy address (-1.32 ns), the sequencer's spare flag into the draft (-1.32 ns) and the decoder's sequence-word enables (-1.29 ns). ::

    worst slack max -2.300
    tns max -1321.650
        final |      38 |     415 |      134 |      0 |    54 |    +0.1% |   -1.349 |     -237.5 |    -1308.4 |   2368 | u_crossbar/lane_a\[22\]$_DFF_P_/D

The chain came from the setup repair itself, which the run record Rebuffer chains in setup repair explains. With the chains removed and a second repair pass, the same netlist places at -0.597 ns (TNS -3.5 ns).

Not checked on these commits: the clock tree, routing, extracted timing, gate-level simulation, equivalence, the RTL proof and the rest of sign-off.
