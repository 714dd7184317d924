.. ============================================================================
.. bench_06_mutants.rst        Top mutant survivors and the test-mode release
.. ============================================================================

===========================================================
bench run 6: top mutant survivors, test-mode reset release
===========================================================

The top's mutant check of Release 1.1 (orkney run 44) caught 26 of the 30
mutants drawn over all modules and 18 of the 20 drawn in control logic, and
the partition's (march run 15) caught 29 of 30 and 18 of 20. Both resets
runs now release ``rst_n`` alone while ``test_mode`` is high and check that
``pose_ready`` rises at the first ``clk`` edge. That catches top mutant 97.
The other eight survivors change no output port in any mode. Four of them
are proved so on the logic that they touch, and every one was run against
the unmutated design in a probe simulation that compares every output port
in every cycle.

1 Survivors
===========

The next table gives each survivor of Release 1.1, what it changes, and how
it was answered. Numbers 15, 92 and 104 are the partition's draw, the others
the top's.

======  =====================================================================  ========  =======================
Mutant  Change                                                                 At ports  Answer
======  =====================================================================  ========  =======================
12      ``u_refill.token_valid_q`` without its reset                           no        proof and probe
23      ``u_march0`` pixel receiver, bit 1 of the read-pointer increment at 0  no        proof and probe
26      ``u_march2`` reset retiming, first flop stuck at 1                     no        probe
29      ``u_march0`` slot 4 even slope also written by odd write-backs         no        proof and probe
97      top core reset bypass in test mode stuck off                           yes       test-mode release check
98      ``u_march2`` slot 0 outside flag, clear wins over a launch             no        proof and probe
15      partition reset bypass in test mode stuck off                          no        probe
92      ``u_pixel_hop.ready_seen_q`` without its reset                         no        probe
104     ``u_refill.rf_out_valid`` without its reset                            no        probe
======  =====================================================================  ========  =======================

2 Test-mode release
===================

The sign-off names mutant 97 after the net
``u_march0.u_reset.u_retime.rst_n_in``, and the previous records read it as
the bypass of ``u_march0``'s own retiming. That net is the top's
synchronized core reset, and the multiplexer that the mutant changes is the
top's own (``u_clocks.u_core_reset``). The mutated netlist of orkney run 44
shows it, where ``_01788_`` resets the top's core flops and feeds the
bypass of all four partitions, which are left as they were:

.. code-block:: text

   assign _08733_ = test_mode & ~(_08792_[97]);
   assign _01788_ = _08733_ ? rst_n : _04339_;
   assign _04751_ = test_mode ? _01788_ : _05089_;

With ``test_mode`` high the core reset must follow the pin past its
synchronizer (Orkney-SVR specification, section 9). The mutant sends it
through the synchronizer in test mode as well, so the core leaves reset two
``clk`` edges late. ``pose_ready`` rises one edge after the core leaves
reset, which is the first edge after the pin in test mode and the third
with the mutant.

The shift-mode step of the resets runs already shifts 16 cycles with both
resets asserted. It now lowers ``scan_en``, offers a pose and releases
``rst_n`` alone with ``test_mode`` still high. ``pose_ready`` must be high
after the first ``clk`` edge and the pose must be taken at the second.
``rst_n`` is then asserted again for 4 cycles, ``test_mode`` falls, and the
step goes on as before. The register domain stays in reset throughout, so
no frame can start from the held pose.

The change was built by hand in a scratch copy of the RTL (the test input
of ``u_clocks.u_core_reset`` tied low) and selected in the sign-off's
mutated netlist of orkney run 44. The results of both resets runs are given
in the next table.

========================================  ===============================================================
Design                                    ``resets`` runs, seeds 6 and 7
========================================  ===============================================================
unmutated RTL                             BENCH PASS, BENCH PASS
scratch RTL copy                          pose_ready low after the first clk edge of a release with
                                          test_mode high (cycles 359,444 and 360,516)
mutated netlist, mutant 97                the same failures in the same cycles
========================================  ===============================================================

3 Mutants that no port shows
============================

