.. ============================================================================
.. orkney_46_release_build.rst Release 1.2 build, march run 19, orkney run 46
.. ============================================================================

=====================================================================
Release 1.2 build: march run 19 and orkney run 46, not signed off
=====================================================================

One ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` of commit 97f422a,
in a fresh clone with an empty build folder, ran from 12:58 to 16:57 UTC on
25 December (3 h 59 min on the 15-core build machine). It rebuilt both
levels from the RTL to GDS with their ECO stages, ran the partition's
sign-off while the top was built and the top's beside the project's own
checks. The partition signed off. The top missed the clock-pin slew limit
at the typical corner by 0.77 ps and its record, and the new antenna check
failed, so this build is not a release. Release 1.1 stays the signed-off
release.

Changes since Release 1.1
=========================

The build is the first to carry these changes, all in the flow, the
hand-off and the bench. The RTL is unchanged.

- The partition places a diode beside each cell that a signal input
  drives, and both levels' LEFs carry antenna areas on their pins
  (march_16_input_diodes.rst). The top's diodes stand only at its own
  cells that a partition output drives.
- The strict antenna check of the merged top GDS is one of the project's
  checks (orkney_44_antenna_check.rst), and ``make checks`` runs every
  check whatever another gives.
- The fast hold-only ECO pass is timed at the slow corner before and after
  and fails under 0.02 ns. The ECO's antenna loop swaps the gate of a net
  that a diode round did not cure and fails on a leftover violation.
- Flat timing takes the port budgets from the top's own registers.
- The bench checks the test-mode reset release (bench_06_mutants.rst).

Sign-off
========

The last lines of each level:

.. code-block:: text

   SIGNOFF PASS march: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  clocks       14 of 16 items passed, 264 s
           fail slew/func/typ_1p20V_25C: 150.77 ps (at most 150), u_clocks.u_port_reset.u_release.first_q$_DFF_PN0_/CLK; 7 of 6241 pins over
   FAIL  record       14 of 16 items passed, 0 s
           fail excepted_endpoints: 3214, recorded as 3244 (within 0.02)
           fail setup_slack_ns: 0.80633, recorded as 0.1522 (within 0.17)
   SIGNOFF FAIL orkney (not signed off): 29 passed; failed: clocks, record; not applicable: frozen, rebuilt, faults

The main figures are given in the next table, against Release 1.1. Slacks
are the worst over both modes, with extracted parasitics and 5% OCV.

===============================  ==============  ==============  ==============  ==============
Figure                           march run 15    march run 19    orkney run 44   orkney run 46
===============================  ==============  ==============  ==============  ==============
Setup slack, func slow           +0.076 ns       +0.133 ns       +0.152 ns       +0.806 ns
Hold slack, fast                 +0.042 ns       +0.058 ns       +0.081 ns       +0.075 ns
Hold slack, slow                 +0.239 ns       +0.303 ns       +0.293 ns       +0.288 ns
Cell area                        1,077,100 um2   1,077,868 um2   789,790 um2     789,904 um2
Wire length                      2,661,600 um    2,674,030 um    2,224,700 um    2,238,303 um
Power, workload, typical         52.9 mW         52.9 mW         224.5 mW        224.4 mW
Static IR drop, worst rail       0.05%           0.05%           0.82%           0.82%
Mutants caught, all and control  29/30, 18/20    29/30, 18/20    26/30, 18/20    26/30, 19/20
Lines and branches covered       99.83, 99.66%   99.83, 99.66%   99.62, 99.51%   99.62, 99.51%
===============================  ==============  ==============  ==============  ==============

The clock miss lies on one net. The top's tree splits early registers
from their net with a delay stage that drives them alone, and the stage
was a ``sg13g2_buf_2``. On ``clock_leaf_1_delay_1`` it drives 7 registers
of ``u_registers`` and ``u_clocks`` spread over about 140 by 180 um, and
their clock pins reached 150.77 ps at the typical corner. That stage is
now a ``sg13g2_buf_4`` (flow/orkney/clock_tree.tcl). Orkney run 47 built
the top's tree again from run 46's synthesis at 4 threads with that
change: by placement estimate at the typical corner, the net's worst pin
went from 183.0 ps with the ``buf_2`` to 104.2 ps, and the two other
split nets of 7 registers from 86.9 and 103.1 ps to 52.5 and 61.7 ps.
It was not routed or signed off.

The record miss follows from the changes. The top's setup moved from
+0.152 ns to +0.806 ns, because the fast pass's hold cell that held the
pose port's clock-gate enable (orkney_44_pose_gate.rst) was not placed in
this build, and 30 fewer endpoints lie under exceptions. runs/signoff.csv
now carries the figures of march run 19 and orkney run 46, copied from
their sign-off reports.

ECO stages
==========

The top's slow ECO read 6 hold misses after its route and repaired them
to +0.040 ns with setup at +0.628 ns. Its antenna loop found 70, 4, 3
and 0 nets by round, and in the second round swapped the gate of one net
(``wire16805/A``, ``sg13g2_buf_4`` to ``buf_8``, at 1.41 times the
limit), as the new loop does. The fast hold pass repaired to +0.090 ns
and read +0.055 ns after its route. Its slow-corner guard read:

.. code-block:: text

   eco slow setup before 5_4_eco              0.589 ns  margin 0.020 ns  u_pixels.step_count[31]$_DFFE_PN0P_/RESET_B
   eco slow setup after  5_5_eco_hold         0.552 ns  margin 0.020 ns  u_pixels.step_count[31]$_DFFE_PN0P_/RESET_B

so the pass cost the slow corner 37 ps, against 591 ps in Release 1.1.
The partition's ECO ended at +0.183 ns of setup and +0.055 ns of hold in
its own session, with antenna nets 41, 1 and 0 by round.

Project checks
==============

Every own check passed but the antenna check (build/signoff_logs/checks.log):

.. code-block:: text

   PASS scan_shift: 4 chains, 3758 cycles at 40 ns
   PASS scan_shift: 20 chains, 3758 cycles at 40 ns
   PASS reset_xprop: every control output known from cycle 0 after release
     tap_spread_ns (slow)        0.010      0.100     pass
     insertion_ns (slow)         4.799      5.100     pass
     skew_ns (slow)              0.628      0.700     pass
     tap_spread_ns (fast)        0.005      0.100     pass
     insertion_ns (fast)         2.149      5.100     pass
     skew_ns (fast)              0.238      0.700     pass
   PASS  flat timing func slow: every hop and path at slack >= 0
   PASS  flat timing func fast: every hop and path at slack >= 0
   PASS  flat timing shift slow: every hop and path at slack >= 0
   PASS  flat timing shift fast: every hop and path at slack >= 0
   PASS  hold-buffer share of march 9.07%, within the limit of 10%
   PASS  hold-buffer share of orkney 7.19%, within the limit of 10%
   PASS  utilization and channels: partition figures read, every channel at most 40.0 um
   PASS  top routing layers: signals at or below Metal5 and off the partitions, clocks on TopMetal2 over them, trunk on the top metals
   FAIL antenna_check: 180 of 254 antenna markers on .../6_final.gds over a ratio of 220 or without a ratio

Flat timing, with the budgets counted from the top's registers, read
setup +0.184 ns (func slow, inside ``u_march0``) and hold +0.030 ns
(fast, ``m_axi_rvalid``).

The antenna check ran its deck in 35 min on 8 threads and found 26 nets
over a ratio of 200, against 38 on Release 1.1's layout. The nets are
listed in the next table.

=====================================================  ============  ===========================
Nets                                                   Worst ratio   Gate
=====================================================  ============  ===========================
``px_in_data[53]`` of ``u_march1`` to ``u_march3``     294.3         hold buffer on the port net
``rf_in_data[26]`` of ``u_march1`` to ``u_march3``     270.1         hold buffer on the port net
``rf_in_data[6]`` of ``u_march1`` to ``u_march3``      255.4         hold buffer on the port net
``rf_in_data[15]`` of ``u_march1`` to ``u_march3``     254.8         hold buffer on the port net
``rf_in_data[5]`` of ``u_march1`` to ``u_march3``      235.6         hold buffer on the port net
``px_in_data[63]`` of ``u_march1`` to ``u_march3``     220.2         hold buffer on the port net
``px_in_data[44]`` of ``u_march1`` to ``u_march3``     211.9         hold buffer on the port net
``px_data[31]`` (top)                                  210.9         top hold buffer ``hold20998``
four partition nets into SRAM inputs                   200.9-209.3   SRAM pins
=====================================================  ============  ===========================

The partition's diode on each input was placed beside the input buffer
before the tree. The tree stage's hold repair then put a hold buffer on
the port net itself, ahead of the input buffer, and the router joined the
diode to that net only above Metal3, where the strict deck counts it no
longer for the Metal3 wire of the hop. The cure lies at the gate that the
port net ends on, for example by keeping hold repair off the port nets so
that the diode's input buffer stays their only gate, or by placing the
diode beside the final gate after repair. Neither was tried.

Open and not run
================

- The top is not signed off (clock slew and record); the clock stage's
  fix and the antenna cure are not yet built. Both stand in
  signoff/pending.
- ``make handoff NUM_CORES=6 HANDOFF_RUN_MARCH=march_19
  HANDOFF_RUN_ORKNEY=orkney_46`` wrote the 27 views and the manifest from
  this build in 576 s (commit 97f422a marked clean). Both LEFs carry the
  antenna areas: 165 pins of ``march.lef`` with a gate area and 324 with a
  diffusion area, and 313 and 191 of ``orkney.lef``. The views are of a
  top that is not signed off.
- The top's IR and power rest on the partition's abstract and are
  estimates, as in Release 1.1.
