.. ============================================================================
.. README.rst                  Flow runs of Orkney-SVR
.. ============================================================================

==================
Orkney-SVR runs
==================

The table runs.csv lists the flow runs in order, with a record beside it of
each run that decided something. Placed figures are read by the project's
timing report at the slow corner in functional mode, with 5% OCV, 0.25 ns
setup and 0.05 ns hold uncertainty and placement parasitics, before the
clock tree; they are estimates, and at the top they also rest on the
partition's timing views. From march run 7 and orkney run 15 on, scan flops
and clock gates are in the netlists. Routed partition figures (march runs
7 and 8) come from sign-off runs with extracted parasitics; the whole
sign-off run of march run 7 is recorded in signoff.csv. Routed top
figures come from the top's sign-off (runs 30 and 32), except run 31's,
which come from the flat timing script, since run 31 was not signed off.

The columns are listed in the next table.

==========  ===============================================================
Column      Content
==========  ===============================================================
run         level and number
stage       last flow stage reached
wns_ns      worst setup slack
tns_ns      total negative setup slack
hold_ns     worst hold slack
overflow    the global placer's estimate of routing overflow
drc         router violations, empty before detailed routing
area_um2    design area at global placement, macros included
record      the run's record
==========  ===============================================================

March run 11 and orkney run 35 are the build of Release 1.0, one
``make signoff`` with the release bars from an empty build folder
(release_1_0.rst); their figures come from that run's sign-off and the
project's checks. March run 15 and orkney run 44 are the build of Release
1.1 in the same way (release_1_1.rst). March run 14 and orkney run 43, an
earlier build of the same flow, stopped in the top's sign-off when its
machine was shut down; its folder was lost, and it has no row.

March runs 16 to 18 and orkney run 45 tried the partition's input diodes
and the antenna areas on the LEFs at routing (march_16_input_diodes.rst),
after the project's strict antenna check had failed on Release 1.1's
layout (orkney_44_antenna_check.rst). Bench run 6 (bench_06_mutants.rst)
answers the mutants that survived Release 1.1, with the proofs that
``make mutant-proofs`` runs.

March run 19 and orkney run 46 (orkney_46_release_build.rst), march run
20 and orkney run 48 (march_20_fixed_diodes.rst), and march run 21 and
orkney run 49 (orkney_49_top_diodes.rst) are builds towards Release 1.2,
each a ``make signoff`` with the release bars. None has signed off at
both levels. The last record also holds the one failing run of the
partition ECO's setup guard, on a bad input.

March run 22 and orkney runs 51 and 52 (march_22_orkney_51.rst) are the
build of the Release 1.2 candidate, after four RTL repairs. Both levels
signed off with the release bars, and the strict antenna check failed on
one partition net. Orkney run 51 is the top
through its first finish, whose sign-off found a clock-gate copy without a
clock and one slew over the limit. Run 52 is the same build continued
through the new last ECO pass.

March run 23 and orkney run 53 are the build of Release 1.2, one
``make signoff`` with the release bars from an empty build folder
(release_1_2.rst), with the SRAM abstract copy that cured the strict
antenna miss.

Bench run 7 (bench_07_corner_peak.rst) answers partition mutant 28 of the
release's sources with a new bench case, ``corner_peak``.

The worst sign-off paths of each mode and corner in the Release 1.2 runs
(worst_paths_march.txt, worst_paths_orkney.txt), the pictures of the
placed levels (march.png, orkney.png, from earlier runs) and of the routed
top (orkney_routed.png, orkney run 53) are in this folder as well.

RTL freeze
==========

The RTL is frozen at commit 79b1e13, the last commit that changed rtl/,
on which both levels were built in this record's last runs. The bench's
coverage and mutants run in CI from then on. An RTL change after it needs a
reason from a report, a review or a failing test, named in its commit and
in the run record that it serves. The RTL changed after the freeze at
commits 29cfdc5 and f89bec8, for the four faults of the design review's
section 3, each with a failing test (march_22_orkney_51.rst).

Changes after the freeze are listed in the next table.

=======  ========================  ==============================================
Commit   File                      Reason
=======  ========================  ==============================================
6b4a7b9  orkney_registers.sv       the frame counter took ``frame_done`` as its
                                   adder's carry-in, 33 stages after a crossing
                                   of the strip: -3.223 ns in the timing report
                                   of orkney run 24 (orkney_25_upright_srams.rst);
                                   it now increments on its own value with
                                   ``frame_done`` as the enable
4fae058  march_pixel_hop.sv        setup -0.368 ns on 11 endpoints in the sign-off
                                   of march run 7 (march_07_routed.rst): the end
                                   token's 32-bit add sat between the receiver's
                                   read mux and a register 1.7 mm away; the sum
                                   is now registered (march_09_balanced.rst)
4fae058  orkney_clocks.sv          the sign-off's crossings check of orkney run 30
                                   found the ``clk_lite`` divider released by the
                                   raw resets; its release now passes a 2-stage
                                   synchronizer on ``clk`` (the interface
                                   document's section 6.4 and the bench follow)
dfda74e  orkney_pixels.sv          flat timing of orkney run 31 read -0.279 ns on
                                   the 32-bit march cycle counter, a ripple chain
                                   of 31 gates; it now counts in two halves
4e1512f  orkney_pixels.sv          the sign-off of orkney run 32 read -0.045 ns at
                                   func slow on the enable of the upper half's
                                   clock gate, a 16-input AND of the lower half;
                                   the carry is now a register set one count
                                   ahead (orkney_33_eco.rst)
=======  ========================  ==============================================