Mutant 12 removes the reset of the end token's valid flop in the refill
sequencer. Its next value needs the token phase, and the phase is idle while
the core reset is asserted, so the flop is 0 from the first ``clk`` edge of
any reset. It can differ only between the fall of the reset and that edge,
or before the first edge after power-up. Its only load is ``u_march0``'s
pixel receiver, whose reset falls at the same moment in both modes, so the
receiver's pointers and count stay at 0 and only its entry 0 takes the
token. The first item after the reset writes entry 0 again before the count
rises.

Mutant 23 reads entry 0 or 1 of ``u_march0``'s pixel receiver where entry 2
or 3 was written. That receiver only ever takes the end token from the top,
which is a constant (kind 3, tag 0, data 0). Whenever the count is not 0,
the entry that the mutant reads has been written since the last reset, and
every write carries the same constant.

Mutant 26 releases ``u_march2`` one ``clk`` edge before the other
partitions. Over that edge its neighbours are still in reset, so every valid
and ready that it receives is low and it can neither take nor send an item.
Its two receivers raise their ready one edge early, and ``u_march1``
samples them one edge later, when it has nothing to send. Mutant
15 is the same in test mode for every partition against the top, which
then leaves reset two edges before them. The first item that the top sends
to a partition is a config beat, which needs a pose, the view setup and the
register domain, so none arrives within those two edges.

Mutant 29 makes the odd write-back of ``u_march0``'s slot 4 write its even
slope register too. A step reads that register in the cycle that it stands
at E0, and a step's write-back is presented 13 non-stalled cycles after
that, so the extra write is seen only if the slot's next step stands at E0
14 or more cycles after an odd one. The issue rotation passes a ready slot
at most once for each slot between the last one issued and itself, which
allows 13 cycles. Only a slot that was itself the last one issued can be
passed by all seven others, and they must then all be fresh launches, which
take the lowest free slots first, so slot 4 waits at most 11 cycles in that
case. The even write-back of the next step then restores the register
before the following even read. Slot 7 can wait 14 cycles, and the same
proof for slot 7 fails (section 3.1).

Mutant 98 lets the clear of ``u_march2``'s slot 0 outside flag on an update
step win over a launch into that slot in the same cycle. A launch goes
either to the slot whose ray ends at E5, which then has no update step, or
to a free slot, which has no step in flight, so the two never meet.

Mutants 92 and 104 remove the resets of two flops of the partition's chain
outputs, and were argued in bench run 5 (section 1). Each flop differs only
between the fall of a reset and its first ``clk`` edge. ``u_march3``'s copy
of the top's ready also differs in the first cycle after the partition
leaves reset, since the top's receiver left reset two edges earlier. No
item can be launched in either window.

3.1 Proofs
----------

Four of the arguments are proved with SymbiYosys (``abc pdr``) on small
harnesses that read the project's own RTL from ``rtl/``. Each proof has a
variant that must fail, to show that it can. The variants run as bounded
checks (``abc bmc3``, depth 60), which give the shortest counterexample.
The proofs are listed in the next table.

=======  =====================================================================  ======  ===================================
Mutant   Property, on every reachable state                                     Result  Variant that must fail, result
=======  =====================================================================  ======  ===================================
12       two copies of the token flop, one without its reset, each feeding a    PASS    receiver reset not tied to the
         pixel receiver behind ``march_reset``, give the same ready, valid              core reset, FAIL at step 5
         and data while valid, under any core reset, ``test_mode`` and
         sequencer phase
23       ``chain_rx`` and its mutated copy, fed the end token, give the same    PASS    free data in place of the token,
         ready, valid and data while valid                                              FAIL at step 4
29       in ``march_loop``, ``march_sample`` and ``march_occlusion`` wired as   PASS    write-back compared 12 cycles
         in ``march_core``, every write-back carries the slot, parity and               after E0, FAIL at step 15
         first flag of the step that left E0 13 non-stalled cycles before
29       in the same harness, a step of slot 4 that is not its ray's first      PASS    the same for slot 7, FAIL at
         stands at E0 within 13 non-stalled cycles of the slot's previous               step 26
         step
98       in the same harness, no slot has a launch write and an update write    PASS    launch write with a valid step of
         in one cycle                                                                   the slot at E5, FAIL at step 8
=======  =====================================================================  ======  ===================================

