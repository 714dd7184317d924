.. ============================================================================
.. orkney_44_pose_gate.rst     Worst top setup path of orkney run 44
.. ============================================================================

==============================================================
orkney run 44: the pose port's clock-gate enable
==============================================================

The top's worst setup path in Release 1.1's sign-off (func, slow corner)
runs from the ``pose_valid`` port into the enable of the clock gate of
``u_view``'s 96 pose capture registers (``pose_hold_q``), at +0.152 ns.
This record reads the path from that sign-off's report and names what
moves it. Nothing was changed for it.

1 The path
==========

The port's budget of 4.3 ns counts from the register nearest the mean
clock arrival of the top's registers (``u_view.shade_q[29]``, clocked at
4.604 ns), so ``pose_valid`` arrives at 8.908 ns. The enable is
``pose_valid && pose_ready`` (rtl/orkney/orkney_view.sv), where
``pose_ready`` comes from two registers, so only the port side is late.
Some lines of the report:

.. code-block:: text

   4.3000    8.9041 ^ input external delay
   0.5985    9.5068 ^ hold22972/X (sg13g2_dlygate4sd3_1)
   0.1380    9.6448 ^ input15031/X (sg13g2_buf_1)
   0.3233    9.9681 v _18939_/Y (sg13g2_nand2_2)
   0.1368   10.1048 ^ _18940_/Y (sg13g2_inv_1)
             10.1051   data arrival time
   0.0122   10.6430 ^ _24402_/CLK (sg13g2_slgcp_1)
  -0.2500   10.3930   clock uncertainty
  -0.1358   10.2573   library setup time
             0.1521   slack

The parts of the path are given in the next table.

==============================================  ==========  ==========================================
Part                                            Time        Source
==============================================  ==========  ==========================================
Budget from the reference register              4.604 ns    mean clock arrival of the top's registers
Input delay                                     4.300 ns    specification
Hold delay cell at the port                     0.598 ns    hold repair for the capture registers
Input buffer and enable logic                   0.598 ns    ``buf_1``, ``nand2_2`` (68 fF), ``inv_1``
Clock at the gate's CLK pin                     2.133 ns    ``clock_gates_west`` branch
Uncertainty and the gate's setup                0.386 ns    0.25 ns and Liberty
==============================================  ==========  ==========================================

2 What moves it
===============

The gate (``_24402_``) is clocked at 2.133 ns, while the registers that
it gates are clocked at about 4.6 ns, after the thirteen delay buffers of
its branch (``clock_gated_22_delay_1_buf`` to ``_13_buf``, read from the
run's database) that balance it to the partitions' insertion delay. The enable therefore has to
arrive about 2.5 ns earlier than a register's data input would, and that
is where the 4.3 ns budget is spent. Three changes would move it:

- Clocking the gate from a later point of its own branch, ahead of the
  balance buffers rather than behind them (the balance script places
  them after the gate), would give the enable up to about 1.9 ns. It
  changes the balance of every gated branch of the top, which the tap
  report's skew and insertion delay rest on.
- The hold delay cell sits on the port's net ahead of the input buffer,
  so it delays the enable as well as the capture registers' data inputs,
  for which it was placed (minimum input delay 0 ns at the fast corner).
  A delay on the registers' side alone would give the enable 0.6 ns.
- The enable's own logic is two gates, and the ``nand2_2`` drives 68 fF.
  It cannot move earlier without an RTL change, since the capture must
  stay in the cycle that takes the pose.

None of these was made for Release 1.2. The fast hold pass that placed
the delay cell is now bounded by a check of the slow corner's setup
(Makefile, ``ECO_SLOW_SETUP_MARGIN``).
