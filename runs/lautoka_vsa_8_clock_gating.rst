Runs 24 and 25: clock gating of release 1.2
===========================================

Release 1.2 gates each SRAM macro's clock with its own clock gate and twelve
register banks of the partition (specification, Power). The partition is
implemented again from synthesis at the frozen outline; the top is release
1.1's routed database read back from ``archive/``.

Run 24: development builds
--------------------------

The first gated tree left each macro's ``ICGx1`` driving its 25 fF clock pin
with 134 ps of delay and a 314 ps slew at SS, so no tree net put a macro
pair more than 13 ps ahead of its registers::

   Clock tree: u_buffer/u_ram_r0_h0/u_macro on clknet_0_clk_main through BUFx24_ASAP7_75t_L, 271.6 ps, 10.0 ps ahead of its registers at 281.5 ps
   [WARNING FLW-0912] Macro u_buffer/u_ram_r0_h0/u_macro is clocked 10.0 ps ahead, outside 30.0 to 40.0 ps.

Swapping the four macro gates for ``ICGx4`` in the floorplan hook gave 49 ps
and 84 ps, and the pairs then hung 36.7 and 42.1 ps ahead; the search now
also tries ``BUFx3`` and ``BUFx2``. With the 60 ps lead on the macro gates'
clock pins before the tree, the macro gate enables had 184 ps of slack at
placement (WNS +29.5 ps, against +32.6 ps for release 1.1's RTL built the
same way). The routed partition signed off timing at +6.9 ps setup and
+14.2 ps hold and 20.91 mW. On its views the archived top kept its setup
(+65.1 ps) but missed hold at the partition inputs, by 10.4 ps at
``scan_in[1]`` (shift, FF) and 0.4 ps at ``ev_i[7]`` (func, FF), so the flow
constraints repair the chain and scan inputs against an outside minimum of
-5 ps in place of 15 ps.

Run 25: ``make signoff`` on a clean clone
-----------------------------------------

Commit 80bfc82, empty build folder, 11:20 to 13:24. The partition signed
off (SIGNOFF PASS, 29 checks, and 30 with ``--release``), the top's timing
and ``frozen`` check on all layers passed, and the own scripts passed but
``check-die``::

   check_die: FAIL, partition utilization 54.0% is over 53.5%, 52% plus its tolerance

The top's ``faults`` check failed with it, because three of its faults run
that check, and the SLVT fault's commands named the top through a variable
that the shell left empty. The top's release run was killed for memory.

.. table:: Release 1.1 (run 23) against release 1.2 (run 25)

   ==============================  ==============  ==============
   Figure                          Run 23          Run 25
   ==============================  ==============  ==============
   Partition power                 34.56 mW        20.97 mW
   Macros (16 mW fixed)            27.93 mW        16.73 mW (run 24)
   Clock tree and gates            3.62 mW         2.31 mW (run 24)
   Flip-flops                      2.50 mW         1.35 mW (run 24)
   Combinational                   0.51 mW         0.52 mW (run 24)
   Block power                     284.12 mW       175.42 mW
   Partition setup / hold          +6.2 / +15.4    +4.2 / +15.7 ps
   Top setup / hold                +65.1 / +4.2    +65.1 / +4.2 ps
   Partition synthesized cells     16,953          16,777
   Partition utilization           52.9%           54.0%
   ==============================  ==============  ==============

The partition's worst setup path runs from the reset port, with 600 ps
outside, to the descriptor queue's head register. Not run or not read:
the group split of run 25's power (the table's group rows are run 24's),
the worst paths after placement of run 25, the IR and slew figures of run
25, and the top's release run.