The harness of mutants 29 and 98 leaves the launch queue head, the bank
data, the block maximum, the frame constants and the stall free, and cuts
the ray's end (``e5_end`` and the footprint's window test) so that a ray may
end at any step. The proof of mutant 12 leaves the sequencer's phase free
except that it is idle during a core reset, and cuts the receiver to three
bits (two ones and a zero), since every bit of an entry is handled alike.
The proof of mutant 23 keeps the full 86 bits.

The files are listed in the next table. Each ``.sby`` file holds a
``proof`` task and a ``fail`` task, and each assertion is named after the
property that it checks.

============================  ========================  =====================================================
Proof in ``tests/formal/``    Harness                   Assertions
============================  ========================  =====================================================
``mutant12.sby``              ``token_reset.sv``        ``same_seen``, ``same_ready``, ``same_valid``,
                                                        ``same_data``
``mutant23.sby``              ``pixel_receiver.sv``     ``same_ready``, ``same_valid``, ``same_data``
``mutant29_latency.sby``      ``loop_harness.sv``       ``writeback_on_time``, ``writeback_slot_kept``,
                                                        ``writeback_parity_kept``, ``writeback_first_kept``
``mutant29_gap.sby``          ``loop_harness.sv``       ``slot_gap_within_13``
``mutant98.sby``              ``loop_harness.sv``       ``launch_apart_from_update`` (``launch_apart_from_e5``
                                                        in the failing variant)
============================  ========================  =====================================================

The mutated receiver of mutant 23 is written at run time into
``build/formal/mutants/`` by ``scripts/mutant_proofs.sh``. The script
changes the line of the read-pointer increment in a copy of
``rtl/common/chain_rx.sv`` and stops if that line is not found exactly
once, so no mutated RTL is committed.

``make mutant-proofs`` runs that script. It runs both tasks of every file
with sby into ``build/formal/``, one after the other on one thread, and
prints one line for each. It passes only if every proof gives PASS and
every failing variant gives FAIL. A time-out (300 s for each task), an
error or an unknown result fails it. On commit 1028738, with a load of
about 7 on the machine's 15 cores, it took 49 s and printed these lines:

.. code-block:: text

   PASS  mutant12           proof  PASS    expected PASS     1 s
   PASS  mutant12           fail   FAIL    expected FAIL     0 s  same_valid at step 5
   PASS  mutant23           proof  PASS    expected PASS    28 s
   PASS  mutant23           fail   FAIL    expected FAIL     2 s  same_data at step 4
   PASS  mutant29_gap       proof  PASS    expected PASS     7 s
   PASS  mutant29_gap       fail   FAIL    expected FAIL     2 s  slot_gap_within_13 at step 26
   PASS  mutant29_latency   proof  PASS    expected PASS     1 s
   PASS  mutant29_latency   fail   FAIL    expected FAIL     1 s  writeback_on_time at step 15
   PASS  mutant98           proof  PASS    expected PASS     5 s
   PASS  mutant98           fail   FAIL    expected FAIL     2 s  launch_apart_from_e5 at step 8
   PASS mutant-proofs: 10 of 10 results as expected

The slot 7 variant of the gap proof first failed at step 45 under
``abc pdr``. Run again under ``abc pdr``, it gave no result within 300 s,
which is why every failing variant now runs as a bounded check. The other
failing variants fail at the same steps as before. To see the target fail,
the proof task of ``mutant98.sby`` was pointed once at the failing
variant's condition (``-DLAUNCH_AT_E5``). The target then printed the line
below and failed, and the file was restored.

.. code-block:: text

   FAIL  mutant98           proof  FAIL    expected PASS     2 s  launch_apart_from_e5 at step 9

3.2 Probe simulations
---------------------

A probe copy of the bench (not kept) carries a second top beside ``dut``,
driven by the same inputs, and compares every output port of the two at
three points of every ``clk`` cycle. The second top is the sign-off's
mutated netlist of orkney run 44 (or of march run 15 in all four
partitions) with one mutant selected. Every run was made from a start of
zeros, comparing every output in every cycle. The two resets runs were
also made from their own random starts, comparing the data outputs only
while their valid is high, since the two tops draw different values for
flops without a reset.

