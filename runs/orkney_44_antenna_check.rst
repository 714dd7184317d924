.. ============================================================================
.. orkney_44_antenna_check.rst  Strict antenna deck on orkney run 44
.. ============================================================================

=================================================================
Strict antenna deck on the Release 1.1 layout (orkney run 44)
=================================================================

The first complete run of the project's antenna check
(``scripts/antenna_check.sh``, ``make antenna-check``) at commit 851ad61,
ran from 12:05 to 12:44 UTC on 25 December, on the finished top layout
of orkney run 44 (6_final.gds, whose partition cells hold the GDS of march run 15), in the build folder of
Release 1.1's ``make signoff`` at commit a45b06e. ``GDS``, ``TOP_DB`` and
``MARCH_DB`` pointed the script at that build's 6_final.gds and the two
levels' 6_final.odb, on 4 threads. The check failed, as it should on this
layout. Some lines of its output:

.. code-block:: text

   GDS .../orkney/base/6_final.gds: 4 march placements, 18 SRAMs, 336065 standard cells in march
   Deck run time: 2302 s, peak memory 4.93 GiB
   Report .../checks/antenna/antenna.lyrdb: 376 markers in 31 rule categories
   Rule                  Ratio        x um      y um  Instance                                     Pin        Net
   Ant.b_Metal2          209.9      180.47    352.56  u_staging.u_high.u_macro                     B_ADDR<5>  net16951
   Ant.b_Metal3          238.2     4411.89    991.16  u_march2/hold28395                           A          u_march2/px_in_data[31] (top net px_data\[159\])
   Net                                                          Gates Rules Worst ratio
   u_march3/rf_in_data[55] (top net rf_data\[55\])                  1     5       295.3
   38 nets, 38 with a ratio over 200, 0 of 376 markers not mapped to a net
   Run time: 2324 s
   FAIL antenna_check: 376 antenna markers on .../orkney/base/6_final.gds

1. Cause
========

The partition's abstract carries no antenna areas, so neither the top's
router nor its sign-off sees the gate behind a partition input, and the
partition's own sign-off ends at its pins. The top places a diode at every
partition pin that a top cell joins, but none on the hops from one
partition to the next, and the partition's flow places one at an input
only where its own repair finds the wire inside too long. A hop
net therefore runs from the upstream partition's output buffer across the
channel to a hold buffer (``sg13g2_dlygate4sd3_1``, whose input gate is
small) inside the downstream partition, with no diode on it. The kit's
deck counts any diffusion on the net as its diode, such as the drains of
the upstream output buffer, even where only a higher metal joins them,
and then judges the net by the with-diode limit of 20,000. The strict
copy counts a diode at a metal only where it is joined at or below that
metal.

The worst net shows the parts of the wire. The lengths come from the
routed databases of run 44 and march run 15.

===============================  ==========  ============================
Part of ``rf_data[183]``         Wire        From, to
===============================  ==========  ============================
Inside ``u_march0``              61 um       ``hold27930/X`` to
                                             ``rf_out_data[55]``
Channel                          40 um       top net
Inside ``u_march1``              108 um      ``rf_in_data[55]`` to
                                             ``hold28456/A``
===============================  ==========  ============================

That repair put a diode (``ANTENNA_62``) on ``rf_in_data[0]``, whose wire
inside the partition alone is 123 um, but it cannot see the upstream part
of any hop. The hop nets of one bit have the
same ratio in all three hops, because both partition parts are the same
in every placement and the channel wires of one bit are alike.

2. Results
==========

The deck found 376 markers on 38 nets, all on Ant.b, the cumulative metal
rule (limit 200). Each net has one gate, drawn as two gate polygons, and is
reported at every metal from the first one at which its ratio reaches 200.
The counts by rule are given in the next table.

================  =======  ========================================
Rule              Markers  Nets
================  =======  ========================================
Ant.b_Metal2      2        1 (``net16951``)
Ant.b_Metal3      70       35
Ant.b_Metal4      76       38
Ant.b_Metal5      76       38
Ant.b_TopMetal1   76       38
Ant.b_TopMetal2   76       38
Others            0        Ant.a, Ant.c, Ant.d, Ant.e, Ant.f, Ant.g,
                           Ant.h and Ant.i
================  =======  ========================================

The 33 hop nets are listed in the next table, one row for each partition
input bit. The gate is the input ``A`` of the named hold buffer in the
receiving partition, and the ratio is the cumulative one at TopMetal2
(Ant.b_Metal3 to Ant.b_TopMetal2 each).

