RTL proof against the synthesized netlist
=========================================

On the routed database of 00ed8dd the sign-off ``rtl`` check, which proves each register's next state of the netlist against the RTL, stayed open. ::

    fail registers: 275 of 11941 registers' next states differ from the RTL: u_rsqrt.seed_value[14], u_crossbar.pivot_slot[4], ...
    note: 22 registers of the RTL have no partner: u_rsqrt.seed_sum[0], u_rsqrt.newton_partial_sum[3], ...
    note: 81 registers of the final netlist have no partner: u_rsqrt.seed[0], u_rsqrt.seed[10], ...

The check reads the netlist from the layout database. Run on the floorplan database of the same synthesized netlist, it gave exactly the same figures, so the difference lies between the RTL and synthesis, and every run below uses the floorplan database of its synthesis in place of the routed one. Two constructs were found. Each is reproduced by a module of a few lines, synthesized with Yosys as the flow does and compared register by register with ``equiv_simple``.

Registers moved across constant tables
--------------------------------------

``read_slang`` lowers a case statement whose arms assign only constants, with at least 8 dense entries, to a ROM. When the table's output does not go straight into a register, ``memory_dff`` merges the register that drives the ROM's address into the read port, and ``memory_map`` later rebuilds that port with the register at the table's output. The register then sits behind the table. In ``u_rsqrt`` the register ahead of the seed table (``norm_mantissa[15:10]``) came out behind it as the registers ``seed`` and ``square``, which hold the table of ``clamp_mantissa``, which put the table back into the cycle of the clamp compare and normalization that the RTL keeps apart. Nine tables of the sequencer and three of the Kalman sequencer were treated the same way, which gave the 30 and 21 unnamed registers there. These registers have no partner in the RTL, so nothing that they feed can be proved (``seed_value``, ``seed_sum``, ``seed_carry`` and the sequencer's operation addresses). A 16-entry table read from a 4-bit register reproduces it, with 8 new registers at the table's output and ``entry`` left unproven.

``flow/scripts/synth_tables.tcl``, which ORFS runs at its canonicalize step (``SYNTH_CANONICALIZE_TCL``), maps every memory without a write port to logic before synthesis starts. Memories that are written keep their normal mapping. The registers then stay where the RTL puts them, and the differing registers fell from 275 to 130, with no netlist register left without a partner.

Registers that only ever hold a constant
----------------------------------------

A register that is never reset and only ever loaded with a constant holds an undefined value until its first load. Synthesis removes it and uses the constant, which is correct. The proof has no partner for such a register, and each of its bits that is loaded with a one reaches the registers that it feeds with a different value. Bits loaded with a zero are removed as well but differ nowhere, so the proof appears to start an unpaired register at zero. A register loaded with 248 and copied into a counter reproduces it. These registers were:

======================================== =========================== =======================================
RTL register                             Constant ones               Registers that differed through them
======================================== =========================== =======================================
``u_sequencer.seq_pivot_base``           ``RECIP_WORD``, bits 3 to 7 ``u_crossbar.pivot_slot[4]`` to ``[8]``
``u_sequencer.u_kalman.pivot_base``      224 plus 4 times a column   ``u_crossbar.pivot_slot``
``u_sequencer.draft_recip_at``           248 plus a row below 8      ``seq_op_addr``, ``spare_bundle``
``u_sequencer.hdr_word``, ``event_word`` kind and fixed fields       ``u_formatter.out_q``, ``res_data``
======================================== =========================== =======================================

The RTL now stores only the fields that change, and the constants are applied after the registers. ``pivot_base`` takes ``RECIP_WORD`` directly when the sequencer loads it. The draft registers the block and row of the reciprocal (``draft_recip_block``, ``draft_recip_row``), and ``draft_recip_at`` is formed from them. ``event_slot`` and ``hdr_fields`` hold the variable fields of the two result words, and the Kalman sequencer keeps ``pivot_column`` in place of ``pivot_base``. Values and cycles are unchanged, and the workload still takes 68,500 cycles per slot.

Results
-------

=================================== =================== ======== ============ ====== ====== ==========
Netlist                             Registers differing RTL only Netlist only Cells  Flops  Area (um2)
=================================== =================== ======== ============ ====== ====== ==========
00ed8dd, routed                     275 of 11,941       22       81           92,486 11,582 2,714,228
00ed8dd, synthesized                275 of 11,941       22       81           92,486 11,582 2,714,228
tables as logic                     130 of 11,933       22       0            92,366 11,492 2,711,047
tables as logic, constants unstored 0 of 11,884         5        0            92,247 11,490 2,715,555
00ed8dd, routed, against this RTL   349 of 11,891       6        84           92,486 11,582 2,714,228
=================================== =================== ======== ============ ====== ====== ==========

With both changes the check passes. ::

    registers: 11880 of 11884 registers' next states proved equal to the RTL
    random: 0 differences from the RTL in 64 random runs of 20000 cycles
    note: not a full proof: 4 of 39734 compare points rest on 20000 random cycles (u_crossbar.skid[121], u_crossbar.skid[33], u_crossbar.skid[77] and 1 more)

The five registers of the RTL without a partner are constant bits of the reciprocal square root's carry-save sums (``seed_sum[0]``, ``newton_partial_sum[0]`` to ``[3]``). Synthesis removes them, and no register differs through them, because the carry bits at the same positions are zero. The area of the last synthesis is 0.2% above the previous one, mostly in the lanes, whose RTL did not change, so it comes from the order in which ABC receives the logic.

Not yet checked
---------------

The routed database is older than both changes and fails the check against the changed RTL (last row of the table), so the back end must be rebuilt from the new synthesis before ``rtl`` can pass on a layout. The gate-level simulation and ``equiv`` were not run on the new synthesized netlist. The unit benches (``jd_chip_buffer``, ``jd_cmd_decoder``, ``jd_formatter``, ``jd_lane``, ``jd_rsqrt``) and the sign-off ``design`` and ``bench`` checks, every run of the top-level testbench, pass on the changed RTL. The sequencer and the Kalman sequencer have no unit bench of their own.