The next table gives the results. The unmutated netlist and mutant 97 were
run the same way to check the probe, and mutant 97 differed on
``pose_ready`` in the test-mode release alone.

=================  ====================  ==========================
Mutant             Runs                  Differing samples
=================  ====================  ==========================
none (top)         11                    0
none (partition)   11                    0
12, 23, 26         11 each               0
29, 98             11 each               0
15, 92, 104        11 each               0
97                 resets, seed 6        3, all ``pose_ready``
=================  ====================  ==========================

A second probe copy of the bench counted the states in which the mutants
differ inside the design. They are listed in the next table, summed over
the nine runs of the bench, and the gap is the largest in any partition.

===============================================================  ========  ===========
State                                                            Count     Mutants
===============================================================  ========  ===========
``rst_n`` falls                                                  16        12, 92, 104
``rst_n`` releases, 2 of them with ``test_mode`` high            25        15, 26
``rf_out_valid`` of ``u_march0`` to ``u_march2`` high at a fall  2         104
an east ready of a partition high as ``rst_n`` falls             15        92
edges with ``u_march3`` in reset and the top's ready high        23        92
token valid high as ``rst_n`` falls                              0         12
end token read from entry 2 or 3 of ``u_march0``'s receiver      0         23
launches into slot 0 of ``u_march2``                             491       98
launch and update write of one slot in one cycle                 0         98
largest gap from an odd to an even step of slot 4                8 cycles  29
===============================================================  ========  ===========

The states of mutants 12 and 23 are not reached by the bench, which
neither resets in the cycle after a token leaves nor renders three frames
between resets. The proofs above cover them.

4 Figures
=========

The figures before are those of the release sign-off of march run 15 and
orkney run 44. The figures after come from the two commands below, run one
after the other on commit d13b498 (the RTL of Release 1.1 and the new
bench), with 3 cores each while a proof used the fourth:

.. code-block:: text

   signoff run signoff/orkney.toml --only lock,design,bench,coverage,mutants -j 3 --out build/so_orkney
   signoff run signoff/march.toml --only lock,design,bench,coverage,mutants -j 3 --out build/so_march

Every check passed at both levels, and each level drew the same 50 mutants
as in Release 1.1. The top's lines were these:

.. code-block:: text

   PASS  bench        12 of 12 items passed, 94 s
           note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 110 s
   PASS  mutants      2 of 2 items passed, 928 s
   SIGNOFF PARTIAL orkney (not signed off): 5 passed

The next table gives the figures of both levels. The partition is tested
in all four places inside the top's bench.

===============================  ============  ============  ============  ============
Figure                           Top before    Top after     March before  March after
===============================  ============  ============  ============  ============
Mutants over all modules         26 of 30      26 of 30      29 of 30      29 of 30
Mutants in control logic         18 of 20      19 of 20      18 of 20      18 of 20
Lines covered                    99.62%        99.62%        99.83%        99.83%
Branches covered                 99.51%        99.51%        99.66%        99.66%
Bench simulation time, 9 runs    38.1 s        40.5 s        31.1 s        40.4 s
===============================  ============  ============  ============  ============

Mutant 97 was caught by the resets run of seed 7, and no other verdict
changed. The mutant checks took 928 s at the top and 619 s in the
partition. The new step adds about 30 cycles to each resets run, and each run
took 2.7 s alone on the unmutated RTL. The longer simulation times come
from the machine, which carried a load of 13 to 17 on its 15 cores during
both runs. The bench now stands at the 40 s that the sign-off advises, and
its note will return on a loaded machine.

5 What was not run
==================

Gate-level simulation was not run with the changed bench, and neither was
the project's scan shift simulation. Mutants 15, 26, 92 and 104 rest on
the arguments above and on the probe simulations, which cover the bench's
own runs alone. No proof was attempted for them, because each needs whole
partitions on both sides of a boundary.

The proofs of section 3.1 are committed, and ``make mutant-proofs`` repeats
them. The probe copies of the bench are not committed. Their second top is
the mutated netlist that the sign-off's mutants check writes to
``mutants/mutated.v`` in its output folder, which is a build output, and
the two commands of section 4 regenerate it. The probe simulations of
section 3.2 therefore cannot be repeated from the checkout.