==================  ===========  ===========  ============  ============  ============
Partition input     Hold buffer  Ratio        ``u_march1``  ``u_march2``  ``u_march3``
==================  ===========  ===========  ============  ============  ============
``rf_in_data[55]``  hold28456    295.3        rf_data[183]  rf_data[119]  rf_data[55]
``px_in_data[55]``  hold28217    275.3        px_data[247]  px_data[183]  px_data[119]
``rf_in_data[34]``  hold28345    259.7        rf_data[162]  rf_data[98]   rf_data[34]
``px_in_data[31]``  hold28395    238.2        px_data[223]  px_data[159]  px_data[95]
``rf_in_data[7]``   hold28314    234.9        rf_data[135]  rf_data[71]   rf_data[7]
``px_in_data[44]``  hold28447    228.9        px_data[236]  px_data[172]  px_data[108]
``rf_in_data[30]``  hold28369    226.0        rf_data[158]  rf_data[94]   rf_data[30]
``rf_in_data[42]``  hold28232    220.8        rf_data[170]  rf_data[106]  rf_data[42]
``px_in_data[57]``  hold27984    203.7        px_data[249]  px_data[185]  px_data[121]
``rf_in_data[29]``  hold28207    203.6        rf_data[157]  rf_data[93]   rf_data[29]
``px_in_data[21]``  hold28048    202.5        px_data[213]  px_data[149]  px_data[85]
==================  ===========  ===========  ============  ============  ============

No input of ``u_march0`` is listed, since the top's diodes stand on them.
The five other nets end at SRAM inputs and are listed in the next table,
each with the first metal at which it is reported. The three in the
partition are the same in all four placements.

===========================  =====================  ==============  ============  =====  =========
Net                          SRAM                   Input           First rule    Ratio  Level
===========================  =====================  ==============  ============  =====  =========
``net24996``                 ``u_banks.g_bank[1]``  ``B_DIN[19]``   Metal4        211.2  partition
``net16951``                 ``u_staging.u_high``   ``B_ADDR[5]``   Metal2        209.9  top
``clock_top_west_rise_1``    ``u_staging.u_low``    ``A_CLK``       Metal3        207.1  top
``net25118``                 ``u_banks.g_bank[2]``  ``B_DIN[0]``    Metal4        206.3  partition
``net27724``                 ``u_banks.g_bank[2]``  ``A_ADDR[4]``   Metal4        201.1  partition
===========================  =====================  ==============  ============  =====  =========

The SRAM's LEF gives its inputs antenna areas, so the flow's own check
judged these nets by them and passed them, while the deck judges the
SRAM's drawn gates. Why the two disagree was not examined.

3. Run time and memory
======================

The deck takes most of the check's time. Two runs of the same generated
deck on the same GDS are given in the next table. The first was started
by hand from 11:16 to 12:00 UTC with the same sed command, before the
script was finished. Its deck is the same file, and its report lists the
same 376 markers on the same 38 nets.

=========================  ===============  ===============
Figure                     By hand          Script        
=========================  ===============  ===============
Threads                    4                4
Deck wall time             43 min 46 s      38 min 22 s
Deck CPU time              2,569 s          2,334 s
Peak memory                4.96 GiB         4.93 GiB
Whole check                                 38 min 44 s
=========================  ===============  ===============

The two did not overlap, but other jobs kept the load of the 15-core
machine between 7 and 15 during both.

4. Open and not run
===================

- No fix is part of this run. The partition's flow has since placed a
  diode beside each cell that a partition input drives, and both levels'
  LEFs carry antenna areas on their pins (Release 1.2).
- The check has since failed only on a ratio over 220 or a marker without
  a ratio, and lists every ratio over 200. Read so, this layout fails on
  240 of its 376 markers, from the hop nets, and the 136 markers of the
  five nets into SRAM inputs (201.1 to 211.2) are listed only.
- The kit's plain deck was not run on this layout, so how many of these
  nets it passes was not measured.
- The partition's GDS was not checked alone.
- A marker in the partition's own cell stands for every placement, and its
  place is given in the partition's coordinates.
- The first version of the script passed klayout a relative report path,
  which klayout resolves against the input GDS's folder, where no such
  folder existed. Its run was stopped after 39 minutes, before the report
  was written, and commit cfa135b makes every path absolute.
